#!/usr/bin/env python3
"""Power breakdown of a level from its sign-off run: groups, units, register groups, SRAMs and
clock gates, with the activity that sign-off's power figure was computed with.

Reads the run's report.json, power/instances.tsv and activity/activity.tcl, and the level's
final netlist for connectivity. Prints reStructuredText tables.
"""
import argparse
import collections
import json
import re
import sys

OUTPUTS = {"X", "Y", "Q", "GCLK", "Q_N"}


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"no activity lines in {path}")
    return activity


def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            instances[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return instances


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|ftr_part)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def sequential(master):
    return "dfrbp" in master or master.startswith("RM_") or "lgcp" in master or master == "ftr_part"


def kind(name, master):
    if master.startswith("RM_"):
        return "SRAM macros"
    if "lgcp" in master:
        return "clock gates"
    if re.match(r"(clkbuf|clkload|delaybuf|clock_)|.*_clock_(buffer|delay)", name):
        return "clock buffers"
    if "dfrbp" in master:
        return "registers"
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        return "fill and diodes"
    if re.match(r"(place|wire|fanout|max_length|max_cap|rebuffer|split|input|output|hold|load_slew|"
                r"delay)\d", name) or master.startswith("sg13g2_dlygate"):
        return "repair and port buffers"
    return "logic"


def register_group(name):
    return re.sub(r"_reg(_\d+)?$", "", re.sub(r"\[\d+\]", "", name))


def unit_of(name):
    """A unit is a module instance; a generate block at the level is named with its module."""
    parts = re.sub(r"\[\d+\]", "", name).split(".")
    if len(parts) == 1:
        return "(level registers)"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def attribute_logic(cells):
    """Unit of each non-sequential cell: the unit of the nearest registers in its fan-out."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS and not pin.startswith("A_DOUT"):
                loads[net].append(name)
    units = {}
    for name, (master, pins) in cells.items():
        if sequential(master):
            continue
        seen = {name}
        front = [name]
        found = collections.Counter()
        while front and not found and len(seen) < 20000:
            following = []
            for cell in front:
                for pin, net in cells[cell][1].items():
                    if pin not in OUTPUTS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if sequential(cells[load][0]):
                            found[unit_of(load)] += 1
                        else:
                            following.append(load)
            front = following
        units[name] = found.most_common(1)[0][0] if found else "(outputs and scan)"
    return units


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the level's sign-off folder (build/signoff/LEVEL)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--registers", type=int, default=40, help="register groups listed")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report["figures"]
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    instances = read_instances(f"{args.run}/power/instances.tsv")
    cells = read_netlist(args.netlist)
    # Fill, tap and decap cells are not in the netlist; anything else that draws power must be
    missing = [name for name, row in instances.items()
               if name not in cells and row[0] != "ftr_part" and row[4] > 1e-9]
    if missing:
        sys.exit(f"{len(missing)} instances with power are not in {args.netlist}, such as {missing[:3]}")

    clock_rate = activity["clk"][0]
    cycle_rate = clock_rate / 2
    cycles = figures["workload_ns"] * 1e-9 * cycle_rate
    print(f"sign-off power_mw {figures['power_mw']:.3f} over {figures['workload_ns']:.0f} ns "
          f"({cycles:.0f} cycles of clk); leakage {figures['leakage_power_mw']:.4f} mW at the "
          f"power corner")
    print()

    # Groups
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in instances.items():
        if master == "ftr_part":
            continue
        group = groups[kind(name, master)]
        group[0] += 1
        group[1] += internal * 1e3
        group[2] += switching * 1e3
        group[3] += leakage * 1e3
    hardened = figures["power_mw"] - sum(g[1] + g[2] + g[3] for g in groups.values())
    rows = [(k, g[0], f"{round(g[1], 3) + 0.0:.3f}", f"{g[2]:.3f}", f"{g[3]:.4f}", f"{g[1] + g[2] + g[3]:.3f}")
            for k, g in sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2]))]
    if hardened > 0.001:
        rows.append(("hardened partitions", sum(1 for i in instances.values() if i[0] == "ftr_part"),
                     "", "", "", f"{hardened:.3f}"))
    print(table(["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], rows))
    print()

    # Units
    logic_units = attribute_logic(cells)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, internal, switching, leakage, total) in instances.items():
        if master == "ftr_part":
            continue
        group = kind(name, master)
        if group in ("registers", "SRAM macros", "clock gates"):
            unit = unit_of(name)
        elif group == "clock buffers":
            unit = "(clock tree)"
        else:
            unit = logic_units.get(name, "(outputs and scan)")
        units[unit]["registers" if group in ("registers", "clock gates") else
                    "SRAM" if group == "SRAM macros" else "logic"] += total * 1e3
    rows = []
    for unit, parts in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = sum(parts.values())
        if total < 0.05:
            continue
        rows.append((unit, f"{parts['registers']:.3f}", f"{parts['logic']:.3f}", f"{parts['SRAM']:.3f}",
                     f"{total:.3f}"))
    print(table(["unit", "registers mW", "logic and buffers mW", "SRAM mW", "total mW"], rows))
    print()

    # Register groups
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in instances.items():
        if "dfrbp" not in master:
            continue
        group = registers[register_group(name)]
        group[0] += 1
        group[1] += total * 1e3
        group[2] += activity.get(name + ".CLK", (0, 0))[0] / clock_rate
        group[3] += activity.get(name + ".Q", (0, 0))[0] / cycle_rate
    rows = []
    held = [0, 0.0]
    for name, (count, power, clocked, toggles) in sorted(registers.items(), key=lambda item: -item[1][1]):
        clock_duty = clocked / count
        toggle_rate = toggles / count
        holds = clock_duty > 0.5 and toggle_rate < 0.05
        if holds:
            held[0] += count
            held[1] += power
        if len(rows) < args.registers:
            rows.append((name, count, f"{power:.3f}", f"{clock_duty:.3f}", f"{toggle_rate:.4f}",
                         "holds" if holds else ""))
    print(table(["register group", "flops", "mW", "clock edges a cycle", "Q toggles a cycle", ""], rows))
    print()
    print(f"registers clocked on more than half the cycles that toggle on fewer than one cycle in 20: "
          f"{held[0]} flops, {held[1]:.3f} mW")
    print()

    # SRAMs and clock gates
    rows = []
    for name, (master, internal, switching, leakage, total) in sorted(instances.items()):
        if not master.startswith("RM_"):
            continue
        enable = activity.get(name + ".A_MEN", (0, 0))[1]
        read = activity.get(name + ".A_REN", (0, 0))[1]
        write = activity.get(name + ".A_WEN", (0, 0))[1]
        edges = activity.get(name + ".A_CLK", (0, 0))[0] / clock_rate
        rows.append((name, master.replace("RM_IHPSG13_1P_", "").replace("_c2_bm_bist", ""), f"{total * 1e3:.3f}",
                     f"{enable:.3f}", f"{enable * cycles:.0f}", f"{read:.3f}", f"{write:.3f}", f"{edges:.3f}"))
    print(table(["SRAM", "macro", "mW", "A_MEN duty", "enabled cycles", "A_REN duty", "A_WEN duty",
                 "clock edges a cycle"], rows))
    print()
    rows = []
    for name, (master, internal, switching, leakage, total) in sorted(instances.items()):
        if "lgcp" not in master:
            continue
        enable = activity.get(name + ".GATE", (0, 0))[1]
        gated = activity.get(name + ".GCLK", (0, 0))[0] / clock_rate
        rows.append((name, f"{enable:.3f}", f"{gated:.3f}"))
    print(table(["clock gate", "enable duty", "gated clock edges a cycle"], rows))


if __name__ == "__main__":
    main()
