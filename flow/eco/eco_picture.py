"""Layout picture of the functional ECO's area, with the cells that the ECO added boxed."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: eco_picture.py GDS DEF RELEASED_DEF PNG")
gds_file, def_file, released_def, png_file = sys.argv[1:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", body, re.M):
        if not master.startswith("sg13g2_fill"):
            found[name] = (float(x) / units, float(y) / units)
    return found


# Cells that the ECO added: in its DEF and not in the released one
released = components(released_def)
places = [place for name, place in components(def_file).items() if name not in released]
if not places:
    sys.exit(f"eco_picture.py: no cell of {def_file} is new")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()

# Cells and first metal only, and each new cell boxed, 16 um a side
view.set_config("ruler-color", "#ff0000")
view.set_config("ruler-line-width", "3")
for layer in view.each_layer():
    if not re.match(r"(Activ|GatPoly|Metal1|Cont)\b", layer.source_name or layer.name or ""):
        layer.visible = False
for x, y in places:
    marker = lay.Annotation()
    marker.p1 = db.DPoint(x - 6.0, y - 6.0)
    marker.p2 = db.DPoint(x + 10.0, y + 10.0)
    marker.style = lay.Annotation.StyleLine
    marker.outline = lay.Annotation.OutlineBox
    marker.fmt = ""
    marker.fmt_x = ""
    marker.fmt_y = ""
    view.insert_annotation(marker)

xs = [x for x, _ in places]
ys = [y for _, y in places]
margin = 40.0
area = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
view.zoom_box(area)
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
height = max(200, int(width * area.height() / area.width()))
view.save_image(png_file, width, height)
if not os.path.getsize(png_file):
    sys.exit(f"eco_picture.py: {png_file} is empty")
print(f"eco_picture.py: {len(places)} ECO cells in {area.width():.0f} x {area.height():.0f} um")
