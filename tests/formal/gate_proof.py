#!/usr/bin/env python3
# ============================================================================
# gate_proof.py : formal proofs of the top's gated data registers
# ============================================================================

import re
from pathlib import Path

import line_proof

REPO = Path(__file__).resolve().parents[2]
FORMAL = REPO / "tests" / "formal"
TOP_RTL = REPO / "rtl" / "top"

PORT = TOP_RTL / "top_bank_port.sv"
ROW = TOP_RTL / "top_write_row.sv"
FEED = TOP_RTL / "top_engine_feed.sv"

SOURCES = [
    REPO / "rtl" / "common" / "rp_pkg.sv",
    REPO / "rtl" / "common" / "rp_clock_gate.sv",
    FORMAL / "sg13g2_slgcp_1.sv",
    PORT,
    ROW,
    FEED,
    FORMAL / "top_bank_port_free.sv",
    FORMAL / "top_write_row_free.sv",
    FORMAL / "top_engine_feed_free.sv",
    FORMAL / "top_gates_hold.sv",
    FORMAL / "top_gates_equiv.sv",
    FORMAL / "top_gates_scan.sv",
]

INDUCTION_STEPS = 4
TRACE_STEPS = 16

# ----------------------------------------------------------------------------
# Broken registers for the self-test
# ----------------------------------------------------------------------------

# Each pattern must match its file exactly once
MUTANTS = {
    "din_always":     (PORT, r"\.enable  \(wr_valid\),", ".enable  (1'b1),"),
    "din_never":      (PORT, r"\.enable  \(wr_valid\),", ".enable  (1'b0),"),
    "capture_always": (PORT, r"\.enable  \(a_fetch\),", ".enable  (1'b1),"),
    "capture_early":  (PORT, r"\.enable  \(a_fetch\),", ".enable  (a_enable && !a_write),"),
    "fetch_on_write": (PORT, r"a_fetch <= a_enable && !a_write;", "a_fetch <= a_enable;"),
    "row_always":     (ROW, r"\.enable  \(in_valid\),", ".enable  (1'b1),"),
    "row_never":      (ROW, r"\.enable  \(in_valid\),", ".enable  (1'b0),"),
    "feed_always":    (FEED, r"\.enable  \(feed_valid\),", ".enable  (1'b1),"),
    "feed_never":     (FEED, r"\.enable  \(feed_valid\),", ".enable  (1'b0),"),
    "scan_off":       (ROW, r"\.scan_en \(scan_en\),", ".scan_en (1'b0),"),
}

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# As for the delay line, the clock gates stay latches and AND gates, and
# every flop samples on the edges of its own clock net.
SBY = """\
[options]
mode prove
multiclock on
depth {steps}
timeout {timeout}

[engines]
smtbmc yices

[script]
read_slang --top {top} {names}
prep -top {top}
memory_map
opt_clean
clk2fflogic -nopeepopt

[files]
{paths}
"""


class Proof:
    def __init__(self, name, top, expect="PASS", mutant=None, check=None):
        self.name = name
        self.top = top
        self.mode = "prove"
        self.expect = expect
        self.mutant = mutant
        self.check = check

    def steps(self):
        return TRACE_STEPS if self.mutant else INDUCTION_STEPS


def plan():
    proofs = [
        Proof("hold", "top_gates_hold"),
        Proof("equiv", "top_gates_equiv"),
        Proof("scan", "top_gates_scan"),
    ]

    # Self-test
    # Every claim fails on a register that loads too often or too rarely
    hold = "top_gates_hold"
    equiv = "top_gates_equiv"
    proofs += [
        Proof("bad_din_always", hold, "FAIL", "din_always", "din == din_q"),
        Proof("bad_din_never", equiv, "FAIL", "din_never", "gated_din == free_din"),
        Proof("bad_capture_always", hold, "FAIL", "capture_always", "a_capture == a_capture_q"),
        Proof("bad_capture_early", equiv, "FAIL", "capture_early", "gated_a_capture == free_a_capture"),
        Proof("bad_fetch_on_write", hold, "FAIL", "fetch_on_write", "!u_port.a_fetch || a_read_q"),
        Proof("bad_row_always", hold, "FAIL", "row_always", "out_data == out_data_q"),
        Proof("bad_row_never", equiv, "FAIL", "row_never", "gated_row_data == free_row_data"),
        Proof("bad_feed_always", hold, "FAIL", "feed_always", "sample_q"),
        Proof("bad_feed_never", equiv, "FAIL", "feed_never", "gated_in_re"),
        Proof("bad_scan_off", "top_gates_scan", "FAIL", "scan_off", "data_clk == clk"),
    ]
    return proofs


def broken_copy(folder, mutant):
    source, pattern, replacement = MUTANTS[mutant]
    text = source.read_text()
    broken, count = re.subn(pattern, lambda match: replacement, text)
    if count != 1:
        raise RuntimeError(f"mutant {mutant} matches {count} times in {source.name}")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / source.name
    path.write_text(broken)
    return source, path


def write_job(proof, out, timeout):
    paths = list(SOURCES)
    if proof.mutant:
        source, path = broken_copy(out / f"{proof.name}.rtl", proof.mutant)
        paths[paths.index(source)] = path

    job = out / f"{proof.name}.sby"
    job.write_text(SBY.format(
        steps=proof.steps(),
        timeout=timeout,
        top=proof.top,
        names=" ".join(path.name for path in paths),
        paths="\n".join(str(path) for path in paths),
    ))
    return job


if __name__ == "__main__":
    line_proof.main(plan, "gate-proof", write_job, timeout=120)
