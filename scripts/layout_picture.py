import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# DEF orientation to the klayout rotation and mirror that place a cell's box
ORIENTATION = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
               "FN": (2, True), "FW": (3, True), "FS": (0, True), "FE": (1, True)}
SKIPPED = re.compile(r"sg13g2_(fill|decap|antenna)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# Layer, fill colour, frame colour, frame width, dither pattern (0 solid, 1 hollow), legend text
STYLE = [
    ("spine", 0xfff1c2, 0xfff1c2, 1, 0, "spine"),
    ("lane_cell", 0x9db8d8, 0x9db8d8, 1, 0, "lane cells"),
    ("lane_macro", 0x4a5a78, 0x27324a, 1, 0, "lane SRAMs"),
    ("top_cell", 0xd0602a, 0xd0602a, 1, 0, "top cells"),
    ("top_macro", 0x7a2a12, 0x4a1608, 1, 0, "top SRAMs"),
    ("lane", 0x000000, 0x1a1a1a, 2, 1, "lane outline"),
    ("die", 0x000000, 0x000000, 2, 1, None),
    ("lane_label", 0x000000, 0x9db8d8, 1, 0, None),
    ("spine_label", 0x000000, 0xd0602a, 1, 0, None),
    ("label", 0x000000, 0xffffff, 1, 0, None),
]


def fail(message):
    print("layout_picture: " + message)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    try:
        lines = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = die = None
    components = []
    inside = False
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("-"):
            match = COMPONENT.match(line)
            if match is None:
                if "UNPLACED" in line:
                    fail(f"{path}: unplaced component: {line.strip()}")
                fail(f"{path}: unread component line: {line.strip()}")
            name, master, x, y, orientation = match.groups()
            components.append((name, master, int(x), int(y), orientation))
    lines.close()
    if units is None or die is None or not components:
        fail(f"{path}: no units, die area or components")
    return units, die, components


def placed_box(size, units, x, y, orientation):
    """The box that a master of the given size covers when placed at (x, y) in that orientation."""
    width, height = (round(value * units) for value in size)
    rotation, mirror = ORIENTATION[orientation]
    shape = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, width, height)
    return shape.moved(x - shape.left, y - shape.bottom)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and lane abstracts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    picture = db.Layout()
    top = picture.create_cell("drm_top")
    layers = {style[0]: picture.layer(number + 1, 0) for number, style in enumerate(STYLE)}

    def size_of(master):
        if master not in sizes:
            fail(f"no abstract gives the size of {master}")
        return sizes[master]

    # TOP
    units, die, components = read_def(args.top_def)
    top.shapes(layers["die"]).insert(die)
    lanes = []
    for name, master, x, y, orientation in components:
        if SKIPPED.match(master):
            continue
        box = placed_box(size_of(master), units, x, y, orientation)
        if master == "drm_lane":
            lanes.append((name, box, orientation))
            top.shapes(layers["lane"]).insert(box)
        elif master.startswith("RM_"):
            top.shapes(layers["top_macro"]).insert(box)
        else:
            top.shapes(layers["top_cell"]).insert(box)
    if len(lanes) != 4:
        fail(f"{args.top_def} places {len(lanes)} lanes")

    # LANES
    # The lane's own layout is drawn once and placed by each lane's transform.
    lane_units, lane_die, lane_components = read_def(args.lane_def)
    if lane_units != units:
        fail("the two DEF files use different units")
    lane = picture.create_cell("drm_lane")
    for name, master, x, y, orientation in lane_components:
        if SKIPPED.match(master):
            continue
        box = placed_box(size_of(master), units, x, y, orientation).moved(-lane_die.left, -lane_die.bottom)
        lane.shapes(layers["lane_macro" if master.startswith("RM_") else "lane_cell"]).insert(box)
    for name, box, orientation in lanes:
        if box.width() != lane_die.width() or box.height() != lane_die.height():
            fail(f"{name} is {box.width()} x {box.height()}, the lane DEF {lane_die.width()} x {lane_die.height()}")
        rotation, mirror = ORIENTATION[orientation]
        shape = db.Trans(rotation, mirror, 0, 0) * db.Box(0, 0, lane_die.width(), lane_die.height())
        place = db.Trans(rotation, mirror, box.left - shape.left, box.bottom - shape.bottom)
        top.insert(db.CellInstArray(lane.cell_index(), place))

    # SPINE
    # The band between the lane rows, across the die.
    middle = die.center().y
    spine_bottom = max(box.top for _, box, _ in lanes if box.center().y < middle)
    spine_top = min(box.bottom for _, box, _ in lanes if box.center().y > middle)
    top.shapes(layers["spine"]).insert(db.Box(die.left, spine_bottom, die.right, spine_top))

    # LABELS AND LEGEND
    # klayout marks a text's origin with a dot in the layer's frame colour, so each label layer takes
    # the colour of the ground that its texts stand on.
    for name, box, _ in lanes:
        label = db.Text(name, db.Trans(box.center()))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["lane_label"]).insert(label)
    label = db.Text("spine", db.Trans(db.Point(die.left + die.width() * 2 // 5, (spine_bottom + spine_top) // 2)))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layers["spine_label"]).insert(label)
    key = die.height() // 30
    x = die.left
    y = die.bottom - 2 * key
    for layer, _, _, _, _, text in STYLE:
        if text is None:
            continue
        top.shapes(layers[layer]).insert(db.Box(x, y - key, x + key, y))
        label = db.Text(text, db.Trans(db.Point(x + 3 * key // 2, y - key // 2)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)
        x += die.width() // 6

    # DRAW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "2")
    view.set_config("text-lazy-rendering", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell("drm_top").cell_index(), index)
    view.clear_layers()
    for number, (layer, fill, frame, width, dither, _) in enumerate(STYLE):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 20 * units
    frame = db.Box(die.left - margin, die.bottom - 4 * key, die.right + margin, die.top + margin)
    view.zoom_box(frame.to_dtype(1.0 / units))
    height = round(args.width * frame.height() / frame.width())
    view.save_image(args.out, args.width, height)
    if not os.path.exists(args.out):
        fail("no picture written")
    print("wrote", args.out, args.width, "x", height, os.path.getsize(args.out), "bytes")


if __name__ == "__main__":
    main()
