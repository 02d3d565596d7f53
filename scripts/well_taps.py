import sys

import klayout.db as db

# The kit's n-well is GDS layer 1/0, and every tap cell draws one
WELL_LAYER = (1, 0)
TAP_CELLS = "TAPCELL*"


def fail(message):
    print(f"FAIL: {message}")
    print("well taps failed")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: well_taps.py GDS TOP_CELL REPORT")
gds_file, top_name, report_file = sys.argv[1:]

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file} does not read: {error}")
top = layout.cell(top_name)
if top is None:
    fail(f"{gds_file} has no cell {top_name}")
well = layout.find_layer(*WELL_LAYER)
if well is None:
    fail(f"{gds_file} has no n-well layer {WELL_LAYER[0]}/{WELL_LAYER[1]}")

# N-WELLS AND TAPS
wells = db.Region(top.begin_shapes_rec(well))
wells.merge()

taps = db.Region()
tap_count = 0
search = top.begin_instances_rec()
search.targets = TAP_CELLS
for found in search.each():
    placement = found.trans() * found.inst_trans()
    taps.insert(db.Region(found.inst_cell().begin_shapes_rec(well)).transformed(placement))
    tap_count += 1
if tap_count == 0 or taps.is_empty():
    fail(f"{gds_file} holds no {TAP_CELLS} cell with an n-well")

untied = wells.not_interacting(taps)

# HARDENED BLOCKS
# Instances that hold cells of their own are counted apart, since a top's check may not look inside
blocks = []
for instance in top.each_inst():
    if instance.cell.child_cells() > 0:
        inside = wells.interacting(db.Region(instance.bbox()))
        blocks.append((instance.cell.name, instance.bbox(), inside.count(), inside.not_interacting(taps).count()))

with open(report_file, "w") as report:
    report.write(f"gds {gds_file}\ntop {top.name}\n")
    report.write(f"n-wells {wells.count()}\ntaps {tap_count}\nuntied {untied.count()}\n")
    for polygon in untied.each():
        box = polygon.bbox()
        report.write(f"untied {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} um\n")
    for name, box, count, without in blocks:
        report.write(f"block {name} at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} um: "
                     f"{count} n-wells, {without} without a tap\n")

print(f"well taps: {top.name} from {gds_file}")
print(f"n-wells {wells.count()}, tap cells {tap_count}, n-wells without a tap {untied.count()}")
for name, box, count, without in blocks:
    print(f"  {name} at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} um: {count} n-wells, {without} without a tap")
if untied.count():
    for polygon in list(untied.each())[:5]:
        box = polygon.bbox()
        print(f"  untied n-well at {box.left * layout.dbu:.3f},{box.bottom * layout.dbu:.3f} um")
    print("well taps failed")
    sys.exit(1)
print("well taps passed")
