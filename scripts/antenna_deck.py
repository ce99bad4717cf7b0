import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

READINGS = ("kit", "strict")

# KIT RULES
METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}

RATIO_TAGS = {}  # sum reported by each cumulative rule
for name, short in METALS.items():
    for rule in ("b", "e"):
        RATIO_TAGS[f"Ant.{rule}_{name}"] = "m1_ratio" if short == "m1" else f"sum_m1_{short}"
for name, short in VIAS.items():
    for rule in ("d", "f"):
        RATIO_TAGS[f"Ant.{rule}_{name}"] = "sum_v1" if short == "v1" else f"sum_v1_{short}"
RULES = ["Ant.a", "Ant.c"] + list(RATIO_TAGS) + ["Ant.g", "Ant.h", "Ant.i"]

# STRICT READING
# The kit's deck counts a gate as protected when a diode over 0.16 um2 is on its net anywhere in the
# finished stack, so every driven net meets only the limits with a diode. The strict copy leaves a
# layer's area out of the sum once such a diode is joined through the layers built so far, and holds
# every sum to the limits without a diode. A gate that misses is reported again at each layer above.
STRICT_EDITS = [
    ("{ var => eval(layer.to_s) },\n"
     "    \"put('#{ratio_name}', area(#{var}) / area)\"",
     "{ \"d\" => diode, var => eval(layer.to_s) },\n"
     "    \"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
]

COORDINATE = re.compile(r"(-?[0-9.]+(?:e[-+]?[0-9]+)?),(-?[0-9.]+(?:e[-+]?[0-9]+)?)")
GEOMETRY = re.compile(r"^(polygon|box|edge|edge-pair|path): \((.*)\)$")
TAGGED_FLOAT = re.compile(r"^\[#(\w+)\] float: (-?[0-9.]+(?:e[-+]?[0-9]+)?)$")


class DeckError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise DeckError("PDK_ROOT is not set")
    klayout_tech = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout")
    decks = os.path.join(klayout_tech, "tech", "drc", "rule_decks")
    paths = {
        "deck": os.path.join(decks, "antenna.drc"),
        "rules_default": os.path.join(decks, "sg13g2_tech_default.json"),
        "rules": os.path.join(klayout_tech, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json"),
    }
    for path in paths.values():
        if not os.path.isfile(path):
            raise DeckError(f"kit file missing: {path}")
    return paths


def write_strict_deck(kit_deck, path):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in STRICT_EDITS:
        found = text.count(old)
        if found != 1:
            first_line = old.splitlines()[0].strip()
            raise DeckError(f"the kit's deck holds {found} copies of the text to change, not 1: {first_line}")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)


def start_deck(reading, deck, gds, top_cell, out, threads, paths):
    # The deck writes its report relative to its own folder, so every path it gets is absolute.
    report = os.path.abspath(os.path.join(out, f"{reading}.lyrdb"))
    gds = os.path.abspath(gds)
    if os.path.exists(report):
        os.remove(report)

    # The copied deck no longer sits beside the kit's rule values, so both readings name them.
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"threads={threads}", "-rd", f"drc_json_default={paths['rules_default']}",
               "-rd", f"drc_json={paths['rules']}"]
    if top_cell:
        command += ["-rd", f"topcell={top_cell}"]
    log = open(os.path.join(out, f"{reading}.log"), "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    return process, log


def wait_decks(running, timeout):
    started = time.monotonic()
    problems = {}
    try:
        for reading, (process, log) in running.items():
            remaining = max(1.0, timeout - (time.monotonic() - started))
            try:
                status = process.wait(timeout=remaining)
            except subprocess.TimeoutExpired:
                problems[reading] = f"no result within {timeout} s"
                continue
            if status != 0:
                problems[reading] = f"klayout exited with status {status}"
    finally:
        for reading, (process, log) in running.items():
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                problems.setdefault(reading, "klayout stopped")
            log.close()
    print(f"decks ran for {time.monotonic() - started:.0f} s")
    return problems


def read_report(path, top_cell):
    if not os.path.isfile(path):
        raise DeckError(f"no report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise DeckError(f"report {path} does not parse: {error}")
    if root.tag != "report-database":
        raise DeckError(f"{path} is not a marker database")
    if top_cell and root.findtext("top-cell") != top_cell:
        raise DeckError(f"report {path} is of cell {root.findtext('top-cell')}, not {top_cell}")

    categories = {element.findtext("name") for element in root.iter("category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise DeckError(f"report {path} lacks {len(missing)} rules: {' '.join(missing)}")

    items = root.find("items")
    if items is None:
        raise DeckError(f"report {path} has no item list")
    markers = []
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in categories:
            raise DeckError(f"marker of unknown rule {rule!r} in {path}")
        cell = item.findtext("cell", "")
        corners = None
        ratios = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            geometry = GEOMETRY.match(text)
            tagged = TAGGED_FLOAT.match(text)
            if geometry:
                points = [(float(x), float(y)) for x, y in COORDINATE.findall(geometry.group(2))]
                if not points:
                    raise DeckError(f"unparsed marker shape in {path}: {text}")
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                corners = (min(xs), min(ys), max(xs), max(ys))
            elif tagged:
                ratios[tagged.group(1)] = float(tagged.group(2))
            else:
                raise DeckError(f"unparsed marker value in {path}: {text}")
        markers.append({"rule": rule, "cell": cell, "corners": corners, "ratios": ratios})
    return markers


def first_error(log):
    try:
        with open(log, errors="replace") as handle:
            for line in handle:
                if line.startswith("ERROR:"):
                    return line.strip()
    except OSError:
        return f"no log {log}"
    return f"see {log}"


def judge(reading, report, top_cell, problem):
    if problem:
        log = os.path.join(os.path.dirname(report), f"{reading}.log")
        print(f"ANTENNA {reading} FAIL: {problem}, {first_error(log)}")
        return False
    try:
        markers = read_report(report, top_cell)
    except DeckError as error:
        print(f"ANTENNA {reading} FAIL: {error}")
        return False

    print(f"{reading}: {report}")
    gates = set()
    counts = {}
    for marker in markers:
        corners = marker["corners"]
        location = "(%.3f,%.3f)-(%.3f,%.3f)" % corners if corners else "no shape"
        tag = RATIO_TAGS.get(marker["rule"])
        value = f"{tag} {marker['ratios'][tag]:.2f}" if tag in marker["ratios"] else "-"
        print(f"  {marker['rule']:<16} {marker['cell']:<16} {location:<40} {value}")
        gates.add((marker["cell"], corners))
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1

    if not markers:
        print(f"ANTENNA {reading} PASS: no markers in {len(RULES)} rules")
        return True
    by_rule = ", ".join(f"{rule} {count}" for rule, count in counts.items())
    print(f"ANTENNA {reading} FAIL: {len(markers)} markers on {len(gates)} "
          f"{'gate shape' if len(gates) == 1 else 'gate shapes'} ({by_rule})")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-cell")
    parser.add_argument("--reading", choices=READINGS, action="append",
                        help="run only this reading (repeatable); both by default")
    parser.add_argument("--threads", type=int, default=2, help="threads for each reading")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for both readings")
    parser.add_argument("--report-only", action="store_true",
                        help="judge the reports already in --out without running the deck")
    args = parser.parse_args()
    readings = args.reading or list(READINGS)

    problems = {}
    if not args.report_only:
        try:
            if not args.gds or not os.path.isfile(args.gds):
                raise DeckError(f"no GDS {args.gds}")
            if shutil.which("klayout") is None:
                raise DeckError("klayout is not on the path")
            paths = kit_paths()
            os.makedirs(args.out, exist_ok=True)
            decks = {"kit": paths["deck"], "strict": os.path.join(args.out, "strict.drc")}
            if "strict" in readings:
                write_strict_deck(paths["deck"], decks["strict"])
        except (DeckError, OSError) as error:
            for reading in readings:
                print(f"ANTENNA {reading} FAIL: {error}")
            sys.exit(1)

        print(f"running {' and '.join(readings)} on {args.gds}, {args.threads} threads each")
        running = {reading: start_deck(reading, decks[reading], os.path.abspath(args.gds), args.top_cell,
                                       args.out, args.threads, paths)
                   for reading in readings}
        problems = wait_decks(running, args.timeout)

    passed = [judge(reading, os.path.join(args.out, f"{reading}.lyrdb"), args.top_cell, problems.get(reading))
              for reading in readings]
    sys.exit(0 if all(passed) else 1)


if __name__ == "__main__":
    main()
