# Antenna self-test layouts

import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

VIA_SIZE = 0.19
VIA_PAD = 0.31
WIRE_WIDTH = 0.2

# Pin centres of sg13g2_inv_1, from the kit's LEF
INPUT_PIN = (0.4675, 1.685)
OUTPUT_PIN = (0.97, 2.5)
CELL = "sg13g2_inv_1"
DIODE = "sg13g2_antennanp"

# A Metal2 run of 1,000 um on the 0.24 um2 gate of sg13g2_inv_1 gives a ratio of about 840
WIRE_LENGTH = 1000.0
DRIVER_GAP = 6.0
ROW_PITCH = 20.0


def box(layout, cell, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def via(layout, cell, cut, below, above, x, y):
    half = VIA_SIZE / 2
    pad = VIA_PAD / 2
    box(layout, cell, cut, x - half, y - half, x + half, y + half)
    box(layout, cell, below, x - pad, y - pad, x + pad, y + pad)
    box(layout, cell, above, x - pad, y - pad, x + pad, y + pad)


def wire(layout, cell, layer, x1, y1, x2, y2):
    half = WIRE_WIDTH / 2
    box(layout, cell, layer, x1 - half, y1 - half, x2 + half, y2 + half)


def place(cell, master, x, y):
    cell.insert(db.DCellInstArray(master.cell_index(), db.DTrans(x, y)))


def build(library_gds, out_gds, top_name):
    library = db.Layout()
    library.read(library_gds)
    source = library.cell(CELL)
    if source is None:
        sys.exit(f"antenna_bad_layout: {library_gds} has no cell {CELL}")

    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell(top_name)
    inverter = layout.create_cell(CELL)
    inverter.copy_tree(source)

    # Draw a gate that sees the whole Metal2 run before Metal3 joins its driver
    print(f"antenna_bad_layout: row 0, {CELL} gate on {WIRE_LENGTH:.0f} um of Metal2, driver joined on Metal3")
    y = 0.0
    place(top, inverter, 0.0, y)
    driver_x = WIRE_LENGTH + DRIVER_GAP
    place(top, inverter, driver_x, y)
    gate_x, gate_y = INPUT_PIN[0], y + INPUT_PIN[1]
    end_x = gate_x + WIRE_LENGTH
    drive_x, drive_y = driver_x + OUTPUT_PIN[0], y + OUTPUT_PIN[1]
    via(layout, top, VIA1, METAL1, METAL2, gate_x, gate_y)
    wire(layout, top, METAL2, gate_x, gate_y, end_x, gate_y)
    via(layout, top, VIA2, METAL2, METAL3, end_x, gate_y)
    wire(layout, top, METAL3, end_x, gate_y, drive_x, gate_y)
    wire(layout, top, METAL3, drive_x, gate_y, drive_x, drive_y)
    via(layout, top, VIA2, METAL2, METAL3, drive_x, drive_y)
    via(layout, top, VIA1, METAL1, METAL2, drive_x, drive_y)

    # Draw the same run with the driver joined on Metal2 itself
    print(f"antenna_bad_layout: row 1, the same run with the driver joined on Metal2")
    y = ROW_PITCH
    place(top, inverter, 0.0, y)
    place(top, inverter, driver_x, y)
    gate_y = y + INPUT_PIN[1]
    drive_y = y + OUTPUT_PIN[1]
    via(layout, top, VIA1, METAL1, METAL2, gate_x, gate_y)
    wire(layout, top, METAL2, gate_x, gate_y, drive_x, gate_y)
    wire(layout, top, METAL2, drive_x, gate_y, drive_x, drive_y)
    via(layout, top, VIA1, METAL1, METAL2, drive_x, drive_y)

    layout.write(out_gds)
    print(f"antenna_bad_layout: wrote {out_gds}, top cell {top_name}")


def strip(routed_gds, out_gds, top_name):
    layout = db.Layout()
    layout.read(routed_gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"antenna_bad_layout: {routed_gds} has no cell {top_name}")

    # Remove the router's diodes, leaving their nets open to the gates they protected
    diode = layout.cell(DIODE)
    count = sum(1 for instance in top.each_inst() if diode and instance.cell_index == diode.cell_index())
    if count == 0:
        sys.exit(f"antenna_bad_layout: {routed_gds} has no {DIODE}")
    layout.delete_cell(diode.cell_index())
    layout.write(out_gds)
    print(f"antenna_bad_layout: wrote {out_gds} without its {count} {DIODE} cells")


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "drawn":
        build(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "antenna_bad")
    elif len(sys.argv) == 5 and sys.argv[1] == "stripped":
        strip(*sys.argv[2:])
    else:
        sys.exit("usage: antenna_bad_layout.py drawn STDCELL_GDS OUT_GDS [TOP] | stripped ROUTED_GDS OUT_GDS TOP")
