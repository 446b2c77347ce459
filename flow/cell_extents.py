#!/usr/bin/env python3
"""Reach of the kit's cell and SRAM layouts past their abstract outlines, per layer and side.

The figures size the core inset (specification, section "Core inset"). Run with the klayout
module, e.g. $PYTHON_EXE flow/cell_extents.py.
"""
import os
import re
import sys

import klayout.db as kdb

KIT = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x16_c2_bm_bist"]
SIDES = ("west", "east", "south", "north")


def layer_names():
    names = {}
    text = open(PLATFORM + "/sg13g2.lyp").read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names[source] = name
    return names


def reach(layout, cell, outline, worst, names):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = "%d/%d" % (info.layer, info.datatype)
        box = cell.dbbox_per_layer(index)
        if box.empty() or names.get(key, "").startswith("prBoundary"):
            continue
        past = (outline.left - box.left, box.right - outline.right,
                outline.bottom - box.bottom, box.top - outline.top)
        entry = worst.setdefault(names.get(key, key), [0.0] * 4)
        for side in range(4):
            entry[side] = max(entry[side], round(past[side], 3))


def report(title, worst):
    print(title)
    print("  %-22s %s" % ("layer", " ".join("%7s" % side for side in SIDES)))
    for name in sorted(worst):
        if any(worst[name]):
            print("  %-22s %s" % (name, " ".join("%7.3f" % value for value in worst[name])))


def main():
    names = layer_names()

    # Standard cells against their boundary layer, in R0 (VSS edge south, VDD edge north)
    layout = kdb.Layout()
    layout.read(PLATFORM + "/gds/sg13g2_stdcell.gds")
    boundary = layout.find_layer(189, 4)
    if boundary is None:
        sys.exit("no boundary layer 189/4 in the cell library")
    worst = {}
    cells = 0
    for cell in layout.each_cell():
        outline = cell.dbbox_per_layer(boundary)
        if outline.empty():
            continue
        cells += 1
        reach(layout, cell, outline, worst, names)
    report("standard cells (%d), um past the cell boundary in R0" % cells, worst)

    # SRAMs against their LEF size
    worst = {}
    for master in SRAMS:
        lef = open("%s/libs.ref/sg13g2_sram/lef/%s.lef" % (KIT, master)).read()
        width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
        layout = kdb.Layout()
        layout.read("%s/libs.ref/sg13g2_sram/gds/%s.gds" % (KIT, master))
        reach(layout, layout.cell(master), kdb.DBox(0, 0, width, height), worst, names)
    report("SRAMs (%d), um past the LEF size in R0 (pins on the south edge)" % len(SRAMS), worst)


if __name__ == "__main__":
    main()
