import glob
import os
import re
import sys

import pya

platform = globals()["platform"]
def_file = globals()["def_file"]
output = globals()["output"]
empty_pattern = re.compile(globals().get("empty", "^$"))

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_2048x39", "fakeregfile_64x64")]
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

# masters named in the LEF files
masters = set()
for path in lef_files:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                masters.add(words[1])

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"merge_gds: {def_file} read, top cell {top.name}")

used = set()
for index in top.each_child_cell():
    used.add(layout.cell(index).name)
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()

for path in gds_files:
    layout.read(path)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The memories have a LEF and no layout of their own, so their cells stay empty by rule; any other
# master without a layout stops the merge.
missing = []
allowed = []
for cell in layout.each_cell():
    if cell.name in masters and cell.name in used and cell.is_empty():
        (allowed if empty_pattern.fullmatch(cell.name) else missing).append(cell.name)
if missing:
    print(f"merge_gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)
print(f"merge_gds: left empty by rule: {', '.join(sorted(allowed)) or 'none'}")

layout.write(output)
print(f"merge_gds: wrote {output}, {layout.cells()} cells")
