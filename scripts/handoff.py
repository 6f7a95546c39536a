# ============================================================================
# handoff.py : hand-off views of both levels, with a manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--level", action="append", required=True, help="LEVEL=FOLDER")
parser.add_argument("--partition", action="append", default=[], help="LEVEL=PARTITION")
args = parser.parse_args()

corners = args.corners.split()
modes = args.modes.split()
levels = dict(item.split("=", 1) for item in args.level)
partitions = dict(item.split("=", 1) for item in args.partition)

faults = []


def fault(text):
    faults.append(text)
    print("handoff: " + text)


# ----------------------------------------------------------------------------
# Views of each level
# ----------------------------------------------------------------------------

views = {}
for level, folder in levels.items():
    final = os.path.join(folder, "final")
    abstract = os.path.join(folder, "abstract")
    found = [
        ("gds", None, os.path.join(final, level + ".gds")),
        ("lef", None, os.path.join(abstract, level + ".lef")),
        ("netlist", None, os.path.join(final, level + ".v")),
    ]
    found += [("lib", corner, os.path.join(abstract, "%s_%s.lib" % (level, corner))) for corner in corners]
    found += [("spef", corner, os.path.join(final, "%s_%s.spef" % (level, corner))) for corner in corners]
    found += [("sdc", (mode, corner), os.path.join(folder, "sdc", "%s_%s_%s.sdc" % (level, mode, corner)))
              for mode in modes for corner in corners]
    views[level] = found
    for kind, key, path in found:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault("missing or empty %s" % path)
if faults:
    print("handoff: FAIL, %d files missing, nothing written" % len(faults))
    sys.exit(1)


def view(level, kind, key=None):
    return next(path for found_kind, found_key, path in views[level] if (found_kind, found_key) == (kind, key))


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The session log of each view must show one corner's Liberty alone, that
# corner's parasitics, and constraints without set_driving_cell, because the
# model would count the driver into every arc. The SRAM views name their
# own temperature, so the process and voltage are compared.
def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


driving_cell = re.compile(r"^\s*set_driving_cell\b", re.M)
made = {}
for level in levels:
    for corner in corners:
        lib = view(level, "lib", corner)
        log = os.path.join(os.path.dirname(lib), "17_abstract.%s.log" % corner)
        if not os.path.isfile(log):
            fault("no session log %s for %s" % (log, lib))
            continue
        text = open(log).read()
        read = re.findall(r"^read (\S+)", text, re.M)
        libs = [path for path in read if path.endswith(".lib")]
        spefs = [path for path in read if path.endswith(".spef")]
        sdcs = [path for path in read if path.endswith(".sdc")]
        databases = [path for path in read if path.endswith(".odb")]
        family = "_%s_" % "_".join(corner.split("_")[:2])
        others = [path for path in libs if family not in os.path.basename(path)]
        if not libs or others:
            fault("%s was written with Liberty of another corner: %s" % (lib, " ".join(others) or "none read"))
        if len(spefs) != 1 or os.path.realpath(spefs[0]) != os.path.realpath(view(level, "spef", corner)):
            fault("%s was not written from %s (read: %s)" % (lib, view(level, "spef", corner), " ".join(spefs) or "none"))
        if len(sdcs) != 1 or not os.path.isfile(sdcs[0]):
            fault("%s: constraints of its session not found (read: %s)" % (lib, " ".join(sdcs) or "none"))
            continue
        if driving_cell.search(open(sdcs[0]).read()):
            fault("%s was written from %s, which sets a driving cell" % (lib, sdcs[0]))
        made[lib] = [shown(path) for path in databases + libs + spefs + sdcs]

# ----------------------------------------------------------------------------
# Age
# ----------------------------------------------------------------------------

# A layout or view older than the netlist of its level belongs to an
# earlier layout. A top's layout and views also take in the partition's.
def older(path, than):
    return os.stat(path).st_mtime_ns < os.stat(than).st_mtime_ns


for level in levels:
    netlist = view(level, "netlist")
    derived = [view(level, "gds"), view(level, "lef")] + [view(level, "lib", corner) for corner in corners]
    for path in derived:
        if older(path, netlist):
            fault("%s is older than %s" % (path, netlist))
    partition = partitions.get(level)
    if partition in levels:
        pairs = [(view(level, "gds"), view(partition, "gds"))]
        pairs += [(view(level, "lib", corner), view(partition, "lib", corner)) for corner in corners]
        for path, inner in pairs:
            if older(path, inner):
                fault("%s is older than %s" % (path, inner))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each SDC must need nothing beyond itself, and its check must have found
# it timing alike with the project's SDC on the netlist it goes out with
helper_words = re.compile(r"^[^#]*\b(source|at_mean_arrival|mean_clock_arrival|clock_arrival)\b", re.M)
agreed = {}
for level in levels:
    for mode in modes:
        for corner in corners:
            sdc = view(level, "sdc", (mode, corner))
            check = os.path.splitext(sdc)[0] + ".agreed"
            word = helper_words.search(open(sdc).read())
            if word:
                fault("%s still calls %s" % (sdc, word.group(1)))
            if not os.path.isfile(check) or older(check, sdc) or older(sdc, view(level, "netlist")):
                fault("%s has no check newer than it and its netlist (%s)" % (sdc, check))
                continue
            lines = open(check).read().splitlines()
            if not lines or " agrees, " not in lines[0]:
                fault("%s: %s does not say that it agrees" % (sdc, check))
                continue
            summary = lines[0].split(" agrees, ", 1)[1]
            pins = [line.split(" reference | ", 1)[1].split(" | ") for line in lines if " reference | " in line]
            agreed[sdc] = (summary, pins)

if faults:
    print("handoff: FAIL, %d faults, nothing written" % len(faults))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------

def git(*command):
    return subprocess.run(["git"] + list(command), capture_output=True, text=True).stdout.strip()


commit = git("rev-parse", "--short=12", "HEAD") or "unknown"


def local_changes(*paths):
    return bool(git("status", "--porcelain", "--", *paths))


def how(level, kind, key, path):
    if kind == "gds":
        inner = " and %s.gds" % partitions[level] if level in partitions else ""
        text = "final DEF merged with the cell and SRAM layouts%s" % inner
        step = "scripts/def_to_gds.py"
    elif kind == "lef":
        text = "abstract of the routed layout, written in the slow corner's session"
        step = "flow/common/17_abstract.tcl"
    elif kind == "netlist":
        text = "routed netlist without fill cells"
        step = "flow/common/16_final.tcl"
    elif kind == "spef":
        text = "extraction of the routed layout, capacitance scaled for %s" % key
        step = "flow/common/16_final.tcl"
    elif kind == "sdc":
        mode, corner = key
        project = os.path.join("constraints", "%s_%s.sdc" % (level, mode))
        changed = " with local changes" if local_changes(project) else ""
        summary, pins = agreed[path]
        counted = ", ".join("%s from %s" % (clock, pin) for clock, pin, arrival in pins)
        return "%s of commit %s%s with the budgets' reference resolved as sign-off does at %s (%s), " \
               "by scripts/handoff_sdc.py; a plain timer agrees with the project's SDC: %s; from %s" % (
                   project, commit, changed, corner, counted, summary, path)
    else:
        read = made[path]
        libs = [os.path.basename(file) for file in read if file.endswith(".lib")]
        others = [file for file in read if not file.endswith(".lib")]
        text = "timing model at %s in a session with this corner's Liberty alone (%s), from %s " \
               "(func SDC less set_driving_cell)" % (key, " ".join(libs), " ".join(others))
        step = "flow/common/17_abstract.tcl"
    return "%s, by %s; from %s" % (text, step, path)


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

# Written beside the output and moved in whole, so that a failed run
# leaves no part of a hand-off behind. Only an earlier hand-off is
# replaced, because the folder is deleted first.
out = os.path.normpath(args.out)
if os.path.exists(out) and not os.path.isfile(os.path.join(out, "manifest.txt")):
    print("handoff: FAIL, %s exists and holds no earlier hand-off" % out)
    sys.exit(1)
staging = out + ".part"
shutil.rmtree(staging, ignore_errors=True)
os.makedirs(staging)

entries = []
for level in levels:
    os.makedirs(os.path.join(staging, level))
    for kind, key, path in views[level]:
        name = os.path.join(level, os.path.basename(path))
        shutil.copy2(path, os.path.join(staging, name))
        entries.append((name, path, how(level, kind, key, path)))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


lines = [
    "Diskora-RP hand-off, collected at commit %s%s" % (
        commit, " with local changes" if local_changes(".") else ""),
    "levels: %s" % ", ".join("%s from %s" % item for item in levels.items()),
    "corners: %s; modes: %s" % (" ".join(corners), " ".join(modes)),
    "",
]
width = max(len(name) for name, path, text in entries)
lines.append("%-*s %12s  %-64s  %s" % (width, "file", "bytes", "sha256", "made"))
for name, path, text in entries:
    target = os.path.join(staging, name)
    lines.append("%-*s %12d  %s  %s" % (width, name, os.path.getsize(target), sha256(target), text))

# Budget references, with the rising edge's early and late arrival at the pin
references = []
for level in levels:
    for mode in modes:
        for corner in corners:
            for clock, pin, arrival in agreed[view(level, "sdc", (mode, corner))][1]:
                rise = re.search(r"\(%s \^\) r (\S+)" % re.escape(clock), arrival)
                references.append((level, mode, corner, clock, pin, rise.group(1) if rise else "?"))
lines.append("")
lines.append("Port budgets count from these register clock pins (arrival in ns, early:late):")
widths = [max(len(row[column]) for row in references) for column in range(5)]
for row in references:
    lines.append("  ".join("%-*s" % (width, field) for width, field in zip(widths, row[:5])) + "  " + row[5])
with open(os.path.join(staging, "manifest.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

shutil.rmtree(out, ignore_errors=True)
os.rename(staging, out)
print("handoff: %d files in %s, see %s" % (len(entries), out, os.path.join(out, "manifest.txt")))
