#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TIE = "u_regs.g_metal_revision[{bit}].u_revision_bit.u_tie_{side}"
HEADER = re.compile(r"^  (\w+) (\\\S+ |\S+) \($")
CONNECTION = re.compile(r"^    \.(\w+)\((.*)\),?$")
FAR = 40.0


# netlist
def cells(lines):
    """Each cell of a Yosys netlist as master, name, first and last line and pin connections."""
    found = {}
    current = None
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if header:
            name = header.group(2).strip().removeprefix("\\")
            current = {"master": header.group(1), "first": number, "pins": {}}
            found[name] = current
        elif current is not None:
            connection = CONNECTION.match(line)
            if connection:
                current["pins"][connection.group(1)] = (number, connection.group(2))
            elif line == "  );":
                current["last"] = number
                current = None
    return found


def tie_net(netlist, name):
    if name not in netlist:
        sys.exit(f"{name} is not in the good netlist")
    (_, net), = netlist[name]["pins"].values()
    return net


def load_lines(netlist, net, tie):
    return [number for name, cell in netlist.items() if name != tie
            for number, connected in cell["pins"].values() if connected == net]


def pair(netlist, bit):
    """The tie that the bit is taken from, the other one, and the lines of its loads."""
    ties = {side: TIE.format(bit=bit, side=side) for side in ("high", "low")}
    for used, spare in (("high", "low"), ("low", "high")):
        loads = load_lines(netlist, tie_net(netlist, ties[used]), ties[used])
        if loads:
            return ties[used], ties[spare], loads
    sys.exit(f"bit {bit} of the good netlist drives nothing")


def reconnect(lines, numbers, net):
    for number in numbers:
        lines[number] = CONNECTION.sub(lambda match: f"    .{match.group(1)}({net})", lines[number]) + \
            ("," if lines[number].endswith(",") else "")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def add_tie(lines, master, name, net):
    first = next(number for number, line in enumerate(lines) if HEADER.match(line))
    pin = "H" if master.startswith("TIEHI") else "L"
    lines[first:first] = [f"  wire {verilog_name(net)};", f"  {master} {verilog_name(name)} (",
                          f"    .{pin}({verilog_name(net)})", "  );"]


def netlist_fault(fault, source, output):
    lines = source.read_text().splitlines()
    netlist = cells(lines)

    # bit 1 folded by synthesis: the pair is gone and the load sits on another constant of the same value
    if fault == "folded":
        used, spare, loads = pair(netlist, 1)
        master = netlist[used]["master"]
        others = [name for name, cell in netlist.items() if cell["master"] == master and "g_metal_revision" not in name]
        reconnect(lines, loads, tie_net(netlist, others[0]) if others else "revision_folded")
        for name in sorted((used, spare), key=lambda name: -netlist[name]["first"]):
            del lines[netlist[name]["first"]:netlist[name]["last"] + 1]
        if not others:
            add_tie(lines, master, "revision_folded_tie", "revision_folded")

    # bit 0 repaired by placement: its load gets a new tie named after it, as repair_tie_fanout names them
    elif fault == "repaired":
        used, spare, loads = pair(netlist, 0)
        load = next(name for name, cell in netlist.items() if cell["first"] < loads[0] <= cell.get("last", 0))
        master = netlist[used]["master"]
        reconnect(lines, loads, verilog_name(f"{load}_9900_net"))
        add_tie(lines, master, f"{load}_9900", f"{load}_9900_net")

    # bit 2 taken from the tie of the other value
    elif fault == "wrong-tie":
        used, spare, loads = pair(netlist, 2)
        reconnect(lines, loads, tie_net(netlist, spare))

    output.write_text("\n".join(lines) + "\n")


# placed design
def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def section(text, word):
    match = re.search(rf"^{word} (\d+) ;\n(.*?)^END {word}$", text, re.M | re.S)
    if match is None:
        sys.exit(f"the good DEF has no {word}")
    return match


def add_statement(text, word, statement):
    match = section(text, word)
    count = int(match.group(1)) + 1
    return text[:match.start()] + f"{word} {count} ;\n{match.group(2)}{statement}\nEND {word}" + text[match.end():]


def def_fault(fault, source, output):
    text = source.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = section(text, "COMPONENTS").group(2)
    nets = section(text, "NETS").group(2)

    def place(name):
        match = re.search(rf"^ +- {re.escape(def_name(name))} (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                          components, re.M)
        if match is None:
            sys.exit(f"{name} is not placed in the good DEF")
        return match

    # the high tie of bit 3 pushed 40 um from its load
    if fault == "far":
        tie = place(TIE.format(bit=3, side="high"))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        x = int(tie.group(2))
        x = x + FAR * units if x + FAR * units < int(die.group(3)) else x - FAR * units
        line = tie.group(0)
        moved = line.replace(f"( {tie.group(2)} {tie.group(3)} )", f"( {int(x)} {tie.group(3)} )")
        text = text.replace(line, moved, 1)

    # bit 0 repaired in placement: its load is moved to a new tie beside it
    elif fault == "repaired-placed":
        used = None
        for side in ("high", "low"):
            name = def_name(TIE.format(bit=0, side=side))
            match = re.search(rf"^ +- (\S+) (.*\( {re.escape(name)} [HL] \).*) \+ USE SIGNAL ;$", nets, re.M)
            loads = [] if match is None else [member for member in re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                                               if member[0] != name]
            if loads:
                used, statement = place(TIE.format(bit=0, side=side)), match.group(0)
                break
        if used is None:
            sys.exit("bit 0 of the good DEF drives nothing")
        load, pin = loads[0]
        spot = place(load)
        text = text.replace(statement, statement.replace(f" ( {load} {pin} )", ""), 1)
        tie = f"{load}_9900"
        text = add_statement(text, "COMPONENTS", f"    - {tie} {used.group(1)} + SOURCE TIMING + PLACED "
                                                 f"( {spot.group(2)} {spot.group(3)} ) {spot.group(4)} ;")
        text = add_statement(text, "NETS", f"    - {tie}_net ( {tie} {'H' if 'TIEHI' in used.group(1) else 'L'} ) "
                                           f"( {load} {pin} ) + USE SIGNAL ;")

    output.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="write a copy of the netlist or DEF with one metal-revision fault")
    parser.add_argument("fault", choices=["folded", "repaired", "wrong-tie", "repaired-placed", "far"])
    parser.add_argument("source", help="good synthesized netlist, or good placed DEF")
    parser.add_argument("output")
    args = parser.parse_args()

    source = Path(args.source)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    if args.fault in ("repaired-placed", "far"):
        def_fault(args.fault, source, output)
    else:
        netlist_fault(args.fault, source, output)
    print(f"{args.fault}: {output}")


if __name__ == "__main__":
    main()
