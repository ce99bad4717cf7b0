#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from count_cells import cell_areas, count, is_buffer, is_flop, is_tie

# UNITS
# Instance path below the level's own module, the unit's name, and for a unit that scales with P (the
# positions a lane processes a cycle) the flops that stay when P changes. They hold a block, a
# segment record or a TTI word, whose size does not depend on P.
LANE_UNITS = [
    ("u_frame_store.u_writer", "frame writer", None),
    ("u_frame_store", "frame buffer control", None),
    ("u_desc_queue", "descriptor queue", None),
    ("u_deinterleaver", "second deinterleaver", re.compile(r"half[01]_cells")),
    ("u_channel_demux", "channel demultiplexer", None),
    ("u_rate_dematcher", "rate dematcher", re.compile(r"record_")),
    ("u_tti_writer", "1st-deinterleaver writer", re.compile(r"word_|tw_")),
    ("u_region_table", "region table", None),
    ("u_tti_store", "TTI buffer control", None),
    ("u_tti_reader", "TTI reader", None),
    ("u_mbist", "lane MBIST", None),
    ("u_reset_sync", "reset synchronizer", None),
    ("", "port registers", None),
]

TOP_UNITS = [
    ("u_symbol_input", "symbol input", None),
    ("u_tfci_store", "TFCI store", None),
    ("u_scheduler", "frame scheduler", None),
    ("u_merger", "output merger", None),
    ("u_regs", "registers", None),
    ("u_tables", "TFCS and parameter tables", None),
    ("u_ring_station", "ring station", None),
    ("u_tap", "TAP", None),
    ("u_mbist", "MBIST", None),
    ("u_clock_controller", "clock controller", None),
    ("u_core_reset", "core reset synchronizer", None),
    ("u_ring_clock", "ring clock multiplexer", None),
    ("", "lane interface registers", None),
]

POSITIONS = 4                           # P in the RTL
PARTITIONS = {"drm_lane"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\((.*?)\);\s*$(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def fail(message):
    print("FAIL unit table: " + message)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_modules(netlist):
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    modules = {}
    for match in MODULE.finditer(text):
        modules[plain(match.group(1))] = match.group(3)
    if not modules:
        fail(f"no module in {netlist}")
    return modules


def walk(modules, top):
    """Cells of every instance, keyed by the instance path of the module that holds them."""
    if top not in modules:
        fail(f"{top} is not defined in the netlist")
    cells = collections.defaultdict(collections.Counter)
    flops = collections.defaultdict(collections.Counter)
    used = collections.Counter()

    def visit(module, path):
        used[module] += 1
        for kind, name in INSTANCE.findall(modules[module]):
            kind = plain(kind)
            if kind in KEYWORDS:
                continue
            if kind in modules:
                visit(kind, f"{path}.{plain(name).strip()}" if path else plain(name).strip())
            elif kind.startswith(("sg13g2_", "RM_IHPSG13_")):
                cells[path][kind] += 1
                if is_flop(kind):
                    flops[path][plain(name)] += 1
            elif kind in PARTITIONS:
                continue
            else:
                fail(f"{module}: instance {name} of unknown cell {kind}")

    visit(top, "")
    unused = sorted(set(modules) - set(used) - {top})
    if unused:
        fail(f"modules never instantiated below {top}: {', '.join(unused[:5])}")
    return cells, flops


def unit_of(path, units):
    for unit in units:
        prefix = unit[0]
        if path == prefix or (prefix and path.startswith(prefix + ".")):
            return unit
    fail(f"instance {path} belongs to no unit")


def logic_cells(counter):
    return sum(number for name, number in counter.items()
               if name.startswith("sg13g2") and not is_buffer(name) and not is_tie(name))


def split(netlist, top, units):
    areas = cell_areas()
    cells, flops = walk(read_modules(netlist), top)
    found = collections.Counter()
    for counter in cells.values():
        found.update(counter)
    unknown = sorted(name for name in found if name.startswith("sg13g2") and name not in areas)
    if unknown:
        fail(f"cells missing from the library: {', '.join(unknown)}")
    if found != count(netlist):
        fail(f"the walk below {top} misses cells that {netlist} holds")
    rows = collections.OrderedDict((prefix, collections.Counter()) for prefix, _, _ in units)
    for path, counter in cells.items():
        prefix, _, fixed = unit_of(path, units)
        row = rows[prefix]
        row["cells"] += logic_cells(counter)
        row["flops"] += sum(number for name, number in counter.items() if is_flop(name))
        row["area"] += sum(areas[name] * number for name, number in counter.items()
                           if name.startswith("sg13g2") and not is_buffer(name) and not is_tie(name))
        if fixed:
            row["fixed"] += sum(number for name, number in flops[path].items() if fixed.match(plain(name)))
    for prefix, name, fixed in units:
        if fixed and rows[prefix]["fixed"] == 0:
            fail(f"no flop of {prefix} matches {fixed.pattern}")
    return rows


def flat_count(netlist):
    try:
        cells = count(netlist)
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")
    if not cells:
        fail(f"no cell in {netlist}")
    return logic_cells(cells), sum(number for name, number in cells.items() if is_flop(name))


def scaled(rows, units, positions):
    """Lane cells at a smaller P, with the scaling logic in proportion to P."""
    total = 0.0
    for prefix, _, fixed in units:
        row = rows[prefix]
        if fixed:
            total += row["fixed"] + (row["cells"] - row["fixed"]) * positions / POSITIONS
        else:
            total += row["cells"]
    return total


def table(header, lines):
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return out


def level_table(title, top, rows, units, flat):
    total = collections.Counter()
    for row in rows.values():
        total.update(row)
    lines = []
    for prefix, name, fixed in units:
        row = rows[prefix]
        share = 100.0 * row["cells"] / total["cells"]
        scaling = row["cells"] - row["fixed"] if fixed else 0
        total["scaling"] += scaling
        lines.append([name, f"``{prefix}``" if prefix else f"(``{top}``)", f"{row['cells']:,}",
                      f"{row['flops']:,}", f"{row['area']:,.0f}", f"{share:.1f}", f"{scaling:,}" if scaling else ""])
    lines.append(["total", "", f"{total['cells']:,}", f"{total['flops']:,}", f"{total['area']:,.0f}", "100.0",
                  f"{total['scaling']:,}" if total["scaling"] else ""])
    lines.append(["flat synthesis", "", f"{flat[0]:,}", f"{flat[1]:,}", "", "", ""])
    header = ["unit", "instance", "cells", "flops", "area (um2)", "share (%)", "cells scaling with P"]
    if not total["scaling"]:
        header.pop()
        lines = [line[:-1] for line in lines]
    return caption(title, table(header, lines)), total


def caption(title, lines):
    return [f".. table:: {title}", ""] + ["   " + line for line in lines] + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="hierarchical synthesis of drm_lane")
    parser.add_argument("--top", required=True, help="hierarchical synthesis of drm_top")
    parser.add_argument("--lane-flat", required=True)
    parser.add_argument("--top-flat", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lane_rows = split(args.lane, "drm_lane", LANE_UNITS)
    top_rows = split(args.top, "drm_top", TOP_UNITS)
    lane_flat = flat_count(args.lane_flat)
    top_flat = flat_count(args.top_flat)

    # COMPARE WITH THE FLAT NETLISTS
    # Kept hierarchy stops logic from merging across unit boundaries, so the cell count may rise a
    # little. Beyond 5% the split no longer describes the flat netlist, and a flop count that differs
    # means that the two runs did not read the same RTL.
    out = [".. Generated by scripts/unit_table.py (make unit-table) from hierarchical synthesis. Do not edit.", ""]
    lane_lines, lane_total = level_table("Lane units", "drm_lane", lane_rows, LANE_UNITS, lane_flat)
    top_lines, top_total = level_table("Top units (lanes aside)", "drm_top", top_rows, TOP_UNITS, top_flat)
    for level, total, flat in (("drm_lane", lane_total, lane_flat), ("drm_top", top_total, top_flat)):
        if total["flops"] != flat[1]:
            fail(f"{level} has {total['flops']} flops by unit and {flat[1]} in the flat netlist")
        if abs(total["cells"] - flat[0]) > 0.05 * flat[0]:
            fail(f"{level} has {total['cells']} cells by unit and {flat[0]} in the flat netlist")
        print(f"{level}: {total['cells']} cells and {total['flops']} flops by unit, "
              f"{flat[0]} and {flat[1]} flat ({100.0 * (total['cells'] - flat[0]) / flat[0]:+.1f}%)")

    # ESTIMATE AT SMALLER P
    estimate = [[str(positions), f"{2400 // positions + 80:,}", f"{scaled(lane_rows, LANE_UNITS, positions):,.0f}"]
                for positions in range(POSITIONS, 1, -1)]

    out += lane_lines + top_lines
    out += caption("Lane at smaller P (estimate)", table(["P", "frame target (cycles)", "lane cells"], estimate))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("wrote", args.out)


if __name__ == "__main__":
    main()
