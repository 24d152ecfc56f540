import argparse


# one filler cell moved east by one site in a copy of the database, under OpenROAD's Python
def move_in_database(source, copy, note):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    fillers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")),
                     key=lambda inst: inst.getName())
    if not fillers:
        raise SystemExit(f"{source} holds no filler cell")
    filler = fillers[0]
    step = block.getRows()[0].getSite().getWidth()
    x, y = filler.getLocation()
    filler.setLocation(x + step, y)
    odb.write_db(database, copy)
    units = block.getDbUnitsPerMicron()
    with open(note, "w") as out:
        out.write(f"{filler.getName()} {filler.getMaster().getName()} {x / units} {y / units} {step / units}\n")
    print(f"moved {filler.getName()} ({filler.getMaster().getName()}) from ({x / units}, {y / units}) "
          f"by {step / units} um")


# the same move in a copy of the GDS, under a Python with klayout
def move_in_gds(source, copy, note):
    import klayout.db as db

    name, master, x, y, step = open(note).read().split()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    corner = db.DPoint(float(x), float(y)).to_itype(layout.dbu)
    boundary = layout.find_layer(100, 0)
    found = [inst for inst in top.each_inst() if inst.cell.name == master and inst.bbox(boundary).p1 == corner]
    if len(found) != 1:
        raise SystemExit(f"{len(found)} instances of {master} at ({x}, {y}) in {source}, not one")
    found[0].transform(db.Trans(round(float(step) / layout.dbu), 0))
    layout.write(copy)
    print(f"moved the {master} instance at ({x}, {y}) by {step} um in {copy}")


def main():
    parser = argparse.ArgumentParser(description="copies of a routed design with one filler cell moved by one site")
    parser.add_argument("part", choices=["odb", "gds"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("note", help="the moved cell, written by the odb part and read by the gds part")
    arguments = parser.parse_args()
    if arguments.part == "odb":
        move_in_database(arguments.source, arguments.copy, arguments.note)
    else:
        move_in_gds(arguments.source, arguments.copy, arguments.note)


# OpenROAD's Python takes even a clean sys.exit for a failure.
if __name__ == "__main__":
    main()
