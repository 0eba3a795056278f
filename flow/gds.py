import os
import re
import sys

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
library = os.path.join(kit, "libs.ref")
macros = ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

lef_files = [
    f"{library}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{library}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{library}/sg13g2_io/lef/sg13g2_io.lef",
] + [f"{library}/sg13g2_sram/lef/{macro}.lef" for macro in macros]

# The bond pad is the flow platform's 70 um cell, read from its installed
# copy at run time.
bond_file = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/gds/bondpad_70x70.gds")
bond_cell = "bondpad_70x70"

gds_files = [
    f"{library}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{library}/sg13g2_io/gds/sg13g2_io.gds",
] + [f"{library}/sg13g2_sram/gds/{macro}.gds" for macro in macros]

# The SRAM layouts hold bit-cell frames that are empty by design.
empty_allowed = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

cut_layers = [19, 29, 49, 66, 125, 133]  # Via1 to TopVia2

errors = []


def fail(message):
    print(f"ERROR: {message}")
    errors.append(message)


# VIAS IN THE DEF
# Every via of a wire or special wire, arrays counted by their elements. The
# router's vias and the grid's via arrays are both written as a via name after
# a point, "( x y ) NAME", optionally followed by "DO n BY m STEP dx dy".
def count_def_vias(path, tech_vias):
    via_names = set()
    section = None
    count = 0
    via_pattern = re.compile(r"\)\s+(\w+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if section == "VIAS" and words[0] == "-":
                via_names.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                for name, columns, rows in via_pattern.findall(line):
                    if name in via_names or name in tech_vias:
                        count += int(columns or 1) * int(rows or 1)
    return count


# LEF keywords are case-insensitive, and the kit writes "Via".
def tech_via_names(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*VIA\s+(\w+)", line, re.IGNORECASE)
            if match:
                names.add(match.group(1))
    return names


# READ THE DEF
# Every LEF is named by its full path. A technology file would resolve them
# from the DEF's folder, and a miss there only warns and drops the vias.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False

for path in lef_files:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
if errors:
    sys.exit(1)

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells that stand for LEF macros are emptied, so that the kit's layouts
# replace them. Via cells are made from the LEF and DEF and stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files:
    if not os.path.isfile(path):
        fail(f"missing layout {path}")
        continue
    layout.read(path)

# BOND PADS
# One bond pad lies outside each pad cell's outer edge, 5 um in from its
# sides. The pad cell brings its pad metal to its outer edge as a 3 um strip
# on Metal3 to TopMetal2 (with a wider plate on Metal2), and a bond pad that
# abutted it had 3 um of exit metal on those layers, where the kit's rule
# Pad.fR recommends 7 um. So the bond pad stands 4 um off the edge, and a
# 70 x 4 um bridge joins it to the pad cell on every metal layer that the
# pad cell draws at its edge: 7 um of exit metal on each. The pads are not in
# the database, so they are added here, as the seal ring is.
if not os.path.isfile(bond_file):
    fail(f"missing bond pad layout {bond_file}")
    sys.exit(1)
layout.read(bond_file)
bond = layout.cell(bond_cell)
if bond is None or bond.bbox().width() != int(round(70.0 / layout.dbu)):
    fail(f"{bond_file} has no 70 um cell {bond_cell}")
    sys.exit(1)
bond_side = int(round(70.0 / layout.dbu))
bond_inset = int(round(5.0 / layout.dbu))
bond_gap = int(round(4.0 / layout.dbu))
bond_metals = [(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]  # Metal2 to TopMetal2
offset = db.Trans(db.Vector(bond_inset, -bond_side - bond_gap))
pad_cells = [instance for instance in layout.cell(top).each_inst() if instance.cell.name.startswith("sg13g2_IOPad")]
bridges = {}
for instance in pad_cells:
    master = instance.cell
    if master.name not in bridges:
        bridge = layout.create_cell(f"bond_bridge_{master.name}")
        edge = db.Box(bond_inset, 0, bond_inset + bond_side, 10)
        for number, datatype in bond_metals:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            if not (db.Region(master.begin_shapes_rec(index)) & db.Region(edge)).is_empty():
                bridge.shapes(index).insert(db.Box(bond_inset, -bond_gap, bond_inset + bond_side, 0))
        if bridge.is_empty():
            fail(f"{master.name} draws no pad metal at its outer edge")
        bridges[master.name] = bridge
    layout.cell(top).insert(db.CellInstArray(bond.cell_index(), instance.trans * offset))
    layout.cell(top).insert(db.CellInstArray(bridges[master.name].cell_index(), instance.trans))
print(f"bond pads: {len(pad_cells)}")
if not pad_cells:
    fail("the layout has no pad cells")

# Only the tree below the design is kept, which drops the unused kit cells.
result = db.Layout()
result.dbu = layout.dbu
design = result.create_cell(top)
design.copy_tree(layout.cell(top))

# CHECKS
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        fail(f"cell {cell.name} has no layout")
for cell in result.top_cells():
    if cell.name != top:
        fail(f"orphan cell {cell.name}")

def_vias = count_def_vias(def_file, tech_via_names(lef_files[0]))
gds_vias = 0
empty_vias = set()
cut_indexes = [result.find_layer(number, 0) for number in cut_layers]
cut_indexes = [index for index in cut_indexes if index is not None]
for instance in design.each_inst():
    cell = instance.cell
    if not cell.name.startswith("VIA_"):
        continue
    if not any(not cell.shapes(index).is_empty() for index in cut_indexes):
        empty_vias.add(cell.name)
    gds_vias += instance.size() if instance.is_regular_array() else 1
print(f"vias: {def_vias} in the DEF, {gds_vias} in the layout")
if empty_vias:
    fail(f"via cells without cuts: {' '.join(sorted(empty_vias))}")
if gds_vias != def_vias:
    fail(f"the layout has {gds_vias} vias, the DEF {def_vias}")

# SEAL RING
# The ring cell goes into the design's own top cell, as placed in its file,
# and the file's wrapper cell is dropped.
result.read(seal_file)
for cell in result.top_cells():
    if cell.cell_index() != design.cell_index():
        for instance in cell.each_inst():
            design.insert(instance.cell_inst)
        result.delete_cell(cell.cell_index())

if errors:
    print(f"{len(errors)} errors, no layout written")
    sys.exit(1)

save = db.SaveLayoutOptions()
save.write_context_info = False
result.write(out_file, save)
print(f"wrote {out_file} with {result.cells()} cells")
