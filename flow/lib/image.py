import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

build_dir, picture = sys.argv[1], sys.argv[2]
stage = sys.argv[3] if len(sys.argv) > 3 else "3_place"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# abstracts of the cells, memories and hardened partitions
# KLayout reads relative LEF paths from the DEF's folder, so every path is
# made absolute.
options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
for folder in sorted(glob.glob(os.path.join(os.path.dirname(build_dir), "svx_*"))):
    abstract = os.path.join(folder, os.path.basename(folder) + ".lef")
    if os.path.exists(abstract) and os.path.abspath(folder) != os.path.abspath(build_dir):
        lefs.append(os.path.abspath(abstract))
config.lef_files = lefs
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.path.join(build_dir, stage + ".def"), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# The long side of the picture is 1600 pixels whatever the outline.
box = view.active_cellview().layout().top_cell().dbbox()
scale = 1600 / max(box.width(), box.height())
view.save_image(picture, int(box.width() * scale) + 20, int(box.height() * scale) + 20)
