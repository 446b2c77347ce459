#!/usr/bin/env python3
"""Changed logic cones between the released and the patched synthesis, for a functional ECO.

Synthesis restructures far more logic than an RTL patch changes, so end points (register,
clock-gate and macro inputs, output ports) are compared by their values on shared random
patterns of the leaves and by the leaves they read. Equal values are no proof; sign-off's
equivalence check of the ECO's netlist is.
"""

import argparse
import hashlib
import random
import re
import sys
import threading

FUNCTIONS = {}
PATTERNS = 1 << 18
MASK = (1 << PATTERNS) - 1
BUFFERS = {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"}
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def liberty_cells(paths):
    """Cell name -> (pin directions, sequential) from Liberty, buses expanded to bits."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
                inner = group_body(body, pin.end() - 1)
                own = strip_groups(inner)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                if direction is None:
                    continue
                pins[pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if function and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            sequential = re.search(r"\b(ff|latch|statetable|memory)\s*\(", body) is not None
            cells[name] = (pins, sequential)
            FUNCTIONS[name] = functions
    return cells


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def strip_groups(text):
    """The text of a group without its nested groups."""
    out = []
    depth = 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def compile_function(text):
    """A Liberty function as a Python expression over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_start and previous is not None and (previous == ")" or re.match(r"\w", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif token in ("0", "1"):
            out.append("0" if token == "0" else "MASK")
        else:
            out.append(f"v[{token!r}]")
        previous = token
    return compile("".join(out), text, "eval")


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)(\s*\[\s*\d+\s*\])?|(\d+'[hbd][0-9a-fA-FxzXZ]+)|([{},])")


def split_bits(expression, widths):
    """Bits of a connection, most significant first; a net is its name, a constant '0' or '1'."""
    bits = []
    for escaped, plain, index, constant, punct in TOKEN.findall(expression):
        if punct:
            continue
        if constant:
            size, value = constant.split("'")
            base = {"h": 16, "b": 2, "d": 10}[value[0]]
            number = int(value[1:], base)
            bits.extend(str((number >> bit) & 1) for bit in reversed(range(int(size))))
        elif escaped:
            bits.append(escaped)
        else:
            width = widths.get(plain)
            if index:
                bits.append(f"{plain}[{index.strip()[1:-1].strip()}]")
            elif width:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{plain}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(plain)
    return bits


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        self.ports = {}
        self.widths = {}
        for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if name.startswith("\\"):
                    name = name[1:].strip()
                if width:
                    high, low = (int(part) for part in width[1:-1].split(":"))
                    self.widths[name] = (high, low)
                if kind in ("input", "output", "inout"):
                    self.ports[name] = kind
        self.instances = {}
        body = text[text.index(");") + 2:]
        for master, name, pins in re.findall(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = name.strip().lstrip("\\")
            if master not in cells:
                raise SystemExit(f"cones: no Liberty for {master} ({name})")
            directions, sequential = cells[master]
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                bits = split_bits(expression, self.widths)
                bus = [key for key in directions if key == pin or key.startswith(pin + "[")]
                if len(bits) == 1 and pin in directions:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if not bus:
                    raise SystemExit(f"cones: {master} has no pin {pin}")
            self.instances[name] = (master, connections)
        if "assign" in re.sub(r"/\*.*?\*/", "", body, flags=re.S):
            raise SystemExit(f"cones: {path} has assign statements, which this reader does not take")
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for port, kind in self.ports.items():
            for bit in self.port_bits(port):
                if kind == "input":
                    self.driver[bit] = ("port", bit, None)
        for name, (master, connections) in self.instances.items():
            directions = cells[master][0]
            for pin, net in connections.items():
                direction = directions.get(pin, directions.get(pin.split("[")[0]))
                if direction == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.supports = {}
        self.compiled = {}

    def port_bits(self, port):
        if port in self.widths:
            high, low = self.widths[port]
            step = -1 if high >= low else 1
            return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
        return [port]

    def is_leaf_cell(self, master):
        directions, sequential = self.cells[master]
        return sequential or master not in STANDARD or master in TIES

    def leaf_value(self, key):
        generator = random.Random(hashlib.sha1(key.encode()).digest())
        return generator.getrandbits(PATTERNS)

    def value(self, net):
        """The net's values on the shared random patterns of the leaves."""
        if net == "0":
            return 0
        if net == "1":
            return MASK
        if net in self.values:
            value = self.values[net]
            if value is None:
                raise SystemExit(f"cones: combinational loop through {net}")
            return value
        self.values[net] = None
        driver = self.driver.get(net)
        if driver is None:
            value = self.leaf_value("U:" + net)
        elif driver[0] == "port":
            value = self.leaf_value("P:" + net)
        else:
            name, pin = driver[1], driver[2]
            master, connections = self.instances[name]
            if master in TIES:
                value = MASK if TIES[master] == "1" else 0
            elif self.is_leaf_cell(master):
                value = self.leaf_value(f"S:{name}/{pin}")
            else:
                directions = self.cells[master][0]
                inputs = {p: self.value(bit) for p, bit in connections.items() if directions.get(p) == "input"}
                code = self.compiled.setdefault((master, pin), compile_function(FUNCTIONS[master][pin]))
                value = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
        self.values[net] = value
        return value

    def support(self, net):
        """The leaves that a net's logic reads."""
        if net in ("0", "1"):
            return frozenset()
        if net in self.supports:
            return self.supports[net]
        driver = self.driver.get(net)
        if driver is None:
            found = frozenset(["U:" + net])
        elif driver[0] == "port":
            found = frozenset(["P:" + net])
        else:
            name, pin = driver[1], driver[2]
            master, connections = self.instances[name]
            if master in TIES:
                found = frozenset()
            elif self.is_leaf_cell(master):
                found = frozenset([f"S:{name}/{pin}"])
            else:
                directions = self.cells[master][0]
                found = frozenset().union(*[self.support(bit) for p, bit in connections.items()
                                            if directions.get(p) == "input"])
        self.supports[net] = found
        return found

    def end_points(self):
        """(kind, instance or port, pin) -> the net at the end point."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if not self.is_leaf_cell(master) or master in TIES:
                continue
            directions = self.cells[master][0]
            for pin, net in connections.items():
                if directions.get(pin, directions.get(pin.split("[")[0])) == "input":
                    points[("pin", name, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                for bit in self.port_bits(port):
                    points[("port", bit, None)] = bit
        return points


STANDARD = set()


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--standard", required=True, help="the standard-cell Liberty among them")
    parser.add_argument("--placed", help="the routed database's netlist, whose instance names limit reuse")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    STANDARD.update(liberty_cells([args.standard]).keys())
    released = Netlist(args.released, cells)
    patched = Netlist(args.patched, cells)

    old_points = released.end_points()
    new_points = patched.end_points()
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:10]
        only_new = sorted(set(new_points) - set(old_points))[:10]
        raise SystemExit(f"cones: the end points differ (released only {only_old}, patched only {only_new})")

    # A rare condition can hide from random patterns, so an end point whose logic reads other
    # leaves counts as changed too
    changed = sorted(key for key in new_points
                     if patched.value(new_points[key]) != released.value(old_points[key])
                     or patched.support(new_points[key]) != released.support(old_points[key]))

    # Nets of the released netlist by their values and leaves, each with its driver there; a
    # constant's values say nothing of its function
    # Only gates that the routed database still has can be reused: the flow's repairs removed
    # and replaced some of synthesis's gates
    placed = None
    if args.placed:
        placed = set()
        for line in open(args.placed):
            match = re.match(r"^\s*[\w$]+\s+(\\\S+|[\w$]+)\s*\(", line)
            if match:
                placed.add(match.group(1).lstrip("\\"))
    existing = {}
    for net in sorted(released.driver):
        driver = released.driver[net]
        if driver[0] == "cell" and placed is not None and driver[1] not in placed:
            continue
        value = released.value(net)
        if value in (0, MASK):
            continue
        existing.setdefault((value, released.support(net)), net)

    new_cells = {}
    reused = {}
    constants = set()

    def take(net):
        if net in ("0", "1"):
            constants.add(net)
            return
        value = patched.value(net)
        driver = patched.driver.get(net)
        if driver is not None and driver[0] == "cell" and patched.instances[driver[1]][0] in TIES:
            constants.add(TIES[patched.instances[driver[1]][0]])
            reused[net] = "constant"
            return
        if (value, patched.support(net)) in existing:
            reused[net] = existing[(value, patched.support(net))]
            return
        driver = patched.driver.get(net)
        if driver is None or driver[0] != "cell":
            raise SystemExit(f"cones: net {net} of the patched netlist has no match and no gate")
        name = driver[1]
        if name in new_cells:
            return
        master, connections = patched.instances[name]
        if patched.is_leaf_cell(master):
            raise SystemExit(f"cones: {name} ({master}) is new in the patched netlist")
        new_cells[name] = (master, connections)
        directions = cells[master][0]
        for pin, bit in connections.items():
            if directions.get(pin) == "input":
                take(bit)

    for key in changed:
        take(new_points[key])
        if key[0] == "port":
            raise SystemExit(f"cones: output port {key[1]} changed, which this ECO does not handle")

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco/cones.py from\n")
        out.write(f"#   released {args.released}\n#   patched  {args.patched}\n")
        out.write(f"# {len(changed)} end points changed, {len(new_cells)} gates taken, {len(reused)} nets reused\n\n")
        out.write("# end points: instance, pin, net of the patched netlist\n")
        out.write("set eco_end_points {\n")
        for kind, name, pin in changed:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(new_points[(kind, name, pin)])}}}\n")
        out.write("}\n\n")
        out.write("# reused nets: net of the patched netlist, driver in the released netlist (instance pin, or port)\n")
        out.write("set eco_reused {\n")
        for net, old in sorted(reused.items()):
            if old == "constant":
                master = patched.instances[patched.driver[net][1]][0]
                out.write(f"  {{{tcl_word(net)} constant {TIES[master]}}}\n")
                continue
            driver = released.driver[old]
            if driver[0] == "port":
                out.write(f"  {{{tcl_word(net)} port {tcl_word(driver[1])}}}\n")
            else:
                out.write(f"  {{{tcl_word(net)} {tcl_word(driver[1])} {driver[2]}}}\n")
        out.write("}\n\n")
        out.write("# gates: name in the patched netlist, master, pin and net pairs\n")
        out.write("set eco_gates {\n")
        for name, (master, connections) in sorted(new_cells.items()):
            pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{pairs}}}}}\n")
        out.write("}\n\n")
        out.write(f"set eco_constants {{{' '.join(sorted(constants))}}}\n")

    print(f"cones: {len(changed)} end points changed, {len(new_cells)} gates taken, {len(reused)} nets reused")
    for kind, name, pin in changed:
        print(f"  {name}/{pin}")
    return 0


if __name__ == "__main__":
    # Cones are walked recursively, a level of logic a frame
    sys.setrecursionlimit(100000)
    threading.stack_size(512 * 1024 * 1024)
    def run():
        try:
            worker.status = main()
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            worker.status = 1

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(getattr(worker, "status", 1))
