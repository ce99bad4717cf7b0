#!/usr/bin/env python3
import argparse
import math

import count_cells

LANE_UTILIZATION = 0.52
TOP_UTILIZATION = 0.54
GROWTH = 1.2                      # scan, clock tree and repair on top of the synthesized area
WEST_COLUMN = 60.48               # top rows along the west edge, 126 sites (review row R24)
CHANNEL_LIMIT = 30.0              # plain channel between the lane columns
STRAP_PITCH = 30.24               # TopMetal1 pitch shared by the lane and the top, 63 sites
MINIMUM_SPINE = 150.0             # a table memory and its keep-outs
RATIO_TOLERANCE = 0.005
LANE_MARGIN_X = 5.28              # lane core inset, on the site grid
LANE_MARGIN_Y = 7.56              # two rows
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def snap(value, step):
    return math.ceil(value / step) * step


# The east lanes sit a whole number of strap pitches from the west ones, so that the top's TopMetal1
# straps fall between the lane straps in both columns; a lane that would need a channel wider than
# allowed grows by a site.
def lane_for_height(core_area, height):
    core_height = snap(height - 2 * LANE_MARGIN_Y, ROW_HEIGHT)
    core_width = snap(core_area / core_height, SITE_WIDTH)
    while round((-(core_width + 2 * LANE_MARGIN_X)) % STRAP_PITCH, 2) > CHANNEL_LIMIT:
        core_width += SITE_WIDTH
    width = core_width + 2 * LANE_MARGIN_X
    channel = round((-width) % STRAP_PITCH, 2)
    return width, core_height + 2 * LANE_MARGIN_Y, core_width, core_height, channel


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane_netlist")
    parser.add_argument("top_netlist")
    arguments = parser.parse_args()

    lane, _ = count_cells.summary(arguments.lane_netlist)
    top, _ = count_cells.summary(arguments.top_netlist)
    lane_free = GROWTH * lane["scanned_area_um2"] / LANE_UTILIZATION
    lane_core = lane_free + lane["macro_area_um2"]
    top_free = GROWTH * top["scanned_area_um2"] / TOP_UTILIZATION

    # SPINE AND LANE SHAPE
    # For each lane height in whole rows, the lane width follows from its core area and the 2:1 die
    # fixes the spine within a few rows; the shape whose top free area comes closest to the target is taken.
    best = None
    for rows in range(int(420 / ROW_HEIGHT), int(1500 / ROW_HEIGHT)):
        lane_width, lane_height, core_width, core_height, channel = lane_for_height(lane_core, rows * ROW_HEIGHT + 2 * LANE_MARGIN_Y)
        die_width = WEST_COLUMN + 2 * lane_width + channel
        exact = round((die_width / 2 - 2 * lane_height) / ROW_HEIGHT)
        for spine_rows in range(exact - 5, exact + 6):
            spine = spine_rows * ROW_HEIGHT
            die_height = 2 * lane_height + spine
            if spine < MINIMUM_SPINE or abs(die_width / die_height - 2.0) > RATIO_TOLERANCE:
                continue
            free = die_width * die_height - 4 * lane_width * lane_height - top["macro_area_um2"]
            if best is None or abs(free - top_free) < abs(best[0] - top_free):
                best = (free, lane_width, lane_height, core_width, core_height, channel, spine, die_width, die_height)
    free, lane_width, lane_height, core_width, core_height, channel, spine, die_width, die_height = best

    print(f"lane scanned area      {lane['scanned_area_um2']:12.0f} um2")
    print(f"lane free area         {lane_free:12.0f} um2 at {LANE_UTILIZATION:.0%} with {GROWTH}x growth")
    print(f"lane core              {core_width:9.2f} x {core_height:.2f} um")
    print(f"lane outline           {lane_width:9.2f} x {lane_height:.2f} um")
    print(f"top scanned area       {top['scanned_area_um2']:12.0f} um2")
    print(f"top free area          {top_free:12.0f} um2 at {TOP_UTILIZATION:.0%} with {GROWTH}x growth")
    print(f"top free area built    {free:12.0f} um2, {100 * GROWTH * top['scanned_area_um2'] / free:.1f}% at {GROWTH}x growth")
    print(f"channel                {channel:9.2f} um")
    print(f"spine height           {spine:9.2f} um")
    print(f"die                    {die_width:9.2f} x {die_height:.2f} um, ratio {die_width / die_height:.3f}")
    print()
    print("flow/drm_lane/settings.tcl:")
    print(f"set core_width {core_width:.2f}")
    print(f"set core_height {core_height:.2f}")
    print("flow/drm_top/settings.tcl:")
    print(f"set spine_height {spine:.2f}")
    print(f"set lane_channel {channel:.2f}")


if __name__ == "__main__":
    main()
