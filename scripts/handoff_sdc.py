# ============================================================================
# handoff_sdc.py : hand-off SDC with resolved port budget references
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
actions = parser.add_subparsers(dest="action", required=True)

write = actions.add_parser("write", help="project SDC to hand-off SDC")
write.add_argument("--project", required=True, help="the project's SDC")
write.add_argument("--effective", required=True, help="constraints as the reference session read them")
write.add_argument("--corner", required=True)
write.add_argument("--helper", required=True, help="the sign-off helper that the project's SDC sources")
write.add_argument("--out", required=True)

compare = actions.add_parser("compare", help="check session against reference session")
compare.add_argument("--name", required=True)
compare.add_argument("--reference", required=True, help="report of the project's SDC")
compare.add_argument("--reference-sdc", required=True)
compare.add_argument("--check", required=True, help="report of the hand-off SDC")
compare.add_argument("--check-sdc", required=True)

unanchor = actions.add_parser("unanchor", help="drop the reference of one budget, for the self-test")
unanchor.add_argument("--sdc", required=True)
unanchor.add_argument("--out", required=True)

args = parser.parse_args()


def fail(text):
    print("handoff sdc: FAIL, " + text)
    sys.exit(1)


def read(path):
    with open(path) as stream:
        return stream.read()


def save(path, text):
    with open(path + ".part", "w") as stream:
        stream.write(text)
    os.replace(path + ".part", path)


# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

delay_line = re.compile(r"^set_(input|output)_delay\b.*?-clock \[get_clocks \{([^}]*)\}\](.*)$", re.M)
reference_pin = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


# {clock: {pin or "", ...}} over every input and output delay the timer holds
def references(effective):
    found = {}
    for kind, clock, rest in delay_line.findall(effective):
        pin = reference_pin.search(rest)
        found.setdefault(clock, set()).add(pin.group(1) if pin else "")
    return found


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

measure = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
sourced = re.compile(r"^\s*source\s+(\S+)\s*$")
helper_words = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built|SIGNOFF_\w+)\b")


def write_sdc():
    project = read(args.project)
    effective = read(args.effective)
    held = references(effective)
    propagated = re.findall(r"^set_propagated_clock \[get_clocks \{([^}]*)\}\]", effective, re.M)
    if not propagated:
        fail("%s propagates no clock" % args.effective)

    # Each measured clock must resolve to exactly one register clock pin
    variables = {}
    for line in project.splitlines():
        match = measure.match(line)
        if match:
            variables[match.group(1)] = match.group(2)
    if not variables:
        fail("%s measures no clock arrival, so there is nothing to resolve" % args.project)
    pins = {}
    for variable, clock in variables.items():
        found = held.get(clock, set())
        if len(found) != 1 or "" in found:
            fail("%s: the budgets of %s hold the reference pins {%s}, not one pin" % (
                args.effective, clock, ", ".join(sorted(pin or "none" for pin in found))))
        pins[variable] = found.pop()

    name = os.path.basename(args.out)
    lines = project.splitlines()
    out = []
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]

        # Banner title and provenance
        if number == 2 and re.match(r"^# \S+\.sdc : ", line):
            out.append("# %s : %s, %s" % (name, line.split(" : ", 1)[1], args.corner))
            continue
        if number == 3 and re.match(r"^# =+$", line):
            note = "Written by scripts/handoff_sdc.py from %s for the routed layout at %s. " \
                   "The port budgets count from the register clock pin that sign-off takes as nearest " \
                   "the mean clock arrival at this corner." % (args.project, args.corner)
            out += [line, ""] + ["# " + part for part in textwrap.wrap(note, 74)]
            continue

        match = sourced.match(code)
        if match:
            if os.path.realpath(match.group(1)) != os.path.realpath(args.helper):
                fail("%s:%d sources %s, which the hand-off does not carry" % (args.project, number, match.group(1)))
            out.append("# The reference pins are timed on the routed clock tree")
            out.append("set_propagated_clock [get_clocks {%s}]" % " ".join(propagated))
            continue

        match = measure.match(code)
        if match:
            out.append("set %s_pin [get_pins {%s}]" % (match.group(1), pins[match.group(1)]))
            continue

        for variable, clock in variables.items():
            line = line.replace("{*}$%s " % variable, "-clock %s -reference_pin $%s_pin " % (clock, variable))
        out.append(line)

    text = "\n".join(out) + "\n"
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if helper_words.search(code) or sourced.match(code) or "{*}" in code:
            fail("%s:%d still needs the sign-off helper: %s" % (args.out, number, line.strip()))
        for variable in variables:
            if re.search(r"\$%s\b(?!_pin)" % variable, code):
                fail("%s:%d uses $%s in a way that is not resolved: %s" % (args.out, number, variable, line.strip()))
    save(args.out, text)
    for variable, clock in sorted(variables.items()):
        print("handoff sdc: %s, %s counts from %s" % (name, clock, pins[variable]))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def constraint_lines(path):
    return [line for line in read(path).splitlines() if line.strip() and not line.startswith("#")]


# Ports by name, reference pins by clock and pin
def report_rows(path):
    rows = [line for line in read(path).splitlines() if line.strip()]
    return {tuple(row.split(" | ")[:3 if row.startswith("reference") else 2]): row for row in rows}


def differences(first, second, limit=8):
    shown = []
    for key in sorted(set(first) | set(second)):
        if first.get(key) != second.get(key):
            shown.append("  project:  %s\n  hand-off: %s" % (first.get(key, "(none)"), second.get(key, "(none)")))
    return len(shown), shown[:limit]


def compare_runs():
    reference = report_rows(args.reference)
    check = report_rows(args.check)
    ports = [key for key in reference if key[0] == "port"]
    pins = [row for key, row in reference.items() if key[0] == "reference"]
    if not ports:
        fail("%s: %s holds no port" % (args.name, args.reference))
    if not pins:
        fail("%s: no budget of the project's SDC has a reference pin in %s" % (args.name, args.reference))

    count, shown = differences(reference, check)
    project_sdc = constraint_lines(args.reference_sdc)
    handoff_sdc = constraint_lines(args.check_sdc)
    if sorted(project_sdc) == sorted(handoff_sdc):
        sdc_count, sdc_shown = 0, []
    else:
        sdc_count, sdc_shown = differences({line: line for line in project_sdc}, {line: line for line in handoff_sdc})
    if count or sdc_count:
        print("handoff sdc: %s: %d report rows and %d constraints differ" % (args.name, count, sdc_count))
        for item in shown + sdc_shown:
            print(item)
        fail("%s: the hand-off SDC does not time as the project's does" % args.name)

    # Worst slack over the ports that a clock times, which leaves out the
    # case-analysis constants
    delays = len([line for line in project_sdc if re.match(r"set_(input|output)_delay ", line)])
    anchored = len([line for line in project_sdc if re.match(r"set_(input|output)_delay .*-reference_pin", line)])
    timed = [reference[key].split(" | ") for key in ports if "(" in reference[key]]
    setup = min(float(row[3]) for row in timed if row[3] != "none")
    hold = min(float(row[4]) for row in timed if row[4] != "none")
    print("handoff sdc: %s agrees, %d ports, %d constraints of which %d delays (%d with a reference pin), "
          "worst clocked port slack %.3f ns setup and %.3f ns hold" % (
              args.name, len(ports), len(project_sdc), delays, anchored, setup, hold))
    for row in sorted(pins):
        print("handoff sdc: %s %s" % (args.name, row))


# ----------------------------------------------------------------------------
# Self-test input
# ----------------------------------------------------------------------------

# The timer keeps one reference pin for a port and clock, which a -min line
# with the pin gives back to the -max line without it. Both lines of the
# budget lose the pin, so that the whole budget counts from the clock edge.
def unanchor_sdc():
    lines = read(args.sdc).splitlines()
    budget = re.compile(r"^set_input_delay\s.*-reference_pin \$\w+\s.*\s(\S+)$")
    first = next((budget.match(line) for line in lines if budget.match(line)), None)
    if not first:
        fail("%s has no input delay with a reference pin" % args.sdc)
    changed = []
    for index, line in enumerate(lines):
        match = budget.match(line)
        if match and match.group(1) == first.group(1):
            lines[index] = re.sub(r"-reference_pin \$\w+\s+", "", line)
            changed.append("%d: %s" % (index + 1, lines[index]))
    save(args.out, "\n".join(lines) + "\n")
    print("handoff sdc: %s counts the budget of %s from the clock edge" % (args.out, first.group(1)))
    for line in changed:
        print("handoff sdc: " + line)


{"write": write_sdc, "compare": compare_runs, "unanchor": unanchor_sdc}[args.action]()
