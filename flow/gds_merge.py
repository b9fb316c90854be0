# GDS merge
import glob
import os
import sys

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design_name = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
macro_names = os.environ["GDS_MACROS"].split()

# Read the DEF with the kit's layer map and the LEFs given by full path, so that no via is lost
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform_dir, "lef", f"{name}.lef") for name in macro_names]
config.lef_files = lefs
config.read_lef_with_def = False
pin_datatype = config.pins_datatype
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design_name)
print(f"gds: read {def_file}, {top.child_instances()} instances in {design_name}")

# Empty the cells, keeping the vias, so that the kit's GDS gives their layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the cell libraries of every threshold voltage
for library in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    if "_SRAM_" in library:
        continue
    layout.read(library)
    print(f"gds: merged {library}")

# Keep the top cell and what it places, which drops the library cells that the design does not use
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design_name)
merged_top.copy_tree(top)

# The kit ships no layout for the SRAMs, so they stay as empty cells that sign-off takes as black boxes by their LEF pins.
# Any other empty cell is a fault.
errors = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if cell.name in macro_names:
        print(f"gds: {cell.name} has no layout and stays a black box")
    else:
        print(f"gds: error, {cell.name} has no layout")
        errors += 1

# Copy the top-level pin shapes from the pin datatype to the drawn one, which the rule deck and the net trace read
copied = 0
for index in merged.layer_indexes():
    info = merged.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = merged.layer(info.layer, 0)
    shapes = merged_top.shapes(index)
    merged_top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"gds: copied {copied} pin shapes to datatype 0")

merged.write(gds_file)
print(f"gds: wrote {gds_file}")
sys.exit(1 if errors else 0)
