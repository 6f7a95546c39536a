.. ==========================================================================
.. r15_survivors.rst : mutant survivors of both benches traced
.. ==========================================================================

==============================================
Run r15: Mutant Survivors of Both Benches
==============================================

1. Setup
========

The nine survivors of the last sign-off runs (out folders
``build/signoff/fft_engine`` and ``build/signoff/range_top``) were traced
through the frozen RTL at commit 0a619b9, to find a sequence of legal port
inputs that carries each change to an output. None was found, for the
reasons in sections 3 to 5, so no run was added, and the benches, the cases
and ``eco/blanking.patch`` are unchanged. Both benches were then run again
with ``signoff run ... --only design,bench,coverage,mutants -j 4``, which
drew the same mutants and left the same survivors::

    note: survivor 29 (all): rtl/engine/eng_peak.sv:217: u_peak.square_valid_q stuck at 1 in 'track_busy | square_valid_q', in the logic of u_peak.busy
    note: survivor 106 (control): rtl/top/top_bank_port.sv:38: u_bank_port_0.a_enable stuck at 1

2. Results
==========

The figures of the runs before and after compare as follows. Bench seconds
are the sum of the simulator's wall times of the runs, on a machine shared
with other runs.

=====================  ============================  ============================
Figure                 Before                        After (this run)
=====================  ============================  ============================
Partition out folder   ``build/signoff/fft_engine``  ``build/signoff/h_surv_eng``
Partition mutants      29 of 30, 17 of 20            29 of 30, 17 of 20
Partition coverage     100% and 100%                 100% and 100%
Partition bench        8 runs, 1.2 s                 8 runs, 2.3 s
Top out folder         ``build/signoff/range_top``   ``build/signoff/h_surv_top``
Top mutants            27 of 30, 18 of 20            27 of 30, 18 of 20
Top coverage           99.8% and 99.5%               99.8% and 99.5%
Top bench              11 runs, 5.8 s                11 runs, 5.5 s
=====================  ============================  ============================

The survivors and the register where each change stops are listed below.

======  ==========  ==================================================  ================================================
Number  Bench       Change                                              Where the difference ends
======  ==========  ==================================================  ================================================
29      partition   ``square_valid_q`` stuck at 1 in the peak's busy    data flops of the gated pipeline (section 3)
98      partition   ``track_busy | square_valid_q`` stuck at 1          as 29
107     partition   ``u_input.last_q`` inverted                         clock-gate enable (section 4)
109     partition   ``u_peak.mag_valid_q`` never reset                  ``best0_bin``, ``best0_mag`` (section 4)
0       top         ``run_q`` out of ``u_bf2i_3``'s busy, engine 1      none, busy unchanged (section 3)
25      top         ``sample_valid`` stuck at 1 in busy, engine 0       as 29
92      top         peak ``run_q`` stuck at 1 in busy, engine 1         as 29
21      top         window macro ``A_REN`` stuck at 1                   ``window_capture``, ``feed_coef`` (section 5)
106     top         bank A0 ``a_enable`` stuck at 1                     ``a_capture`` (section 5)
======  ==========  ==================================================  ================================================

3. Clock-gate enables
=====================

Mutants 29, 98, 25 and 92 hold the partition's gate enable high, so
``gclk`` follows ``clk`` in every cycle after reset. The frozen gate shuts
only after ``busy`` has been low for a cycle, and in that state every gated
flop with a reset or an enable is at a fixed point of its next state. The
trackers hold ``run_q`` and ``out_first`` low and ``count_q`` waits for
``valid``. The valid, first and last flops of the window and the peak search
load 0, ``best0_valid`` and ``best1_valid`` reload themselves while
``cand_first_q`` is low, and ``threshold_q``, ``report_pixel``, the best bins
and magnitudes and the ``pk_`` fields load only on ``cfg_pop``,
``cand_first_q``, ``accept`` or ``report``, which are all low. Extra edges
leave these flops as they are.

The other gated flops hold data (window products, butterfly outputs, delay
lines, twiddle and square pipelines, the candidate's magnitude and bin).
Extra edges fill them with the junk that the idle inputs carry, and a frame
overwrites each before its own samples reach it. What a delay line holds
when a frame starts leaves the butterfly in that frame's first half, where
the next unit's tracker does not count it. Both address counters of a macro
line step on every edge of ``gclk``, so their distance stays at three
words. A gap with junk and stray samples followed by a frame therefore
gives the same report, which the idle run already checks at 89 gaps.

Mutant 0 takes ``run_q`` of ``u_engine_1.u_bf2i_3``'s tracker out of
``busy``. With the unit's first sample at cycle s, that ``run_q`` is high
from s+1 to s+255. In the same cycles ``u_twiddle_2``'s ``run_q`` is high
from s-2 to s+252 and ``u_bf2ii_3``'s from s+4 to s+258, so ``busy`` does not
change. Every reset clears all trackers of an engine together, so no state
with ``u_bf2i_3`` running alone is reached.

4. Input and peak registers
===========================

Mutant 107 inverts ``last_q`` at its only reader, the update of
``open_q``. The open frame then closes on every sample that is not the last
and opens only on a sample with both ``in_first`` and ``in_last``, which no
frame of 256 samples has. ``sample_valid`` is high on a frame's first sample
alone, and it drives only the window's valid flops and ``busy``. For a first
sample in the pin register at cycle c, the gate needs edges at c+2, c+3 and
c+4, which ``sample_valid``, the window's ``valid_q`` and its ``out_valid``
give as before, and ``u_bf2i_0``'s ``run_q`` holds it open from c+3 to
c+257. The gate therefore opens on the same edges. An inverted reset value
alone would be masked too, because ``valid_q`` is cleared by the same reset
and ``open_q`` changes only with ``valid_q``.

Mutant 109 leaves ``mag_valid_q`` without its reset. A reset of 8 cycles
sets ``gate_q`` and clears ``square_valid_q``, so the first gated edge in
reset clears ``mag_valid_q`` as well. Only a test-mode pulse between two
edges, which the test_mode run places at every cycle of a frame and its
flush, leaves it set. The stale bit then passes one candidate with
``cand_first_q`` and ``cand_last_q`` cleared, which may load ``best0_bin``
and ``best0_mag``. A report needs ``cand_last_q``, and the next frame's
first candidate comes with ``cand_first_q``, which drops both held peaks
before any report. The ``pk_`` fields load only on a report.

5. Window and bank enables
==========================

Mutant 21 holds ``A_REN`` of the window macro at 1, so a write shows the
written word on ``A_DOUT`` (the write-through of the kit's model) where the
frozen design keeps the word last read. ``A_DOUT`` is read only by
``window_capture``, which has two users. ``core_rdata`` loads on
``return_load`` in the done cycle of a read access, from that read. The
engine feeds take ``feed_coef`` with ``feed_valid``, each coefficient from
the chirp read's own read one cycle ahead of its sample. A window write is
issued only without ``read_active`` and while ``win_req`` is high, which
holds off the next chirp start. A write right after the last read of a
chirp reaches ``feed_coef`` in the cycle after the last coefficient, with
``feed_valid`` low, and the next chirp's first coefficient comes from a
read of its own. An AHB read after a write is a new request, taken many cycles
later, and it reads the macro itself.

Mutant 106 holds ``a_enable`` of bank A0 at 1. The added accesses fall in
cycles with ``a_write`` low, so they are reads and leave the memory as it
is. Engine 0's feed takes ``a_capture`` only with ``feed_valid`` and set A
selected. An even time index takes the read of its own word, and the odd
index one cycle later takes the capture again, which the mutant reloads
from a read of the same address, because the odd index in stage 1 gives the
same bank address. The writer never writes the set being read, so no write
falls between the two reads. In every other cycle the feed selects
``b_capture`` or ``in_valid`` is low.

The proof logs of the five top survivors are empty in both runs (each
proof runs under a 20 s CPU limit), and the command's rule for reads that
no output uses did not set 21 and 106 aside. On the partition its proof
reports a difference for 29 and 98 in frame 1 and for 107 in frame 4, on
its own model from a start of zeros with the macros cut out, and 109 was
undecided after 8 frames.

6. ECO patch and open points
============================

The patch applied without fuzz to a copy of ``rtl/`` and ``tb/`` in
``build/h_surv/tree``, and the patched partition bench passed its eight
runs there. The patched top bench and ``gatesim`` were not run, because
neither bench changed. The reasons above rest on reading the RTL and on
the side-by-side simulation of r13 for the partition; no simulation of
the top with mutants 21 and 106 beyond the sign-off runs was made.
