# Diskora-RP range processor

Diskora-RP is the range processor of an 8-channel FMCW flash lidar receiver in
IHP SG13G2 at 160 MHz (release 2.1, with symmetric leakage blanking;
release 1.1 runs at 137.5 MHz). The top level `range_top` takes four complex beat
samples per cycle, corner-turns each chirp through eight 256x48 SRAM banks,
and feeds four placements of one hardened FFT partition `fft_engine`. Each
engine windows its samples, runs a 256-point radix-2^2 pipelined FFT with its
two longest delay lines in 256x32 two-port SRAMs, and reports the two
strongest bins of each pixel above a threshold. The top pairs up-chirp and
down-chirp peaks into range and Doppler and returns one 64-bit result per
pixel and chirp. A 32-bit AHB-Lite slave on a 50 MHz fabric clock holds the
configuration and the window coefficients.

![Routed top level](doc/img/range_top_final.png)

The picture shows the routed top level of release 2.0 from the clean
release run r37, which neither ECO changes: the four
partitions at the corners, the spine of two bank rows with the window macro
at the centre, and the standard cells of the strips and the north channel
(flops red, logic green, buffers yellow, fabric domain purple, clock cells
black). The south channel is kept clear for the clock trunk. Pictures of the
placed top and the routed partition are in `doc/img/`.

## Releases

The signed-off release is 2.1, commit `ec599e0`. It makes leakage
blanking symmetric about zero range: a bin is no candidate when its
mirrored bin, read as a signed number, is smaller than K in size
(Interface specification, section 4.5). It is a second ECO on the routed
partition of release 2.0's blanking ECO, built from 13 more spare gates
with no cell added, removed or moved, so it is a metal-only change
(Specification, section 18; integration notes, section 12). The frozen
design and the first ECO stay as released and are signed off again
unchanged.

- From a clean checkout of `ec599e0`, `make signoff
  SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at all six configurations,
  with the power goals of release 2.0 (partition 54.7 mW, top 249 mW,
  the top's own share 30.2 mW), and the project's checks passed on the
  frozen design and after each ECO (run r39, `runs/r39_release_2_1.rst`).
  `make handoff-all` wrote the three hand-off packages, the one of 2.1
  with both patches and both ECO scripts (`HANDOFF_VARIANT=eco2`).
- The frozen and first-ECO DEF files of that run are byte for byte those
  of a rebuild of `418f0d9` on the same machine (run r39, section 3).
- Its meaning of K differs from the wording of requirement 8 (design
  review, finding S2), which the customer has to accept.

![Partition after both ECOs](doc/img/fft_engine_eco2.png)

The picture shows the routed partition of release 2.1 with the nets and
spare gates of the first ECO (blue) and of the second (magenta) drawn over
the cells (`make picture-eco2`).

Release 2.0, at 160 MHz, is the same block without the symmetric rule:
the `clk` period of `func` is 6.25 ns at both levels, with the function,
pins, outlines, macro places, chirp interval and latency of release 1.1,
and the leakage-blanking ECO applied again to the new partition
(Specification, section 17; integration notes, section 11).

- Release 2.0 is commit `418f0d9`. It builds from its own checkout:
  `git checkout 418f0d9`, then `make signoff SIGNOFF_FLAGS=--release`,
  which from a clean checkout gave SIGNOFF PASS at all four
  configurations, with the power goals of the grade (partition 54.7 mW,
  top 249 mW, the top's own share 30.2 mW), and the project's checks
  passed on the frozen and the ECO design (run r37). `make handoff-all`
  wrote both hand-off packages at 160 MHz.
- The grade took a trial at 6.25 ns and three attempts on the top (runs
  r27 to r36; Specification, sections 17.1 and 17.5): repair's buffer
  chains along the north strip taken out (r32), the repair on routes
  working on the slow corner's wire capacitance that sign-off times
  (r34), and the top's nets held to 0.8 ns of slew while it is built
  (r36). The partition is synthesized at high effort so that it starts
  inside its utilization tolerance (r35). The RTL changes are the two
  register copies of the top (Specification, section 17.3), proved equal
  to their 1.1 form by `make stage-proof`.
- Release 1.1 is commit `c70e2d3`, at 137.5 MHz. It builds from its own
  checkout against its own limits: `git checkout c70e2d3`, then `make
  signoff SIGNOFF_FLAGS=--release` (run r26). It lowered the power of
  release 1.0 with the same function, clock, pins and outlines
  (Specification, section 16): register delay lines in lanes behind their
  own clock gates, one delay at the root of the top's own tree, and the
  top's bank, row and engine data registers behind clock gates.
- Release 1.0 is commit `0a619b9`. It still builds from its own
  checkout: `git checkout 0a619b9`, then `make signoff
  SIGNOFF_FLAGS=--release` (run r16), or `make signoff-range_top` for the
  frozen levels alone (run r21, which gave its recorded figures again).

## Targets and results

The table gives each target with the figure of release 1.1 at 137.5 MHz
(run r26), of release 2.0 at 160 MHz, frozen and with the first ECO (run
r37, given again by run r39), and of release 2.1 with the second ECO (run
r39), each with its run. Where the limit moved with the clock, both are
given. Runs are recorded in `runs/`, with the commit of each; the release
run is `runs/r39_release_2_1.rst`.

| Target | Limit | 1.1 (r26) | 2.0 frozen | 2.0 ECO | 2.1 ECO (r39) | Run |
|---|---|---|---|---|---|---|
| `clk` period in `func` | 1.1: 7.27 ns; 2.0: 6.25 ns | 7.2727 ns | 6.25 ns | 6.25 ns | 6.25 ns | sign-off, r37, r39 |
| Partition power at the workload | 1.1: 47.0 mW; 2.0: 54.7 mW | 44.87 mW | 51.54 mW | 51.55 mW | 51.58 mW | sign-off, r37, r39 |
| Top power at the workload (estimate) | 1.1: 214 mW; 2.0: 249 mW | 201.6 mW | 231.4 mW | 231.5 mW | 231.6 mW | sign-off, r37, r39 |
| Top's own cells and macros | 1.1: 26 mW; 2.0: 30.2 mW | 22.12 mW | 25.25 mW | 25.27 mW | 25.27 mW | sign-off, r37, r39 |
| Starting utilization, partition | 52% +- 0.5 of the rows | 52.22% | 52.07% | layout unchanged | layout unchanged | floorplan check, r37, r39 |
| Starting utilization, top | 52% +- 0.5 of the rows | 51.65% | 52.34% | layout unchanged | layout unchanged | floorplan check, r37, r39 |
| Outlines | those of 1.0 | 1,320.72 x 721.98 um, 2,752.32 x 1,867.32 um | same | same | same | sign-off goals, r37, r39 |
| Chirp interval, no back-pressure | at most 704 cycles | 704 | 704 | 704 | 704 | top bench `workload`, r37, r39 |
| Latency, last beat to last result | at most 900 cycles | 807 | 807 | 807 | 807 | top bench `workload`, r37, r39 |
| Setup, partition (slow corner) | no negative slack | +1.062 ns | +0.131 ns | +0.131 ns | +0.131 ns | sign-off, r37, r39 |
| Hold, partition (all corners and modes) | no negative slack | +0.067 ns | +0.053 ns | +0.052 ns | +0.053 ns | sign-off, r37, r39 |
| Setup, top (partition by its views) | no negative slack | +0.162 ns | +0.098 ns | +0.098 ns | +0.098 ns | sign-off, r37, r39 |
| Hold, top (partition by its views) | no negative slack | +0.051 ns | +0.031 ns | +0.031 ns | +0.031 ns | sign-off, r37, r39 |
| Flat setup, slow corner, both modes | no negative slack | +0.064 ns | +0.073 ns | +0.073 ns | +0.073 ns | `make flat-timing`, r37, r39 |
| Flat hold, slow and fast corners, both modes | no negative slack | +0.101, +0.059 ns | +0.095, +0.028 ns | +0.095, +0.028 ns | +0.095, +0.028 ns | `make flat-timing`, r37, r39 |
| Insertion delay, clk pin to every sink of both levels | at most 5.1 ns | 2.258 to 2.744 ns | 2.036 to 2.709 ns | 2.037 to 2.709 ns | 2.038 to 2.709 ns | `make clock-report`, r37, r39 |
| Skew across both levels | at most 0.7 ns | 0.486 ns | 0.673 ns | 0.673 ns | 0.671 ns | `make clock-report`, r37, r39 |
| Static IR drop, partition | at most 1.5% | 0.063% | 0.062% | 0.062% | 0.062% | sign-off, r37, r39 |
| Static IR drop, top (estimate) | at most 1.5% | 0.102% | 0.076% | 0.076% | 0.076% | sign-off, r37, r39 |
| Coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.8% and 99.5% | partition 100% and 100%, top 99.8% and 99.6% | the same | partition 100% and 100%, top 99.8% and 99.8% | sign-off, r37, r39 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | partition 28 and 19, top 27 and 18 | partition 28 and 19, top 26 and 18 | partition 28 and 19, top 26 and 18 | partition 28 and 19, top 26 and 18 | sign-off, r37, r39 |
| Antennas, kit deck with diodes only where drawn | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | `make antenna-strict`, r37, r39 |
| Density, kit deck through sign-off | Activ 35%, metals 35%, TopMetal 25% | missed, no fill: 7 and 102 markers (r25) | not run at 2.0, no fill | not run | missed, no fill: 7 and 102 markers (r39) | density configurations |

Top power and IR drop take each partition at the power of its own
workload run, so they are estimates.

## Status

Release 2.1 was built from a clean checkout of `ec599e0` by `make signoff
SIGNOFF_FLAGS=--release` and `make handoff-all` (run r39,
`runs/r39_release_2_1.rst`). The figures in this README come from that
run unless a row names another; the frozen design and the first ECO gave
the figures of release 2.0's run r37 again. The RTL of the frozen design
is that of release 2.0. Both changes are patches in `eco/`
(`eco/blanking.patch`, then `eco/symmetric.patch`), applied by make to a
copy, and scripted ECO stages on the routed partition (`eco/blanking.tcl`
on the frozen one, `eco/symmetric.tcl` on the first ECO's).

Sign-off (`signoff run ... --release` from `make signoff`, run r39):

- `fft_engine`: **SIGNOFF PASS**, 30 checks, with the power goal of
  54.7 mW (51.54 mW).
- `range_top`: **SIGNOFF PASS**, 31 checks, with the power goal of
  249 mW (231.4 mW) and the top's own share of 30.2 mW (25.25 mW),
  `levels` on the partition's run.
- `fft_engine_eco`: **SIGNOFF PASS**, 31 checks, frozen keeping every
  cell, place, pin and the clock tree (13 spare gates, 29 nets rerouted,
  0 cells added, removed or moved), 51.55 mW.
- `range_top_eco`: **SIGNOFF PASS**, 32 checks, frozen netlist, logic
  and clock tree kept, 231.5 mW, own share 25.27 mW.
- `fft_engine_eco2`: **SIGNOFF PASS**, 31 checks, frozen keeping every
  cell, place, pin and the clock tree of the first ECO's partition (13
  more spare gates, 35 nets rerouted of at most 40, 0 cells added,
  removed, resized or moved), setup +0.131 ns, hold +0.053 ns, 51.58 mW.
- `range_top_eco2`: **SIGNOFF PASS**, 32 checks, frozen netlist, logic
  and clock tree kept, setup +0.098 ns, hold +0.031 ns, 231.6 mW, own
  share 25.27 mW, mutants 26 of 30 and 18 of 20, the gate-level runs of
  the new `clock_stop` run among its 24 `gatesim` items.

The project's checks passed on the frozen design and after each ECO in
the same run: scan shift through 4 and 22 chains, the four-state checks
of gates and RTL with their self-tests, flat timing in all four sessions,
the clock check and the strict antenna deck (0 violations at both
levels); the floorplan check passed at both levels (the partition starts
at 52.07% and the top at 52.34%). `make handoff-all` wrote the three
packages, with 36 of 36 hand-off SDC files equal in plain OpenSTA.
Excerpts are in `runs/signoff/r39/` and `runs/flat/`. Run r37's own DEF
files were on a machine since replaced, so the comparison is with a
rebuild of `418f0d9` (section Releases). `make ci` (`.ci/run`, empty
HOME, eight threads) passed on a clean checkout of `ec599e0` in 18 min
2 s, beside the last antenna checks of run r39, which kept one to three
cores busy, and on a clean checkout of `e12db0a` in 14 min 33 s on an
otherwise idle machine. The commits after `ec599e0` change the README,
records and documents only.

Closed in release 2.1:

- Symmetric blanking by a second metal-only ECO: 13 more spare gates,
  35 nets, 0 cells added, removed or moved; the new path met by +0.659 ns
  on the extracted layout against its budget of 0.5 ns (run r38;
  Specification, section 18).
- Interface specification, section 4.5, with the table of blanked bins;
  the plan reviewed independently (design review, section 7, findings S1
  to S6).
- Tests of the change on the patched copy, written from the Interface
  section by another author: every K of the table at both edges, the B2
  leak with K = 3, K changed on every frame, through a flush and a core
  reset, both MIRROR values, the sweep of every mirrored bin, and the
  workload at 704 and 807 cycles (`make eco2-bench`, 20 of 20, in CI).
- The `clock_stop` run for the feed stage's start with the clock held
  through reset (survivor 29, which still survives; `tb/pending`).
- Findings P13 and P14 of release 2.0: the scan ports have their row in
  the Specification's section 17.2, and flat timing reports the
  clock-gate enables as a class (design review, section 6.2).
- The density configurations run on the 2.1 layouts: 7 and 102 markers,
  no fill (run r39).

Closed in release 2.0:

- `clk` at 6.25 ns at both levels, frozen and ECO, with the 1.1 pins,
  outlines, macro places, interval and latency (runs r27 to r37).
- The trial by path class and the Specification's section 17, reviewed
  (design review, section 6; findings P15 and P16 fixed, P10 to P12
  closed by measurement, section 6.1).
- The repair on extracted routes takes the slow corner's wire
  capacitance (run r34), and the top's nets are held to 0.8 ns of slew
  while it is built (run r36).
- Partition synthesized at high effort: 52.07% starting utilization
  (run r35).
- Power within the grade's goals: partition 51.54 mW, top 231.4 mW, own
  share 25.25 mW.
- Recorded sign-off figures renewed for 6.25 ns (`runs/signoff.csv`).

Closed in release 1.1 and kept: the register delay lines in lanes, the
top's root delay, the top's gated data registers (`make line-proof`,
`make gate-proof`, in CI), the floorplan check of the starting
utilization, the hand-off SDC with resolved references, checked in plain
OpenSTA, and the density rules run through the sign-off command.

Open (listed in `tb/pending`):

- Density: neither level carries fill, so the kit's density rules fail on
  the minimum of every metal layer, and at the top of Activ (run r39 on
  the 2.1 layouts, as r25 on 1.1). Fill is left to the chip (integration
  notes, section 8.4).
- Mutant survivors: the benches of every release, 2.1's included, leave
  survivors in the partition's and the top's draws, of the kinds traced in run r15, the
  lane-phase reorder, the bank enable held at 1 and the feed stage's
  unreset valid. None changes an output that a legal input can drive:
  the 2.1 bench's `clock_stop` run drives the only start that sets the
  feed stage's valid and the mutant still passes (runs r38 and r39).
- Release 2.1 blanks 2K-1 mirrored bins where requirement 8 names the
  lowest K bins; the customer has to accept that meaning of K (design
  review, finding S2).
- CHIRP_COUNT wrap rests on one run outside CI (r10).
- Blanking acts on mirrored bins, so a moving near target can be blanked in
  one chirp direction only (Interface specification, sections 4.4 and 4.5;
  design review B1). Leakage at mirrored bins 255 and 254 stays unblanked
  in release 2.0 and is blanked from K = 3 in release 2.1 (B2).
- Top power and IR drop are estimates, since they take the partitions'
  power from their own workload runs.

Weaknesses of releases 2.0 and 2.1, not misses:

- The margins are small: top hold +0.031 ns at sign-off and +0.028 ns
  flat at the fast corner, top setup +0.098 ns, skew 0.673 ns (2.0) and
  0.671 ns (2.1) of 0.7 ns.
- CI takes 14.5 min on an idle machine and 18 min beside other runs, of
  its 20, with the change's benches in it (run r39).
- The sign-off command's own build of the 2.1 top bench takes about
  twenty minutes, so a sign-off run of `range_top_eco2` takes 74 minutes
  (run r39); CI builds the change's benches without optimization.

## Building and testing

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, its `lock` and `design` checks of the
release 2.1 configurations and every run of both testbenches on the 2.1
patched copy (`make eco2-bench`), the model's self-test and the case
check of every case set, the layout flow of both levels through
placement with the floorplan and scan check (and its run on a bad input),
equivalence of the placed partition netlist with the RTL, the scan shift and
four-state simulations, the delay-line proofs (`make line-proof`), the
proofs of the top's gated registers (`make gate-proof`), the proofs of
the 160 MHz register changes against their 1.1 form (`make stage-proof`),
and the sign-off command's early run on both placed levels. `make signoff`
builds both levels to GDS from a clean checkout, then the databases of
both ECOs, runs the six sign-off configurations (`SIGNOFF_FLAGS=--release`
for the release bars), and then the project's own checks on the frozen
design and after each ECO: scan shift and four-state simulations, flat
timing, the clock check, the floorplan check and the strict antenna deck.

Required tools: the sign-off command `signoff`, which the project needs for
its sign-off and which is not part of it, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in [tools/README.rst](tools/README.rst). OpenROAD, Verilator,
KLayout and Python 3 are used as installed on the machine.

Other targets: `make bench` and `make engine-bench` (testbench runs in
Verilator), `make bench-long` (the CHIRP_COUNT wrap, about 5 minutes),
`make eco` (the ECO databases), `make eco-bench` (both benches on the
patched copy), `make handoff` (hand-off views, `HANDOFF_VARIANT=frozen` or
`eco`), `make handoff-all` (both, with the ECO brought up to date),
`make antenna-strict`, `make density` (the kit's density rules through the
sign-off command, which fail until fill is inserted), `make line-proof`,
`make gate-proof`, `make stage-proof`,
`make flat-timing-eco`, `make clock-report-eco`, and for release 2.1
`make eco2`, `make eco2-bench`, `make flat-timing-eco2`,
`make clock-report-eco2`, `make density-eco2`, `make picture-eco2` and
`make handoff HANDOFF_VARIANT=eco2`,
`make final-fft_engine`, `make final-range_top`, `make flat-timing`,
`make clock-report`, `make gate-checks`, `make picture-range_top`, and
`python3 model/gen_cases.py`, which regenerates `tests/cases/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Interface specification, specification, integration notes, design review, pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level and partition-level testbenches as frozen (later changes are patches in `eco/`), and the list of open items (`tb/pending`) |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated test inputs and expected results |
| `eco/` | Leakage-blanking and symmetric-blanking patches, ECO stages, their make rules and case sets |
| `tests/gate/` | Scan shift and four-state simulations |
| `tests/formal/` | Proofs of the register delay line, the top's gated registers and the 160 MHz register stages |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, OpenROAD commands |
| `tools/` | Tool commands, synthesis script, hooks, versions |
| `scripts/` | Floorplan check, flat timing, clock check, GDS merge, pictures, twiddle tables |
| `signoff/` | Locked limits, sign-off configurations, density configurations |
| `designs/` | Design descriptions read by the sign-off command |
| `runs/` | Run table, run records, recorded sign-off figures and report excerpts |
