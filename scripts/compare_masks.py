import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

STACK = [f"{kind}{level}" for level in range(1, 10) for kind in ("M", "V")]


def kit_layers(kit):
    """Kit names of every GDS layer, and the LEF name of each routing metal and via."""
    names = {}
    for properties in ElementTree.parse(os.path.join(kit, "asap7.lyp")).iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", properties.findtext("source") or "")
        label = (properties.findtext("name") or "").split()
        if source and len(label) > 3:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(label[3:])
    technology = ElementTree.parse(os.path.join(kit, "asap7.lyt")).getroot()
    lef_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    lef_names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lef_map):
        lef_names[(int(layer), int(datatype))] = name
    if not names or not lef_names:
        raise SystemExit(f"no layer names in the kit's layer properties or LEF/DEF layer map under {kit}")
    return names, lef_names


def layer_kind(key, names, lef_names):
    """Base layers are the drawn device and contact layers: everything drawn below the routing stack."""
    lef_name = lef_names.get(key, "")
    routing = re.fullmatch(r"([MV])([1-9])(\.PIN|\.LABEL)?", lef_name)
    name = names.get(key, "")
    if routing:
        if routing.group(3):
            return "pin" if routing.group(3) == ".PIN" else "label"
        return "metal" if routing.group(1) == "M" else "via"
    if key[0] == 235 or name.startswith("TEXT"):
        return "other"
    if name.endswith("drawing"):
        return "base"
    return "pin" if name.endswith("pin") else "label" if name.endswith("label") else "other"


def library_cells(layout, base_keys):
    """Cells that carry device layers, which tells the kit's cells from the router's via cells."""
    indexes = [layout.find_layer(*key) for key in base_keys]
    indexes = [index for index in indexes if index is not None]
    return {cell.cell_index() for cell in layout.each_cell()
            if any(not cell.shapes(index).is_empty() for index in indexes)}


def load(path):
    import klayout.db as db

    if not os.path.isfile(path):
        raise SystemExit(f"GDS {path} not found")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def rows_of(layouts, names, lef_names):
    """The table's rows: every layer in either file, then the routing layers drawn inside the kit's cells."""
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows = [(key, layer_kind(key, names, lef_names), False) for key in sorted(keys)]
    base_keys = [key for key, kind, _ in rows if kind == "base"]
    inside = set()
    for layout, _ in layouts:
        cells = library_cells(layout, base_keys)
        for key, kind, _ in rows:
            index = layout.find_layer(*key)
            if kind in ("metal", "via") and any(not layout.cell(cell).shapes(index).is_empty() for cell in cells):
                inside.add(key)
    rows += [(key, "base", True) for key in sorted(inside)]
    return rows


def shapes(layout, top, key, inside, base_keys):
    """A flat iterator over one layer, or over its shapes inside the kit's cells alone."""
    import klayout.db as db

    index = layout.find_layer(*key)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(*key))
    iterator = db.RecursiveShapeIterator(layout, top, index)
    if inside:
        cells = library_cells(layout, base_keys)
        iterator.min_depth = 1
        iterator.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                                 if cell.cell_index() not in cells and cell.cell_index() != top.cell_index()])
    return iterator


def compare(path_a, path_b, kit, threads, tile):
    import klayout.db as db

    class Sum(db.TileOutputReceiver):
        def __init__(self):
            self.total = 0.0

        def put(self, ix, iy, tile_box, value, dbu, clip):
            self.total += value

    names, lef_names = kit_layers(kit)
    layouts = [load(path_a), load(path_b)]
    if abs(layouts[0][0].dbu - layouts[1][0].dbu) > 1e-12:
        raise SystemExit(f"database units differ: {layouts[0][0].dbu} and {layouts[1][0].dbu}")
    dbu = layouts[0][0].dbu
    rows = rows_of(layouts, names, lef_names)
    base_keys = [key for key, kind, inside in rows if kind == "base" and not inside]

    # polygons by tiles, texts flat
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    processor.threads = threads
    results = []
    for number, (key, kind, inside) in enumerate(rows):
        result = {"key": key, "kind": kind, "inside": inside, "xor": db.Region(), "xor_area": Sum(),
                  "count": [], "texts": []}
        for side, (layout, top) in enumerate(layouts):
            iterator = shapes(layout, top, key, inside, base_keys)
            processor.input(f"in{side}_{number}", iterator)
            result["count"].append(db.Region(iterator).count())
            labels = iterator.dup()
            labels.shape_flags = db.Shapes.STexts
            result["texts"].append(sorted(str(text) for text in db.Texts(labels).each()))
        processor.output(f"xor_{number}", result["xor"])
        processor.output(f"xor_area_{number}", result["xor_area"])
        processor.queue(f"var x = in0_{number} ^ in1_{number}; _output(xor_{number}, x); "
                        f"_output(xor_area_{number}, x.area(_tile.bbox))")
        results.append(result)
    processor.execute("mask comparison")

    for result in results:
        result["xor_area"] = result["xor_area"].total * dbu * dbu
        result["changed"] = not result["xor"].is_empty() or result["texts"][0] != result["texts"][1]
    return results, names, lef_names, dbu


def main():
    parser = argparse.ArgumentParser(description="Compares two GDS files layer by layer, flattened.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    arguments = parser.parse_args()

    start = time.time()
    results, names, lef_names, dbu = compare(arguments.before, arguments.after, arguments.kit,
                                             arguments.threads, arguments.tile)
    print(f"before {arguments.before}")
    print(f"after  {arguments.after}")
    print()
    print(f"{'layer':8s} {'kit name':22s} {'LEF':6s} {'kind':6s} {'shapes before':>14s} {'shapes after':>14s} "
          f"{'XOR um2':>11s}  changed")
    for result in results:
        key = result["key"]
        kit_name = names.get(key, "")
        if result["inside"]:
            kit_name += " in cells"
        counts = result["count"]
        if not any(counts) and any(result["texts"]):
            counts = [len(texts) for texts in result["texts"]]
        print(f"{key[0]:>3d}/{key[1]:<4d} {kit_name:22s} {lef_names.get(key, ''):6s} {result['kind']:6s} "
              f"{counts[0]:14d} {counts[1]:14d} {result['xor_area']:11.6f}  {'yes' if result['changed'] else 'no'}")

    base = [result for result in results if result["kind"] == "base"]
    changed_base = [result for result in base if result["changed"]]
    routing = {lef_names[result["key"]]: result for result in results
               if result["kind"] in ("metal", "via") and not result["inside"]}
    changed_masks = [name for name in STACK if name in routing and routing[name]["changed"]]
    untouched = [name for name in STACK if name in routing and not routing[name]["changed"]]
    print()
    print(f"compared in {time.time() - start:.1f} s")
    print(f"metal and via masks that change: {', '.join(changed_masks) if changed_masks else 'none'}")
    status = 0
    if not base or not all(sum(result["count"][side] for result in base) for side in (0, 1)):
        print("FAIL: a file holds no base-layer shapes, so the kit's cells were not merged into it")
        status = 1
    for result in changed_base:
        key = result["key"]
        where = " inside the kit's cells" if result["inside"] else ""
        print(f"FAIL: base layer {key[0]}/{key[1]} ({names.get(key, '')}){where} changed, "
              f"XOR area {result['xor_area']:.6f} um2, bounding box {result['xor'].bbox().to_dtype(dbu)} um")
    if changed_base:
        status = 1
    if status == 0:
        print(f"base layers unchanged: {len(base)} layers")
    print("layers = [" + ", ".join(f'"{name}"' for name in untouched) + "]")
    return status


if __name__ == "__main__":
    sys.exit(main())
