#!/usr/bin/env python3
# ============================================================================
# line_proof.py : formal proofs of the register delay line
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
FORMAL = REPO / "tests" / "formal"
LINE = REPO / "rtl" / "engine" / "eng_delay_reg.sv"

DEPTHS = (1, 2, 4, 8, 16, 32)
GATED_DEPTHS = (4, 8, 16, 32)

# Induction length in steps of the global clock, two or more a cycle
INDUCTION_STEPS = 4

SOURCES = [
    REPO / "rtl" / "common" / "rp_pkg.sv",
    REPO / "rtl" / "common" / "rp_clock_gate.sv",
    LINE,
    FORMAL / "sg13g2_slgcp_1.sv",
    FORMAL / "eng_delay_shift.sv",
    FORMAL / "delay_line_equiv.sv",
    FORMAL / "delay_line_scan.sv",
]

# ----------------------------------------------------------------------------
# Broken lines for the self-test
# ----------------------------------------------------------------------------

# Each pattern must match the line exactly once, so that a rewrite of the
# line stops the self-test instead of running it on an unbroken copy.
MUTANTS = {
    "next_lane": (
        r"assign out_data = lane_last\[phase_q\];",
        "assign out_data = lane_last[PHASE_W'(phase_q + 1'b1)];",
    ),
    "late_lane": (
        r"assign lane_enable = \(phase_q == PHASE_W'\(lane\)\);",
        "assign lane_enable = (phase_q == PHASE_W'(lane + 1));",
    ),
    "short_shift": (
        r"assign out_data = line_q\[DEPTH-1\];",
        "assign out_data = line_q[0];",
    ),
    "scan_off": (
        r"\.scan_en \(scan_en\),",
        ".scan_en (1'b0),",
    ),
}

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# The clock gate is kept as the model's latch and AND gate (no peephole
# rewrite), and every flop, the lanes' included, samples on the edges that
# its own clock net shows at the global clock.
SBY = """\
[options]
mode {mode}
multiclock on
depth {steps}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_slang -G DEPTH={depth} --top {top} {names}
prep -top {top}
memory_map
opt_clean
clk2fflogic -nopeepopt

[files]
{paths}
"""


class Proof:
    def __init__(self, name, top, depth, mode="prove", expect="PASS", mutant=None, check=None):
        self.name = name
        self.top = top
        self.depth = depth
        self.mode = mode
        self.expect = expect
        self.mutant = mutant
        self.check = check

    # A trace to the first checked cycle takes 2 * DEPTH steps after the
    # reset, and a few before it
    def steps(self):
        if self.mode == "cover" or self.mutant:
            return 2 * self.depth + 8
        return INDUCTION_STEPS


def plan():
    proofs = []
    for depth in DEPTHS:
        proofs.append(Proof(f"equiv_d{depth}", "delay_line_equiv", depth))
        proofs.append(Proof(f"reach_d{depth}", "delay_line_equiv", depth, mode="cover"))
    for depth in GATED_DEPTHS:
        proofs.append(Proof(f"scan_d{depth}", "delay_line_scan", depth))

    # Self-test
    # A broken line must fail with a trace, and at the named check where one
    # is given
    output_check = "lanes_out == shift_out"
    clock_check = "lane_clk == clk"
    proofs += [
        Proof("bad_short_shift_d2", "delay_line_equiv", 2, expect="FAIL", mutant="short_shift", check=output_check),
        Proof("bad_next_lane_d4", "delay_line_equiv", 4, expect="FAIL", mutant="next_lane", check=output_check),
        Proof("bad_next_lane_d8", "delay_line_equiv", 8, expect="FAIL", mutant="next_lane", check=output_check),
        Proof("bad_late_lane_d16", "delay_line_equiv", 16, expect="FAIL", mutant="late_lane"),
        Proof("bad_late_lane_d32", "delay_line_equiv", 32, expect="FAIL", mutant="late_lane"),
        Proof("bad_scan_off_d32", "delay_line_scan", 32, expect="FAIL", mutant="scan_off", check=clock_check),
    ]
    return proofs


def broken_line(folder, mutant):
    pattern, replacement = MUTANTS[mutant]
    text = LINE.read_text()
    broken, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        raise RuntimeError(f"mutant {mutant} matches {count} times in {LINE.name}")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / LINE.name
    path.write_text(broken)
    return path


def write_job(proof, out, timeout):
    paths = list(SOURCES)
    if proof.mutant:
        paths[paths.index(LINE)] = broken_line(out / f"{proof.name}.rtl", proof.mutant)

    job = out / f"{proof.name}.sby"
    job.write_text(SBY.format(
        mode=proof.mode,
        steps=proof.steps(),
        timeout=timeout,
        depth=proof.depth,
        top=proof.top,
        names=" ".join(path.name for path in paths),
        paths="\n".join(str(path) for path in paths),
    ))
    return job


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def failed_checks(folder):
    log = folder / "logfile.txt"
    if not log.exists():
        return []
    places = re.findall(r"failed assertion \S+ at (\S+?\.sv):(\d+)", log.read_text())
    checks = []
    for name, line in sorted(set(places)):
        lines = (folder / "src" / name).read_text().splitlines()
        checks.append((f"{name}:{line}", lines[int(line) - 1].strip()))
    return checks


# Status is read from the run folder, so that an error, an undecided
# proof or a time-out never counts as the expected result
def run(proof, out, timeout, job_writer=None):
    start = time.monotonic()
    status = "ERROR"
    checks = []
    try:
        shutil.rmtree(out / proof.name, ignore_errors=True)
        job = (job_writer or write_job)(proof, out, timeout)
        subprocess.run(
            ["sby", "-f", job.name],
            cwd=out, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
            timeout=timeout + 30, check=False,
        )
        status_file = out / proof.name / "status"
        if status_file.exists():
            words = status_file.read_text().split()
            status = words[0] if words else "ERROR"
        checks = failed_checks(out / proof.name)
    except subprocess.TimeoutExpired:
        status = "TIMEOUT"
    except (OSError, RuntimeError, IndexError) as error:
        print(f"{proof.name}: {error}", file=sys.stderr)
        status = "ERROR"
    return status, time.monotonic() - start, checks


def verdict(proof, status, checks):
    if status != proof.expect:
        return False
    if proof.check:
        return any(proof.check in text for _, text in checks)
    return True


def main(make_plan=plan, label="line-proof", job_writer=None, timeout=90):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=timeout)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    out = args.out.resolve()

    # Each proof runs its base case and its induction side by side
    workers = max(1, args.threads // 2)
    proofs = make_plan()
    with ThreadPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(lambda proof: run(proof, out, args.timeout, job_writer), proofs))

    failed = 0
    for proof, (status, seconds, checks) in zip(proofs, results):
        passed = verdict(proof, status, checks)
        failed += not passed
        places = ",".join(place for place, _ in checks)
        print(f"{proof.name:20s} {proof.mode:6s} {proof.steps():3d} steps  expect {proof.expect:4s}  "
              f"got {status:7s} {seconds:6.1f} s  {'PASS' if passed else 'FAIL'}  {places}".rstrip())

    print(f"{label}: {len(proofs) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
