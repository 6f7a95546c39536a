.. ==========================================================================
.. r19_handoff_sdc.rst : hand-off SDC written without the sign-off procedure
.. ==========================================================================

===============================================
Run r19: Hand-off SDC for a Plain Timer
===============================================

1. Change
=========

The project's SDC counts each port budget from the register nearest the
mean clock arrival, which a procedure of the sign-off command finds on the
routed layout. A chip team's timer has no such procedure, so ``make
handoff`` now writes the hand-off SDC of each level, mode and corner with
the reference pin resolved, and checks it in plain OpenSTA against the
project's SDC (integration notes, section 8.5). The run used the routed
layouts of release 1.0 (commit 0a619b9), rebuilt in a working folder, and
``make handoff-all THREADS=2`` from commit 880ca70 onward.

2. Result
=========

Both packages built: 30 files for the frozen design (22 before) and 105
for the ECO (97 before), with 12 written SDC files each. All 24 pairs of
level, mode, corner and variant agreed exactly between the project's SDC
in a session with the procedure and the written SDC in ``sta`` with an
empty environment.

==========  =====  ======  =============================================
Level       Ports  Delays  Compared
==========  =====  ======  =============================================
fft_engine  159    310     worst setup and hold slack, arrival, required
range_top   303    596     time, reference arrival, written constraints
==========  =====  ======  =============================================

The constraints of the session with the procedure equal those that
sign-off recorded, apart from the units of ``set_load``: on the partition
at every mode and corner of the release 1.0 sign-off run, and on the top
in a run of ``signoff run signoff/range_top.toml --only slack`` (setup
+0.177 ns and hold +0.072 ns, as in r16).

The self-test removes the reference pin from both lines of the partition's
first input budget. The check then fails on 47 ports, and the hold slack of
``in_coef[0]`` goes from +0.236 ns to -0.996 ns.

3. Open
=======

The reference pin differs by corner, so there is one SDC per corner. The
packaged SPEF is the layout flow's own extraction, whose clock nets carry
about 10% more capacitance than sign-off's. Read with it, the project's
SDC would pick other registers, and the budgets would move by at most
1.2 ps on the partition and 2.5 ps on the top. The check itself runs on
sign-off's extraction. The written SDC of release 1.1 is checked in the
release run.
