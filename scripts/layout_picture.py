# Layout picture from a DEF
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd design=DESIGN.def -rd png=OUT.png [-rd width=800]

import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read the DEF with the kit's LEF views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
    os.path.join(platform, "lef", "fakeram_256x64.lef")]
lefdef.read_lef_with_def = False
print(f"reading {design}")

view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.zoom_fit()

# draw it
width = int(globals().get("width", "800"))
view.save_image(png, width, int(width * 0.85))
print(f"wrote {png}")
