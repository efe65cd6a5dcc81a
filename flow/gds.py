# GDS stream of a routed level

import os

import pya

# klayout -rd sets design, def_file, lef_files, gds_files and out_file
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the kit's layer map. The LEF files are named by absolute
# path, since the technology file's own paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split()]
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}")

# Empty the cells that the LEF drew, keeping the vias, and read their layout
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
    print(f"gds: read {path}")

# Copy the level's own tree into the stream, with every cell as an instance
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
if empty:
    raise SystemExit(f"gds: {len(empty)} cells have no layout, first {empty[0]}")
stream.write(out_file)
print(f"gds: wrote {out_file} with {stream.cells()} cells")
