# Every shape of a level's GDS and LEF abstract inside the level's outline
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

EDGES = ("west", "east", "south", "north")
KIT_LAYERS = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
# Coordinates are on a 0.5 nm grid or coarser, so anything below this is rounding
EPSILON = 1e-4
# The kit's 512x32 SRAM layout draws 235/4 in two of its cells, and none of the kit's layer
# files names it (its density macro takes it as a stand-in boundary). It is checked like any
# other layer, and a shape of it in any other cell still fails.
UNNAMED = {(235, 4): ("kit SRAM 235/4", {"RSC_IHPSG13_CDLYX1", "RM_IHPSG13_1P_COLCTRL2"})}


class Failure(Exception):
    pass


def kit_layers(path):
    names = {}
    for entry in ElementTree.parse(os.path.expandvars(path)).getroot().iter("properties"):
        name = entry.findtext("name")
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if name and match:
            names[(int(match[1]), int(match[2]))] = name
    if not names:
        raise Failure(f"{path} names no layers")
    return names


def read_lef(path, macro_name):
    """SIZE, ORIGIN and the PIN and OBS shapes (layer, owner, box in um) of one macro."""
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens += re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#")[0])

    units = 100.0
    size = origin = None
    found = closed = False
    shapes = []
    macro = owner = layer = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        inside = macro == macro_name
        if word == "MACRO":
            macro = tokens[index + 1]
            found = found or macro == macro_name
            owner = layer = None
            index += 2
            continue
        if word == "END" and index + 1 < len(tokens) and tokens[index + 1] == macro:
            closed = closed or inside
            macro = None
            index += 2
            continue
        if word == "PIN" and inside:
            owner = "PIN"
            index += 2
            continue
        if word == "OBS" and inside:
            owner = "OBS"
        if word not in ("DATABASE", "SIZE", "ORIGIN", "LAYER", "RECT", "POLYGON", "PATH", "VIA") or \
                (word != "DATABASE" and not inside):
            index += 1
            continue

        try:
            end = tokens.index(";", index)
        except ValueError:
            raise Failure(f"{path}: '{word}' without ';', so the file is cut short")
        args = tokens[index + 1:end]
        index = end + 1
        if args[:1] == ["MASK"]:
            args = args[2:]
        try:
            if word == "DATABASE" and args[:1] == ["MICRONS"]:
                units = float(args[1])
            elif word == "SIZE" and len(args) == 3 and args[1] == "BY":
                size = (float(args[0]), float(args[2]))
            elif word == "ORIGIN" and len(args) == 2:
                origin = (float(args[0]), float(args[1]))
            elif word == "LAYER":
                layer = args[0]
            elif word in ("RECT", "POLYGON") and owner and layer and \
                    (len(args) == 4 or (word == "POLYGON" and len(args) >= 6 and len(args) % 2 == 0)):
                numbers = [float(arg) for arg in args]
                shapes.append((layer, owner, min(numbers[0::2]), min(numbers[1::2]),
                               max(numbers[0::2]), max(numbers[1::2])))
            elif word != "DATABASE":
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"{path}: cannot read '{word} {' '.join(args)} ;' in macro {macro_name}")

    if not found:
        raise Failure(f"{path} has no macro {macro_name}")
    if not closed:
        raise Failure(f"{path}: macro {macro_name} has no END, so the file is cut short")
    if size is None:
        raise Failure(f"{path}: macro {macro_name} has no SIZE")
    return units, size, origin, shapes


def def_die_area(path):
    units = None
    text = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["DIEAREA"] or text:
                text += line
                if ";" in line:
                    break
            if words[:1] == ["COMPONENTS"]:
                break
    points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", text)]
    if units is None or not points:
        raise Failure(f"{path} has no UNITS or DIEAREA in its header")
    xs = sorted({x / units for x, _ in points})
    ys = sorted({y / units for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        raise Failure(f"{path}: DIEAREA is not a rectangle")
    return xs[0], ys[0], xs[1], ys[1]


def overhangs(outline, box):
    left, bottom, right, top = outline
    values = (left - box[0], box[2] - right, bottom - box[1], box[3] - top)
    return [round(value, 4) if value > EPSILON else 0.0 for value in values]


def clearances(outline, box):
    left, bottom, right, top = outline
    values = (box[0] - left, right - box[2], box[1] - bottom, top - box[3])
    return [round(max(value, 0.0), 4) for value in values]


def row(source, name, values):
    cells = "".join(f"{value:>9.3f}" if value else f"{'0':>9}" for value in values)
    return f"  {source:<14} {name:<24}{cells}"


def check(argument, names, lines):
    parts = argument.split(":")
    if len(parts) not in (3, 4):
        raise Failure(f"'{argument}' is not LEVEL:GDS:LEF[:DEF]")
    level, gds, lef = parts[:3]
    problems = []

    # Outline from the LEF, and the DEF's die area
    units, (width, height), origin, lef_shapes = read_lef(lef, level)
    outline = (0.0, 0.0, width, height)
    if origin is None:
        lines.append(f"  outline {width:g} by {height:g} um from {lef} (no ORIGIN written, 0 0 by LEF default)")
    else:
        lines.append(f"  outline {width:g} by {height:g} um from {lef} (ORIGIN {origin[0]:g} {origin[1]:g})")
        if any(abs(value) > EPSILON for value in origin):
            problems.append(f"LEF ORIGIN is {origin[0]:g} {origin[1]:g}, not 0 0")
    if len(parts) == 4:
        die = def_die_area(parts[3])
        lines.append(f"  DEF DIEAREA {die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g} um from {parts[3]}")
        if any(abs(a - b) > EPSILON for a, b in zip(die, outline)):
            problems.append("the DEF's DIEAREA differs from the LEF's outline")

    # GDS, one bounding box a layer through the hierarchy, which gives each edge's worst
    # overhang exactly
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise Failure(f"cannot read {gds}: {str(error).splitlines()[0]}")
    top = layout.cell(level)
    if top is None:
        raise Failure(f"{gds} has no cell {level}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        problems.append(f"{gds} has further top cells, whose shapes are not checked: {' '.join(others[:5])}")

    lines.append("  worst overhang beyond the outline in um, 0 where nothing reaches out")
    lines.append(f"  {'source':<14} {'layer':<24}{''.join(f'{edge:>9}' for edge in EDGES)}")
    worst = {"GDS": [0.0] * 4, "LEF": [0.0] * 4}
    boundaries = []
    inside = ["  clearance of each layer's nearest shape from each edge in um, for neighbours",
              f"  {'source':<14} {'layer':<24}{''.join(f'{edge:>9}' for edge in EDGES)}"]
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                      layout.get_info(index).datatype)):
        info = layout.get_info(index)
        source = f"GDS {info.layer}/{info.datatype}"
        name = names.get((info.layer, info.datatype))
        if name is None:
            cells = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
            known = UNNAMED.get((info.layer, info.datatype))
            if known and set(cells) <= known[1]:
                name = known[0]
                lines.append(f"  note: {info.layer}/{info.datatype} is named by no kit file, "
                             f"taken as {name} (shapes in {' '.join(cells)})")
            else:
                problems.append(f"GDS layer {info.layer}/{info.datatype} has no name in the kit's layers "
                                f"(shapes in {' '.join(cells[:5])})")
                name = "(not in the kit)"
        box = top.dbbox(index)
        if box.empty():
            lines.append(f"  {source:<14} {name:<24}    no shapes under {level}")
            continue
        values = overhangs(outline, (box.left, box.bottom, box.right, box.top))
        worst["GDS"] = [max(pair) for pair in zip(worst["GDS"], values)]
        lines.append(row(source, name, values))
        inside.append(row(source, name, clearances(outline, (box.left, box.bottom, box.right, box.top))))
        if name.startswith("prBoundary."):
            boundaries.append(f"{name} spans {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")

    # LEF shapes by layer and owner
    lef_worst = {}
    for layer, owner, *box in lef_shapes:
        values = overhangs(outline, box)
        key = (f"LEF {owner}", layer)
        lef_worst[key] = [max(pair) for pair in zip(lef_worst.get(key, [0.0] * 4), values)]
    for key in sorted(lef_worst, key=lambda key: (key[1], key[0])):
        lines.append(row(*key, lef_worst[key]))
        worst["LEF"] = [max(pair) for pair in zip(worst["LEF"], lef_worst[key])]
    lines.append(row("GDS", "all layers", worst["GDS"]))
    lines.append(row("LEF", "all layers", worst["LEF"]))
    lines.append(f"  {len(lef_shapes)} PIN and OBS shapes in the LEF, on a grid of {1 / units:g} um")
    lines.extend(inside)

    # prBoundary is no mask layer but the boundary that placement and abstract tools take for
    # the cell, so a shape of it outside the outline is an error as well
    for text in boundaries or ["no prBoundary layer in the GDS"]:
        lines.append(f"  note: {text} (prBoundary is the cell's placement boundary, not a mask)")

    # Verdict
    for source, values in worst.items():
        if any(values):
            reaching = [f"{edge} {value:.3f} um" for edge, value in zip(EDGES, values) if value]
            problems.append(f"{source} shapes reach beyond the outline: {', '.join(reaching)}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", help="LEVEL:GDS:LEF[:DEF], LEVEL being the top cell and the macro")
    parser.add_argument("--layers", default=KIT_LAYERS, help="the kit's KLayout layer properties")
    parser.add_argument("--report", help="file for the tables")
    args = parser.parse_args()

    # Layer names from the kit, read at run time
    lines = []
    try:
        names = kit_layers(args.layers)
    except (OSError, ElementTree.ParseError, Failure) as error:
        print(f"FAIL: outline: cannot read the kit's layer names: {error}")
        return 1

    failures = 0
    for argument in args.inputs:
        start = time.time()
        first = len(lines)
        lines.append(f"outline {argument}")
        try:
            problems = check(argument, names, lines)
        except (OSError, Failure) as error:
            problems = [str(error)]
        lines += [f"  error: {problem}" for problem in problems]
        lines.append(f"{'FAIL' if problems else 'PASS'}: outline {' '.join(argument.split(':')[:2])} "
                     f"({time.time() - start:.1f} s)")
        failures += bool(problems)
        print("\n".join(lines[first:]), flush=True)

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL: outline stopped: {error}")
        status = 1
    sys.exit(status)
