import argparse

import klayout.db as db

# a small box in the middle of the die, on Active for a base-layer change or on M3 for a metal one
LAYERS = {"base": (11, 0), "metal": (30, 0)}
SIZE = (0.216, 0.108)


def main():
    parser = argparse.ArgumentParser(description="a copy of a GDS with one box added on a base or a metal layer")
    parser.add_argument("change", choices=sorted(LAYERS))
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.top_cell()
    centre = top.dbbox().center()
    box = db.DBox(centre.x, centre.y, centre.x + SIZE[0], centre.y + SIZE[1])
    top.shapes(layout.layer(*LAYERS[arguments.change])).insert(box)
    layout.write(arguments.copy)
    layer, datatype = LAYERS[arguments.change]
    print(f"added {box} um on {layer}/{datatype} in {arguments.copy}")


if __name__ == "__main__":
    main()
