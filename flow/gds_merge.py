# Stream-out: the routed DEF with the cells' and macros' own layouts, read by KLayout
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]


def view(kind, name):
    # The platform's copy where it has one, as for the layout's LEFs, else the kit's
    local = os.path.join(platform, kind, name + "." + kind)
    if os.path.exists(local):
        return local
    return os.path.join(kit, "sg13g2_sram", kind, name + "." + kind)


lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [view("lef", name) for name in macros]
layouts = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + [view("gds", name) for name in macros]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# Every path is given in full, because the technology file counts its LEF paths from the DEF's folder.
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
# The cells come as empty placeholders, so that any cell without a layout is seen below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
abstracts = set(layout.cell(index).name for index in top.each_child_cell())

# Each cell's own layout fills its placeholder.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    layout.read(path, merge)

missing = []
for name in sorted(abstracts):
    cell = layout.cell(name)
    if name.startswith("VIA_") or cell is None:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        missing.append(name)
if missing:
    raise RuntimeError("gds merge: no layout for " + ", ".join(missing))

# Only the design's own tree is written, not the kit's cells that it never places.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds_file, save)
print("gds merge: %s, top %s, %d cells below it" % (gds_file, top.name, len(top.called_cells())))
