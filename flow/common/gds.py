# GDS merge

import os

import pya

# Take the lists given on the command line (-rd)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
gds_files = [os.path.abspath(path) for path in gds_files.split()]

# Read the routed DEF with the kit's layer map
# The LEF files are given with absolute paths, because the technology's own
# LEF paths count from the DEF's folder and vias go missing without them.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_file), "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds: {def_file} has no cell {design}")

# Empty every cell that a GDS file must supply
# Vias are drawn by the DEF reader itself. The emptied cells become ghost
# cells, which the GDS files fill, and a cell that two files hold (the kit's
# cells inside the engine's GDS) keeps its first layout.
placeholders = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    cell.clear()
    cell.ghost_cell = True
    placeholders.append(cell.name)
print(f"gds: {len(placeholders)} cells to take from GDS files")

# Fill them from the kit's cells, the SRAMs and any hardened block
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    print(f"gds: merging {path}")
    layout.read(path, merge)

# Check that no cell stayed empty
missing = [name for name in placeholders if layout.cell(name).is_empty()]
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(sorted(missing)))

# Write the design's cell and everything below it
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(output_file, save)
print(f"gds: wrote {output_file} with {len(placeholders)} merged cells")
