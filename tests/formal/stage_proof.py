#!/usr/bin/env python3
# ============================================================================
# stage_proof.py : formal proofs of the 160 MHz queue and feed stages
# ============================================================================

import re
from pathlib import Path

import line_proof

REPO = Path(__file__).resolve().parents[2]
FORMAL = REPO / "tests" / "formal"
RTL = REPO / "rtl"

QUEUE = RTL / "top" / "top_result_fifo.sv"
TOP = RTL / "top" / "range_top.sv"
READER = RTL / "top" / "top_reader.sv"
STAGE = RTL / "top" / "top_feed_stage.sv"

COMMON = [
    RTL / "common" / "rp_pkg.sv",
    RTL / "common" / "rp_clock_gate.sv",
    FORMAL / "sg13g2_slgcp_1.sv",
]

QUEUE_SOURCES = COMMON + [
    QUEUE,
    FORMAL / "top_result_fifo_binary.sv",
    FORMAL / "top_queue_equiv.sv",
    FORMAL / "top_queue_stream.sv",
]

# The other blocks of range_top are read as black boxes, made from their
# port lists at run time
READER_SOURCES = COMMON + [
    TOP,
    READER,
    STAGE,
    RTL / "top" / "top_engine_feed.sv",
    FORMAL / "top_reader_single.sv",
    FORMAL / "top_reader_equiv.sv",
    FORMAL / "top_reader_chirp.sv",
]
KEPT = {"top_reader", "top_feed_stage", "top_engine_feed"}

SOURCES = {
    "top_queue_equiv": QUEUE_SOURCES,
    "top_queue_stream": QUEUE_SOURCES,
    "top_reader_equiv": READER_SOURCES,
    "top_reader_chirp": READER_SOURCES,
}

INDUCTION_STEPS = 4
TRACE_STEPS = 24

# The stream reads the last entry in step 35, and the chirp's pipeline runs
# empty in step 1035
STREAM_STEPS = 40
CHIRP_STEPS = 1040

# ----------------------------------------------------------------------------
# Broken copies for the self-test
# ----------------------------------------------------------------------------

# Connections of single feed stages in range_top
SECOND_SET = (
    "u_feed_stage_2 (\n"
    "    .clk         (clk),\n"
    "    .rst_n       (core_rst_n),\n"
    "    .issue_valid (issue_valid),\n"
    "    .issue_index (issue_index),\n"
    "    .issue_set   (issue_set),"
)
FIRST_RESET = (
    "u_feed_stage_1 (\n"
    "    .clk         (clk),\n"
    "    .rst_n       (core_rst_n),"
)

# Each pattern must match its file exactly once. A broken top_feed_stage.sv
# breaks all four copies.
MUTANTS = {
    "rotate_back": (
        QUEUE,
        r"read_select <= \{read_select\[DEPTH-2:0\], read_select\[DEPTH-1\]\};",
        "read_select <= {read_select[0], read_select[DEPTH-1:1]};",
    ),
    "select_zero": (QUEUE, r"read_select <= DEPTH'\(1\);", "read_select <= DEPTH'(0);"),
    "select_two": (QUEUE, r"read_select <= DEPTH'\(1\);", "read_select <= DEPTH'(2);"),
    "head_last": (
        QUEUE,
        r"for \(int i = 0; i < DEPTH; i\+\+\) begin",
        "for (int i = 0; i < DEPTH - 1; i++) begin",
    ),
    "data_always": (
        QUEUE,
        r"if \(pop\) begin\n      res_data <= head;",
        "if (1'b1) begin\n      res_data <= head;",
    ),
    "issue_early": (READER, r"assign issue_valid = stage3_valid;", "assign issue_valid = stage2_valid;"),
    "load_on_valid": (STAGE, r"end else begin", "end else if (issue_valid) begin"),
    "set_from_down": (TOP, re.escape(SECOND_SET), SECOND_SET.replace("(issue_set)", "(issue_down)")),
    "reset_off": (TOP, re.escape(FIRST_RESET), FIRST_RESET.replace("(core_rst_n)", "(1'b1)")),
    "feed_unstaged": (TOP, r"\.feed_index      \(feed_index\[3\]\),", ".feed_index      (issue_index),"),
}

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

# As for the gated top registers, the queue's clock gates stay latches and
# AND gates, and every flop samples on the edges of its own clock net. The
# stubs are cut out, which leaves their outputs free, and the stimulus
# tops' own flops are moved onto the global clock first.
SBY = """\
[options]
mode {mode}
multiclock on
depth {steps}
timeout {timeout}

[engines]
{engine}

[script]
read_slang --empty-blackboxes --top {top} {names}
prep -top {top}
{cut}memory_map
opt_clean
{global_clock}clk2fflogic -nopeepopt

[files]
{paths}
"""

STEP_CLOCK = "formalff -clk2ff w:step %co:+[CLK] t:$dff %i\n"

# One chirp of set 0 with no result taken, set on the stubs' outputs before
# they are cut out. The data inputs stay free.
CHIRP = {
    "u_equiv.u_top.core_rst_n": "rst_n",
    "u_equiv.u_top.enable": "1'b1",
    "u_equiv.u_top.set_full": "2'b01",
    "u_equiv.u_top.result_taken": "1'b0",
    "u_equiv.u_top.win_req": "1'b0",
}


# A broken copy that shows only after a long sequence runs as a bounded
# check of a stimulus top, whose clock, reset and control inputs are fixed
class Proof:
    def __init__(self, name, top, expect="PASS", mutant=None, check=None, trace=None):
        self.name = name
        self.top = top
        self.mode = "bmc" if trace else "prove"
        self.expect = expect
        self.mutant = mutant
        self.check = check
        self.trace = trace

    def steps(self):
        if self.trace:
            return self.trace
        return TRACE_STEPS if self.mutant else INDUCTION_STEPS


def plan():
    queue = "top_queue_equiv"
    reader = "top_reader_equiv"
    proofs = [
        Proof("queue", queue),
        Proof("reader", reader),
    ]

    # Self-test
    select = "u_select.read_select == DEPTH'(1) << u_binary.read_pointer"
    data = "select_data == binary_data"
    proofs += [
        Proof("bad_rotate_back", queue, "FAIL", "rotate_back", select),
        Proof("bad_select_zero", queue, "FAIL", "select_zero", select),
        Proof("bad_select_two", queue, "FAIL", "select_two", select),
        Proof("bad_head_last", "top_queue_stream", "FAIL", "head_last", data, STREAM_STEPS),
        Proof("bad_data_always", queue, "FAIL", "data_always", data),
        Proof("bad_issue_early", reader, "FAIL", "issue_early", "feed_0 == single_feed"),
        Proof("bad_load_on_valid", "top_reader_chirp", "FAIL", "load_on_valid", "feed_0 == single_feed", CHIRP_STEPS),
        Proof("bad_set_from_down", reader, "FAIL", "set_from_down", "feed_2 == single_feed"),
        Proof("bad_reset_off", reader, "FAIL", "reset_off", "feed_1 == single_feed"),
        Proof("bad_feed_unstaged", reader, "FAIL", "feed_unstaged", "feed_3 == single_feed"),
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


# Every block of range_top but the read pipeline becomes a black box with
# its own ports
def stubs(top, folder):
    names = set(re.findall(r"^  (\w+) (?:#\(|u_\w+ \()", top.read_text(), re.M)) - KEPT
    text = ""
    for name in sorted(names):
        files = list(RTL.glob(f"*/{name}.sv"))
        if len(files) != 1:
            raise RuntimeError(f"{name} is found in {len(files)} files")
        header = re.search(rf"^module {name}\b.*?^\);", files[0].read_text(), re.S | re.M)
        if not header:
            raise RuntimeError(f"no port list of {name}")
        text += header.group(0) + "\nendmodule\n\n"
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "range_top_stubs.sv"
    path.write_text(text)
    return path, sorted(names)


def write_job(proof, out, timeout):
    folder = out / f"{proof.name}.rtl"
    paths = list(SOURCES[proof.top])
    if proof.mutant:
        source, path = broken_copy(folder, proof.mutant)
        paths[paths.index(source)] = path
    cut = ""
    if proof.top == "top_reader_chirp":
        cut = "".join(f"connect -set {net} {value}\n" for net, value in CHIRP.items())
    if TOP in SOURCES[proof.top]:
        path, names = stubs(paths[SOURCES[proof.top].index(TOP)], folder)
        paths.append(path)
        cut += "delete " + " ".join(f"t:{name}" for name in names) + "\n"

    job = out / f"{proof.name}.sby"
    job.write_text(SBY.format(
        mode=proof.mode,
        engine="smtbmc yices" if proof.mode == "prove" else "abc bmc3",
        cut=cut,
        global_clock="" if proof.mode == "prove" else STEP_CLOCK,
        steps=proof.steps(),
        timeout=timeout,
        top=proof.top,
        names=" ".join(path.name for path in paths),
        paths="\n".join(str(path) for path in paths),
    ))
    return job


if __name__ == "__main__":
    line_proof.main(plan, "stage-proof", write_job, timeout=120)
