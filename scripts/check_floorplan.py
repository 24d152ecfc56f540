"""Holds a placed sts database and the flow settings to the floorplan and scan targets.

Run under OpenROAD's Python: openroad -python scripts/check_floorplan.py BUILD [PLACED_ODB]
"""
import re
import sys

import odb

HALO = 2.16
CHANNEL = 12.0
UTILIZATION = (52.0, 54.5)
ROW = ["u_linebank.u_bank0", "u_linebank.u_bank1", "u_linebank.u_bank2", "u_linebank.u_bank3",
       "u_feed.u_overlap0", "u_feed.u_overlap1", "u_feed.u_overlap2", "u_feed.u_overlap3",
       "u_stitch.u_stage0", "u_stitch.u_stage1"]
CHAINS = 8

misses = []


def miss(text):
    misses.append(text)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(um(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


def layer_number(name):
    return int(name[1:])


# Outline and starting utilization, on the database just after the scan swap. The spare cells, which
# are added at placement, are counted from the placed database. Die and core are each twice as wide as
# tall (Floorplan); the die is read from the placed database, whose abstract is handed over.
def check_outline(block, placed):
    core = box(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width - 2 * height) > 0.01:
        miss(f"core is {width:.2f} x {height:.2f} um, not twice as wide as tall")
    die = box(placed, placed.getDieArea())
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if abs(die_width - 2 * die_height) > 0.01:
        miss(f"die is {die_width:.2f} x {die_height:.2f} um, not twice as wide as tall")
    area = 0.0
    for inst in block.getInsts():
        if is_tap(inst):
            continue
        master = inst.getMaster()
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    for inst in placed.getInsts():
        if inst.getName().startswith("spare_"):
            master = inst.getMaster()
            area += um(placed, master.getWidth()) * um(placed, master.getHeight())
    utilization = 100.0 * area / (width * height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        miss(f"starting utilization {utilization:.1f}% is outside {UTILIZATION}")
    return utilization


# SRAM row: order, orientation, flush top edge, facing pins across the channel
def check_srams(block):
    core = box(block, block.getCoreArea())
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName().removesuffix(".u_macro") for inst in srams]
    if names != ROW:
        miss(f"SRAM row reads {names}, not {ROW}")
        return srams
    for index, inst in enumerate(srams):
        left, bottom, right, top = box(block, inst.getBBox())
        orient = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != orient:
            miss(f"{inst.getName()} is {inst.getOrient()}, not {orient}")
        if abs(top - core[3]) > 0.001:
            miss(f"{inst.getName()} top {top:.3f} is not the core's top edge {core[3]:.3f}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        if index > 0:
            gap = left - box(block, srams[index - 1].getBBox())[2]
            expected = CHANNEL if index % 2 else 0.0
            if abs(gap - expected) > 0.05:
                miss(f"{inst.getName()} stands {gap:.2f} um from its west neighbour, not {expected}")
    return srams


# no standard cell inside an SRAM or its halo
def check_keepouts(block, srams):
    zones = [box(block, inst.getBBox()) for inst in srams]
    zones = [(x0 - HALO + 0.001, y0 - HALO + 0.001, x1 + HALO - 0.001, y1 + HALO - 0.001) for x0, y0, x1, y1 in zones]
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        x0, y0, x1, y1 = box(block, inst.getBBox())
        if any(x0 < zx1 and zx0 < x1 and y0 < zy1 and zy0 < y1 for zx0, zy0, zx1, zy1 in zones):
            inside.append(inst.getName())
    if inside:
        miss(f"{len(inside)} cells lie in SRAM keep-outs, such as {inside[0]}")


# pins by interface and edge
def check_pins(block, srams):
    die = box(block, block.getDieArea())
    spans = {
        "banks": (box(block, srams[0].getBBox())[0], box(block, srams[3].getBBox())[2]),
        "stages": (box(block, srams[8].getBBox())[0], box(block, srams[9].getBBox())[2]),
    }
    rules = [
        (r"rd_axi_", "top", "banks"),
        (r"wr_axi_|half_clk_out$", "top", "stages"),
        (r"isp_", "right", None),
        (r"desc_|ring_|qtr_clk_out$", "left", None),
        (r"scan_|rst_n$", "bottom", None),
        (r"core_clk$", "bottom", None),
    ]
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {pin_box.getTechLayer().getName() for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
            if layers != {"M9"}:
                miss(f"supply pin {name} is on {sorted(layers)}, not M9")
            continue
        pins = bterm.getBPins()
        if not pins:
            miss(f"{name} has no pin")
            continue
        x0, y0, x1, y1 = box(block, pins[0].getBBox())
        distances = {"left": x0 - die[0], "right": die[2] - x1, "bottom": y0 - die[1], "top": die[3] - y1}
        side = min(distances, key=distances.get)
        for pattern, edge, span in rules:
            if re.match(pattern, name):
                if side != edge:
                    miss(f"{name} is on the {side} edge, not the {edge}")
                elif span and not spans[span][0] <= (x0 + x1) / 2 <= spans[span][1]:
                    miss(f"{name} at x {(x0 + x1) / 2:.2f} is not over the {span}")
                elif name == "core_clk" and (x0 - die[0] > 10.0):
                    miss(f"core_clk at x {x0:.2f} is not at the southwest corner")
                elif name.startswith("scan_") or name == "rst_n":
                    if x1 - die[0] > 0.25 * (die[2] - die[0]):
                        miss(f"{name} at x {x0:.2f} is not near the west end")
                break
        else:
            miss(f"{name} matches no pin rule")


# M7 straps of the power grid: upright, 0.544 um wide, 10.8 um apart on each net
def check_supply_layers(block):
    for net in block.getNets():
        if not net.isSpecial() or net.getName() not in ("VDD", "VSS"):
            continue
        centres = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != "M7":
                    continue
                if um(block, max(shape.getDX(), shape.getDY())) <= 1.0:
                    continue
                if shape.getDY() < shape.getDX() or abs(um(block, shape.getDX()) - 0.544) > 0.001:
                    miss(f"{net.getName()} has an M7 strap of {um(block, shape.getDX()):.3f} by "
                         f"{um(block, shape.getDY()):.3f} um, not upright and 0.544 um wide")
                    return
                centres.add(shape.xMin() + shape.getDX() // 2)
        if not centres:
            miss(f"{net.getName()} has no strap on M7")
            continue
        xs = sorted(centres)
        for left, right in zip(xs, xs[1:]):
            if abs(um(block, right - left) - 10.8) > 0.001:
                miss(f"{net.getName()} has M7 straps {um(block, right - left):.3f} um apart, not 10.8")
                break


def driven_loads(net):
    """Input pins reached from a net, through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)", master):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet():
                    loads += driven_loads(output.getNet())
        else:
            loads.append(iterm)
    return loads


def source(net):
    """The port or the first cell output behind a net, through buffers."""
    while True:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        driver = net.getFirstOutput()
        if driver is None or not re.match(r"(BUF|HB)", driver.getInst().getMaster().getName()):
            return driver
        net = driver.getInst().findITerm("A").getNet()


def clock_port(iterm):
    while True:
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inputs = [i for i in driver.getInst().getITerms() if i.isInputSignal() and i.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        iterm = inputs[0]


# chains: every flop but the synchronizer first stages and the spares, scan_in[i] through to scan_out[i],
# scan_en on every SE
def check_chains(block):
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    for name in [name for name in scan_flops if name.startswith("spare_")]:
        for pin in ("SE", "SI"):
            net = scan_flops[name].findITerm(pin).getNet()
            driver = None if net is None else source(net)
            if not isinstance(driver, odb.dbITerm) or not driver.getInst().getMaster().getName().startswith("TIELO"):
                miss(f"spare flop {name} {pin} is not tied low")
        del scan_flops[name]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFF") and not re.search(r"\.stage1(\\?\[\d+\\?\])?\$_DFF_P_$", inst.getName()):
            miss(f"{inst.getName()} ({master}) is a plain flop outside a synchronizer's first stage")
    scan_enable = block.findBTerm("scan_en")
    for inst in scan_flops.values():
        if source(inst.findITerm("SE").getNet()) != scan_enable:
            miss(f"{inst.getName()} SE is not on scan_en")
            break
    seen = set()
    lengths = []
    for index in range(CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        while True:
            loads = [iterm for iterm in driven_loads(net) if iterm.getMTerm().getName() in ("SI", "B")]
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            gates = [iterm for iterm in loads if iterm.getInst().getName() == f"scan_out_gate_{index}"]
            if len(scan_loads) == 1 and not gates:
                inst = scan_loads[0].getInst()
                if inst.getName() in seen:
                    miss(f"chain {index} meets {inst.getName()} twice")
                    break
                seen.add(inst.getName())
                chain.append(inst)
                net = inst.findITerm("QN").getNet()
                continue
            if gates and not scan_loads:
                gate = gates[0].getInst()
                if source(gate.findITerm("A").getNet()) != scan_enable:
                    miss(f"scan_out[{index}] is not gated by scan_en")
                driver = source(block.findBTerm(f"scan_out[{index}]").getNet())
                if driver is None or driver.getInst().getName() != gate.getName():
                    miss(f"chain {index} does not end on scan_out[{index}]")
            else:
                miss(f"chain {index} breaks after {len(chain)} flops")
            break
        domain = "ring_clk" if index == CHAINS - 1 else "core_clk"
        strays = [inst.getName() for inst in chain if clock_port(inst.findITerm("CLK")) != domain]
        if strays:
            miss(f"chain {index} holds {len(strays)} flops off {domain}, such as {strays[0]}")
        lengths.append(len(chain))
    missing = set(scan_flops) - seen
    if missing:
        miss(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    core_lengths = lengths[:CHAINS - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAINS:
        miss(f"core chains are unbalanced: {core_lengths}")
    return lengths


# The metal-revision ties and their bit nets stay dont_touch, so that no later repair replaces or moves
# the tie that a metal revision rewires.
def check_revision_cells(block):
    for bit in range(4):
        for side in ("high", "low"):
            name = f"u_regs.g_metal_revision\\[{bit}\\].u_revision_bit.u_tie_{side}"
            inst = block.findInst(name)
            shown = name.replace("\\", "")
            if inst is None:
                miss(f"metal-revision tie {shown} is missing")
                continue
            if not inst.isDoNotTouch():
                miss(f"metal-revision tie {shown} is not dont_touch")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.isOutputSignal() and net is not None and len(net.getITerms()) > 1 \
                        and not net.isDoNotTouch():
                    miss(f"metal-revision net {net.getName()} is not dont_touch")


# routing and pin layers from the flow settings
def check_settings(path):
    text = open(path).read()
    for name in ("signal_layers", "clock_layers"):
        found = re.search(rf"set {name} {{(M\d+) (M\d+)}}", text)
        if not found:
            miss(f"{path} sets no {name}")
        elif layer_number(found.group(2)) > 7:
            miss(f"{name} reach {found.group(2)}, above M7")
    found = re.search(r"set pin_layers {horizontal (M\d+) vertical (M\d+)}", text)
    if not found or max(layer_number(found.group(1)), layer_number(found.group(2))) > 7:
        miss("pin layers are not within M1 to M7")


def main():
    build = sys.argv[1]
    placed = sys.argv[2] if len(sys.argv) > 2 else f"{build}/place.odb"
    block = load(placed)
    utilization = check_outline(load(f"{build}/scan.odb"), block)
    srams = check_srams(block)
    if len(srams) == len(ROW):
        check_keepouts(block, srams)
        check_pins(block, srams)
    check_supply_layers(block)
    lengths = check_chains(block)
    check_revision_cells(block)
    check_settings("flow/settings.tcl")
    print(f"starting utilization {utilization:.1f}%, chains {lengths}")
    for text in misses:
        print(f"MISS {text}")
    if misses:
        sys.exit(f"{len(misses)} floorplan or scan targets missed")
    print("floorplan and scan targets met")


main()
