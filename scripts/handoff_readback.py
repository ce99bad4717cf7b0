import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

LEVELS = ["drm_top", "drm_lane"]
MODES = ["func", "shift", "capture", "mbist"]
LIBERTY_MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
SCAN_FILES = ["scan/chains.txt", "scan/drm_top_test.stil", "scan/x_sources.txt"]
DOC_FILES = ["doc/integration.rst", "doc/interface.rst"]
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")
DIE_AREA_LAYER = (189, 4)
PLANTS = ["truncate-liberty", "lef-size", "no-output-delay"]


def expected_files():
    files = []
    for level in LEVELS:
        files += [f"{level}/{level}.gds", f"{level}/{level}.lef", f"{level}/{level}.v"]
        files += [f"{level}/{level}_{mode}_{corner}.lib" for mode in LIBERTY_MODES for corner in CORNERS]
        files += [f"{level}/{level}_{corner}.spef" for corner in CORNERS]
        files += [f"{level}/sdc/{level}_{mode}.sdc" for mode in MODES]
    files += [f"drm_top/sdc/drm_top_func_{corner}_view.sdc" for corner in CORNERS]
    return files + SCAN_FILES + DOC_FILES


# PLANTED VIEWS
# The planted copy links every view back to the hand-off folder except the one that is spoiled.
def plant(handoff, out, kind):
    copy = os.path.join(out, "planted_handoff")
    shutil.rmtree(copy, ignore_errors=True)
    for folder, _, names in os.walk(handoff):
        for name in names:
            source = os.path.join(folder, name)
            target = os.path.join(copy, os.path.relpath(source, handoff))
            os.makedirs(os.path.dirname(target), exist_ok=True)
            os.symlink(os.path.abspath(source), target)

    if kind == "truncate-liberty":
        target = os.path.join(copy, "drm_top/drm_top_func_slow.lib")
        data = open(target, "rb").read()
        os.remove(target)
        open(target, "wb").write(data[:len(data) // 2])
        print("planted: drm_top/drm_top_func_slow.lib cut to half its length")
    elif kind == "no-output-delay":
        target = os.path.join(copy, "drm_top/sdc/drm_top_func_slow_view.sdc")
        lines = open(target).read().splitlines(keepends=True)
        kept = [line for line in lines if not ("set_output_delay" in line and "tap_tdo" in line)]
        if len(kept) == len(lines):
            sys.exit("FAIL drm_top/sdc/drm_top_func_slow_view.sdc: no output delay on tap_tdo to remove")
        os.remove(target)
        open(target, "w").writelines(kept)
        print(f"planted: drm_top/sdc/drm_top_func_slow_view.sdc without its {len(lines) - len(kept)} output delays on tap_tdo")
    else:
        target = os.path.join(copy, "drm_top/drm_top.lef")
        text = open(target).read()
        os.remove(target)
        text, count = re.subn(r"^(\s*SIZE )(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 1.0:.3f}",
                              text, count=1, flags=re.M)
        if count != 1:
            sys.exit("FAIL drm_top/drm_top.lef: no SIZE statement to plant a fault in")
        open(target, "w").write(text)
        print("planted: drm_top/drm_top.lef SIZE 1 um wider")
    return copy


# LEF
def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins.append({"name": name, "direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else "SIGNAL", "antenna": "ANTENNA" in body})
    return {"macros": macros, "size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins}


def write_wrapper(lef, level, path):
    ports = {}
    for pin in lef["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = re.match(r"(.*?)(?:\[(\d+)\])?$", pin["name"]).groups()
        direction, indices = ports.setdefault(base, (pin["direction"].lower(), []))
        if index is not None:
            indices.append(int(index))
    declarations = []
    connections = []
    for base, (direction, indices) in ports.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    with open(path, "w") as handle:
        handle.write(f"module {level}_wrapper ({', '.join(ports)});\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write(f"  {level} u_{level} (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return f"{level}_wrapper"


def liberty_name(path):
    with open(path, errors="replace") as handle:
        match = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)", handle.read(4096), re.M)
    return match.group(1) if match else None


def manufacturing_grid():
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    if not os.path.isfile(path):
        return None
    match = re.search(r"^\s*MANUFACTURINGGRID (\S+) ;", open(path).read(), re.M)
    return float(match.group(1)) if match else None


# GDS
# Runs under the Python that has the klayout module and prints what it finds, one fact a line.
def gds_facts(path, cells):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    print("gds top", " ".join(cell.name for cell in tops))
    if len(tops) != 1:
        return
    top = tops[0]
    box = top.dbbox()
    print("gds bbox", box.left, box.bottom, box.right, box.top)
    layer = layout.find_layer(*DIE_AREA_LAYER)
    if layer is not None and not top.dbbox_per_layer(layer).empty():
        box = top.dbbox_per_layer(layer)
        print("gds die_area", box.left, box.bottom, box.right, box.top)
    for name in cells:
        cell = layout.cell(name)
        if cell is None:
            print("gds placed", name, 0, "absent")
            continue
        placed = 0
        instances = top.begin_instances_rec()
        while not instances.at_end():
            if instances.inst_cell().cell_index() == cell.cell_index():
                placed += 1
            instances.next()
        print("gds placed", name, placed, "empty" if cell.is_empty() or cell.bbox().empty() else "drawn")


def check_gds(name, path, lef, level, cells, log, failures, timeout):
    python = os.environ.get("PYTHON_EXE")
    if not python:
        failures.append(f"{name}: PYTHON_EXE is not set, so KLayout cannot read the stream")
        return
    with open(log, "w") as handle:
        try:
            code = subprocess.run([python, os.path.abspath(__file__), "--gds-facts", path, *cells],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            failures.append(f"{name}: KLayout gave no answer within {timeout} s")
            return
    facts = {}
    placed = {}
    for line in open(log).read().splitlines():
        fields = line.split()
        if fields[:2] == ["gds", "placed"] and len(fields) == 5:
            placed[fields[2]] = (int(fields[3]), fields[4])
        elif fields[:1] == ["gds"] and len(fields) >= 2:
            facts[fields[1]] = fields[2:]
        else:
            failures.append(f"{name}: unparsed line from KLayout: {line}")
    if code != 0:
        failures.append(f"{name}: KLayout ended with code {code}, see {log}")
        return
    if "top" not in facts:
        failures.append(f"{name}: KLayout printed no top cell, see {log}")
        return
    if facts["top"] != [level]:
        failures.append(f"{name}: top cells {' '.join(facts['top']) or 'none'}, LEF MACRO {level}")
        return
    if "bbox" not in facts:
        failures.append(f"{name}: KLayout printed no outline, see {log}")
        return

    grid = manufacturing_grid()
    if grid is None:
        failures.append(f"{name}: no MANUFACTURINGGRID in the platform's technology LEF")
        return
    # The die area must match the abstract. Drawn shapes that reach beyond it (supply straps, row ends and
    # fill wells) are reported, because they can meet a neighbor's at chip level and the chip keeps a halo.
    width, height = lef["size"]
    if "die_area" not in facts:
        failures.append(f"{name}: no die area in the stream")
        return
    left, bottom, right, top = [float(value) for value in facts["die_area"]]
    if max(abs(left), abs(bottom), abs(right - width), abs(top - height)) > grid:
        failures.append(f"{name}: die area ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f}) um, "
                        f"LEF SIZE {width:.3f} BY {height:.3f} um")
    left, bottom, right, top = [float(value) for value in facts["bbox"]]
    overhang = max(0.0, -left, -bottom, right - width, top - height)
    for cell, count in cells.items():
        found, drawn = placed.get(cell, (0, "absent"))
        if found != count or drawn != "drawn":
            failures.append(f"{name}: {cell} placed {found} times ({drawn}), {count} expected")
    return (f"gds      {name}: top cell {level}, outline {width:.3f} x {height:.3f} um, "
            f"drawn shapes reach {overhang:.3f} um beyond it ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f})")


# OPENROAD SESSIONS
def session(label, environment, out, timeout):
    log = os.path.join(out, f"{label}.log")
    environment = dict(os.environ, **environment)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", SESSION], env=environment,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return label, log, None, f"no answer within {timeout} s"
        except FileNotFoundError:
            return label, log, None, "openroad is not installed"
    return label, log, code, None


def results(log):
    found = []
    text = open(log, errors="replace").read()
    in_sdc = False
    for line in text.splitlines():
        match = re.match(r"^readback: (\S+) ?(.*)$", line)
        if match:
            key, value = match.groups()
            in_sdc = {"sdc_begin": True, "sdc_end": False}.get(key, in_sdc)
            found.append((key, value))
        elif re.match(r"^(\[ERROR|Error)", line) or re.search(r"not found|black box|ORD-2011", line):
            found.append(("sdc_problem" if in_sdc else "problem", line.strip()))
    return found


def judge(label, log, code, problem, view, failures):
    if problem:
        failures.append(f"{view}: {label} session: {problem}")
        return []
    found = results(log)
    if code != 0:
        failures.append(f"{view}: {label} session ended with code {code}, see {log}")
    if ("done", "") not in found:
        failures.append(f"{view}: {label} session stopped early, see {log}")
    return found


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--gds-facts":
        gds_facts(sys.argv[2], sys.argv[3:])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--out", help="folder for the logs, by default readback/ in the hand-off folder")
    parser.add_argument("--plant", choices=PLANTS, help="read back a copy with one spoiled view")
    parser.add_argument("--jobs", type=int, default=2, help="OpenROAD sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    arguments = parser.parse_args()

    handoff = os.path.abspath(arguments.handoff)
    out = os.path.abspath(arguments.out or os.path.join(handoff, "readback"))
    if arguments.plant and os.path.commonpath([out, handoff]) == handoff:
        sys.exit("FAIL --plant needs an --out folder outside the hand-off folder, which must stay as it is")
    os.makedirs(out, exist_ok=True)
    summary = []

    def say(line):
        print(line)
        summary.append(line)

    if arguments.plant:
        handoff = plant(handoff, out, arguments.plant)
    failures = []
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            failures.append(f"{variable}: not set, so the kit's views cannot be found")

    # PRESENCE
    for name in expected_files():
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            failures.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            failures.append(f"{name}: empty")

    def present(name):
        path = os.path.join(handoff, name)
        return os.path.isfile(path) and os.path.getsize(path) > 0

    # ABSTRACTS
    lefs = {}
    for level in LEVELS:
        name = f"{level}/{level}.lef"
        if not present(name):
            continue
        lef = read_lef(os.path.join(handoff, name))
        if lef["macros"] != [level]:
            failures.append(f"{name}: MACRO {' '.join(lef['macros']) or 'none'}, {level} expected")
        elif lef["size"] is None:
            failures.append(f"{name}: no SIZE")
        elif not any(pin["use"] == "SIGNAL" for pin in lef["pins"]):
            failures.append(f"{name}: no signal pins")
        elif not all(pin["direction"] for pin in lef["pins"]):
            failures.append(f"{name}: pin {next(pin['name'] for pin in lef['pins'] if not pin['direction'])} "
                            f"has no DIRECTION")
        else:
            lefs[level] = lef
    # Antenna data of the lane
    if "drm_lane" in lefs:
        bare = [pin["name"] for pin in lefs["drm_lane"]["pins"] if pin["use"] == "SIGNAL" and not pin["antenna"]]
        if bare:
            failures.append(f"drm_lane/drm_lane.lef: {len(bare)} signal pins without antenna data, first {bare[0]}")

    # HEADERS
    # A netlist must define its level and a SPEF must name it, so that no file is swapped between levels.
    for level in LEVELS:
        name = f"{level}/{level}.v"
        if present(name) and not re.search(rf"^module {level}\b", open(os.path.join(handoff, name)).read(), re.M):
            failures.append(f"{name}: no module {level}")
        for corner in CORNERS:
            name = f"{level}/{level}_{corner}.spef"
            if present(name):
                with open(os.path.join(handoff, name), errors="replace") as handle:
                    head = handle.read(2048)
                if not re.search(rf'^\*DESIGN "{level}"', head, re.M):
                    failures.append(f"{name}: no *DESIGN \"{level}\" in its header")

    # STREAMS
    # The top's stream carries the four lanes and every macro merged in it.
    cells = {"drm_top": {"drm_lane": 4, "RM_IHPSG13_2P_512x32_c2_bm_bist": 8, "RM_IHPSG13_1P_512x64_c2_bm_bist": 8,
                         "RM_IHPSG13_1P_256x64_c2_bm_bist": 1, "RM_IHPSG13_1P_256x32_c2_bm_bist": 1},
             "drm_lane": {"RM_IHPSG13_2P_512x32_c2_bm_bist": 2, "RM_IHPSG13_1P_512x64_c2_bm_bist": 2}}
    for level in LEVELS:
        name = f"{level}/{level}.gds"
        if present(name) and level in lefs:
            line = check_gds(name, os.path.join(handoff, name), lefs[level], level, cells[level],
                             os.path.join(out, f"{level}_gds.log"), failures, arguments.timeout)
            if line:
                say(line)

    # SESSIONS
    # Each Liberty is read in a session of its own, because the timer matches the cells of libraries
    # read together as corners of one another.
    jobs = {}
    for level in LEVELS:
        for mode in LIBERTY_MODES:
            for corner in CORNERS:
                name = f"{level}/{level}_{mode}_{corner}.lib"
                if not present(name):
                    continue
                library = liberty_name(os.path.join(handoff, name))
                if library is None:
                    failures.append(f"{name}: no library statement")
                    continue
                jobs[f"liberty_{level}_{mode}_{corner}"] = (
                    {"READBACK_STEP": "liberty", "READBACK_LIBERTY": f"{os.path.join(handoff, name)} {library} {level}"},
                    name)

    top_views = ["drm_top/drm_top.lef", "drm_top/drm_top_func_slow.lib", "drm_top/sdc/drm_top_func_slow_view.sdc"]
    if all(present(name) for name in top_views) and "drm_top" in lefs:
        wrapper = os.path.join(out, "drm_top_wrapper.v")
        jobs["timed_drm_top"] = ({"READBACK_STEP": "timed", "READBACK_LEF": os.path.join(handoff, top_views[0]),
                                  "READBACK_LIBERTY": os.path.join(handoff, top_views[1]),
                                  "READBACK_SDC": os.path.join(handoff, top_views[2]),
                                  "READBACK_WRAPPER": wrapper,
                                  "READBACK_TOP": write_wrapper(lefs["drm_top"], "drm_top", wrapper)},
                                 "drm_top/drm_top_func_slow.lib")

    for level in LEVELS:
        for mode in MODES:
            lane_mode = "shift" if mode == "shift" else "func"
            views = [f"{level}/{level}.v", f"{level}/sdc/{level}_{mode}.sdc"]
            if level == "drm_top":
                views += ["drm_lane/drm_lane.lef", f"drm_lane/drm_lane_{lane_mode}_slow.lib"]
            if not all(present(name) for name in views):
                continue
            environment = {"READBACK_STEP": "netlist", "READBACK_TOP": level,
                           "READBACK_NETLIST": os.path.join(handoff, views[0]),
                           "READBACK_SDC": os.path.join(handoff, views[1]),
                           "READBACK_LANE_LEF": "", "READBACK_LANE_LIBERTY": ""}
            if level == "drm_top":
                environment["READBACK_LANE_LEF"] = os.path.join(handoff, views[2])
                environment["READBACK_LANE_LIBERTY"] = os.path.join(handoff, views[3])
            jobs[f"netlist_{level}_{mode}"] = (environment, views[0])

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        running = [pool.submit(session, label, environment, out, arguments.timeout)
                   for label, (environment, _) in jobs.items()]
    finished = {job.result()[0]: job.result()[1:] for job in running}

    # LIBERTY RESULTS
    read = 0
    for label, (environment, view) in jobs.items():
        if not label.startswith("liberty_"):
            continue
        for key, value in judge(label, *finished[label], view, failures):
            if key == "liberty_read":
                read += 1
            elif key == "liberty_error":
                failures.append(f"{view}: read_liberty: {value.partition(' ')[2]}")
            elif key == "liberty_no_cell":
                failures.append(f"{view}: no cell {value.partition(' ')[2]}")
            elif key == "problem":
                failures.append(f"{view}: {value}")
    say(f"liberty  {read} files read")

    # TIMED RESULTS
    if "timed_drm_top" in finished:
        found = judge("timed_drm_top", *finished["timed_drm_top"], jobs["timed_drm_top"][1], failures)
        values = dict(found)
        complete = "done" in values and "link_error" not in values
        loose = []
        for key, value in found:
            if key == "link_error":
                failures.append(f"drm_top/drm_top.lef: link of the wrapper: {value}")
            elif key == "no_liberty":
                failures.append(f"drm_top/drm_top_func_slow.lib: no Liberty cell for {value}")
            elif key in ("sdc_error", "sdc_problem"):
                failures.append(f"drm_top/sdc/drm_top_func_slow_view.sdc: {value}")
            elif key == "unparsed":
                failures.append(f"drm_top/drm_top_func_slow.lib: unparsed check_setup line: {value}")
            elif key == "unconstrained_endpoint":
                loose.append(value)
            elif key == "problem":
                failures.append(f"drm_top/drm_top_func_slow.lib: {value}")
        if loose:
            shown = ", ".join(loose[:4]) + (", ..." if len(loose) > 4 else "")
            failures.append(f"drm_top/drm_top_func_slow.lib: unconstrained endpoints: {len(loose)} ({shown})")
        listed = re.match(r"^(\d+) of (\d+)$", values.get("unconstrained_listed", ""))
        if complete and (not listed or listed.group(1) != listed.group(2)):
            failures.append(f"drm_top/drm_top_func_slow.lib: check_setup answer not understood "
                            f"({values.get('unconstrained_listed', 'no count')})")
        slack = values.get("worst_slack")
        try:
            finite = slack is not None and abs(float(slack)) < 1e29
        except ValueError:
            finite = False
        if complete and not finite:
            failures.append(f"drm_top/drm_top_func_slow.lib: worst slack {slack or 'not reported'}, no path is timed")
        elif finite:
            delayed = sum(1 for key, _ in found if key == "path_delay_endpoint")
            say(f"timed    drm_top func slow: worst setup slack {float(slack):.3f} ns, "
                f"{delayed} endpoints under set_max_delay alone")

    # NETLIST RESULTS
    for label, (environment, view) in jobs.items():
        if not label.startswith("netlist_"):
            continue
        found = judge(label, *finished[label], view, failures)
        netlist = os.path.relpath(environment["READBACK_NETLIST"], handoff)
        sdc = os.path.relpath(environment["READBACK_SDC"], handoff)
        values = dict(found)
        for key, value in found:
            if key == "link_error":
                failures.append(f"{netlist}: link: {value}")
            elif key == "no_liberty":
                failures.append(f"{netlist}: no Liberty cell for {value}")
            elif key in ("sdc_error", "sdc_problem"):
                failures.append(f"{sdc}: {value}")
            elif key == "problem":
                failures.append(f"{netlist}: {value}")
        if "instances" in values:
            say(f"netlist  {netlist} with {sdc}: {values['instances']} instances of {values.get('masters')} masters, "
                  f"{values.get('clocks', 'no')} clocks")

    for failure in failures:
        say(f"FAIL {failure}")
    say(f"HANDOFF READBACK FAIL: {len(failures)} problems" if failures else "HANDOFF READBACK PASS")
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print(f"logs: {out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
