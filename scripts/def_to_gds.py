# ============================================================================
# def_to_gds.py : routed DEF merged with cell layouts
# ============================================================================

import os
import sys

import pya

def_in = os.environ["DEF_IN"]
gds_out = os.environ["GDS_OUT"]
lefs = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_layouts = os.environ["CELL_GDS"].split()

# ----------------------------------------------------------------------------
# DEF with its LEF views
# ----------------------------------------------------------------------------

# Paths are given in full, because the reader looks for relative ones
# beside the DEF and drops the vias without an error where it misses them.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.environ["LAYER_MAP"]
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.dbu = 0.001
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_in, options)
top = layout.top_cell()
print("read %s: top cell %s, %d cells" % (def_in, top.name, layout.cells()))

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every cell that the DEF places gets the shapes of its GDS in place of its
# LEF abstract. The vias that the DEF reader made stay as they are.
placed = {layout.cell(index).name for index in top.each_child_cell()}
replaced = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if source.name not in placed or source.name in replaced:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
    print("read %s: %d cells so far" % (path, len(replaced)))

missing = sorted(name for name in placed - replaced if not name.startswith("VIA"))
if missing:
    print("no layout for: %s" % " ".join(missing))
    sys.exit(1)

# No time stamps, so that the same DEF always gives the same file
layout.cleanup()
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print("wrote %s" % gds_out)
