#!/usr/bin/env python3
"""The partitions in the top's merged GDS against the partition's own GDS."""
import argparse
import sys

import klayout.db as db


class Failure(Exception):
    pass


def read(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise Failure(f"{path} has the top cells {' '.join(tops) or 'none'}, not {name} alone")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--part", required=True, help="the partition's GDS")
    parser.add_argument("--top-cell", default="ftr_top")
    parser.add_argument("--part-cell", default="ftr_part")
    parser.add_argument("--count", type=int, default=4, help="instances of the partition in the top")
    args = parser.parse_args()

    top = read(args.top, args.top_cell)
    part = read(args.part, args.part_cell)
    merged = top.cell(args.part_cell)
    if merged is None:
        raise Failure(f"{args.top} has no cell {args.part_cell}")

    # Instances, counted through arrays
    placements = []
    for instance in top.cell(args.top_cell).each_inst():
        if instance.cell_index == merged.cell_index():
            placements += [str(instance.dcplx_trans)] * instance.size()
    for line in sorted(placements):
        print(f"{args.part_cell} at {line}")
    if len(placements) != args.count:
        raise Failure(f"{args.top} places {args.part_cell} {len(placements)} times, not {args.count}")

    # Geometry of the whole hierarchy below the partition, layer by layer
    difference = db.LayoutDiff()
    if not difference.compare(merged, part.cell(args.part_cell), db.LayoutDiff.SmartCellMapping):
        raise Failure(f"{args.part_cell} in {args.top} differs from {args.part}")
    print(f"{args.top}: {len(placements)} instances of {args.part_cell}, the same as {args.part}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, Failure) as error:
        print(f"FAIL: gds partitions: {error}")
        status = 1
    sys.exit(status)
