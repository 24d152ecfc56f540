import argparse
import collections
import hashlib
import os
import subprocess
import sys
import tempfile
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout")
ORIENTS = ["R0", "R90", "R180", "R270", "MY", "MYR90", "MX", "MXR90"]
SKETCH_SIZE = 128
SEARCH_SITES = 20
SEARCH_ROWS = 2
SHOWN = 20
LOADED = None

NOTES = """\
# Base layers are the layers that the kit's layer map draws below its routing stack (well, fin, gate, gate
# cut, active, N and P select, LIG and LISD local interconnect, the V0 contact, SDT, the threshold implants,
# the SRAM layers and the cell boundary). A metal-only change may touch none of them. Each is flattened,
# merged and hashed over the whole die, and a layer that the GDS lacks is hashed empty.
# M1, V1 and M2 also carry routing and power rails, so a metal-only ECO can change those masks. Their
# shapes inside the kit's cells (pins and internal wiring, on M2 and V1 too in flops, clock gates and a few
# gates) belong to the cells and are hashed as base layers, marked :cells.
# The SRAM abstract has no layout in the GDS, so the SRAMs are held by their cell records alone.
# A cell record is an instance's name, master, location (database units) and orientation. The cells line
# hashes every record, cell lines list the fixed cells, spares and macros, and the sketch lines are an
# invertible Bloom table of the records, from which a check recovers and names a few differing cells.
# Lines: layer GDS-layer polygons area-um2 sha256 kit-name, row y cells hash, sketch index count key check.
"""


# odb part, under OpenROAD's Python
def dump_cells(database_path, out_path):
    import odb

    if not os.path.isfile(database_path):
        raise SystemExit(f"database {database_path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    site = block.getRows()[0].getSite()
    with open(out_path, "w") as out:
        out.write(f"units {block.getDbUnitsPerMicron()}\n")
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
        out.write(f"site {site.getWidth()} {site.getHeight()}\n")
        for inst in block.getInsts():
            name = inst.getName()
            if len(name.split()) != 1:
                raise SystemExit(f"instance name {name!r} holds white space")
            x, y = inst.getLocation()
            master = inst.getMaster()
            out.write(f"record {name} {master.getName()} {x} {y} {inst.getOrient()} "
                      f"{inst.getPlacementStatus()} {master.getType()}\n")
        out.write("end\n")


# GDS part, under a Python with klayout
def dump_layers(gds_path, out_path, kit, jobs):
    import multiprocessing

    import compare_masks

    names, lef_names = compare_masks.kit_layers(kit)
    layout, top = compare_masks.load(gds_path)
    present = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present.add((info.layer, info.datatype))
    base = sorted(key for key in set(names) | present
                  if compare_masks.layer_kind(key, names, lef_names) == "base")
    cells = compare_masks.library_cells(layout, base)
    inside = sorted(key for key in present if compare_masks.layer_kind(key, names, lef_names) in ("metal", "via")
                    and any(not layout.cell(cell).shapes(layout.find_layer(*key)).is_empty() for cell in cells))
    rows = [(key, False) for key in base] + [(key, True) for key in inside]
    global LOADED
    LOADED = (layout, top, base)

    # the processes fork after the read, so each shares the loaded layout
    lines = {}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for key, is_inside, line in pool.imap_unordered(layer_line, rows):
            name = names.get(key, lef_names.get(key, ""))
            lines[(key, is_inside)] = f"{line} {name}"
    with open(out_path, "w") as out:
        out.write(f"gds_units {layout.dbu}\n")
        for row in rows:
            out.write(lines[row] + "\n")
        out.write("end\n")


def layer_line(row):
    import klayout.db as db

    import compare_masks

    key, inside = row
    layout, top, base = LOADED
    region = db.Region(compare_masks.shapes(layout, top, key, inside, base))
    region.merge()
    polygons = sorted(str(polygon) for polygon in region.each())
    digest = hashlib.sha256("\n".join(polygons).encode()).hexdigest()
    area = region.area() * layout.dbu * layout.dbu
    label = f"{key[0]}/{key[1]}" + (":cells" if inside else "")
    return key, inside, f"layer {label} {len(polygons)} {area:.4f} {digest}"


# records and their sketch
def record_key(record):
    return int.from_bytes(hashlib.sha256(record.encode()).digest()[:8], "big")


def spread(key):
    digest = hashlib.sha256(key.to_bytes(8, "big")).digest()
    check = int.from_bytes(digest[:8], "big")
    places = [part * SKETCH_SIZE + int.from_bytes(digest[8 + 4 * part:12 + 4 * part], "big") % SKETCH_SIZE
              for part in range(3)]
    return check, places


def sketch_of(keys):
    table = [[0, 0, 0] for _ in range(3 * SKETCH_SIZE)]
    for key in keys:
        check, places = spread(key)
        for place in places:
            entry = table[place]
            entry[0] += 1
            entry[1] ^= key
            entry[2] ^= check
    return table


def peel(reference, database):
    """Keys only in the reference (+1) and only in the database (-1), and whether all were recovered."""
    table = [[a[0] - b[0], a[1] ^ b[1], a[2] ^ b[2]] for a, b in zip(reference, database)]

    def pure(place):
        count, key, check = table[place]
        return count in (1, -1) and spread(key)[0] == check

    found = []
    pending = [place for place in range(len(table)) if pure(place)]
    while pending:
        place = pending.pop()
        if not pure(place):
            continue
        sign, key = table[place][0], table[place][1]
        found.append((sign, key))
        check, places = spread(key)
        for other in places:
            entry = table[other]
            entry[0] -= sign
            entry[1] ^= key
            entry[2] ^= check
            if pure(other):
                pending.append(other)
    complete = all(entry == [0, 0, 0] for entry in table)
    return found, complete


def read_dump(path, kinds):
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"{path} is incomplete")
    for line in lines[:-1]:
        if line.split()[0] not in kinds:
            raise SystemExit(f"{path}: unparsed line {line!r}")
    return lines[:-1]


def build(cells_path, layers_path, source):
    """The fingerprint's lines from the two dumps."""
    cells = read_dump(cells_path, ("units", "die", "site", "record"))
    layers = read_dump(layers_path, ("gds_units", "layer"))
    header = [line for line in cells if not line.startswith("record ")]
    records = [line.split()[1:] for line in cells if line.startswith("record ")]
    texts = sorted(" ".join(fields[:5]) for fields in records)
    if not texts:
        raise SystemExit(f"{cells_path} holds no cells")

    lines = [f"source {source}"] + header + layers
    lines.append(f"cells {len(texts)} {hashlib.sha256(chr(10).join(texts).encode()).hexdigest()}")
    masters = collections.Counter(fields[1] for fields in records)
    lines += [f"master {name} {masters[name]}" for name in sorted(masters)]
    listed = sorted(" ".join(fields[:5]) for fields in records
                    if fields[5] != "PLACED" or fields[6] == "BLOCK" or fields[0].startswith("spare_"))
    lines += [f"cell {text}" for text in listed]
    rows = collections.defaultdict(list)
    for text in texts:
        rows[int(text.split()[3])].append(text)
    for y in sorted(rows):
        digest = hashlib.sha256("\n".join(rows[y]).encode()).hexdigest()[:16]
        lines.append(f"row {y} {len(rows[y])} {digest}")
    for place, (count, key, check) in enumerate(sketch_of(record_key(text) for text in texts)):
        lines.append(f"sketch {place} {count} {key:016x} {check:016x}")
    return lines, texts


def parse(lines, path):
    sections = collections.defaultdict(dict)
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        kind = fields[0]
        if kind in ("source", "units", "die", "site", "gds_units", "cells"):
            sections[kind] = " ".join(fields[1:])
        elif kind in ("layer", "master", "cell", "row", "sketch") and len(fields) >= 3:
            sections[kind][fields[1]] = fields[2:]
        else:
            raise SystemExit(f"{path}: unparsed line {line!r}")
    for kind in ("source", "units", "die", "site", "gds_units", "cells", "layer", "master", "row", "sketch"):
        if kind not in sections:
            raise SystemExit(f"{path} has no {kind} line")
    return sections


def run_dumps(arguments, work):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        raise SystemExit("PYTHON_EXE must name a Python with the klayout module")
    for path in (arguments.odb, arguments.gds):
        if not os.path.isfile(path):
            raise SystemExit(f"{path} not found")
    script = os.path.abspath(__file__)
    cells_path = os.path.join(work, "cells.txt")
    layers_path = os.path.join(work, "layers.txt")
    commands = {
        "cells": ["openroad", "-python", "-no_init", script, "dump-cells", arguments.odb, cells_path],
        "layers": [python, script, "dump-layers", arguments.gds, layers_path, "--kit", arguments.kit,
                   "--jobs", str(arguments.jobs)],
    }
    running = {}
    for part, command in commands.items():
        log = open(os.path.join(work, f"{part}.log"), "w")
        running[part] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
    for process, log in running.values():
        process.wait()
        log.close()
    for part, (process, log) in running.items():
        if process.returncode != 0:
            tail = open(log.name).read().splitlines()[-10:]
            raise SystemExit(f"the {part} dump failed ({log.name}):\n" + "\n".join(tail))
    return cells_path, layers_path


def where(fields, units):
    master, x, y, orient = fields[0], int(fields[1]), int(fields[2]), fields[3]
    return f"{master} at ({x / units:.3f}, {y / units:.3f}) {orient}"


def name_cells(reference, texts, site):
    """Cells whose records differ, recovered from the two sketches, with their old records where found."""
    sketch = [[int(reference["sketch"][str(place)][0]), int(reference["sketch"][str(place)][1], 16),
               int(reference["sketch"][str(place)][2], 16)] for place in range(3 * SKETCH_SIZE)]
    database_keys = {record_key(text): text for text in texts}
    found, complete = peel(sketch, sketch_of(database_keys))
    old_keys = {key for sign, key in found if sign > 0}
    new_texts = sorted(database_keys[key] for sign, key in found if sign < 0 and key in database_keys)

    # an old record is looked for near the new one, in every orientation, and under every master
    width, height = site
    masters = sorted(reference["master"])
    named = []
    for text in new_texts:
        name, master, x, y, orient = text.split()
        x, y = int(x), int(y)
        guesses = [f"{name} {master} {x + step * width} {y + row * height} {turn}"
                   for step in range(-SEARCH_SITES, SEARCH_SITES + 1)
                   for row in range(-SEARCH_ROWS, SEARCH_ROWS + 1) for turn in ORIENTS]
        guesses += [f"{name} {other} {x} {y} {orient}" for other in masters]
        old = next((guess for guess in guesses if record_key(guess) in old_keys), None)
        if old:
            old_keys.discard(record_key(old))
        named.append((name, text.split()[1:], old.split()[1:] if old else None))
    return named, len(old_keys), complete


def check(arguments, work):
    reference = parse(open(arguments.fingerprint).read().splitlines(), arguments.fingerprint)
    cells_path, layers_path = run_dumps(arguments, work)
    lines, texts = build(cells_path, layers_path, reference["source"])
    database = parse(lines, "the database")
    units = int(database["units"])
    faults = []

    for kind in ("units", "die", "site", "gds_units"):
        if reference[kind] != database[kind]:
            faults.append(f"{kind} {database[kind]}, fingerprint {reference[kind]}")

    for layer in sorted(set(reference["layer"]) | set(database["layer"]),
                        key=lambda label: [int(part) for part in label.split(":")[0].split("/")] + [label]):
        old, new = reference["layer"].get(layer), database["layer"].get(layer)
        if old is None or new is None:
            faults.append(f"layer {layer} is {'missing from the fingerprint' if old is None else 'not hashed'}")
        elif old[2] != new[2]:
            faults.append(f"layer {layer} ({' '.join(new[3:])}) differs: {new[0]} polygons, {new[1]} um2, "
                          f"fingerprint {old[0]} polygons, {old[1]} um2")

    if reference["cells"] != database["cells"]:
        old_count, new_count = reference["cells"].split()[0], database["cells"].split()[0]
        faults.append(f"cell records differ: {new_count} cells, fingerprint {old_count}")
        counts = []
        for master in sorted(set(reference["master"]) | set(database["master"])):
            old = int(reference["master"].get(master, ["0"])[0])
            new = int(database["master"].get(master, ["0"])[0])
            if old != new:
                counts.append(f"master {master}: {new} cells, fingerprint {old}")
        faults += counts[:SHOWN]
        if len(counts) > SHOWN:
            faults.append(f"and {len(counts) - SHOWN} more masters whose counts differ")
        records = {text.split()[0]: text.split()[1:] for text in texts}
        for name, old in sorted(reference["cell"].items()):
            if records.get(name) != old:
                now = where(records[name], units) if name in records else "missing"
                faults.append(f"cell {name}: {now}, fingerprint {where(old, units)}")
        rows = [y for y in sorted(set(reference["row"]) | set(database["row"]), key=int)
                if reference["row"].get(y) != database["row"].get(y)]
        faults.append(f"rows that differ: {len(rows)}, first at y = "
                      + ", ".join(f"{int(y) / units:.3f}" for y in rows[:10]) + " um")

        site = [int(value) for value in database["site"].split()]
        named, unexplained, complete = name_cells(reference, texts, site)
        if complete:
            faults.append(f"cells that differ from the fingerprint: {len(named)}, first {min(len(named), SHOWN)} "
                          "by name:")
        else:
            # A table with three places a record peels up to about 0.8 records an entry, and a moved cell
            # leaves two records.
            capacity = round(0.4 * 3 * SKETCH_SIZE)
            recovered = ", and these were recovered:" if named else ""
            faults.append(f"cells that differ from the fingerprint: more than the sketch can recover (about "
                          f"{capacity}), so the rows above show where{recovered}")
        for name, new, old in named[:SHOWN]:
            before = f"fingerprint {where(old, units)}" if old else "no record of it nearby in the fingerprint"
            faults.append(f"  {name} {where(new, units)}, {before}")
        if unexplained:
            faults.append(f"{unexplained} records of the fingerprint are missing from the database "
                          "(cells removed, renamed, or moved further)")

    cells = database["cells"].split()[0]
    hashed = len(database["layer"])
    if faults:
        print(f"BASE CHECK FAIL: {arguments.odb} and {arguments.gds} differ from the base of {reference['source']}")
        for fault in faults:
            print(fault)
        return 1
    print(f"BASE CHECK PASS: {cells} cells and {hashed} base layers of {arguments.odb} and {arguments.gds} "
          f"match the base of {reference['source']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Fingerprint of a routed design's base layers.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--odb", required=True)
        command.add_argument("--gds", required=True)
        command.add_argument("--fingerprint", required=True)
        command.add_argument("--work", help="folder for the dumps and logs")
        command.add_argument("--kit", default=KIT)
        command.add_argument("--jobs", type=int, default=4)
        if name == "write":
            command.add_argument("--source", required=True, help="the run, as the first line will name it")
    dump = commands.add_parser("dump-cells")
    dump.add_argument("odb")
    dump.add_argument("out")
    dump = commands.add_parser("dump-layers")
    dump.add_argument("gds")
    dump.add_argument("out")
    dump.add_argument("--kit", default=KIT)
    dump.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if arguments.command == "dump-cells":
        dump_cells(arguments.odb, arguments.out)
        return 0
    if arguments.command == "dump-layers":
        dump_layers(arguments.gds, arguments.out, arguments.kit, arguments.jobs)
        return 0

    start = time.time()
    with tempfile.TemporaryDirectory() as scratch:
        work = arguments.work or scratch
        os.makedirs(work, exist_ok=True)
        if arguments.command == "write":
            cells_path, layers_path = run_dumps(arguments, work)
            lines, _ = build(cells_path, layers_path, arguments.source)
            with open(arguments.fingerprint, "w") as out:
                out.write(f"# generated by scripts/base_fingerprint.py (make base-fingerprint) from the "
                          f"{os.path.basename(arguments.odb)} and {os.path.basename(arguments.gds)} of "
                          f"{arguments.source}; never edit by hand\n")
                out.write(NOTES)
                out.write("\n".join(lines) + "\n")
            print(f"wrote {arguments.fingerprint} from {arguments.odb} and {arguments.gds}")
            status = 0
        else:
            status = check(arguments, work)
    print(f"base fingerprint {arguments.command}: {time.time() - start:.1f} s")
    return status


# OpenROAD's Python takes even a clean sys.exit for a failure, so a pass returns without one.
if __name__ == "__main__":
    status = main()
    if status:
        sys.exit(status)
