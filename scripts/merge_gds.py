# Gardiner-RSF GDS from the final DEF
#
# klayout -zz -r scripts/merge_gds.py -rd def_file=DEF -rd gds=OUT -rd lyt=LYT
#   -rd lefs="TECH.lef CELLS.lef MACROS.lef" -rd cells="CELLS.gds ..." -rd abstract="REGEX"

import re
import sys

import pya

top_name = "gardiner_rsf"
lef_files = lefs.split()
cell_gds = cells.split()
abstract_pattern = re.compile(abstract)

# Take the layer map and reader options of the platform's technology file
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# Name the LEF files by their own paths, because the technology file counts its LEF paths from the DEF's folder
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

# Take each cell's drawn layout from the cell libraries
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
options.lefdef_config = config

print(f"merge: reading {def_file} with {len(lef_files)} LEF and {len(cell_gds)} GDS files")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print(f"merge: no cell {top_name} in {def_file}")
    sys.exit(1)

# Find the cells that no library draws
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.bbox().empty() and cell.child_cells() == 0):
        empty.append(cell)
undrawn = [cell.name for cell in empty if not abstract_pattern.fullmatch(cell.name)]
if undrawn:
    print(f"merge: {len(undrawn)} cells have no layout: {sorted(undrawn)[:20]}")
    sys.exit(1)

# Draw the SRAMs as their LEF outlines alone, as the platform gives no layout for them
# Their pins stay out: the sign-off DRC draws a black box's pins itself and judges them as the abstract's own,
# while pins drawn here put the M4 supply pins 24 nm beside the signal pins, which breaks the M4 spacing rule.
abstracts = pya.Layout()
abstract_options = technology.load_layout_options
abstract_config = abstract_options.lefdef_config
abstract_config.macro_resolution_mode = 1
for part in ("lef_pins", "pins", "labels", "lef_labels", "obstructions", "blockages", "via_geometry"):
    setattr(abstract_config, f"produce_{part}", False)
abstract_config.produce_cell_outlines = True
abstract_options.lefdef_config = abstract_config
for path in lef_files[1:]:
    abstracts.read(path, abstract_options)
for cell in empty:
    source = abstracts.cell(cell.name)
    if source is None or source.bbox().empty():
        print(f"merge: no LEF abstract of {cell.name}")
        sys.exit(1)
    cell.copy_tree(source)
    print(f"merge: {cell.name} drawn as its LEF outline, {source.bbox().width() * layout.dbu:.3f} x {source.bbox().height() * layout.dbu:.3f} um")

layout.write(gds)
print(f"merge: wrote {gds} with {len(list(top.each_inst()))} instances in {top_name}")
