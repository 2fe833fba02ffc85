"""Renders a placed or routed DEF as a small PNG with KLayout (headless): macros, scan flops, cells."""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]

# Cells to mark, one instance name first on each line (the ECO's cell report)
marked = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as handle:
        marked = {line.split()[0] for line in handle if line.strip()}
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# CELL SIZES FROM LEF
sizes = {}
for lef in [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + glob.glob(os.path.join(sram, "*.lef")):
    with open(lef) as handle:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S):
            sizes[name] = (float(width), float(height))

# PLACEMENT FROM DEF
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

picture = db.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("layout")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(("die", "macro", "flop", "cell", "marked"), 1)}
canvas.shapes(layers["die"]).insert(db.Box(*die))
# A marked cell is drawn as a square of 12 um, so that it shows at this scale.
mark = 6 * units
for name, master, x, y, orientation in re.findall(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master.startswith("sg13g2_fill"):
        continue
    if name.replace("\\", "") in marked or name in marked:
        canvas.shapes(layers["marked"]).insert(db.Box(int(x) - mark, int(y) - mark, int(x) + mark, int(y) + mark))
        continue
    width, height = (round(size * units) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if master.startswith("RM_IHPSG13") else "flop" if "sdfrbp" in master else "cell"
    canvas.shapes(layers[kind]).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))

# IMAGE
# The die is drawn as a frame. Colours are ARGB.
gds_file = png_file + ".gds"
picture.write(gds_file)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for number, fill, frame in ((2, 0xffe0a030, 0xff805000), (3, 0xff3070c0, 0xff3070c0),
                            (4, 0xffb0b0b0, 0xffb0b0b0), (5, 0xffe02020, 0xffa00000),
                            (1, 0xff000000, 0xff000000)):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 1 if number == 1 else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 620)
os.remove(gds_file)
