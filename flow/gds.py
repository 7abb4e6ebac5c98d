import os

import pya

platform = os.environ["PLATFORM_DIR"]

# LAYOUT FROM THE DEF
# The technology's LEF paths count from the DEF's folder, so every LEF is named here in full.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
block = layout.top_cell()

# CELL LAYOUTS
# The cells' own layouts replace their abstracts. The SRAM models ship no layout and stay abstracts.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds, merge)

# Only the block and the cells under it are written, since the merge leaves every unused cell of the
# kit as a top cell of its own.
save = pya.SaveLayoutOptions()
save.select_cell(block.cell_index())

# The library and structure headers are written without dates, so a rebuild gives the same file.
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_OUT"], save)
