import argparse
import os
import re
import sys
import tomllib

import odb

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GROWTH = 1.2
UTILIZATION_TOLERANCE = 2.0
CHAIN_BALANCE = 0.10
EXCLUDED_FROM_AREA = re.compile(r"sg13g2_(fill|decap)")
ADDED_LATER = re.compile(r"sg13g2_(buf|dlygate|tie)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")

failures = []


def fail(rule, text):
    failures.append(f"{rule}: {text}")


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                name, value = match.groups()
                settings[name] = value.strip("{}")
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Rounded to the database unit, so that a cell that only abuts a keep-out is not counted inside it.
def grow(area, margin):
    return tuple(round(value, 3) for value in (area[0] - margin, area[1] - margin, area[2] + margin, area[3] + margin))


# UTILIZATION
# Before the clock tree the floorplan is judged as it was sized: the scanned logic without buffers or
# ties, times the growth that the tree and repair will add.
def check_utilization(block, settings, final):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    logic_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += size
        elif not EXCLUDED_FROM_AREA.match(master.getName()):
            cell_area += size
            if not ADDED_LATER.match(master.getName()):
                logic_area += size
    free = core_area - macro_area
    measured = 100.0 * cell_area / free
    judged = measured if final else 100.0 * logic_area * GROWTH / free
    target = float(settings["target_utilization"])
    label = "measured" if final else f"projected x{GROWTH}"
    print(f"utilization: {measured:.1f}% placed, {judged:.1f}% {label}, target {target:.0f}%")
    if abs(judged - target) > UTILIZATION_TOLERANCE:
        fail("utilization", f"{judged:.1f}% is more than {UTILIZATION_TOLERANCE} points from {target:.0f}%")


# KEEP-OUTS
def check_keepouts(block, settings):
    keepout = float(settings["macro_keepout"])
    lane_keepout = float(settings.get("lane_keepout", keepout))
    zones = [(inst.getName(), grow(box(block, inst.getBBox()),
                                   lane_keepout if inst.getMaster().getName() == settings.get("lane_master") else keepout))
             for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or EXCLUDED_FROM_AREA.match(master.getName()):
            continue
        cell = box(block, inst.getBBox())
        for name, zone in zones:
            if overlaps(cell, zone):
                intruders += 1
                if intruders <= 5:
                    fail("keepout", f"{inst.getName()} lies within the keep-out of {name}")
    sizes = f"{keepout} um" + (f", lanes {lane_keepout} um" if "lane_keepout" in settings else "")
    print(f"keep-outs: {len(zones)} macros, {intruders} cells inside a keep-out ({sizes})")


def pin_boxes(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                yield bterm.getName(), shape.getTechLayer().getName(), box(block, shape)


def edge_of(die, shape):
    if shape[3] >= die[3] - 0.01:
        return "north"
    if shape[1] <= die[1] + 0.01:
        return "south"
    if shape[0] <= die[0] + 0.01:
        return "west"
    if shape[2] >= die[2] - 0.01:
        return "east"
    return "inside"


def instances_of(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


# LANE: MACROS AND PIN FIELD
def check_lane(block, settings):
    core = box(block, block.getCoreArea())
    die = box(block, block.getDieArea())
    tti = instances_of(block, settings["tti_buffer_master"])
    frame = instances_of(block, settings["frame_buffer_master"])
    if len(tti) != 2 or len(frame) != 2:
        fail("macros", f"expected two TTI and two frame buffers, found {len(tti)} and {len(frame)}")
    for inst in tti:
        area = box(block, inst.getBBox())
        if inst.getOrient() != "MX":
            fail("orientation", f"{inst.getName()} is {inst.getOrient()}, not MX with its pins north")
        if area[1] - core[1] > 1.0:
            fail("macros", f"{inst.getName()} is not on the south edge")
    field_start = 0.0
    for inst in frame:
        area = box(block, inst.getBBox())
        if inst.getOrient() != "R0":
            fail("orientation", f"{inst.getName()} is {inst.getOrient()}, not R0 with its pins south")
        if core[3] - area[3] > 1.0:
            fail("macros", f"{inst.getName()} is not on the north edge")
        field_start = max(field_start, area[2])
    if frame and min(box(block, inst.getBBox())[0] for inst in frame) - core[0] > 1.0:
        fail("macros", "frame buffers do not start at the west end")
    pins = 0
    for name, layer, shape in pin_boxes(block):
        pins += 1
        edge = edge_of(die, shape)
        if edge != "north" or shape[0] < field_start:
            fail("pins", f"{name} lies on the {edge} edge at x {shape[0]:.2f}, outside the field east of {field_start:.2f}")
    print(f"pins: {pins} pin shapes checked against the north field east of {field_start:.2f} um")


# TOP: LANES, MACROS AND PIN SIDES
def check_top(block, settings):
    die = box(block, block.getDieArea())
    lanes = {inst.getName(): inst for inst in instances_of(block, settings["lane_master"])}
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"die: {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    if abs(width / height - 2.0) > 0.01:
        fail("outline", f"die ratio {width / height:.3f} is not 2:1")
    expected = {"u_lane0": ("R0", 0, 0), "u_lane1": ("MY", 1, 0), "u_lane2": ("MX", 0, 1), "u_lane3": ("R180", 1, 1)}
    spine = [0.0, height]
    for name, (orientation, column, row) in expected.items():
        if name not in lanes:
            fail("macros", f"{name} is missing")
            continue
        inst = lanes[name]
        area = box(block, inst.getBBox())
        if inst.getOrient() != orientation:
            fail("orientation", f"{name} is {inst.getOrient()}, not {orientation}")
        centre_x = (area[0] + area[2]) / 2
        centre_y = (area[1] + area[3]) / 2
        if (centre_x > width / 2) != bool(column) or (centre_y > height / 2) != bool(row):
            fail("macros", f"{name} is not in its quadrant")
        if row == 0:
            spine[0] = max(spine[0], area[3])
        else:
            spine[1] = min(spine[1], area[1])
    columns = sorted(box(block, inst.getBBox())[0] for inst in lanes.values())
    lane_right = min(box(block, inst.getBBox())[2] for inst in lanes.values())
    channel = max(columns) - lane_right
    print(f"spine: {spine[0]:.2f} to {spine[1]:.2f} um, channel {channel:.2f} um")
    if channel > 30.0 + 0.01:
        fail("channel", f"the channel between lane columns is {channel:.2f} um")
    for master in (settings["tfcs_master"], settings["parameter_master"]):
        for inst in instances_of(block, master):
            area = box(block, inst.getBBox())
            upper = (area[1] + area[3]) / 2 > (spine[0] + spine[1]) / 2
            facing = {"R0": upper, "MX": not upper}.get(inst.getOrient(), False)
            if area[1] < spine[0] or area[3] > spine[1]:
                fail("macros", f"{inst.getName()} is outside the spine")
            if not facing:
                fail("orientation", f"{inst.getName()} ({inst.getOrient()}) does not face the spine's logic")
    west_column = float(settings["west_column"])
    pins = 0
    for name, layer, shape in pin_boxes(block):
        pins += 1
        edge = edge_of(die, shape)
        if re.match(r"(sym|tfci)_", name):
            wanted = edge == "west" and spine[0] <= shape[1] and shape[3] <= spine[1]
        elif name.startswith("dec_"):
            wanted = edge == "east" and spine[0] <= shape[1] and shape[3] <= spine[1]
        else:
            wanted = edge == "south" and shape[2] <= die[0] + west_column
        if not wanted:
            fail("pins", f"{name} lies on the {edge} edge at ({shape[0]:.2f}, {shape[1]:.2f})")
    print(f"pins: {pins} pin shapes checked against their sides")


# SUPPLY TAPS
# Sign-off feeds the top's grid at the points listed in its configuration. Each must lie on a TopMetal2
# strap of its own net, the northmost one, and the taps of a rail share the north edge out between them.
def check_taps(block, settings, config):
    if not os.path.isfile(config):
        fail("taps", f"no sign-off configuration {config}")
        return
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    die = box(block, block.getDieArea())
    width = die[2] - die[0]
    count = int(settings["supply_tap_count"])
    for net_name in ("VDD", "VSS"):
        taps = sources.get(net_name, [])
        net = block.findNet(net_name)
        straps = []
        if net is not None:
            straps = [box(block, wire) for swire in net.getSWires() for wire in swire.getWires()
                      if wire.getTechLayer() is not None and wire.getTechLayer().getName() == "TopMetal2"
                      and not wire.isVia()]
        if not straps:
            fail("taps", f"{net_name} has no TopMetal2 straps")
            continue
        north = max(strap[3] for strap in straps)
        spans = set()
        for layer, x, y in taps:
            on = [strap for strap in straps if strap[0] <= x <= strap[2] and strap[1] <= y <= strap[3]]
            if layer != "TopMetal2" or not on:
                fail("taps", f"{net_name} tap at ({x}, {y}) on {layer} is on none of its TopMetal2 straps")
            elif max(strap[3] for strap in on) < north:
                fail("taps", f"{net_name} tap at ({x}, {y}) is not on the northmost TopMetal2 strap")
            spans.add(int((x - die[0]) * count // width))
        print(f"taps: {net_name} {len(taps)} on TopMetal2, northmost strap {die[3] - north:.2f} um from the north edge")
        if len(taps) != count:
            fail("taps", f"{net_name} has {len(taps)} supply taps, not {count}")
        elif len(spans) != count:
            fail("taps", f"{net_name} taps do not spread along the edge, one in each {width / count:.0f} um")


# SCAN CHAINS
# A link of a chain may pass through port, repair and hold buffers before it reaches the next scan
# input or lockup latch.
def next_link(net):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            pin = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllrq")):
                return iterm
            if pin == "A" and PASS_THROUGH.match(master):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
    return None


def check_chains(block, settings):
    registers = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    if not any(inst.findITerm("SCD").getNet() is not None for inst in registers):
        print(f"scan: {len(registers)} scan registers, not stitched yet")
        return
    count = int(settings["scan_chains"])
    lengths = []
    for chain in range(count):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        last = None
        visited = set()
        while net is not None:
            follower = next_link(net)
            if follower is None or follower.getInst().getName() in visited:
                break
            inst = follower.getInst()
            visited.add(inst.getName())
            if follower.getMTerm().getName() == "SCD":
                length += 1
                last = inst
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if last is not None and "stage1" in last.getName():
            fail("scan", f"chain {chain} ends on a synchronizer's first stage {last.getName()}")
    stitched = sum(lengths)
    print(f"scan: {count} chains of {lengths}, {stitched} of {len(registers)} registers")
    if stitched != len(registers):
        fail("scan", f"{len(registers) - stitched} scan registers are on no chain")
    if lengths and min(lengths) < (1.0 - CHAIN_BALANCE) * max(lengths):
        fail("scan", f"chains {lengths} differ by more than {CHAIN_BALANCE:.0%} of the longest")


# ROUTING LAYERS
def check_layers(block, settings, level):
    top_signal = settings["signal_layers"].split("-")[-1]
    wanted_signal = "Metal5" if level == "drm_lane" else "TopMetal1"
    wanted_supply = "TopMetal1" if level == "drm_lane" else "TopMetal2"
    print(f"layers: signals up to {top_signal}")
    if top_signal != wanted_signal:
        fail("layers", f"signals route up to {top_signal}, not {wanted_signal}")
    limit = LAYER_ORDER.index(wanted_signal)
    for name, layer, shape in pin_boxes(block):
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
            fail("layers", f"pin {name} is on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            supply_layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires()
                             if wire.getTechLayer() is not None}
            if supply_layers and wanted_supply not in supply_layers:
                fail("layers", f"{net.getName()} has no {wanted_supply} straps")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer().getName()
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                fail("layers", f"net {net.getName()} is routed on {layer}")
                break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["drm_lane", "drm_top"])
    parser.add_argument("database")
    parser.add_argument("--settings", action="append", default=[],
                        help="further settings files, read after the level's own")
    parser.add_argument("--final", action="store_true", help="judge the measured utilization of a final database")
    parser.add_argument("--power-config", default="signoff/drm_top.toml",
                        help="the top's sign-off configuration, whose power sources are the supply taps")
    arguments = parser.parse_args()

    settings = read_settings([f"flow/{arguments.level}/settings.tcl"] + arguments.settings)
    if not os.path.isfile(arguments.database):
        sys.exit(f"FLOORPLAN FAIL: no database {arguments.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    check_utilization(block, settings, arguments.final)
    check_keepouts(block, settings)
    if arguments.level == "drm_lane":
        check_lane(block, settings)
    else:
        check_top(block, settings)
        check_taps(block, settings, arguments.power_config)
    check_chains(block, settings)
    check_layers(block, settings, arguments.level)

    for failure in failures:
        print(f"FAIL {failure}")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
