#!/usr/bin/env python3
"""Supply drop and power by horizontal band of a level, from its sign-off run's IR and power
reports: where the worst drop sits and how much power the cells of each band draw.

Prints a reStructuredText table for each supply.
"""
import argparse
import collections
import csv
import sys


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[0] != "instance" or header[-1] != "total_w":
            sys.exit(f"unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = float(fields[-1])
    if not power:
        sys.exit(f"no instances in {path}")
    return power


def read_voltages(path):
    nodes = []
    with open(path) as table:
        for row in csv.DictReader(table):
            nodes.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                          float(row["Y location"]), float(row["Voltage"])))
    if not nodes:
        sys.exit(f"no voltages in {path}")
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--bands", type=int, default=8)
    parser.add_argument("--nominal", type=float, default=1.2)
    args = parser.parse_args()

    power = read_power(f"{args.run}/power/instances.tsv")
    for supply in ("VDD", "VSS"):
        nodes = read_voltages(f"{args.run}/ir/{supply}.voltage.csv")
        low = min(node[2] for node in nodes)
        high = max(node[2] for node in nodes)
        height = (high - low) / args.bands or 1.0
        drops = collections.defaultdict(list)
        band_power = collections.defaultdict(float)
        seen = set()
        for name, x, y, volts in nodes:
            band = min(int((y - low) / height), args.bands - 1)
            drop = args.nominal - volts if supply == "VDD" else volts
            drops[band].append(drop)
            if name not in seen:
                seen.add(name)
                band_power[band] += power.get(name, 0.0)
        worst = max(nodes, key=lambda node: args.nominal - node[3] if supply == "VDD" else node[3])
        worst_drop = args.nominal - worst[3] if supply == "VDD" else worst[3]
        print(f"{supply}: worst drop {1000 * worst_drop:.2f} mV "
              f"({100 * worst_drop / args.nominal:.3f}%) at {worst[0]} ({worst[1]:.1f}, {worst[2]:.1f}) um")
        print()
        print("=================  ==========  ===============  ===============")
        print("band (y, um)       power mW    worst drop mV    mean drop mV")
        print("=================  ==========  ===============  ===============")
        for band in range(args.bands - 1, -1, -1):
            values = drops[band]
            if not values:
                continue
            print(f"{low + band * height:7.0f} to {low + (band + 1) * height:5.0f}  "
                  f"{1000 * band_power[band]:10.2f}  {1000 * max(values):15.2f}  "
                  f"{1000 * sum(values) / len(values):15.2f}")
        print("=================  ==========  ===============  ===============")
        print()


if __name__ == "__main__":
    main()
