#!/usr/bin/env python3
"""Clock gates of the RTL: every test enable on scan_en, every flop clocked from a port through gates only."""

import argparse
import collections
import json
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Kit cells and macros as black boxes, with the ports that the RTL connects
STUBS = """
(* blackbox *) module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE); endmodule
(* blackbox *) module RM_IHPSG13_1P_512x32_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR,
  input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN,
  A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM); endmodule
(* blackbox *) module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR,
  input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN,
  A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM); endmodule
(* blackbox *) module RM_IHPSG13_1P_256x16_c2_bm_bist (input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR,
  input [15:0] A_DIN, input A_DLY, output [15:0] A_DOUT, input [15:0] A_BM, input A_BIST_CLK, A_BIST_EN,
  A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM); endmodule
"""


def sources(rtl, top):
    files = [rtl / "common" / "ftr_pkg.sv", rtl / "part" / "ftr_part_pkg.sv"]
    folders = ["common", "part"] + (["top"] if top == "ftr_top" else [])
    for folder in folders:
        files += sorted(p for p in (rtl / folder).glob("*.sv") if not p.name.endswith("_pkg.sv"))
    return files


def netlist(rtl, top, work):
    stub = work / "stubs.sv"
    stub.write_text(STUBS)
    out = work / f"{top}.json"
    files = " ".join(str(p) for p in [stub] + sources(rtl, top))
    script = f"read_slang --top {top} {files}; hierarchy -top {top}; proc; flatten; opt_clean; memory -nomap; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return json.loads(out.read_text())["modules"][top]


def check(module, clocks):
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    gates = {}
    drivers = {}
    problems = []
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            gates[cell["connections"]["GCLK"][0]] = name
            sce = cell["connections"]["SCE"][0]
            if ports.get(sce) != "scan_en":
                problems.append(f"gate {name}: test enable is not scan_en")
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = name
    by_name = module["cells"]

    def root(bit, depth=0):
        if bit in ports:
            return ports[bit], depth
        if bit in gates:
            return root(by_name[gates[bit]]["connections"]["CLK"][0], depth + 1)
        return f"logic {drivers.get(bit, 'undriven')}", depth

    # Flip-flops, and register arrays that stayed memories, by their write clocks
    flops = collections.Counter()
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$mem"):
            width = int(cell["parameters"]["WIDTH"], 2) * int(cell["parameters"]["SIZE"], 2)
            clock_bits = set(cell["connections"].get("WR_CLK", []))
        elif cell["type"].startswith("$") and "ff" in cell["type"] and "CLK" in cell["connections"]:
            width = len(cell["connections"].get("Q", []))
            clock_bits = {cell["connections"]["CLK"][0]}
        else:
            continue
        for bit in clock_bits:
            source, depth = root(bit)
            if source not in clocks:
                problems.append(f"register {name}: clocked from {source}")
            flops[(source, depth)] += width // len(clock_bits)
    return len(gates), flops, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl")
    parser.add_argument("--top", choices=["ftr_part", "ftr_top"], default="ftr_top")
    options = parser.parse_args()
    clocks = {"ftr_part": {"clk"}, "ftr_top": {"clk", "reg_clk", "tap_tck"}}[options.top]
    with tempfile.TemporaryDirectory() as folder:
        gates, flops, problems = check(netlist(options.rtl.resolve(), options.top, pathlib.Path(folder)), clocks)
    print(f"{options.top} in {options.rtl}: {gates} clock gates")
    for (source, depth), count in sorted(flops.items()):
        print(f"  {count:6d} register bits from {source} through {depth} gates")
    for problem in problems:
        print(f"  {problem}")
    print("clock gates: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
