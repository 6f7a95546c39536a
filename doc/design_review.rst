.. ==========================================================================
.. design_review.rst : review findings, their fixes and covering tests
.. ==========================================================================

==============================================
Diskora-RP Range Processor: Design Review
==============================================

1. Findings on the plan
=======================

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the
fix that the plan now carries and the run or check that covers it. The
runs are those of the testbench (Specification, section 14.2).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A static target at range bin 40 appeared at bin 216 on the up-chirp
       and bin 40 on the down-chirp, because the range term of an I/Q beat
       changes sign with the chirp slope. Pairing gave range 0 and
       Doppler 80.
     - high
     - One direction's bins are reported mirrored, selected by
       ``cfg_mirror``. Range is u + d and Doppler d - u on mirrored bins,
       and blanking uses mirrored bins.
     - cases (mirror0, mirror1)
   * - R2
     - At one chirp per 704 cycles the last 120 bins of pixels 4 to 7 were
       compared with the next chirp's threshold, because they leave the
       FFT up to 310 cycles after the last sample.
     - medium
     - Each frame captures ``cfg_`` at ``in_first`` into a two-entry
       queue that the peak search reads at the frame's first bin.
     - config
   * - R3
     - A target at bin 40.5 fills bins 40 and 41 and hides a weaker second
       target.
     - medium
     - None. The two strongest bins are what is required. The Interface
       specification (section 4.2) and the integration notes state it.
     - cases (between)
   * - R4
     - With W = 14 the magnitude reaches about 2\ :sup:`25`. A 16-bit
       magnitude made strong targets saturate into ties or weak ones read
       0.
     - medium
     - Magnitude and threshold are 2W bits wide on the partition pins,
       fixed before freeze because the ECO keeps the pins.
     - cases (threshold)
   * - R5
     - Results were sent only after down-chirps, so an up-chirp's peaks
       left about 1,560 cycles after its last sample, over the 900-cycle
       limit.
     - medium
     - Each chirp is paired with the chirp before it when that one had the
       other direction, and every chirp sends eight results.
     - workload, cases (sequences)
   * - R6
     - A synchronizer on ``hresetn`` held the slave in reset for two
       cycles after the bus released it, and a write in the first cycle
       ended with OKAY and was lost.
     - high
     - ``hresetn`` resets the fabric domain directly, and its release is
       timed as an input.
     - fabric_reset
   * - R7
     - A window load while ``rst_n`` was held filled the posted buffer,
       and the next write held ``hreadyout`` low until the core left
       reset, which may be never.
     - high
     - The fabric sees the core reset through a synchronizer and answers
       window accesses during it with ERROR. The wait while chirps stream
       is bounded and stated.
     - core_reset, config
   * - R8
     - A core reset alone returned the core's configuration to defaults
       while the registers still read the written values. A fabric reset
       during a hand-over could deliver a mix of old and reset bits.
     - medium
     - Crossing data registers have no reset and change only with no
       request pending. Each reset clears only its own side's handshake.
       The core asks for the set after its reset and stays disabled until
       it arrives.
     - reset_sweep, core_reset, fabric_reset
   * - R9
     - ``cfg_spare`` had no reader before the ECO, so synthesis removed
       its flops and the ECO would have added clock sinks, scan cells and
       untimed paths to a routed partition.
     - medium
     - The spare field passes through the per-frame queue into registers
       that are kept from the first netlist.
     - The partition netlist keeps the spare registers (synthesis keep
       policy), and the floorplan check counts them on a chain.
   * - R10
     - Counted from the clock pin, an output delay of 3.6 ns left the
       output registers under about 2.8 ns of clock latency, far below
       the tree budget.
     - medium
     - Port budgets count from the mean clock arrival at the registers.
       The tree is kept short (1.6 ns trunk, 2.0 ns in a partition), and
       the integration notes state the mean.
     - The SDC's port budgets against the mean arrival, checked by the
       sign-off command's early run on every level, and the port slack
       with propagated clocks at the first tree of each level (runs r05
       and r07), which the sign-off command's clocks check holds too.
   * - R11
     - Strips of 76 um held about 198,000 um\ :sup:`2` of cells at 52%,
       while their flops alone came to 150,000 to 160,000 um\ :sup:`2`.
       The partition's 60 um macro channel was as short.
     - medium
     - Spine of 430 um with 96 um strips (die 2,800 x 1,910 um), FIFO and
       pairing spread over the east halves, hold padding counted, and a
       macro channel of 90 um.
     - Floorplan check, utilization per region

2. Findings of the second review
================================

A second review of the revised plan found the cases below. Each fix was
accepted and is part of the plan and the Interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first chirp after the optical array switched was paired with
       the last chirp of the previous scene points and reported false
       targets.
     - high
     - A ``chirp_new`` input marks that chirp, which is then not paired
       (Interface specification, section 4.3).
     - cases (switch)
   * - S2
     - An asynchronous assertion of ``rst_n`` near a ``clk`` edge moved
       the window macro's address and control pins inside its setup and
       hold window and could overwrite coefficients, which nothing
       reloads.
     - high
     - The core reset is asserted synchronously at the top (Interface specification,
       section 6.1).
     - core_reset, and static timing of the reset as a synchronous signal
   * - S3
     - A window write acknowledged with OKAY just before a core reset was
       dropped with the posted buffer, and the old coefficient stayed.
     - medium
     - The posted write is kept and performed after the release, before
       the configuration set is sent (Interface specification, section
       6.1).
     - core_reset
   * - S4
     - Clearing ENABLE left full sets and the pairing history, so old
       chirps were processed after ENABLE was set again and the first new
       chirp was paired with an old one.
     - medium
     - Disable is defined in the Interface specification, section 5.3.
     - disable

3. Findings on the leakage-blanking change
==========================================

An independent review of the leakage-blanking change (Specification,
section 13, and Interface specification, sections 4.4, 5 and 7.5) worked
the cases below through the documents. Each row gives the failing case in
short, its severity, the fix or the reason for none, and the test or run
that covers it. The runs are those of both testbenches on the patched copy
(``make eco-bench``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With K = 6, a target at range 8 and Doppler 4 lies at mirrored bins
       4 and 12, so it was blanked on the up-chirp only. A weaker target at
       range 40 and Doppler 0 took its place, and pairing by rank reported
       a valid target at range 52 and Doppler -28 (half bins), while both
       true targets were lost.
     - medium
     - None in the design. The requirement blanks the lowest K bins and
       the plan applies this to mirrored bins, so this is the specified
       behaviour. The Interface specification, section 4.4, states that
       blanking acts on R - D and R + D and that the pairing can then give
       a wrong pair.
     - cases and frames (blanking and blanking1, pixel 1, a moving target
       at range K and Doppler 1 with a target at bin 50)
   * - B2
     - Under the Hann window a leak at range 0 kept a peak at mirrored bin
       255, and a leak at range 0.5 bin peaks at 255 and 254, which are
       never blanked. With K = 6 the second still took both places of the
       report and hid a target 40 dB below the leak.
     - medium
     - None. The lowest K bins stay the unsigned mirrored bins 0 to K-1,
       and the Interface specification, section 4.4, states the
       limitation.
     - cases and frames (blanking and blanking1, pixel 3 keeps the
       mirrored bin 253 for every K)
   * - B3
     - A mutant of the frozen RTL that loads ``spare_q`` a cycle late,
       swaps two of its bits or takes it from the other queue entry passed
       every frozen run and the frozen sign-off, because nothing reads
       ``spare_q`` before the ECO.
     - medium
     - The blanking test changes K on every frame while frames stream
       back to back, during a flush and after an engine reset at the
       partition, and on every chirp with reads back to back and after a
       core reset at the top. The frozen netlist's spare registers are
       compared with the RTL by the sign-off equivalence checks.
     - frames, config and reset of the partition testbench, cases and
       config of the top-level testbench, equivalence of both netlists
   * - B4
     - The compare's ripple runs through three spare groups up to about
       600 um apart, which the estimate of 1.7 ns added delay left out.
       Worked through the slow corner, the path adds 2.2 to 3.3 ns and
       keeps 1.3 to 2.0 ns of slack rather than about 2.9 ns. It still
       closes.
     - low
     - The estimates are removed from the Specification, section 13.3,
       which gives the drives of the spare gates, the order in which the
       ECO script takes them (one round of the three groups) and a table
       for the routed slacks, which are the acceptance figures.
     - Routed timing of the ECO database and the sign-off of the change
   * - B5
     - With ``res_ready`` held low both sets filled. A set written then
       met the rule of waiting for STATUS.cfg_busy before the last beat of
       chirp n, but chirp n-1 had not started its read and took the new K
       too. The outcome of a set that meets a read start was not given.
     - low
     - The Interface specification, section 5.3, gives the window (after
       the read start of chirp n-1, before that of chirp n), the steps
       with CHIRP_COUNT that find it under back-pressure, and the case of
       a set received on the edge of a read start, which applies from the
       next chirp (also in section 5.4). This matches ``top_cfg_cross``
       and ``top_reader``.
     - cases (K written for each chirp by these steps, with stalls of
       ``res_ready`` that make the reads follow back to back)
   * - B6
     - Section 13 and 13.1 described a gate on the accept of the
       candidate, the variant that section 13.2 rejects. With frames back
       to back, a frame with K = 0 and a peak at mirrored bin 1 followed
       by a frame with K = 6 lost its peak.
     - low
     - Both sections now place the gate on the D input of
       ``cand_above_q``, as section 13.2 and the ECO script have it.
     - frames (the case frames back to back, pixels 4 to 7 of the
       blanking cases)
   * - B7
     - (a) Section 13.3 gave the partition's worst path as 0.99 ns, and
       run r08 1.041 ns. (b) Section 11.2 asked for a few cycles between
       chirp reads, while section 13.2 and the reader start the next read
       in the last cycle of a read. (c) Interface section 5.1 cited
       section 6.4 for the window kept through both resets.
     - low
     - (a) 1.041 ns from r08. (b) Section 11.2 now says that the reads
       follow without a gap. (c) The reference is to sections 6.1 and 6.2,
       and 6.2 now states that the window is kept.
     - (a) run r08, (b) and (c) wording only

4. Findings on the power recovery
=================================

An independent review of the power recovery of release 1.1
(Specification, section 16) read the section and the plan against the
requirements first, and then tried each candidate fault on the RTL with
simulations and formal checks. No case made a delay line give other words
or cycles than the shift register it replaced: any depth, start state,
phase, reset pulse, core reset, or closing and opening of the engine gate
between frames. The findings below are those that the review could show.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's own share of at most 26 mW was not checked. With the
       partition at 44.65 mW and the top's own cells at their release 1.0
       figure of 27.3 mW, the top came to 205.9 mW and passed its only
       power goal of 214 mW, which passes for any own share up to 35.4 mW.
     - medium
     - A goal ``own_power_mw`` in both top configurations records the
       sum of the top's internal, switching and leakage power, in which
       the partitions do not count, beside the 214 mW bound. It came to
       26.16 mW, 0.16 mW over its share, which is listed as a miss. The
       214 mW target holds, because each partition takes 2.1 mW less than
       the 47.0 mW that the share assumes.
     - sign-off goals of ``range_top`` and ``range_top_eco``
   * - P2
     - The output multiplexer was planned at 0.4 ns, but the synthesized
       path from the phase flops through the select decode reaches the
       butterfly's output register 1.13 ns (depth 32) and 1.22 ns (depth 8)
       later than in release 1.0, at the slow corner with ideal clocks.
     - low
     - Section 16.2 states the measured cost. The butterflies keep more
       than 2.3 ns of slack, and the partition's worst path is elsewhere.
     - sign-off slack of ``fft_engine`` (run r18, +1.062 ns)
   * - P3
     - The saving table of section 16.2 followed no single rule for the
       multiplexer's power: the depth-32 row fitted neither reading, and
       the eight-lane alternative used another.
     - low
     - One rule, K - 1 two-input multiplexers per bit, and the table
       recomputed (7.62 mW in all).
     - run r18, whose lines came within 0.1 mW of the table
   * - P4
     - Release 1.1 changes the frozen RTL in place, so ``make`` builds
       another partition database than the one that the leakage-blanking
       ECO was planned and timed on, while sections 13 and 15 still said
       that the frozen RTL stays as it is.
     - medium
     - Section 15 makes the 1.1 commit the frozen baseline. The ECO stage
       runs again on the routed 1.1 partition, and both ECO
       configurations are signed off on it. Release 1.0 builds from its
       commit.
     - ECO configurations in the release run; ``make eco-bench`` (19 of 19
       runs pass)
   * - P5
     - The top's rows at the floorplan read 519,118 um2 at one commit and
       521,694 um2 at the next, although its floorplan was said to be
       unchanged.
     - low
     - None needed. The first figure came from a partition 2.4 um wider,
       before its core was held at the 1.0 outline; the second is the 1.0
       outline's.
     - floorplan check of ``range_top`` (51.43%, a listed miss)
   * - P6
     - The documents still described release 1.0 where the change moved
       them: the clock gates of section 9, the padded SRAM pins of
       section 4.3, and the share of flops in section 16.1.
     - low
     - Sections 4.3, 9 and 16.1 updated.
     - none (documents)

The review also checked that the lane line is proved equal to the shift
register by ``make line-proof`` and that a broken line fails it, that a
random simulation of every depth with gate gaps and resets finds no
mismatch, and that the locked benches and the ECO benches pass on the new
RTL. It left open where the top's delayed branch leaves the trunk and how
its delay follows the partition's latency, which the run record of the
top's clock tree answers.

5. Findings on the top's gated data registers
=============================================

A second independent review read section 16.5 of the Specification, with
sections 9, 16 and 16.4 and the requirements, before the RTL. It then ran
the top-level testbench on the old and the new RTL, bound a checker into
the new top that kept free-running copies of the four register groups and
compared them in every cycle in which a consumer reads them, and ran the
four-state check of the RTL. No case made a consumer read another value
than in release 1.0: the second half of a word, reads back to back, set
changes, disable, core reset in a chirp, a new chirp, back-pressure and
window writes. The SRAM model changes its output only at a read, so the
read flag is right. The findings below are those that it could show.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P7
     - The testbench cannot see the gating. With the write-data gate,
       the sample gate or both capture gates enabled in every cycle, or
       the read flag also set by a write, all 11 runs of the top-level
       testbench still pass, so a change that loses the saving would go
       unseen, and such mutants would survive.
     - medium
     - ``make gate-proof`` proves that each gated register keeps its value
       at an edge whose enable was low and that a capture loads only at
       the edge after a read of its macro's pins, and fails on each of
       these copies. The top's own power is held to 26 mW as a sign-off
       goal. The benches are locked in this release, so a mutant of the
       new logic that survives stays listed.
     - ``make gate-proof`` (in CI) and the ``own_power_mw`` goal of both
       top configurations
   * - P8
     - The duties of 17.5% and 35.0% are averages over the whole workload
       run, of which the chirps' streaming takes 8,448 of 17,576 cycles.
       At one chirp per 704 cycles without pauses the duties are 36.4%
       and 72.7%, and the rule of section 16.5 gives a saving of 3.05 mW.
     - low
     - Section 16.5 states the window of the duties and the saving at the
       sustained rate. The targets are defined at the workload, so the
       sign-off figures stand.
     - sign-off power (run r24)
   * - P9
     - Section 16.5 said that a flop draws its internal power at every
       clock edge whatever its data does. The kit's Liberty gives about
       3 uW a flop at the clock pin with Q unchanged, and the rest with
       each change of D and Q. On the clock pin alone the saving would be
       2.2 mW.
     - low
     - Section 16.5 splits the flop's internal power into the clock pin's
       part and the part that follows the data, which these registers
       also lose while they hold. Run r24 measured 4.04 mW.
     - sign-off power (run r24)

The review did not run the gate-level scan shift, the flat timing or a
power run on a netlist. The release run covers them.

6. Findings on the 160 MHz speed grade
======================================

An independent review read section 17 of the Specification, with sections
6, 7, 9 and 16.5, the Interface specification and the requirements, and
then the RTL, flow and constraint changes of the speed grade. It timed the
routed netlists of run r28 flat at both corners with the functional
constraints, reported the full paths of each failing or tight class, and
ran the stage proof with four threads. The one-hot read pointer and the
four feed stage copies matched their release 1.1 forms under reset, pop,
back-pressure and chirp start, every added flop is a scan flop on a chain,
no clock gate was lost, the skew over both levels stayed at 0.496 ns, and
hold held at the fast corner into the macros (+0.087 ns) and across the
partition boundary (+0.187 ns in, +0.294 ns out). The power arithmetic of
section 17.6 (then 17.5) is right. The findings below are those that the review could
show.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P10
     - The budgets of section 17.2 leave out the 5% derate on the clock
       paths that launch and capture do not share. In run r28 the output
       register ``res_data[42]`` reaches its pin in 2.280 ns, inside the
       row's 2.45 ns, yet misses by 0.173 ns, because its clock is timed
       late at 2.639 ns and the mean reference early at 2.296 ns. Bank
       ``A0`` reads in 5.613 ns with the derate, then 0.113 ns of wire and
       0.314 ns of setup. Its clock, at 2.386 ns late, is 0.033 ns behind
       its gated capture flops at 2.263 ns early, net of 0.090 ns of common
       path, because the two split at the first level of the tree. The read
       needs 6.073 of 6.05 ns and misses by 0.023 ns (bank ``B1`` by
       0.009 ns), where the row expected 5.77 ns. Nominally ``A0`` leads its
       capture by 0.11 ns, not the 0.26 ns of section 17.4, and the top's
       macro read fell from -0.000 ns in the trial to -0.023 ns after the
       lift.
     - high
     - Every row of section 17.2 counts the derate on the unshared clock
       paths, 0.1 times their latency, which is about 0.24 ns for a port
       against the mean, so the top's outputs keep about 2.2 ns inside. Each bank macro takes its clock from the
       branch that drives its capture gate, so that the common path
       returns most of the derate, and section 17.4 gives the lead of each
       macro over its capture flops.
     - ``make flat-timing`` classes "macro read, top" and "top outputs",
       per bank; open until the next routed run
   * - P11
     - The one-hot pointer does not close the result queue. In run r28
       ``read_select[11]`` reaches the AND-OR through a chain of ten
       buffers along the strip, 4.43 ns after its clock-to-output, because
       the 64 gates of one bit lie in 64 bit slices over the full 1.4 mm.
       ``read_select`` to ``res_data`` misses by 0.210 ns (the trial by
       0.285 ns), and the same ``res_data`` register misses its 3.6 ns
       output budget by 0.173 ns through 0.188 pF of wire to the east
       edge. The register cannot be moved towards one path without losing
       the other.
     - high
     - A head register in the strip is loaded from the entry after the
       head, with its own copies of the select per group of 16 bits, and
       ``res_data`` at the east pins loads only from it. The port keeps its
       valid and ready behaviour, the latency grows by one cycle to 808,
       and the Interface specification and section 11.1 state it.
     - Flat timing "inside the top" and "top outputs"; the stage proof
       extended to the head register; the top-level testbench's latency
       figure
   * - P12
     - ``res_ready`` to ``res_data[1]`` keeps +0.007 ns in run r28, under
       the 0.10 ns margin that section 17.2 sets for top inputs (the trial
       had +0.184 ns). The pop from ``res_ready`` now enables 64 output
       flops and 16 select flops spread along the strip, and the row's
       3.15 ns loses 0.14 ns to the derate between the mean reference and
       the capture clock.
     - medium
     - With the change of P11, ``res_ready`` enables only the output
       register at the east edge, whose flops sit next to the pin, and the
       head register advances from a registered pop.
     - Flat timing "top inputs"
   * - P13
     - Section 17.2 has no row for the scan ports in ``func``, whose budget
       is 20% of the period, 1.25 ns, and so shrinks with it. The
       partition's SDC gives 1.25 ns outside its ``scan_in``, which the
       top's external delay alone takes, while in run r28 the top's wire
       from ``scan_in[3]`` to the partition pin took 3.11 ns more through
       a ``buf_1`` driving 0.268 pF at 1.69 ns of slew. The partition may
       use 4.8 ns inside under its own sign-off, and the flat path would
       then miss by about 3 ns. Its margin fell from +0.710 ns in the trial
       to +0.249 ns.
     - medium
     - The scan ports get a row in section 17.2, and the partition's SDC
       gives them the top's share as for the data ports (4.4 ns outside in
       ``func``). The wire from each scan pin to its partition pin is
       repaired to the tree's slew.
     - Flat timing "into the partitions" and "out of the partitions", the
       partition's sign-off with the new delays
   * - P14
     - Clock-gate enables are a class of neither section 17.2 nor the flat
       class table. The gates sit high in the tree, so the result queue's
       entry gate is clocked at 1.355 ns early against 2.583 ns late at
       ``u_pairing.result_valid``, and the latch needs 0.568 ns of setup
       at the slow corner. The enable keeps about 4.25 ns of the 6.05 ns.
       In run r28 it met by 0.215 ns and showed only under "inside the
       top".
     - low
     - Section 17.2 adds the row with that budget and a margin, and the
       flat timing reports the gate enables as a class of their own.
     - open
   * - P15
     - ``make stage-proof``, which section 17.3 names, is not a target of
       the Makefile and is not in CI. The proof script run with four
       threads gave 10 passed and 2 failed: the broken copies
       ``head_last`` and ``load_on_valid`` ran into the 120 s limit instead
       of failing. Its reader proof reads a hand-written copy of the
       connections of the four stages, not ``range_top``, so a copy wired
       to the wrong ``issue_`` signal or reset in ``range_top`` still
       passes it.
     - medium
     - A ``stage-proof`` target in CI. The two broken copies get a limit or
       a depth at which they fail in time. The proof takes the four stages
       and their connections from ``range_top`` itself, with a broken copy
       of ``range_top`` that must fail.
     - ``make stage-proof`` (in CI): both proofs and 10 broken copies,
       three of them of ``range_top``'s wiring. The copies that leave an
       entry out or load a stage only with a valid sample show only at the
       end of a chirp read, so they run as bounded checks of a stimulus
       top
   * - P16
     - The 3,050 um\ :sup:`2` of section 17.3 are 0.58 points of the top's
       521,694 um\ :sup:`2` of rows, not 0.57 (52.23%). The partition's
       functional SDC still says that the top keeps 60% of the period,
       which is 70% (4.4 of 6.25 ns).
     - low
     - Section 17.3 and the comment corrected.
     - none (documents)

The review did not run the top-level testbench, the gate-level scan shift,
a power run or the partition's own sign-off at 6.25 ns, and it took the
r28 netlists as routed before the margin of 0.30 ns in the top's repair.

6.1 Status of the findings after runs r34 to r36
------------------------------------------------

The layout closed 6.25 ns without the register changes that P11 and P12
propose (Specification, section 17.5). Each finding's figure in run r36,
flat at the slow corner:

- P10: the top's macro read meets by +0.096 ns and the outputs by
  +0.134 ns, with the derate counted as section 17.2 now does. The bank
  macros still take their clock one level above their leaf, not from
  their capture gate's branch. Closed by measurement.
- P11: the queue's read select to its output register meets by
  +0.079 ns once the strip's nets are held to 0.8 ns of slew. No head
  register was added and the latency stays 807 cycles. Closed by
  measurement; the margin is the smallest of the top.
- P12: ``res_ready`` to the output register meets by +0.522 ns. Closed
  by measurement.
- P13: into the partitions meets by +0.763 ns (the core reset) and out
  of them by +1.198 ns (a partition flop to ``scan_out[6]``), so the scan
  ports meet in ``func``. They still have no row of their own in section
  17.2. Open.
- P14: the clock-gate enables are still no class of the flat report; they
  are timed among the paths inside the top, which meet. Open.

6.2 Status of P13 and P14 at release 2.1
----------------------------------------

- P13: the scan ports in ``func`` have their row in the Specification,
  section 17.2, with the top's 20% outside its own ports and the boundary
  rows' split at the partition pins. The partition's SDC is unchanged,
  because the frozen partition and the first ECO stay as released, so
  flat timing holds the whole path. With the symmetric-blanking partition
  (run r38), into the partitions meets by +0.764 ns and out of them by
  +1.188 ns at the slow corner. Closed.
- P14: the flat report has a class "clock-gate enables", the paths to the
  GATE pins of every clock-gate cell. In run r38 it meets by +1.768 ns of
  setup at the slow corner and +0.297 ns of hold at the fast corner, at
  the entry gates of the result queue. Closed.

7. Findings on the symmetric blanking change
============================================

An independent review read the requirements, the Interface specification,
sections 4, 5.3 and 7.5, and the plan of the Specification, sections 13
and 18, and nothing else. It evaluated the gate network of section 18.1,
with the first change rewired to the raw bin and with the a21oi forms of
NAND and NOR, over all 256 bins, all 16 values of K, both MIRROR values
and both chirp directions against section 4.5, with no difference. It
found the spare counts of section 18.2 right, and the raw-bin read exact
in the cycle of ``spare_q``, so a frame still keeps its own K to its last
bin when frames follow back to back, during a flush and after an engine
reset. The findings below are those that the review showed with a
failing case. The sections 18.1 to 18.4 that they cite are those of the
Specification of release 2.1, whose change the delivered design no longer
carries (finding S2).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The budget of section 18.3 put ``flip_1`` in group 4, but the
       stated rule takes it from group 2, and the path then runs from
       group 2 to group 4, back to group 2 and on to the bit-1 mux2 in
       group 0. The two hops left out, about 1.5 mm, would cost 0.6 to
       1.9 ns at the budget's own rate and leave between +0.15 and
       -0.75 ns.
     - high
     - The budget counts every hop of the path as the script places it.
       The rule is kept, because the path measures +1.126 ns at global
       route and +0.659 ns on the extracted layout at the slow corner
       (run r38), above the budget's 0.5 ns. The extracted wire cost
       0.5 ns more than the global routes' estimate, so the review's
       concern was in part borne out.
     - Run r38 (the stage's path report, the extracted path) and the
       partition's sign-off slack
   * - S2
     - Requirement 8 asks the peak search to ignore the lowest K bins.
       Release 2.1 blanks 2K-1 mirrored bins (three at K = 2, 29 at
       K = 15). With K = 6, a target at range 8 and Doppler 10 lies at
       mirrored bin 254 on one chirp and is blanked there, where the
       lowest K bins would keep it.
     - high
     - The delivered design blanks exactly the mirrored bins 0 to K-1 in
       both chirp directions and with either MIRROR value, the compare of
       release 2.0, laid out from the RTL. The leakage at mirrored bins
       255 and 254 (finding B2) is therefore not blanked.
     - Top bench ``blanking_lowest``, which fails on the RTL of release
       2.1
   * - S3
     - The edge tests of section 18.4 leave out mirrored bins 128 and
       240. A negation of the low bits without the "not 0" term blanks
       bin 240 at every K from 1, and an absolute value that overflows
       at -128 blanks bin 128 even at K = 0; both pass every listed edge,
       as do 44 single wiring faults of the network. At K = 0 the list
       named bins 255 and 1 as blanked, which nothing blanks.
     - medium
     - A sweep of every mirrored bin against K at and around its size,
       with bins 127, 128, 129, 239 and 240 and K = 14 among them, is
       added to the partition testbench, and section 18.4 names the
       edges for K of 1 or more only. On copies of the RTL with either
       fault the frames run failed at every sweep frame of bin 240 or
       128. The existing frames also failed on both (a moving target on
       bin 240 in the symmetric cases, the Nyquist tone of ``fullscale``
       on raw bin 128), so the review's case held for the listed edges
       but not for the frames run as a whole (run r38).
     - frames of the partition testbench on the patched copy (cases
       ``sweep`` and ``sweep1``)
   * - S4
     - Section 18.1 said that six inputs of the first change move to the
       raw bin. It reads the bin on eight pins. Bit 0 of a bin and of its
       negation is one net, so seven move, and any one left on the
       mirrored bin keeps raw bin 1 (mirrored 255) at K = 2.
     - low
     - The text gives eight pins and seven moves. The ECO stage stops if
       any pin of the compare still reads the mirrored bin where it
       differs from the raw one.
     - The ECO stage's own check, equivalence of the changed netlist with
       the patched RTL
   * - S5
     - Section 18.2 took two nand2 from group 2, which holds one.
     - low
     - ``hi_b`` is group 2's a21oi with B1 on its tie net, as the stage's
       log lists.
     - Run r38 (the stage's log)
   * - S6
     - Section 18.3 said that the compare read from the mirrored bin
       would end 0.2 ns before the required time. By its own figures it
       ends 0.12 to 0.46 ns after it.
     - low
     - The text is corrected. The conclusion, to read the raw bin, stands.
     - None needed
