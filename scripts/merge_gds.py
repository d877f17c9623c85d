# ============================================================================
# merge_gds.py : stream a routed DEF with the kit's cell layouts
# ============================================================================
# Run in KLayout: klayout -zz -r merge_gds.py -rd def=IN.def -rd out=OUT.gds
# The LEF and map paths are given in full, because the layer map of the
# platform counts them from the DEF's folder and a DEF streamed from
# elsewhere would lose its vias with a warning only.

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")] + [
    os.path.join(kit, "sg13g2_sram/lef/%s.lef" % name) for name in macros]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in [os.path.join(kit, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")] + [
        os.path.join(kit, "sg13g2_sram/gds/%s.gds" % name) for name in macros]:
    layout.read(path, cell_options)

# Every placed cell must have a layout of its own now
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
if empty:
    raise RuntimeError("cells without layout: %s" % ", ".join(empty[:20]))

# Cells that the kit's library holds but the design never places
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print("wrote %s, top cell %s" % (out, top.name))
