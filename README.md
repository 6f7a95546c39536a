# Diskora-RP range processor

Diskora-RP is the range processor of an 8-channel FMCW flash lidar receiver in
IHP SG13G2 at 160 MHz (release 2.2; release 1.1 runs at 137.5 MHz). The top
level `range_top` takes four complex beat samples per cycle, corner-turns
each chirp through eight 256x48 SRAM banks, and feeds four placements of one
hardened FFT partition `fft_engine`. Each engine windows its samples, runs a
256-point radix-2^2 pipelined FFT with its two longest delay lines in 256x32
two-port SRAMs, and reports the two strongest bins of each pixel above a
threshold, with the lowest K mirrored bins blanked. The top pairs up-chirp
and down-chirp peaks into range and Doppler and returns one 64-bit result
per pixel and chirp. A 32-bit AHB-Lite slave on a 50 MHz fabric clock holds
the configuration and the window coefficients.

![Routed top level](doc/img/range_top_final.png)

The picture shows the routed top level of release 2.2 from the clean
release run r41: the four partitions at the corners, the spine of two bank
rows with the window macro at the centre, and the standard cells of the
strips and the north channel (flops red, logic green, buffers yellow,
fabric domain purple, clock cells black). The south channel is kept clear
for the clock trunk. Pictures of the placed top and the routed partition
are in `doc/img/`.

## Releases

The signed-off release is 2.2, commit `2576a25`. It repairs three faults
of release 2.1 (blanking of more than the lowest K bins, a configuration
set older than the registers after a core reset, and the core reset's
untimed paths to the SRAM pins; section Status) and is laid out anew from
its RTL, with the outline, pins, pin order, supply pins and port budgets
of release 2.1 (integration notes, section 10).

From a clean checkout of `2576a25`, `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS at both configurations, with the power goals of the
160 MHz grade (partition 54.7 mW, top 249 mW, the top's own share
30.2 mW), and the project's checks passed (run r41,
`runs/r41_release_2_2.rst`).

Earlier releases build from their own commits, and the ECO patches,
stages, configurations and case sets that they used stay in `eco/` and
`signoff/`, outside the build and CI:

- Release 2.1, commit `ec599e0`: release 2.0 with a second metal-only ECO
  for symmetric blanking (`eco/symmetric.patch`, `eco/symmetric.tcl`,
  `eco/symmetric.mk`, `eco/symmetric_cases/`,
  `signoff/*_eco2*.toml`). `git checkout ec599e0`, then `make signoff
  SIGNOFF_FLAGS=--release` builds and signs off all six configurations
  (run r39).
- Release 2.0, commit `418f0d9`: the 160 MHz grade, frozen and with the
  leakage-blanking ECO on the routed partition (`eco/blanking.patch`,
  `eco/blanking.tcl`, `eco/eco.mk`, `signoff/*_eco.toml`), built the same
  way (run r37).
- Release 1.1, commit `c70e2d3`, at 137.5 MHz against its own limits (run
  r26), and release 1.0, commit `0a619b9` (runs r16 and r21).

## Targets and results

The table gives each target with the figure of release 2.1 (run r39) and
of release 2.2 (run r41), each with its run. Runs are recorded in `runs/`,
with the commit of each.

| Target | Limit | 2.1 (r39) | 2.2 (r41) | Run |
|---|---|---|---|---|
| `clk` period in `func` | 6.25 ns | 6.25 ns | 6.25 ns | sign-off, r41 |
| Partition power at the workload | at most 54.7 mW | 51.58 mW | 51.75 mW | sign-off, r41 |
| Top power at the workload (estimate) | at most 249 mW | 231.6 mW | 232.0 mW | sign-off, r41 |
| Top's own cells and macros | at most 30.2 mW | 25.27 mW | 25.02 mW | sign-off, r41 |
| Starting utilization, partition | 52% +- 0.5 of the rows | 52.07% | 52.20% | floorplan check, r41 |
| Starting utilization, top | 52% +- 0.5 of the rows | 52.34% | 52.34% | floorplan check, r41 |
| Outlines | those of 1.0 | 1,320.72 x 721.98 um, 2,752.32 x 1,867.32 um | same | sign-off goals, r41 |
| Chirp interval, no back-pressure | at most 704 cycles | 704 | 704 | top bench `workload`, r41 |
| Latency, last beat to last result | at most 900 cycles | 807 | 807 | top bench `workload`, r41 |
| Setup, partition (slow corner) | no negative slack | +0.131 ns | +0.177 ns | sign-off, r41 |
| Hold, partition (all corners and modes) | no negative slack | +0.053 ns | +0.064 ns | sign-off, r41 |
| Setup, top (partition by its views) | no negative slack | +0.098 ns | +0.062 ns | sign-off, r41 |
| Hold, top (partition by its views) | no negative slack | +0.031 ns | +0.059 ns | sign-off, r41 |
| Flat setup, slow corner, both modes | no negative slack | +0.073 ns | +0.029 ns | `make flat-timing`, r41 |
| Flat hold, slow and fast corners, both modes | no negative slack | +0.095, +0.028 ns | +0.209, +0.060 ns | `make flat-timing`, r41 |
| Core reset to every SRAM pin, setup (slow) and hold (fast) | no negative slack | not timed | +1.500, +0.575 ns | `make flat-timing`, r41 |
| Insertion delay, clk pin to every sink of both levels | at most 5.1 ns | 2.038 to 2.709 ns | 2.107 to 2.698 ns | `make clock-report`, r41 |
| Skew across both levels | at most 0.7 ns | 0.671 ns | 0.591 ns | `make clock-report`, r41 |
| Static IR drop, partition | at most 1.5% | 0.062% | 0.060% | sign-off, r41 |
| Static IR drop, top (estimate) | at most 1.5% | 0.076% | 0.079% | sign-off, r41 |
| Coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.8% and 99.8% | partition 100% and 100%, top 99.8% and 99.8% | sign-off, r41 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | partition 28 and 19, top 26 and 18 | partition 28 and 18, top 26 and 18 | sign-off, r41 |
| Antennas, kit deck with diodes only where drawn | none | 0 and 0 | 0 and 0 | `make antenna-strict`, r41 |
| Density, kit deck through sign-off | Activ 35%, metals 35%, TopMetal 25% | missed, no fill: 7 and 102 markers | missed, no fill: 7 and 102 markers | density configurations, r41 |

Top power and IR drop take each partition at the power of its own
workload run, so they are estimates.

## Status

Release 2.2 was built from a clean checkout of `2576a25` by `make signoff
SIGNOFF_FLAGS=--release` (run r41, `runs/r41_release_2_2.rst`). The figures
in this README come from that run unless a row names another. The
commits after `2576a25` change the README, records and documents only.

Sign-off (`signoff run ... --release` from `make signoff`, run r41):

- `fft_engine`: **SIGNOFF PASS**, 30 checks, setup +0.177 ns,
  hold +0.064 ns, 51.75 mW against the goal of 54.7 mW.
- `range_top`: **SIGNOFF PASS**, 31 checks, setup +0.062 ns,
  hold +0.059 ns, 232.0 mW against 249 mW and the top's own share
  25.02 mW against 30.2 mW, `levels` on the partition's run.

The project's checks passed in the same run: scan shift through 4 and 22
chains, the four-state checks of gates and RTL with their self-tests,
flat timing in all four sessions with the core reset's paths to 235 SRAM
pins, the clock check and the strict antenna deck (0 violations at both
levels); the floorplan check passed at both levels (the partition starts
at 52.20% and the top at 52.34%). `make handoff` wrote the package of 30 files, with 12 of 12
hand-off SDC files equal in plain OpenSTA. Excerpts are in
`runs/signoff/r41/` and `runs/flat/`. `make ci` (`.ci/run`, empty HOME,
eight threads) passed on a clean checkout of `2576a25` in 10 min 41 s,
beside the release run, and in 8 min 29 s beside the density runs alone;
on a clean checkout of `aaeec50`, whose later commits change documents
only, it passed in 7 min 56 s on an otherwise idle machine.

Closed in release 2.2:

- Blanking of exactly the mirrored bins 0 to K-1, in both chirp
  directions and with either MIRROR value, as requirement 8 asks
  (Interface specification, section 4.4), in the RTL and laid out from it. The top bench's `blanking_lowest` (in the `cases` run) fails on
  release 2.1's RTL (count 1 with bin0 40 where count 2 with bins 255 and
  40 is due) and passes here. Design review finding S2 is closed.
- The configuration set after a core reset: the fabric sends no set while
  STATUS.core_reset is 1, and the core ignores a request that is already
  high when its synchronizer fills after the release. The top bench's
  `config_reset` (in the `core_reset` run) fails on release 2.1 in 16 of
  32 settled and 170 of 384 in-flight rounds and passes here. The window
  and counter hand-overs were checked for the same pattern and need no
  change.
- The core reset through the clear arcs to the SRAM pins: timed in flat
  timing and in the layout's repair stages, setup and hold at the slow and
  fast corners, and met. On the first layout of this RTL the check failed
  by 2.483 ns at the partitions' delay-line macros, whose synchronizer
  asserted asynchronously (run r40); it now asserts on a `clk` edge too
  (Specification, section 8).
- The Interface specification's and integration notes' wording items: the
  clock range of the crossing figures, the CHIRP_COUNT procedure, one
  blanking rule, and the rules that were left open.

Open (listed in `tb/pending`):

- Density: neither level carries fill, so the kit's density rules fail on
  the minimum of every metal layer, and at the top of Activ. Fill is left
  to the chip (integration notes, section 8.4).
- Mutant survivors, each traced in `tb/pending`: busy terms of the peak
  search and a track in the partition's draw, the reset value of the
  partition's `last_q` (never read), and in the top's draw the busy terms
  (0, 26 and 93), the lane phase (18), the feed stage's unreset valid (29)
  and the bank enable held at 1 (107).
- CHIRP_COUNT wrap rests on one run outside CI (r10).
- Blanking acts on mirrored bins, so a moving near target can be blanked in
  one chirp direction only (design review B1), and leakage at mirrored
  bins 255 and 254 is not blanked (B2).
- Top power and IR drop are estimates, since they take the partitions'
  power from their own workload runs.

Weaknesses, not misses:

- The margins are small: flat setup +0.029 ns at the slow corner (a path
  inside the top), the top's sign-off setup +0.062 ns and hold +0.059 ns,
  and flat hold +0.060 ns at the fast corner.
- The clear arcs are timed only in the repair stages of the layout.
  Placement and routing do not see the reset's paths to the SRAM pins,
  because the top did not route cleanly when every stage timed them
  (run r40); flat timing checks the result.
- The top's layout repeats exactly only from a clean build: the working
  build's top differed from the clean runs from the clock-repair stage on,
  with the same inputs, while two clean builds gave the same DEF (runs r40
  and r41).
- The new tests have limits listed in `tb/pending`: the settled-set case
  of `config_reset` needs a reset of 12 cycles or more to expose release
  2.1, and the partition bench leaves the two cycles before the engine's
  reset takes effect without a report.

## Building and testing

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench`, `coverage`
and `mutants` checks at both levels, the model's self-test and the case
check, the layout flow of both levels through placement with the
floorplan and scan check (and its run on a bad input), equivalence of the
placed partition netlist with the RTL, the scan shift and four-state
simulations, the delay-line proofs (`make line-proof`), the proofs of the
top's gated registers (`make gate-proof`), the proofs of the 160 MHz
register changes against their 1.1 form (`make stage-proof`), and the
sign-off command's early run on both placed levels. `make signoff` builds
both levels to GDS from a clean checkout, runs both sign-off
configurations (`SIGNOFF_FLAGS=--release` for the release bars), and then
the project's own checks: scan shift and four-state simulations, flat
timing with the core reset's paths to the SRAM pins, the clock check, the
floorplan check and the strict antenna deck.

Required tools: the sign-off command `signoff`, which the project needs for
its sign-off and which is not part of it, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in [tools/README.rst](tools/README.rst). OpenROAD, Verilator,
KLayout and Python 3 are used as installed on the machine.

Other targets: `make bench` and `make engine-bench` (testbench runs in
Verilator), `make bench-long` (the CHIRP_COUNT wrap, about 5 minutes),
`make final-fft_engine`, `make final-range_top`, `make flat-timing`,
`make clock-report`, `make gate-checks`, `make antenna-strict`,
`make density` (the kit's density rules through the sign-off command,
which fail until fill is inserted), `make handoff` (hand-off views with
their manifest), `make line-proof`, `make gate-proof`, `make stage-proof`,
`make picture-range_top`, and `make cases`, which regenerates `eco/cases/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Interface specification, specification, integration notes, design review, pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level and partition-level testbenches, and the list of open items (`tb/pending`) |
| `model/` | Bit-exact reference model and case generator |
| `eco/cases/` | Generated test inputs and expected results, with the blanking count of each chirp, read by both testbenches |
| `tests/cases/` | The case set of releases 1.0 to 2.0's frozen design, without blanking |
| `eco/` | The ECO patches, stages, make rules and symmetric case set of releases 2.0 and 2.1 |
| `tests/gate/` | Scan shift and four-state simulations |
| `tests/formal/` | Proofs of the register delay line, the top's gated registers and the 160 MHz register stages |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, OpenROAD commands |
| `tools/` | Tool commands, synthesis script, hooks, versions |
| `scripts/` | Floorplan check, flat timing, clock check, GDS merge, pictures, twiddle tables, hand-off |
| `signoff/` | Locked limits, sign-off configurations, density configurations |
| `designs/` | Design descriptions read by the sign-off command |
| `runs/` | Run table, run records, recorded sign-off figures and report excerpts |
