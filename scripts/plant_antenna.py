import argparse

import klayout.db as db

# KIT LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

GATE_WIDTH = 0.50
GATE_LENGTH = 0.13
PLATE_SIDE = 5.10  # Metal1 ratio of about 400, twice the limit without a diode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--diode-on-metal2", action="store_true",
                        help="add a diode that joins the gate's net only through Metal2")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_plant")

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # TRANSISTOR
    # Source and drain carry no contact, so the gate's net holds no diffusion.
    gate_left = 0.435
    box(ACTIV, 0.0, 0.0, 1.0, GATE_WIDTH)
    box(GATPOLY, gate_left, -0.18, gate_left + GATE_LENGTH, GATE_WIDTH + 0.18)
    box(GATPOLY, 0.36, GATE_WIDTH + 0.18, 0.64, GATE_WIDTH + 0.48)
    box(CONT, 0.42, GATE_WIDTH + 0.25, 0.58, GATE_WIDTH + 0.41)

    # METAL1 PLATE
    plate_bottom = GATE_WIDTH + 0.20
    box(METAL1, 0.5 - PLATE_SIDE / 2, plate_bottom, 0.5 + PLATE_SIDE / 2, plate_bottom + PLATE_SIDE)

    # LATE DIODE
    # The kit's deck counts this diode as protection for the plate, the strict reading does not,
    # because the plate is built before Metal2 joins them.
    if args.diode_on_metal2:
        box(ACTIV, 8.0, 0.0, 9.0, 1.0)
        box(CONT, 8.42, 0.42, 8.58, 0.58)
        box(METAL1, 8.3, 0.3, 8.7, 0.7)
        box(VIA1, 8.405, 0.405, 8.595, 0.595)
        box(VIA1, 2.0, 5.0, 2.19, 5.19)
        box(METAL2, 1.9, 4.9, 8.7, 5.3)
        box(METAL2, 8.3, 0.3, 8.7, 5.3)

    layout.write(args.gds)
    ratio = PLATE_SIDE * PLATE_SIDE / (GATE_WIDTH * GATE_LENGTH)
    print(f"{args.gds}: gate {GATE_WIDTH * GATE_LENGTH:.3f} um2, Metal1 plate {PLATE_SIDE * PLATE_SIDE:.2f} um2, "
          f"ratio {ratio:.1f}" + (", diode joined on Metal2" if args.diode_on_metal2 else ", no diode"))


if __name__ == "__main__":
    main()
