# GDS stream of a routed level
import os
import sys

import pya

level = os.environ["LEVEL"]
out = os.environ["OUT_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with absolute LEF paths
# The platform's technology file names its LEFs relative to the DEF, so they are given here in full instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
if level == "plhd":
    lefs.append(os.path.join(os.environ["SLICE_DIR"], "views", "plhd_slice.lef"))
config.lef_files = lefs
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.path.join(out, "final.def"), options)
top = layout.cell(level)
print(f"stream: read {out}/final.def with {len(lefs)} LEF files")

# Replace the cells' abstracts by their layouts
# The banks have no layout in the kit and stay as their abstracts, which sign-off takes as black boxes.
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
abstracts = {layout.cell(index).name for index in top.called_cells()}
for index in list(top.called_cells()):
    cell = layout.cell(index)
    if not cell.name.startswith("VIA") and cell.name != "fakeram_256x64":
        cell.clear()
for path in gds_files:
    layout.read(path)
    print(f"stream: merged {path}")

# Replace the slices' abstracts by their streamed layout
# The slice's stream holds the same kit cells and vias again, so its cells overwrite those of the same name instead
# of adding a second copy of their shapes.
if level == "plhd":
    path = os.path.join(os.environ["SLICE_DIR"], "final.gds")
    slice_options = pya.LoadLayoutOptions()
    slice_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, slice_options)
    print(f"stream: merged {path}")

# Copy the level alone into the output
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != "fakeram_256x64"]
orphans = [cell.name for cell in result.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    print(f"stream: FAIL cells without layout {empty[:10]}, orphan cells {orphans[:10]}")
    sys.exit(1)
result.write(os.path.join(out, "final.gds"))
print(f"stream: wrote {out}/final.gds, {len(abstracts)} cell types")
