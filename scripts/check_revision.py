"""Metal-revision tie pairs of the synthesized netlist and of a placed or final DEF.

Run: python3 scripts/check_revision.py NETLIST DEF --lef LEF [LEF ...]
"""
import argparse
import collections
import math
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[1]
REACH = 5.0
TIE_NAME = "u_regs.g_metal_revision[{bit}].u_revision_bit.u_tie_{side}"
SIDES = ("high", "low")

faults = []


class Unreadable(Exception):
    pass


def fault(text):
    faults.append(text)


def expected_revision(path):
    text = read(path)
    match = re.search(r"localparam\s+logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*METAL_REVISION\s*=\s*"
                      r"(\d+)'([bdh])([0-9a-fA-F_]+)\s*;", text)
    if match is None:
        raise Unreadable(f"{path}: no localparam METAL_REVISION")
    width = int(match.group(1)) + 1
    value = int(match.group(4).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(3)])
    if int(match.group(2)) != width or value >= 1 << width:
        raise Unreadable(f"{path}: METAL_REVISION does not fit its {width} bits")
    return width, value


def tie_masters(path):
    text = read(path)
    masters = {}
    for side in SIDES:
        match = re.search(rf"(\w+)\s+u_tie_{side}\s*\(", text)
        if match is None:
            raise Unreadable(f"{path}: no u_tie_{side}")
        masters[side] = match.group(1)
    return masters


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# library cells
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for number, line in enumerate(read(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                macro_name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro_name:
                    if macro["size"] is None:
                        raise Unreadable(f"{path}:{number}: macro {macro_name} has no SIZE")
                    macro = None
    if not macros:
        raise Unreadable(f"{' '.join(paths)}: no macros")
    return macros


class Design:
    """Cells, their pins' nets and, from a DEF, their places."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.masters = {}
        self.net_of = {}
        self.members = collections.defaultdict(list)
        self.places = None

    def connect(self, net, member):
        if member[0] == "pin":
            key = member[1:]
            if key in self.net_of and self.net_of[key] != net:
                fault(f"{self.path}: {key[0]}/{key[1]} is on two nets, {self.net_of[key]} and {net}")
            self.net_of.setdefault(key, net)
        self.members[net].append(member)

    def macro(self, instance):
        if instance not in self.masters:
            raise Unreadable(f"{self.path}: {instance} is on a net and is no cell")
        if self.masters[instance] not in self.macros:
            raise Unreadable(f"{self.path}: {instance} is a {self.masters[instance]}, which no LEF defines")
        return self.macros[self.masters[instance]]

    def direction(self, instance, pin):
        pins = self.macro(instance)["pins"]
        if pin not in pins:
            raise Unreadable(f"{self.path}: {self.masters[instance]} has no pin {pin}")
        return pins[pin]["direction"]

    def output(self, instance):
        pins = [pin for pin, data in self.macro(instance)["pins"].items()
                if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL"]
        if len(pins) != 1:
            raise Unreadable(f"{self.path}: {self.masters[instance]} has {len(pins)} signal outputs")
        return pins[0]

    def others(self, instance, pin):
        """What else is on the net of a pin, as loads and drivers."""
        net = self.net_of.get((instance, pin))
        loads, drivers = [], []
        if net is None:
            return loads, drivers
        for member in self.members[net]:
            if member[0] == "pin":
                if member[1:] == (instance, pin):
                    continue
                if self.direction(*member[1:]) == "INPUT":
                    loads.append(member[1:])
                    continue
            drivers.append(member)
        return loads, drivers

    def describe(self, member):
        if member[0] == "pin":
            return f"{member[1]}/{member[2]} ({self.masters[member[1]]})"
        if member[0] == "port":
            return f"port {member[1]}"
        return f"constant {member[1]}"

    def centre(self, instance):
        x, y, orient, status = self.places[instance]
        if status not in ("PLACED", "FIXED", "COVER"):
            return None
        width, height = self.macro(instance)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2


# synthesized netlist
VERILOG_TOKEN = re.compile(r"(?P<skip>//[^\n]*|/\*[\s\S]*?\*/|\(\*[\s\S]*?\*\)|\s+)|\\(?P<escaped>\S+)"
                           r"|(?P<number>\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_?]+|\d+)"
                           r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>.)")


def verilog_tokens(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "escaped":
            tokens.append(("name", match.group("escaped")))
        else:
            tokens.append((kind, match.group(kind)))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBdDhHoO])([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        return ["const " + bit for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        bits = "x" * width
    else:
        bits = format(int(digits, {"b": 2, "d": 10, "h": 16, "o": 8}[base]), f"0{width}b")[-width:]
    return ["const " + bit for bit in bits]


class VerilogReader:
    def __init__(self, path, text):
        self.path = path
        self.tokens = verilog_tokens(text)
        self.position = 0
        self.ranges = {}

    def peek(self):
        if self.position >= len(self.tokens):
            raise Unreadable(f"{self.path}: ends inside a module")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        self.position += 1
        if expected is not None and token[1] != expected:
            raise Unreadable(f"{self.path}: expected '{expected}', found '{token[1]}' at token {self.position}")
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range_bits(self):
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        if kind != "name":
            raise Unreadable(f"{self.path}: unexpected '{text}' in a connection at token {self.position}")
        self.take()
        if self.peek()[1] == "[":
            return [f"{text}[{index}]" for index in self.range_bits()]
        if text in self.ranges:
            return [f"{text}[{index}]" for index in self.ranges[text]]
        return [text]

    def read(self, design):
        aliases = {}

        def root(net):
            while aliases.get(net, net) != net:
                net = aliases[net]
            return net

        pins = []
        ports = []
        modules = 0
        while self.position < len(self.tokens):
            self.take("module")
            modules += 1
            self.take()
            self.skip_statement()
            while self.peek()[1] != "endmodule":
                kind, word = self.take()
                if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    bits = None
                    while self.peek()[1] != ";":
                        if self.peek()[1] == "[":
                            bits = self.range_bits()
                        elif self.peek()[1] == ",":
                            self.take()
                        else:
                            name = self.take()[1]
                            if bits is not None:
                                self.ranges[name] = bits
                            if word in ("input", "output", "inout"):
                                ports.append(name)
                    self.take(";")
                elif word == "assign":
                    while True:
                        left = self.expression()
                        self.take("=")
                        right = self.expression()
                        if len(left) != len(right):
                            raise Unreadable(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                        for target, source in zip(left, right):
                            if source.startswith("const "):
                                design.connect(root(target), ("const", source[6:]))
                            elif root(source) != root(target):
                                aliases[root(target)] = root(source)
                        if self.take()[1] == ";":
                            break
                elif kind == "name":
                    instance = self.take()[1]
                    if instance == "#":
                        raise Unreadable(f"{self.path}: parameters on a cell of {word}")
                    if instance in design.masters:
                        raise Unreadable(f"{self.path}: cell {instance} appears twice")
                    design.masters[instance] = word
                    self.take("(")
                    while self.peek()[1] != ")":
                        if self.take()[1] != ".":
                            raise Unreadable(f"{self.path}: cell {instance} is connected by position")
                        pin = self.take()[1]
                        self.take("(")
                        bits = [] if self.peek()[1] == ")" else self.expression()
                        self.take(")")
                        for offset, bit in enumerate(bits):
                            name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                            pins.append((instance, name, bit))
                        if self.peek()[1] == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                else:
                    raise Unreadable(f"{self.path}: unexpected '{word}' at token {self.position}")
            self.take("endmodule")
        if modules != 1:
            raise Unreadable(f"{self.path}: {modules} modules, and the flow writes one flat module")

        for port in ports:
            for bit in [f"{port}[{index}]" for index in self.ranges[port]] if port in self.ranges else [port]:
                design.connect(root(bit), ("port", bit))
        for instance, pin, bit in pins:
            if bit.startswith("const "):
                design.connect(f"{instance}/{pin}", ("const", bit[6:]))
                design.connect(f"{instance}/{pin}", ("pin", instance, pin))
            else:
                design.connect(root(bit), ("pin", instance, pin))


def read_netlist(path, macros):
    design = Design(path, macros)
    VerilogReader(path, read(path)).read(design)
    if not design.masters:
        raise Unreadable(f"{path}: no cells")
    return design


# placed design
def def_statements(tokens, start, section):
    """The statements of a DEF section, each a token list from its '-'."""
    if start + 2 >= len(tokens) or not tokens[start + 1].isdigit() or tokens[start + 2] != ";":
        raise Unreadable(f"{section} has no count")
    count = int(tokens[start + 1])
    statements = []
    position = start + 3
    while position < len(tokens) and tokens[position] != "END":
        if tokens[position] != "-":
            raise Unreadable(f"{section}: unexpected '{tokens[position]}'")
        end = tokens.index(";", position)
        statements.append(tokens[position + 1:end])
        position = end + 1
    if position + 1 >= len(tokens) or tokens[position + 1] != section:
        raise Unreadable(f"{section} has no END {section}")
    if len(statements) != count:
        raise Unreadable(f"{section} declares {count} and holds {len(statements)}")
    return statements, position + 2


def section_end(tokens, start, word):
    position = tokens.index("END", start)
    while tokens[position + 1] != word:
        position = tokens.index("END", position + 1)
    return position + 2


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path, macros):
    design = Design(path, macros)
    design.places = {}
    tokens = [word for line in read(path).splitlines() if not line.lstrip().startswith("#") for word in line.split()]
    units = None
    sections = set()
    position = 0
    try:
        while position < len(tokens):
            word = tokens[position]
            if word == "UNITS":
                if tokens[position + 1:position + 3] != ["DISTANCE", "MICRONS"]:
                    raise Unreadable("UNITS is not DISTANCE MICRONS")
                units = float(tokens[position + 3])
            if word in ("COMPONENTS", "NETS"):
                statements, position = def_statements(tokens, position, word)
                sections.add(word)
                if word == "COMPONENTS":
                    read_components(design, statements, units)
                else:
                    read_nets(design, statements)
                continue
            if word == "END" and tokens[position + 1] == "DESIGN":
                sections.add("END DESIGN")
                break
            if position + 2 < len(tokens) and tokens[position + 1].isdigit() and tokens[position + 2] == ";" \
                    or word == "PROPERTYDEFINITIONS":
                position = section_end(tokens, position, word)
                continue
            position = tokens.index(";", position) + 1
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: ends inside a statement or section")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise Unreadable(f"{path}: no {needed}")
    return design


def read_components(design, statements, units):
    if not units:
        raise Unreadable("COMPONENTS ahead of UNITS DISTANCE MICRONS")
    for words in statements:
        instance = unescape(words[0])
        design.masters[instance] = words[1]
        place = (0.0, 0.0, "N", "UNPLACED")
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise Unreadable(f"component {instance} has an unreadable place")
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5], word)
        design.places[instance] = place


def read_nets(design, statements):
    for words in statements:
        net = unescape(words[0])
        index = 1
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            owner, pin = words[index + 1], words[index + 2]
            if owner == "PIN":
                design.connect(net, ("port", unescape(pin)))
            elif owner == "*":
                raise Unreadable(f"net {net} connects by wildcard")
            else:
                design.connect(net, ("pin", unescape(owner), unescape(pin)))
            index = close + 1
        if index < len(words) and words[index] != "+":
            raise Unreadable(f"net {net}: unexpected '{words[index]}'")


# one bit in one view
def judge(design, bit, value, masters):
    used = "high" if value else "low"
    spare = "low" if value else "high"
    names = {side: TIE_NAME.format(bit=bit, side=side) for side in SIDES}
    label = f"{design.path}: bit {bit}"
    present = True
    for side in SIDES:
        master = design.masters.get(names[side])
        if master is None:
            fault(f"{label}: {names[side]} is missing")
            present = False
        elif master != masters[side]:
            fault(f"{label}: {names[side]} is a {master}, not a {masters[side]}")
    if not present:
        return []

    pin = design.output(names[used])
    loads, drivers = design.others(names[used], pin)
    if not loads:
        fault(f"{label} (value {value}): u_tie_{used} drives nothing, so the bit is folded or taken from another tie")
    for driver in drivers:
        fault(f"{label}: the net of u_tie_{used} is also driven by {design.describe(driver)}")

    spare_pin = design.output(names[spare])
    spare_loads, spare_drivers = design.others(names[spare], spare_pin)
    for instance, load_pin in spare_loads:
        fault(f"{label} (value {value}): {instance}/{load_pin} is taken from u_tie_{spare}, not from u_tie_{used}")
    for driver in spare_drivers:
        fault(f"{label}: the output of u_tie_{spare} is not open, it meets {design.describe(driver)}")
    return loads


def placement(design, bit, loads):
    label = f"{design.path}: bit {bit}"
    distances = {}
    for side in SIDES:
        name = TIE_NAME.format(bit=bit, side=side)
        tie = design.centre(name)
        if tie is None:
            fault(f"{label}: u_tie_{side} is not placed")
            continue
        for instance, _ in loads:
            load = design.centre(instance)
            if load is None:
                fault(f"{label}: load {instance} is not placed")
                continue
            distance = math.dist(tie, load)
            distances[side] = max(distances.get(side, 0.0), distance)
            if distance > REACH:
                fault(f"{label}: u_tie_{side} lies {distance:.1f} um from load {instance}, over {REACH:.1f} um")
    return distances


# the loads of one view on the pair's tie in the other
def same_loads(design, bit, value, reference):
    used = "high" if value else "low"
    tie = TIE_NAME.format(bit=bit, side=used)
    for instance, pin in reference:
        if instance not in design.masters:
            fault(f"{design.path}: bit {bit}: load {instance} is missing")
            continue
        _, drivers = design.others(instance, pin)
        if [member[1] for member in drivers] != [tie]:
            found = ", ".join(design.describe(member) for member in drivers) or "nothing"
            fault(f"{design.path}: bit {bit}: load {instance}/{pin} is driven by {found}, not by u_tie_{used}")


def main():
    parser = argparse.ArgumentParser(description="metal-revision tie pairs of a netlist and a placed design")
    parser.add_argument("netlist")
    parser.add_argument("placed", help="DEF of the placed or final design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"))
    args = parser.parse_args()

    try:
        width, value = expected_revision(Path(args.rtl) / "sts_regs.sv")
        masters = tie_masters(Path(args.rtl) / "sts_revision_bit.sv")
        macros = read_lef(args.lef)
        netlist = read_netlist(args.netlist, macros)
        placed = read_def(args.placed, macros)
        lines = []
        for design in (netlist, placed):
            found = {int(match.group(1)) for name in design.masters
                     for match in [re.match(r"u_regs\.g_metal_revision\[(\d+)\]\.", name)] if match}
            for extra in sorted(found - set(range(width))):
                fault(f"{design.path}: a revision pair for bit {extra}, and METAL_REVISION has {width} bits")
        for bit in range(width):
            bit_value = value >> bit & 1
            synthesized = judge(netlist, bit, bit_value, masters)
            loads = judge(placed, bit, bit_value, masters)
            same_loads(placed, bit, bit_value, synthesized)
            same_loads(netlist, bit, bit_value, loads)
            distances = placement(placed, bit, loads) if loads else {}
            load_names = ", ".join(f"{instance}/{pin} ({placed.masters[instance]})" for instance, pin in loads)
            tie = "u_tie_high" if bit_value else "u_tie_low"
            measured = "  ".join(f"{side} {distances[side]:.2f} um" for side in SIDES if side in distances)
            lines.append(f"bit {bit}  value {bit_value}  {tie}  load {load_names or 'none'}  {measured}".rstrip())
    except Unreadable as error:
        print(f"FAIL {error}")
        sys.exit(1)

    for line in lines:
        print(line)
    for text in faults:
        print(f"FAIL {text}")
    if faults:
        print(f"metal-revision check failed, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        sys.exit(1)
    print(f"metal revision {width}'h{value:x} on its own tie pairs in {args.netlist} and {args.placed}, "
          f"each within {REACH:.1f} um of its load: pass")


if __name__ == "__main__":
    main()
