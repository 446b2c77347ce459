#!/usr/bin/env python3
"""Sizing rule for the partition's MULTIPLIERS parameter, from two synthesis cell counts."""
import argparse
import json
import re
import sys

TARGET = 15000
CEILING = 20000


def cell_count(path):
    """Standard cells of the synthesized partition, without macros and ABC's buffers."""
    try:
        with open(path) as handle:
            stat = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"check_sizing: FAIL, cannot read {path}: {error}")
    cells = stat["design"]["num_cells_by_type"]
    return sum(count for name, count in cells.items()
               if name.startswith("sg13g2_") and not name.startswith("sg13g2_buf_"))


def rtl_default(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?MULTIPLIERS\s*=\s*(\d+)", text)
    if not match:
        sys.exit(f"check_sizing: no MULTIPLIERS default in {path}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--one", required=True, help="yosys stat -json with MULTIPLIERS = 1")
    parser.add_argument("--two", required=True, help="yosys stat -json with MULTIPLIERS = 2")
    parser.add_argument("--rtl", required=True, help="the partition's RTL, which holds the default")
    args = parser.parse_args()

    one = cell_count(args.one)
    two = cell_count(args.two)
    default = rtl_default(args.rtl)
    # Two multipliers only under the ceiling and nearer the target than one
    chosen = 2 if two < CEILING and abs(two - TARGET) < abs(one - TARGET) else 1

    print(f"{'MULTIPLIERS':<12} {'cells':>8}")
    print(f"{1:<12} {one:>8}")
    print(f"{2:<12} {two:>8}")
    print(f"rule gives {chosen}, RTL default is {default}")
    if chosen != default:
        print("check_sizing: FAIL, the RTL default disagrees with the sizing rule")
        return 1
    print("check_sizing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
