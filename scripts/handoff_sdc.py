import argparse
import os
import re
import sys

SIGNOFF_HELPER = "/opt/signoff/sdc.tcl"
COLLECTION = re.compile(r"^\[(get_ports|get_pins|get_cells|get_clocks|get_nets) .*\]$")
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")
WORD = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
SETTING = re.compile(r"^set (\w+) (.+)$")


class SdcError(Exception):
    pass


def number_text(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# INLINING
# The clock file is read in place, and the sign-off helper that defines at_mean_arrival is dropped.
def inlined(path, root):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            sourced = re.match(r"^source (\S+)$", line.strip())
            if not sourced:
                lines.append((f"{path}:{number}", line))
            elif sourced.group(1) == SIGNOFF_HELPER:
                lines.append((f"{path}:{number}", None))
            elif sourced.group(1).startswith("constraints/"):
                lines.extend(inlined(os.path.join(root, sourced.group(1)), root))
            else:
                raise SdcError(f"{path}:{number}: sources {sourced.group(1)}, which a hand-off SDC cannot carry")
    return lines


# GUARDS
# A hand-off SDC is for the routed block on its own, so the clocks are propagated and the ports driven.
# The comment ahead of a timing-view guard speaks of the view and goes with it.
GUARDS = {
    "[info exists ::clock_tree_built] && $::clock_tree_built": False,
    "![info exists ::timing_view]": True,
}


def unguarded(lines):
    result = []
    at = 0
    while at < len(lines):
        site, line = lines[at]
        opening = re.match(r"^if \{(.*)\} \{$", line or "")
        if not opening:
            result.append((site, line))
            at += 1
            continue
        if opening.group(1) not in GUARDS:
            raise SdcError(f"{site}: unknown condition {opening.group(1)}")
        if GUARDS[opening.group(1)]:
            while result and result[-1][1] is not None and re.match(r"^# .*[a-z]", result[-1][1]):
                result.pop()
        at += 1
        while at < len(lines) and lines[at][1] != "}":
            body_site, body = lines[at]
            if body is not None and body.strip().startswith(("if ", "}")):
                raise SdcError(f"{body_site}: nested block")
            result.append((body_site, body.strip() if body is not None else None))
            at += 1
        if at == len(lines):
            raise SdcError(f"{site}: block never closed")
        at += 1
    return result


# SUBSTITUTION
# Scalar settings and at_mean_arrival calls are written out where they are used. Collections of
# ports and cells stay as SDC variables.
def substituted(text, scalars):
    def expand(match):
        name = match.group(2)
        if name not in scalars:
            return match.group(0)
        return scalars[name]
    return re.sub(r"(\{\*\})?\$(\w+)", expand, text)


def standalone(lines, references, site_of_helper):
    scalars = {}
    collections = set()
    output = []
    for site, line in lines:
        if line is None:
            output.append(site_of_helper)
            continue
        if not line.strip() or line.lstrip().startswith("#"):
            output.append(line)
            continue
        setting = SETTING.match(line)
        if setting:
            name, value = setting.group(1), substituted(setting.group(2), scalars)
            arrival = re.match(r"^\[at_mean_arrival (\w+)\]$", value)
            calculation = re.match(r"^\[expr \{([-+*/() .0-9]+)\}\]$", value)
            if arrival:
                clock = arrival.group(1)
                if clock not in references:
                    raise SdcError(f"{site}: no reference register recorded for {clock}")
                # The pin goes in last, because register names hold a '$' of their own.
                scalars[name] = f"-clock {clock} -reference_pin [get_pins {{@{clock}@}}]"
            elif calculation:
                scalars[name] = number_text(eval(calculation.group(1), {"__builtins__": {}}))
            elif NUMBER.match(value) or WORD.match(value):
                scalars[name] = value
            elif value.startswith("-clock "):
                scalars[name] = value
            elif COLLECTION.match(value):
                collections.add(name)
                output.append(f"set {name} {value}")
            else:
                raise SdcError(f"{site}: cannot write out 'set {name} {value}'")
            continue
        command = substituted(line, scalars)
        for name in re.findall(r"\$(\w+)", command):
            if name not in collections:
                raise SdcError(f"{site}: ${name} is not set in the SDC")
        if re.search(r"::|at_mean_arrival|\bsource\b|\binfo\b", command):
            raise SdcError(f"{site}: '{command}' still depends on the session")
        output.append(command)

    # Blank lines left by the dropped settings are merged.
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(output).strip("\n") + "\n")
    for clock, pin in references.items():
        text = text.replace(f"@{clock}@", pin)
    return text


def read_facts(path, arrivals=None):
    references = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle.read().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "reference" and len(fields) == 3:
                if fields[1] in references:
                    raise SdcError(f"{path}:{number}: a second reference register for {fields[1]}")
                references[fields[1]] = fields[2]
            elif fields[0] == "arrival" and len(fields) == 4:
                if arrivals is not None:
                    arrivals[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "worst" and len(fields) == 5:
                worst[tuple(fields[1:4])] = fields[4]
            else:
                raise SdcError(f"{path}:{number}: cannot read '{line}'")
    if not worst:
        raise SdcError(f"{path}: no worst slacks")
    return references, worst


# VIEW CONSTRAINTS
# A timing view has no internal pins, so the budgets of the view's SDC are taken from the port clock
# instead. An input then arrives at its budget plus the reference register's clock arrival at that
# corner, and an output is required that arrival earlier than its budget says.
BUDGET = re.compile(r"^(set_(input|output)_delay -clock (\S+)) -reference_pin \[get_pins \{[^}]*\}\] (-max|-min) "
                    r"(-?[0-9.]+)(.*)$")


def view_constraints(text, arrivals, corner):
    lines = []
    for line in text.splitlines():
        budget = BUDGET.match(line)
        if "-reference_pin" in line and not budget:
            raise SdcError(f"cannot write out for a view: '{line}'")
        if budget:
            head, direction, clock, side, value, tail = budget.groups()
            if (clock, corner) not in arrivals:
                raise SdcError(f"no {corner} arrival recorded for the reference register of {clock}")
            arrival = arrivals[(clock, corner)]
            value = float(value) + (arrival if direction == "input" else -arrival)
            line = f"{head} {side} {number_text(round(value, 4))}{tail}"
        lines.append(line)
    return "\n".join(lines) + "\n"


def write(args):
    arrivals = {}
    references, _ = read_facts(args.facts, arrivals)
    sdc = os.path.join(args.root, "constraints", args.level, f"{args.mode}.sdc")
    note = "# The references are the registers nearest the mean clock arrival of this layout at every corner."
    text = standalone(unguarded(inlined(sdc, args.root)), references, note)
    if args.plant_output_delay:
        text = re.sub(r"^(set_output_delay .* -max )([0-9.]+)",
                      lambda match: match.group(1) + number_text(float(match.group(2)) + args.plant_output_delay),
                      text, flags=re.M)
    if args.view_corner:
        note = (f"# For the timing view at the {args.view_corner} corner. Each budget is taken from the port clock and "
                f"holds the reference register's clock arrival.\n")
        text = note + view_constraints(text, arrivals, args.view_corner)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {len(text.splitlines())} lines, references {', '.join(sorted(references))}")


# COMPARISON
# The standalone SDC must time the block exactly as the mode file does, in the same session setup.
def compare(args):
    _, original = read_facts(args.original)
    _, written = read_facts(args.standalone)
    if set(original) != set(written):
        raise SdcError(f"{args.standalone} does not list the same slacks as {args.original}")
    failures = 0
    print(f"{'corner':8} {'check':5} {'paths':8} {'mode file':>10} {'standalone':>10}")
    for key in original:
        marker = ""
        if original[key] != written[key]:
            marker = "  differs"
            failures += 1
        print(f"{key[0]:8} {key[1]:5} {key[2]:8} {original[key]:>10} {written[key]:>10}{marker}")
    if failures:
        print(f"FAIL {args.label}: {failures} worst slacks differ")
        sys.exit(1)
    print(f"PASS {args.label}: {len(original)} worst slacks agree")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--level", required=True)
    writer.add_argument("--mode", required=True)
    writer.add_argument("--facts", required=True)
    writer.add_argument("--root", default=".")
    writer.add_argument("--out", required=True)
    writer.add_argument("--plant-output-delay", type=float, default=0.0)
    writer.add_argument("--view-corner", choices=["slow", "typical", "fast"])
    checker = commands.add_parser("compare")
    checker.add_argument("original")
    checker.add_argument("standalone")
    checker.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
        else:
            compare(args)
    except (OSError, SdcError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
