import os
import sys

import pya

definition, output = sys.argv[1], sys.argv[2]

technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# LEF paths are given in full, because the kit's technology file counts them from the DEF's folder.
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.top_cell()

# cell layouts replace the LEF abstracts of the same name
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in os.environ["CELL_GDS"].split():
    layout.read(library, merge)

# the kit's libraries bring every cell as a top cell of its own, so only the design's tree is written
used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty())
if empty:
    print("cells without layout: %s" % " ".join(empty))
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
