import os
import re
import sys

import klayout.db as db

platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7"
level = os.environ["LEVEL"]
build = "build/" + level
extra_lefs = os.environ.get("EXTRA_LEFS", "").split()
extra_gds = os.environ.get("EXTRA_GDS", "").split()
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "fake.*"))

# TECHNOLOGY
# The technology file names its LEF relative to the DEF, so the LEFs are
# given here by absolute path instead.
technology = db.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
for tag in ("L", "R", "SL"):
    lefs.append(platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % tag)
for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128"):
    lefs.append(platform + "/lef/%s.lef" % macro)
lefs += [os.path.abspath(lef) for lef in extra_lefs]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# LAYOUT
layout = db.Layout()
layout.read(build + "/final.def", options)
top_index = layout.cell(level).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for tag in ("L", "R", "SL"):
    layout.read(platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % tag)
for gds in extra_gds:
    layout.read(gds)

merged = db.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(level)
top.copy_tree(layout.cell(level))

# CHECKS
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if allow_empty.match(cell.name):
            print("gds: %s has no layout in the kit and stays empty" % cell.name)
        else:
            print("gds: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print("gds: ERROR %s is not placed under %s" % (cell.name, level))
        errors += 1

# No timestamps, so that the same layout always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(build + "/final.gds", save_options)
print("gds: wrote %s/final.gds with %d errors" % (build, errors))
sys.exit(1 if errors else 0)
