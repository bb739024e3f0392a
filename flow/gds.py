# ------------------------------------------------------------------------------
# gds.py  GDS merge of the final DEF with the cell layouts
# ------------------------------------------------------------------------------
# Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd gds_file=G -rd platform_dir=P

import os
import sys

import klayout.db as db

platform = os.path.abspath(platform_dir)

# ------------------------------------------------------------------------------
# Reader settings
# ------------------------------------------------------------------------------

# The platform's technology gives the layer map, with pin shapes and cell pin
# labels on datatype 251, which the decks read as metal. Its LEF paths count
# from the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

lef_dir = os.path.join(platform, "lef")
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
lefdef.read_lef_with_def = False

# Standard cells come from their own layouts and stay instances. The SRAM has
# no layout, so its cell holds the pins of its LEF abstract.
gds_dir = os.path.join(platform, "gds")
lefdef.macro_layout_files = [os.path.join(gds_dir, name) for name in (
    "asap7sc7p5t_28_R_220121a.gds",
    "asap7sc7p5t_28_L_220121a.gds",
    "asap7sc7p5t_28_SL_220121a.gds",
)]
lefdef.macro_resolution_mode = 0
options.lefdef_config = lefdef

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Port labels go on the pin datatype too, where the cells keep theirs
metals = (19, 20, 30, 40, 50, 60, 70, 80, 90)
labels_copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2 or info.layer not in metals:
        continue
    target = layout.layer(info.layer, 251)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        top.shapes(target).insert(shape)
        labels_copied += 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every placed cell must have a layout, except the SRAM and cells drawn empty
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("fakeram"):
        continue
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# The router's vias land in via cells below the top, the cells carry none
# above V0
vias = 0
for number in (21, 25, 35, 45, 55, 65, 75, 85):
    shapes = top.begin_shapes_rec(layout.layer(number, 0))
    while not shapes.at_end():
        vias += 1
        shapes.next()
ports = sum(1 for _ in top.shapes(layout.layer(40, 2)).each()) + \
    sum(1 for _ in top.shapes(layout.layer(50, 2)).each())
print(f"gds: top {top.name}, {top.child_instances()} instances, {layout.cells()} cells, "
      f"{vias} via shapes, {ports} port labels on M4 and M5, "
      f"{labels_copied} labels copied to datatype 251")
if vias == 0 or ports == 0:
    print("gds: the top cell lacks its vias or port labels")
    sys.exit(1)

# The library and structure dates are written as zero, so that a rebuild of
# the same layout gives the same file.
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds_file, options)
