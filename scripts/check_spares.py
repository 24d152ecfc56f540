"""Holds the spare cells of a database to the mix of the flow settings and to their ties, clocks and places.

Run under OpenROAD's Python: openroad -python scripts/check_spares.py DATABASE [REFERENCE] [--used LIST]

LIST names the spare cells that a metal-only change uses, one a line. Those must be used, and every
other spare cell stays tied, clocked and open.
"""
import collections
import math
import re
import sys

import odb

REACH = 30.0

misses = []


def miss(text):
    misses.append(text)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def settings(path):
    text = open(path).read()
    mix = re.search(r"set spare_mix {([^}]*)}", text).group(1).split()
    clusters = int(re.search(r"set spare_clusters (\d+)", text).group(1))
    return collections.Counter({name: int(count) for name, count in zip(mix[::2], mix[1::2])}), clusters


def spares(block):
    found = collections.defaultdict(list)
    for inst in block.getInsts():
        match = re.fullmatch(r"spare_(\d+)_\d+", inst.getName())
        if match:
            found[int(match.group(1))].append(inst)
    return found


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


def is_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def signal_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def reaches_core_clk(net):
    """Whether a net is on the core_clk tree, through buffers and inverters only."""
    while net is not None:
        if any(bterm.getName() == "core_clk" for bterm in net.getBTerms()):
            return True
        driver = net.getFirstOutput()
        if driver is None or not re.match(r"(BUF|INV|CKINV)", driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def drives_a_load(inst):
    for iterm in signal_pins(inst):
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net = iterm.getNet()
            if any(other.getInst().getName() != inst.getName() for other in net.getITerms()) or net.getBTerms():
                return True
    return False


# a used spare: placed, and its output drives a load
def check_used(inst):
    name = inst.getName()
    if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
        miss(f"{name} is not placed")
    if not drives_a_load(inst):
        miss(f"{name} is listed as used, and its output is open")


# cells, ties, open outputs, clocks and dont_touch of one cluster
def check_cluster(index, insts, mix, used):
    masters = collections.Counter(inst.getMaster().getName() for inst in insts)
    if masters != mix:
        missing = mix - masters
        extra = masters - mix
        miss(f"cluster {index} holds {sum(masters.values())} cells, missing {dict(missing)}, extra {dict(extra)}")
    names = {inst.getName() for inst in insts}
    ties = {inst.getName() for inst in insts if is_tie(inst)}
    for inst in insts:
        name = inst.getName()
        if name in used:
            check_used(inst)
            continue
        if not is_tie(inst) and drives_a_load(inst):
            miss(f"{name} is used, and the change does not list it")
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            miss(f"{name} is not placed")
        if not inst.isDoNotTouch():
            miss(f"{name} is not dont_touch")
        for iterm in signal_pins(inst):
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal():
                others = [] if net is None else [i for i in net.getITerms() if i.getInst().getName() != name]
                if is_tie(inst):
                    if any(other.getInst().getName() not in names for other in others):
                        miss(f"{name}/{pin} ties a cell outside its cluster")
                elif others or (net is not None and net.getBTerms()):
                    miss(f"{name}/{pin} is not open")
            elif is_flop(inst) and iterm.isClocked():
                if net is None or not reaches_core_clk(net):
                    miss(f"{name}/{pin} is not on the core_clk tree")
            else:
                driver = None if net is None else net.getFirstOutput()
                if driver is None or driver.getInst().getName() not in ties:
                    miss(f"{name}/{pin} is not on a tie cell of cluster {index}")
                elif is_flop(inst) and not driver.getInst().getMaster().getName().startswith("TIELO"):
                    miss(f"{name}/{pin} is not tied low")


def centre(block, insts):
    dbu = block.getDbUnitsPerMicron()
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 / dbu for inst in insts]
    ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu for inst in insts]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def main():
    arguments = sys.argv[1:]
    used = set()
    if "--used" in arguments:
        position = arguments.index("--used")
        with open(arguments[position + 1]) as listing:
            used = {line.strip() for line in listing if line.strip()}
        if not used:
            sys.exit(f"{arguments[position + 1]} lists no spare cell")
        del arguments[position:position + 2]
    block = load(arguments[0])
    mix, budget = settings("flow/settings.tcl")
    dbu = block.getDbUnitsPerMicron()
    clusters = spares(block)
    if not clusters:
        sys.exit(f"{arguments[0]} holds no spare cells")
    if len(clusters) > budget:
        miss(f"{len(clusters)} clusters, and the outline is sized for {budget}")

    # the same spare cells as the reference database
    if len(arguments) > 1:
        reference = {inst.getName(): inst.getMaster().getName() for insts in spares(load(arguments[1])).values()
                     for inst in insts}
        present = {inst.getName(): inst.getMaster().getName() for insts in clusters.values() for inst in insts}
        lost = sorted(set(reference) - set(present))
        added = sorted(set(present) - set(reference))
        changed = sorted(name for name in set(reference) & set(present) if reference[name] != present[name])
        for label, names in (("lost", lost), ("added", added), ("resized", changed)):
            if names:
                miss(f"{len(names)} spare cells {label} since {arguments[1]}, such as {names[0]}")

    # clusters
    centres = {}
    area = 0.0
    print(f"{'cluster':>7} {'x um':>7} {'y um':>7} {'cells':>5} {'area um2':>8}  clock net")
    for index in sorted(clusters):
        insts = clusters[index]
        check_cluster(index, insts, mix, used)
        centres[index] = centre(block, insts)
        cluster_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / dbu / dbu
        area += cluster_area
        clocks = sorted({inst.findITerm("CLK").getNet().getName() for inst in insts
                         if is_flop(inst) and inst.findITerm("CLK").getNet() is not None})
        print(f"{index:>7} {centres[index][0]:>7.1f} {centres[index][1]:>7.1f} {len(insts):>5} {cluster_area:>8.2f}  "
              f"{', '.join(clocks)}")
    cells = sum(len(insts) for insts in clusters.values())

    # every register within reach of a cluster
    farthest = (0.0, None)
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not re.match(r"(SDF|DFF)", inst.getMaster().getName()):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
        if distance > farthest[0]:
            farthest = (distance, inst.getName())
    if farthest[0] > REACH:
        miss(f"register {farthest[1]} lies {farthest[0]:.1f} um from the nearest cluster, over {REACH}")

    names = {inst.getName() for insts in clusters.values() for inst in insts}
    for name in sorted(used - names):
        miss(f"{name} is listed as used and is no spare cell")
    logic = sum(1 for insts in clusters.values() for inst in insts if not is_tie(inst))
    print(f"spare cells {cells} in {len(clusters)} clusters, {area:.1f} um2; {len(used)} of {logic} used, "
          f"{logic - len(used)} left; "
          f"farthest register {farthest[0]:.1f} um from a cluster ({farthest[1]})")
    for text in misses:
        print(f"MISS {text}")
    if misses:
        sys.exit(f"{len(misses)} spare-cell rules missed")
    print("spare cells complete, the used ones as listed, the others tied and kept")


main()
