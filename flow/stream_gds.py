# ----------------------------------------------------------------------
# stream_gds.py
# GDS merge of the final DEF with the cell layouts
# ----------------------------------------------------------------------

import glob
import os
import sys

import klayout.db as db

# kit, def_file and out are given by klayout -rd
kit = globals()["kit"]
def_file = globals()["def_file"]
out = globals()["out"]

technology = db.Technology()
technology.load(os.path.join(kit, "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given in full, since the technology file's own paths count
# from the DEF's folder and the vias would be lost without a warning.
lefs = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
lefs += [os.path.join(kit, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x34")]
lefdef.lef_files = [os.path.abspath(path) for path in lefs]

# The DEF is read at its own units and scaled up to the cells' finer
# grid afterwards. Read straight at the cells' grid, the reader warns of
# the mismatch on every run.
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
            break
cell_dbu = lefdef.dbu
lefdef.dbu = 1.0 / def_units
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
scale = round(layout.dbu / cell_dbu)
layout.transform(db.ICplxTrans(float(scale), 0.0, False, 0, 0))
layout.dbu = cell_dbu
top = layout.top_cell()

# Cell layouts replace the LEF outlines. The SRAM macros ship without a
# layout and keep their LEF view (pins and outline).
filled = set()
for gds in sorted(glob.glob(os.path.join(kit, "gds", "*.gds"))):
    library = db.Layout()
    library.read(gds)
    for cell in library.each_cell():
        target = layout.cell(cell.name)
        if target is None or target.cell_index() == top.cell_index() or cell.name in filled:
            continue
        target.clear()
        target.copy_tree(cell)
        filled.add(cell.name)

cell_names = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in cell_names
                 if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")) and name not in filled)
if missing:
    print("cells without a layout: " + ", ".join(missing[:20]))
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(filled)} cell layouts merged")
