#!/usr/bin/env python3
"""Clock gates against resets: every register with a reset is clocked while that reset is asserted."""

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys
import tempfile

from clock_gates import STUBS, sources

RESET_NAME = re.compile(r"(^|_)(rst|trst)(_sync)?_n$")
FLOP_TYPES = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$aldff", "$aldffe")


def netlist(rtl, top, work):
    stub = work / "stubs.sv"
    stub.write_text(STUBS)
    out = work / f"{top}.json"
    files = " ".join(str(p) for p in [stub] + sources(rtl, top))
    # opt_dff finds the synchronous resets; enables stay in the data path
    script = (f"read_slang --top {top} {files}; hierarchy -top {top}; proc; flatten; opt_clean; "
              f"opt_dff -nodffe; opt_clean; memory -nomap; write_json {out}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(out.read_text())["modules"][top]


def bits_value(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit not in (0, 1):
            return None
        value |= bit << index
    return value


def to_bits(value, width):
    return [(value >> index) & 1 for index in range(width)]


class Evaluator:
    """Three-valued evaluation of the combinational cells; X is None."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            if cell["type"] in FLOP_TYPES or cell["type"].startswith("$mem") or not cell["type"].startswith("$"):
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.driver[bit] = (name, pin, index)
        self.forced = {}
        self.cache = {}

    def run(self, forced):
        self.forced = forced
        self.cache = {}

    def bit(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if bit in ("x", "z"):
            return None
        if bit in self.forced:
            return self.forced[bit]
        if bit not in self.driver:
            return None
        name, pin, index = self.driver[bit]
        if name not in self.cache:
            self.cache[name] = None
            self.cache[name] = self.cell(self.cells[name])
        outputs = self.cache[name]
        if outputs is None or pin not in outputs:
            return None
        return outputs[pin][index]

    def vector(self, cell, pin):
        return [self.bit(b) for b in cell["connections"][pin]]

    def cell(self, cell):
        kind = cell["type"]
        params = cell["parameters"]
        width = len(cell["connections"].get("Y", []))

        def signed(name):
            return int(str(params.get(name, "0")), 2)

        def extend(vector, size, is_signed):
            fill = vector[-1] if (is_signed and vector) else 0
            return (vector + [fill] * size)[:size]

        if kind in ("$not", "$pos", "$buf"):
            a = extend(self.vector(cell, "A"), width, signed("A_SIGNED"))
            return {"Y": [None if v is None else (1 - v if kind == "$not" else v) for v in a]}
        if kind in ("$and", "$or", "$xor", "$xnor"):
            is_signed = signed("A_SIGNED") and signed("B_SIGNED")
            a = extend(self.vector(cell, "A"), width, is_signed)
            b = extend(self.vector(cell, "B"), width, is_signed)
            out = []
            for x, y in zip(a, b):
                if kind == "$and":
                    out.append(0 if 0 in (x, y) else (1 if x == y == 1 else None))
                elif kind == "$or":
                    out.append(1 if 1 in (x, y) else (0 if x == y == 0 else None))
                else:
                    out.append(None if None in (x, y) else (x ^ y) ^ (kind == "$xnor"))
            return {"Y": out}
        if kind in ("$reduce_or", "$reduce_bool", "$logic_not", "$reduce_and", "$reduce_xor", "$reduce_xnor"):
            a = self.vector(cell, "A")
            if kind == "$reduce_and":
                value = 0 if 0 in a else (1 if all(v == 1 for v in a) else None)
            elif kind in ("$reduce_xor", "$reduce_xnor"):
                value = None if None in a else (sum(a) & 1) ^ (kind == "$reduce_xnor")
            else:
                value = 1 if 1 in a else (0 if all(v == 0 for v in a) else None)
                if kind == "$logic_not" and value is not None:
                    value = 1 - value
            return {"Y": extend([value], width, False)}
        if kind in ("$logic_and", "$logic_or"):
            def truth(vector):
                return 1 if 1 in vector else (0 if all(v == 0 for v in vector) else None)
            a = truth(self.vector(cell, "A"))
            b = truth(self.vector(cell, "B"))
            if kind == "$logic_and":
                value = 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            else:
                value = 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            return {"Y": extend([value], width, False)}
        if kind in ("$eq", "$ne", "$eqx", "$nex"):
            size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
            is_signed = signed("A_SIGNED") and signed("B_SIGNED")
            a = extend(self.vector(cell, "A"), size, is_signed)
            b = extend(self.vector(cell, "B"), size, is_signed)
            if any(x is not None and y is not None and x != y for x, y in zip(a, b)):
                equal = 0
            elif all(x is not None and y is not None for x, y in zip(a, b)):
                equal = 1
            else:
                equal = None
            value = equal if kind in ("$eq", "$eqx") or equal is None else 1 - equal
            return {"Y": extend([value], width, False)}
        if kind == "$mux":
            select = self.bit(cell["connections"]["S"][0])
            a = self.vector(cell, "A")
            b = self.vector(cell, "B")
            if select == 0:
                return {"Y": a}
            if select == 1:
                return {"Y": b}
            return {"Y": [x if x == y else None for x, y in zip(a, b)]}
        if kind == "$pmux":
            a = self.vector(cell, "A")
            b = self.vector(cell, "B")
            s = self.vector(cell, "S")
            size = len(a)
            choices = []
            if all(v == 0 for v in s):
                return {"Y": a}
            if any(v is None for v in s) or sum(1 for v in s if v == 1) != 1:
                choices.append(a)
            for index, v in enumerate(s):
                if v != 0:
                    choices.append(b[index * size:(index + 1) * size])
            return {"Y": [c[0] if all(x == c[0] for x in c) else None for c in zip(*choices)]}
        # Other cells are taken exactly when every input is known, else unknown
        inputs = {pin: self.vector(cell, pin) for pin, d in cell["port_directions"].items() if d == "input"}
        if any(None in v for v in inputs.values()):
            return None
        if kind in ("$add", "$sub", "$lt", "$le", "$gt", "$ge") and not (signed("A_SIGNED") or signed("B_SIGNED")):
            a, b = bits_value(inputs["A"]), bits_value(inputs["B"])
            result = {"$add": a + b, "$sub": a - b, "$lt": int(a < b), "$le": int(a <= b),
                      "$gt": int(a > b), "$ge": int(a >= b)}[kind]
            return {"Y": to_bits(result % (1 << width), width)}
        return None


def fanout(module):
    """Cells that read each bit, for a forward walk from the reset nets."""
    readers = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    if not isinstance(bit, str):
                        readers[bit].append(name)
    return readers


def reach(module, start, readers, combinational, fixed):
    """Bits that depend combinationally on start, past multiplexers that the test controls fix."""
    seen = {start}
    stack = [start]
    while stack:
        bit = stack.pop()
        for name in readers.get(bit, []):
            if name not in combinational:
                continue
            cell = module["cells"][name]
            if cell["type"] == "$mux" and name in fixed:
                unused = "A" if fixed[name] == 1 else "B"
                if bit in cell["connections"][unused] and bit not in cell["connections"]["S"]:
                    continue
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for out in cell["connections"][pin]:
                        if not isinstance(out, str) and out not in seen:
                            seen.add(out)
                            stack.append(out)
    return seen


# A register whose gates are closed in reset clears only on a reset edge, and a simulation that
# starts in reset has none. A reset counts for a register through its reset pin, its
# synchronous reset select or a path into its data input.
def check(module, test_controls):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, str):
                if bit not in names or name.count(".") < names[bit].count("."):
                    names[bit] = name
    reset_bits = {}
    for name, net in module["netnames"].items():
        bit = net["bits"][0]
        if len(net["bits"]) == 1 and not isinstance(bit, str) and RESET_NAME.search(name.split(".")[-1]):
            reset_bits[bit] = names[bit]

    constants = {}
    for port, value in test_controls.items():
        for bit in module["ports"][port]["bits"]:
            constants[bit] = value

    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            gates[cell["connections"]["GCLK"][0]] = name
    gate_cells = {name: module["cells"][name] for name in gates.values()}

    def clock_path(bit):
        path = []
        while bit in gates:
            path.append(gates[bit])
            bit = gate_cells[gates[bit]]["connections"]["CLK"][0]
        return path

    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name

    def root(bit):
        while bit in gates:
            bit = gate_cells[gates[bit]]["connections"]["CLK"][0]
        return ports.get(bit, "logic")

    flops = {name: cell for name, cell in module["cells"].items() if cell["type"] in FLOP_TYPES}
    gated = {}
    for name, cell in flops.items():
        path = clock_path(cell["connections"]["CLK"][0])
        if path:
            gated[name] = path

    evaluator = Evaluator(module)
    readers = fanout(module)
    combinational = {name for name, _, _ in evaluator.driver.values()}
    evaluator.run(constants)
    fixed = {}
    for name in combinational:
        cell = module["cells"][name]
        if cell["type"] == "$mux":
            select = evaluator.bit(cell["connections"]["S"][0])
            if select is not None:
                fixed[name] = select

    # Each reset alone: the gates it holds open whatever the registers hold, and the
    # registers it resets through a synchronous reset select or its data input
    opens = {}
    resets = collections.defaultdict(set)
    problems = []
    for bit in reset_bits:
        evaluator.run({**constants, bit: 0})
        opens[bit] = {name for name, cell in gate_cells.items()
                      if evaluator.bit(cell["connections"]["GATE"][0]) == 1}
        depends = reach(module, bit, readers, combinational, fixed)
        for name, cell in flops.items():
            if "SRST" in cell["connections"]:
                polarity = int(cell["parameters"]["SRST_POLARITY"], 2)
                if evaluator.bit(cell["connections"]["SRST"][0]) == polarity:
                    resets[name].add(bit)
            if any(d in depends for d in cell["connections"]["D"]):
                resets[name].add(bit)
    for name, cell in flops.items():
        if "ARST" in cell["connections"]:
            arst = cell["connections"]["ARST"][0]
            if arst in reset_bits:
                resets[name].add(arst)
            elif name in gated:
                problems.append(f"register {name}: asynchronous reset from {names.get(arst, arst)}, not a reset net")
        if name in gated and ("CLR" in cell["connections"] or "SET" in cell["connections"]):
            problems.append(f"register {name}: set and reset pins are not judged")

    groups = collections.defaultdict(lambda: {"bits": 0, "resets": collections.Counter()})
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$mem"):
            for bit in set(cell["connections"].get("WR_CLK", [])):
                if bit in gates:
                    width = int(cell["parameters"]["WIDTH"], 2) * int(cell["parameters"]["SIZE"], 2)
                    groups[gates[bit]]["bits"] += width
    closed = collections.defaultdict(list)
    for name, path in gated.items():
        width = len(module["cells"][name]["connections"]["Q"])
        groups[path[0]]["bits"] += width
        for bit in resets[name]:
            for gate in path:
                groups[gate]["resets"][bit] += width
                if gate not in opens[bit]:
                    label = names.get(module["cells"][name]["connections"]["Q"][0], name)
                    closed[(gate, bit)].append((label, width))
    for (gate, bit), registers in sorted(closed.items()):
        listed = ", ".join(sorted({name for name, _ in registers})[:4])
        more = f" and {len(registers) - 4} more" if len(registers) > 4 else ""
        problems.append(f"gate {gate} stays closed in {reset_bits[bit]}, which resets "
                        f"{sum(w for _, w in registers)} bits behind it: {listed}{more}")

    # the clock domains that each reset acts in
    domains = collections.defaultdict(set)
    for name, cell in flops.items():
        for bit in resets[name]:
            domains[bit].add(root(cell["connections"]["CLK"][0]))
    for gate, cell in gate_cells.items():
        clock = root(cell["connections"]["CLK"][0])
        for bit in reset_bits:
            if gate in opens[bit] and clock not in domains[bit]:
                problems.append(f"gate {gate} on {clock}: opens on {reset_bits[bit]}, a reset of "
                                f"{', '.join(sorted(domains[bit])) or 'no register'}")
    return gate_cells, groups, opens, reset_bits, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[2] / "rtl")
    parser.add_argument("--top", choices=["ftr_part", "ftr_top"], default="ftr_top")
    options = parser.parse_args()
    sys.setrecursionlimit(100000)
    with tempfile.TemporaryDirectory() as folder:
        module = netlist(options.rtl.resolve(), options.top, pathlib.Path(folder))
    gate_cells, groups, opens, reset_bits, problems = check(module, {"scan_en": 0, "test_mode": 0})

    print(f"{options.top} in {options.rtl}: {len(gate_cells)} clock gates")
    for gate in sorted(gate_cells):
        resets = groups[gate]["resets"]
        taken = ", ".join(f"{reset_bits[b]} {n}" for b, n in sorted(resets.items(), key=lambda i: reset_bits[i[0]])) or "none"
        opened = ", ".join(sorted(reset_bits[b] for b in opens if gate in opens[b])) or "none"
        print(f"  {gate}: {groups[gate]['bits']} bits; reset bits {taken}; open in {opened}")
    for problem in problems:
        print(f"  {problem}")
    print("gate resets: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
