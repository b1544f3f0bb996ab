# GDS merge of a routed DEF
#
# Run as: klayout -zz -r scripts/merge_gds.py -rd layout_def=DEF -rd gds=OUT -rd top=NAME
#         -rd lyt=TECH.lyt -rd lefs="LEF ..." -rd libraries="GDS ..."

import os
import re
import sys

import pya

# Names of the SRAMs' internal cells that their GDS leaves empty on purpose
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


def main():
    def_file, out_file, top = def_file_name, gds_name, top_name
    lefs = lef_names.split()
    libraries = library_names.split()
    for path in [def_file, lyt_name, *lefs, *libraries]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # Read the DEF with the technology's layer map, naming every LEF by its full path
    technology = pya.Technology()
    technology.load(lyt_name)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(lyt_name)), "sg13g2.map")
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    lefdef.read_lef_with_def = False
    layout = pya.Layout()
    print(f"merge_gds: reading {def_file}")
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{def_file} has no cell {top}")

    # Empty the abstracts of cells and macros, so that the libraries' layouts take their place
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            abstracts.add(cell.name)
    for path in libraries:
        print(f"merge_gds: merging {path}")
        layout.read(path)

    # Every placed cell must now have a layout
    missing = []
    for index in top_cell.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_") or EMPTY_ALLOWED.match(cell.name):
            continue
        if cell.is_empty() and cell.child_cells() == 0:
            missing.append(cell.name)
    if missing:
        fail(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")

    # Keep only the design's tree under its top cell
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)
    merged_top.copy_tree(top_cell)
    merged.write(out_file)
    print(f"merge_gds: wrote {out_file} with {merged.cells()} cells, {len(abstracts)} abstracts replaced")


def_file_name = globals().get("layout_def")
gds_name = globals().get("gds")
top_name = globals().get("top")
lyt_name = globals().get("lyt")
lef_names = globals().get("lefs", "")
library_names = globals().get("libraries", "")
if None in (def_file_name, gds_name, top_name, lyt_name):
    fail("give layout_def, gds, top, lyt, lefs and libraries with -rd")
main()
