import argparse
import concurrent.futures
import contextlib
import json
import os
import re
import subprocess
import sys
import threading

SESSION = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "worst_paths.tcl")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SESSIONS = [
    ("drm_lane", "func", "slow", "setup"),
    ("drm_lane", "capture", "slow", "setup"),
    ("drm_lane", "shift", "fast", "hold"),
    ("drm_lane", "func", "fast", "hold"),
    ("drm_top", "func", "slow", "setup"),
    ("drm_top", "capture", "slow", "setup"),
    ("drm_top", "shift", "fast", "hold"),
    ("drm_top", "func", "fast", "hold"),
    ("flat", "func", "slow", "setup"),
    ("flat", "func", "fast", "hold"),
    ("boundary", "func", "slow", "setup"),
    ("boundary", "func", "fast", "hold"),
]
FLAT_LEVELS = ("flat", "boundary")
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
TOLERANCE_NS = 0.001


class ReportError(Exception):
    pass


# REPORT PARSING
# A table line is cut at the right edges of the header's column names, so blank columns stay blank.
def table_layout(header):
    edges = []
    for name in COLUMNS:
        match = re.search(r"\b%s\b" % name, header)
        if not match:
            raise ReportError(f"no {name} column in the path header")
        edges.append(match.end())
    if "Description" not in header:
        raise ReportError("no Description column in the path header")
    return edges


def parse_row(line, edges):
    row = {"text": line}
    start = 0
    for name, edge in zip(COLUMNS, edges):
        field = line[start:edge].strip()
        if field and not NUMBER.match(field):
            raise ReportError(f"unparsed line: {line}")
        row[name] = float(field) if field else None
        start = edge
    row["description"] = line[start:].strip()
    return row


def first_path(text):
    lines = text.splitlines()
    begin = next((index for index, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if begin is None:
        raise ReportError("the report holds no path")
    end = next((index for index in range(begin, len(lines))
                if re.search(r"\bslack \((MET|VIOLATED)", lines[index])), None)
    if end is None:
        raise ReportError("the path has no slack line")
    return lines[begin:end + 1]


def header_field(lines, key):
    for line in lines:
        if line.startswith(key + ":"):
            return line.split(":", 1)[1].split()[0]
    raise ReportError(f"no {key} line")


def label(row):
    return re.sub(r"^[\^v] ", "", row["description"])


# Pin lines name a cell pin, a port or, in the flat hierarchy, a lane port without times.
def is_pin(row):
    match = re.match(r"^(\S+) \((\S+)\)$", label(row))
    return match is not None and ("/" in match.group(1) or match.group(2) in ("in", "out"))


def is_port(row):
    return re.search(r" \((in|out)\)$", row["description"]) is not None


def is_lane_port(row):
    return is_pin(row) and re.match(r"^u_lane\d$", owner(pin_name(row))) is not None


def pin_name(row):
    return label(row).split()[0]


def owner(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


# SEGMENTS
# The table is split into launch clock, data, capture clock and the required-time tail. A clock
# segment ends at the clock pin of the path's own register, or where an external delay begins.
def split_path(rows, start, end):
    segments = {"launch": [], "data": [], "capture": [], "tail": []}
    state = "launch"
    for row in rows:
        words = label(row)
        if state == "launch":
            if words.startswith("input external delay"):
                state = "data"
            segments[state].append(row)
            if state == "launch" and is_pin(row) and owner(pin_name(row)) == start:
                state = "data"
        elif state == "data":
            segments["data"].append(row)
            if words == "data arrival time":
                state = "between"
        elif state == "between":
            if words.startswith("clock ") and "edge)" in words:
                state = "capture"
                segments["capture"].append(row)
        elif state == "capture":
            if not (is_pin(row) or re.match(r"clock .*(edge\)|latency|network delay)", words)):
                state = "tail"
                segments["tail"].append(row)
                continue
            segments["capture"].append(row)
            if is_pin(row) and owner(pin_name(row)) == end:
                state = "tail"
        else:
            segments["tail"].append(row)
    if state != "tail" or not segments["data"]:
        raise ReportError("the path does not split into clock, data and required time")
    return segments


def collapse(rows, keep, edges):
    kept = []
    skipped = []

    def flush():
        if not skipped:
            return
        delay = sum(row["Delay"] or 0.0 for row in skipped)
        time = skipped[-1]["Time"]
        text = " " * edges[2] + f"{delay:>{edges[3] - edges[2]}.3f}{time:>{edges[4] - edges[3]}.3f}"
        kept.append(text + f" ... {len(skipped)} pins")
        skipped.clear()

    # A lone input pin between two shown stages is left out without a summary line. Its wire delay is
    # still in the next line's time.
    for index, row in enumerate(rows):
        if keep(index, row):
            flush()
            kept.append(row["text"])
        elif len(skipped) == 0 and index + 1 < len(rows) and keep(index + 1, rows[index + 1]) and row["Fanout"] is None:
            continue
        else:
            skipped.append(row)
    flush()
    return kept


def excerpt(text, stage_delay):
    lines = first_path(text)
    rule = next((index for index, line in enumerate(lines) if line.startswith("-----")), None)
    if rule is None or rule == 0:
        raise ReportError("no table header in the path")
    edges = table_layout(lines[rule - 1])
    rows = []
    for line in lines[rule + 1:]:
        if not line.strip() or line.startswith("-----"):
            continue
        rows.append(parse_row(line, edges))
    start = header_field(lines, "Startpoint")
    end = header_field(lines, "Endpoint")
    segments = split_path(rows, start, end)

    # Clock trees keep their root, their gates and muxes, stages of twice the data path's shortest
    # shown delay, and the last buffer before the register. The data path keeps its first and last
    # pins and its long stages. Both keep the ports and, in the flat hierarchy, the lane ports.
    def clock_rule(rows):
        pins = [index for index, row in enumerate(rows) if is_pin(row)]
        ends = set(pins[:1] + pins[-3:])
        return lambda index, row: (not is_pin(row) or index in ends or is_port(row) or is_lane_port(row)
                                   or (row["Delay"] or 0.0) >= 2 * stage_delay
                                   or not re.search(r"\(sg13g2_(buf|inv)_\d+\)", row["description"]))

    def data_rule(rows):
        ends = {0, len(rows) - 2, len(rows) - 1}
        return lambda index, row: (index in ends or not is_pin(row) or is_port(row) or is_lane_port(row)
                                   or (row["Delay"] or 0.0) >= stage_delay)

    body = lines[:rule + 1]
    body += collapse(segments["launch"], clock_rule(segments["launch"]), edges)
    body += collapse(segments["data"], data_rule(segments["data"]), edges)
    body.append("")
    body += collapse(segments["capture"], clock_rule(segments["capture"]), edges)
    rule_line = lines[rule]
    for index, row in enumerate(segments["tail"]):
        if index and (label(row) == label(segments["tail"][index - 1]) or label(row).startswith("slack")):
            body.append(rule_line)
        body.append(row["text"])

    slack = segments["tail"][-1]
    if "slack" not in slack["description"] or slack["Time"] is None:
        raise ReportError("the path ends without a slack figure")
    # Clock arrivals are read at the register clock pins, or at the clock network line of a port
    # path, and the capture one is counted from its own edge.
    def arrival(rows):
        times = [row["Time"] for row in rows if row["Time"] is not None]
        if not times:
            raise ReportError("no clock arrival at the launch or capture register")
        return times[-1]

    launch = arrival(segments["launch"]) - arrival(segments["launch"][:1])
    capture = arrival(segments["capture"]) - arrival(segments["capture"][:1])
    figures = {"slack": slack["Time"], "start": start, "end": end, "launch": launch, "capture": capture}
    return body, figures


# SESSIONS
def signoff_figure(run, mode, corner, check):
    path = os.path.join(run, "report.json")
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise ReportError(f"cannot read sign-off figures from {path}: {error}")
    key = f"{check}_slack_{mode}_{CORNER_NAMES[corner]}_ns"
    if key not in figures:
        raise ReportError(f"{path} has no {key}")
    return figures[key]


def run_session(session, arguments, heavy):
    level, mode, corner, check = session
    name = f"{level}_{mode}_{corner}_{check}"
    report = os.path.join(arguments.out, name + ".rpt")
    log = os.path.join(arguments.out, name + ".log")
    environment = dict(os.environ, LEVEL=level, MODE=mode, CORNER=corner, CHECK=check, REPORT=report,
                       LANE_RUN=arguments.lane_run, TOP_RUN=arguments.top_run, LANE_VIEWS=arguments.lane_views)
    if arguments.plant_late_spef:
        environment["PLANT_LATE_SPEF"] = "1"
    if level in FLAT_LEVELS:
        command = ["sta", "-no_splash", "-exit", SESSION]
    else:
        command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", SESSION]
    if os.path.exists(report):
        os.remove(report)

    # At most two top or flat sessions at once
    lock = heavy if level != "drm_lane" else contextlib.nullcontext()
    with lock:
        with open(log, "w") as handle:
            try:
                code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                return session, None, [f"{name}: no result within {arguments.timeout} s"]
            except OSError as error:
                return session, None, [f"{name}: cannot start {command[0]}: {error}"]

    problems = []
    text = open(log).read()
    if code != 0:
        problems.append(f"{name}: {command[0]} ended with code {code}, see {log}")
    for line in text.splitlines():
        if re.match(r"(Error|\[ERROR)", line):
            problems.append(f"{name}: {line.strip()}")
    if f"worst_paths: done {level} {mode} {corner} {check}" not in text:
        problems.append(f"{name}: the session did not finish, see {log}")
    worst = re.search(r"^worst_paths: slack (\S+)$", text, re.M)
    if problems or not worst:
        return session, None, problems or [f"{name}: the session printed no worst slack"]
    try:
        body, figures = excerpt(open(report).read(), arguments.stage_delay[check])
    except (OSError, ReportError) as error:
        return session, None, [f"{name}: {error}"]

    # The excerpt must be the worst path itself, and at a level it must read as sign-off does.
    if abs(figures["slack"] - float(worst.group(1))) > TOLERANCE_NS:
        problems.append(f"{name}: the reported path has slack {figures['slack']:.3f} ns, "
                        f"the worst is {float(worst.group(1)):.3f} ns")
    figures["signoff"] = None
    if level not in FLAT_LEVELS:
        try:
            figures["signoff"] = signoff_figure(arguments.lane_run if level == "drm_lane" else arguments.top_run,
                                                mode, corner, check)
        except ReportError as error:
            problems.append(f"{name}: {error}")
        else:
            if abs(figures["slack"] - figures["signoff"]) > TOLERANCE_NS:
                problems.append(f"{name}: slack {figures['slack']:.3f} ns against {figures['signoff']:.3f} ns "
                                f"in sign-off")
    summary = (f"{level} {mode} {corner} {check} slack {figures['slack']:.3f} start {figures['start']} "
               f"end {figures['end']} launch clock {figures['launch']:.3f} capture clock {figures['capture']:.3f}")
    with open(os.path.join(arguments.out, name + ".txt"), "w") as handle:
        handle.write(summary + "\n\n" + "\n".join(body) + "\n")
    return session, figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-run", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
    parser.add_argument("--lane-views", required=True, help="the lane's timing views that the top's sign-off read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="comma-separated LEVEL:MODE:CORNER:CHECK sessions")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--setup-stage", type=float, default=0.2, help="shortest setup stage shown, ns")
    parser.add_argument("--hold-stage", type=float, default=0.05, help="shortest hold stage shown, ns")
    parser.add_argument("--plant-late-spef", action="store_true",
                        help="read the parasitics after the constraints at each level")
    arguments = parser.parse_args()
    arguments.stage_delay = {"setup": arguments.setup_stage, "hold": arguments.hold_stage}

    sessions = SESSIONS
    if arguments.only:
        sessions = [tuple(item.split(":")) for item in arguments.only.split(",")]
    failures = []
    for session in sessions:
        if session not in SESSIONS:
            failures.append(f"no session {':'.join(session)}")
    for run in (arguments.lane_run, arguments.top_run):
        for name in ("layout/final.odb", "layout/final.v", "report.json"):
            if not os.path.isfile(os.path.join(run, name)):
                failures.append(f"no file {os.path.join(run, name)}")
    for corner in CORNER_NAMES.values():
        for run in (arguments.lane_run, arguments.top_run):
            if not os.path.isfile(os.path.join(run, "parasitics", corner + ".spef")):
                failures.append(f"no {corner} parasitics in {run}")
    for corner in CORNER_NAMES:
        if not os.path.isfile(os.path.join(arguments.lane_views, f"drm_lane_{corner}.lib")):
            failures.append(f"no {corner} lane view in {arguments.lane_views}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("WORST PATHS FAIL")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)

    heavy = threading.Semaphore(2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_session, session, arguments, heavy) for session in sessions]
    results = {}
    for job in jobs:
        session, figures, problems = job.result()
        results[session] = figures
        failures += problems

    # SUMMARY
    print(f"{'level':<9} {'mode':<8} {'corner':<6} {'check':<6} {'slack ns':>9} {'sign-off':>9}  start / end")
    for session in sessions:
        figures = results.get(session)
        level, mode, corner, check = session
        if not figures:
            print(f"{level:<9} {mode:<8} {corner:<6} {check:<6} {'no result':>9}")
            continue
        signoff = "" if figures["signoff"] is None else f"{figures['signoff']:.3f}"
        print(f"{level:<9} {mode:<8} {corner:<6} {check:<6} {figures['slack']:>9.3f} "
              f"{signoff:>9}  {figures['start']} / {figures['end']}")
    if arguments.plant_late_spef:
        print("planted: parasitics read after the constraints at each level")
    print(f"excerpts: {arguments.out}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("WORST PATHS FAIL" if failures else "WORST PATHS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
