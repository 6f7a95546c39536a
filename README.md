# Diskora-RP range processor

Diskora-RP is the range processor of an 8-channel FMCW flash lidar receiver in
IHP SG13G2 at 137.5 MHz. The top level `range_top` takes four complex beat
samples per cycle, corner-turns each chirp through eight 256x48 SRAM banks,
and feeds four placements of one hardened FFT partition `fft_engine`. Each
engine windows its samples, runs a 256-point radix-2^2 pipelined FFT with its
two longest delay lines in 256x32 two-port SRAMs, and reports the two
strongest bins of each pixel above a threshold. The top pairs up-chirp and
down-chirp peaks into range and Doppler and returns one 64-bit result per
pixel and chirp. A 32-bit AHB-Lite slave on a 50 MHz fabric clock holds the
configuration and the window coefficients.

![Routed top level](doc/img/range_top_final.png)

The picture shows the routed top level of release 1.1, drawn from the
working build of run r24, whose layout and figures the clean run r26
rebuilt: the four
partitions at the corners, the spine of two bank rows with the window macro
at the centre, and the standard cells of the strips and the north channel
(flops red, logic green, buffers yellow, fabric domain purple, clock cells
black). The south channel is kept clear for the clock trunk. Pictures of the
placed top and the routed partition are in `doc/img/`.

## Releases

The signed-off release is 1.1, at 137.5 MHz. The main line now carries
the limits of the 160 MHz grade (release 2.0, Specification, section 17):
the `clk` period of `func` is 6.25 ns at both levels, and the power goals
are 54.7 mW for the partition, 249 mW for the top and 30.2 mW for the
top's own share. **Release 2.0 is not signed off.** Its first attempt
(runs r27 to r32) meets 6.25 ns in the partition, on the partition
boundary and in the crossings, but the top misses by 0.160 ns flat
(run r32, flow of commit 08fb1e4; routed top in
`doc/img/range_top_160_r32.png`, excerpts in `runs/speed_grade/`), in the farthest engine feed, a result queue entry's clock-gate
enable, the queue's read select and its output ports. No sign-off configuration has
been run at 6.25 ns. Release 1.1 builds from its own checkout against its
own limits at 137.5 MHz: `git checkout c70e2d3`, then `make signoff
SIGNOFF_FLAGS=--release`.

Release 1.1 lowers the power with the same function, clock, pins and
outlines as release 1.0 (Specification, section 16). The partition's
register delay lines shift in lanes behind their own clock gates, so only
a quarter or a half of their flops are clocked in a cycle, and the top's
own sinks are balanced to the partitions by one delay at the root of their
tree. The top's bank, row and engine data registers are clocked only when
they load a word that is used. The leakage-blanking ECO is applied again
to the 1.1 partition.

- Release 1.1 is commit `c70e2d3`. From a clean checkout of it,
  `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at all four
  configurations, with the power goals and the top's own share, and the
  project's checks passed on the frozen and the ECO design (run r26).
- A first cut of release 1.1 at commit `34dff7e` (run r23) missed the
  top's own share by 0.16 mW and the ECO top's mutant bar by one mutant.
  The gated data registers of the top (run r24) closed both.
- Release 1.0 is commit `0a619b9`. It still builds from its own
  checkout: `git checkout 0a619b9`, then `make signoff
  SIGNOFF_FLAGS=--release` (run r16), or `make signoff-range_top` for the
  frozen levels alone (run r21, which gave its recorded figures again).

## Targets and results

The table gives each target of release 1.1, at 137.5 MHz, with the figure
of release 1.0 (run r16) and of release 1.1, frozen and with the ECO, each
with its run. Runs are recorded in `runs/`, with the commit of each. The
figures of the 160 MHz attempt are in the record of runs r27 to r32.

| Target | Limit | 1.0 (r16) | 1.1 frozen | 1.1 ECO | Run |
|---|---|---|---|---|---|
| Partition power at the workload | at most 47.0 mW | 52.4 mW | 44.87 mW | 44.88 mW | sign-off, r26 |
| Top power at the workload (estimate) | at most 214 mW | 236.9 mW | 201.6 mW | 201.7 mW | sign-off, r26 |
| Top's own cells and macros | at most 26 mW of the 214 mW | 27.3 mW | 22.12 mW | 22.13 mW | sign-off, r26 |
| Starting utilization, partition | 52% +- 0.5 of the rows | 52.01% | 52.22% | layout unchanged | floorplan check, r26 |
| Starting utilization, top | 52% +- 0.5 of the rows | 51.43% | 51.65% | layout unchanged | floorplan check, r26 |
| Outlines | those of 1.0 | 1,320.72 x 721.98 um, 2,752.32 x 1,867.32 um | same | same | sign-off goals, r26 |
| Chirp interval, no back-pressure | at most 704 cycles | 704 | 704 | 704 | top bench `workload`, r26 |
| Latency, last beat to last result | at most 900 cycles | 807 | 807 | 807 | top bench `workload`, r26 |
| Setup, partition (slow corner) | no negative slack | +1.144 ns | +1.062 ns | +1.062 ns | sign-off, r26 |
| Hold, partition (all corners and modes) | no negative slack | +0.046 ns | +0.067 ns | +0.067 ns | sign-off, r26 |
| Setup, top (partition by its views) | no negative slack | +0.177 ns | +0.162 ns | +0.162 ns | sign-off, r26 |
| Hold, top (partition by its views) | no negative slack | +0.072 ns | +0.051 ns | +0.051 ns | sign-off, r26 |
| Flat setup, slow corner, both modes | no negative slack | +0.049 ns | +0.064 ns | +0.064 ns | `make flat-timing`, r26 |
| Flat hold, slow and fast corners, both modes | no negative slack | +0.152, +0.053 ns | +0.101, +0.059 ns | +0.101, +0.059 ns | `make flat-timing`, r26 |
| Insertion delay, clk pin to every sink of both levels | at most 5.1 ns | 2.207 to 2.791 ns | 2.258 to 2.744 ns | 2.258 to 2.744 ns | `make clock-report`, r26 |
| Skew across both levels | at most 0.7 ns | 0.584 ns | 0.486 ns | 0.486 ns | `make clock-report`, r26 |
| Static IR drop, partition | at most 1.5% | 0.054% | 0.063% | 0.063% | sign-off, r26 |
| Static IR drop, top (estimate) | at most 1.5% | 0.094% | 0.102% | 0.102% | sign-off, r26 |
| Coverage, lines and branches | at least 90% | partition 100% and 100%, top 99.8% and 99.5% | partition 100% and 100%, top 99.8% and 99.5% | the same | sign-off, r26 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | partition 29 and 17, top 27 and 18 | partition 28 and 19, top 27 and 18 | partition 28 and 19, top 26 and 18 | sign-off, r26 |
| Antennas, kit deck with diodes only where drawn | none | 0 and 0 | 0 and 0 | 0 and 0 | `make antenna-strict`, r26 |
| Density, kit deck through sign-off | Activ 35%, metals 35%, TopMetal 25% | missed, no fill: 8 and 103 markers (r20) | missed, no fill: 7 and 102 markers | layout unchanged | density configurations, r25 |

Top power and IR drop take each partition at the power of its own
workload run, so they are estimates.

## Status

Release 1.1 was built from a clean checkout of `c70e2d3` by
`make signoff SIGNOFF_FLAGS=--release` and `make handoff-all` (run r26).
The RTL of both levels was frozen at the release 1.1 commit (Specification,
section 15). On the main line the top's RTL differs from it by the two
register changes of the 160 MHz grade (Specification, section 17.3),
proved equal to their 1.1 form (`make stage-proof`); the partition's RTL
is unchanged. The leakage-blanking change is a patch in `eco/`, applied by
make to a copy, and a scripted ECO on the routed partition
(`eco/blanking.tcl`), applied again to the 1.1 partition with the patch
unchanged.

Sign-off (`signoff run ... --release` from `make signoff`, run r26):

- `fft_engine`: **SIGNOFF PASS**, 30 checks, with the power goal of
  47.0 mW.
- `range_top`: **SIGNOFF PASS**, 31 checks, with the power goal of
  214 mW and the top's own share of 26 mW, `levels` on the partition's
  run.
- `fft_engine_eco`: **SIGNOFF PASS**, 31 checks, frozen keeping every
  cell, place, pin and the clock tree (13 spare gates, 29 nets rerouted,
  0 cells added, removed or moved).
- `range_top_eco`: **SIGNOFF PASS**, 32 checks, frozen netlist, logic
  and clock tree kept, mutants 26 of 30 and 18 of 20, own share
  22.13 mW.

The project's checks passed on the frozen and the ECO design of the same
build: the floorplan check at both levels (the top starts at 51.65%), scan
shift through 4 and 22 chains, the four-state checks of gates and RTL
with their self-tests, flat timing in all four sessions, the clock check
and the strict antenna deck (0 violations at both levels). `make
handoff-all` wrote both packages, with 24 of 24 hand-off SDC files equal
in plain OpenSTA.

Closed in release 1.1:

- Partition power 52.4 to 44.87 mW: the register delay lines in lanes
  (12.04 to 4.57 mW) and their clock trees (run r18), proved equal to the
  shift registers that they replace (`make line-proof`, in CI).
- Top clock tree balanced by one delay at the root of the top's own
  branch: 1,583 to 1,136 clock buffers, 4.72 to 3.69 mW, flat skew 0.541
  ns (run r22).
- The top's own share 26.16 to 22.12 mW: the bank, row and engine data
  registers behind clock gates (Specification, section 16.5; run r24),
  proved to load only when enabled and to hold the value of their
  free-running form wherever it is used (`make gate-proof`, in CI). The
  top now starts at 51.65% of its rows, inside the tolerance.
- Reviews of the power recovery, findings P1 to P9 with their fixes
  (design review, sections 4 and 5).
- Floorplan check holds the starting utilization within 0.5 points of 52%
  at the floorplan, with placed and routed figures beside it.
- Hand-off SDC written with every port budget's reference resolved, one
  file per level, mode and corner, 24 of 24 checked equal in plain
  OpenSTA on the 1.1 layouts, frozen and ECO (run r26).
- The kit's density rules through the sign-off command (run r25).
- Release 1.0 rebuilds from its commit with its recorded figures (run
  r21).

Open in release 2.0 (Specification, section 17; design review, section 6):

- Top setup at 6.25 ns: -0.160 ns flat, 8 endpoints (run r32), after
  repair's buffer chains along the north strip were taken out. The
  farthest feed stage misses by 0.160 ns, a queue entry's clock-gate
  enable by 0.157 ns, the queue's read select by 0.140 ns, and its output
  register, which also drives the east pins, its output budget by
  0.100 ns. The next attempt is a head register
  with the output register at the east pins (one cycle more latency) and
  each bank macro clocked from its capture gate's branch (findings P10 to
  P12).
- Partition starting utilization: 52.52% at 6.25 ns, 0.02 points over the
  tolerance, a listed miss of the floorplan check (`tb/pending`).
- Scan port budgets in `func` and clock-gate enables have no budget row
  and no flat class yet (findings P13, P14).
- Sign-off, ECO, hand-off and the release run at 6.25 ns are not done.

Closed for release 2.0 so far: the limits and SDC at 6.25 ns, the trial
by path class (run r27), the Specification's section 17 and its review
(findings P15 and P16 fixed), the two register changes of the top with
`make stage-proof` in CI (run r33), the macro clock lift (partition macro
read +0.195 ns), the 1.1 outline kept at the top (52.34% start, run r31),
partition setup at 6.25 ns (+0.124 ns flat) and hold at every corner.

Open (listed in `tb/pending`):

- Density: neither level carries fill, so the kit's density rules fail on
  the minimum of every metal layer, and at the top of Activ (run r25).
  Fill is left to the chip (integration notes, section 8.4).
- Mutant survivors: the unchanged benches leave two in the partition's
  draw and three in the top's (four in the ECO top's), busy terms and a
  sub-LSB twiddle bit of the kinds traced in run r15, and the lane-phase
  reorder, which cannot change any output. The top's control draw leaves
  a bank enable held at 1, whose extra reads the capture absorbs. The benches
  are locked in this release, so no test was added.
- CHIRP_COUNT wrap rests on one run outside CI (r10).
- Blanking acts on mirrored bins, so a moving near target can be blanked in
  one chirp direction only, and leakage at mirrored bins 255 and 254 is not
  blanked (Interface specification, section 4.4; design review B1, B2).
- Top power and IR drop are estimates, since they take the partitions'
  power from their own workload runs.

## Building and testing

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the layout flow of both levels through
placement with the floorplan and scan check (and its run on a bad input),
equivalence of the placed partition netlist with the RTL, the scan shift and
four-state simulations, the delay-line proofs (`make line-proof`), the
proofs of the top's gated registers (`make gate-proof`), the proofs of
the 160 MHz register changes against their 1.1 form (`make stage-proof`),
and the
sign-off command's early run on both placed levels. `make signoff` builds both levels to GDS from a clean checkout,
then the ECO databases of both, runs the four sign-off configurations
(`SIGNOFF_FLAGS=--release` for the release bars), and then the project's own
checks on the frozen and the ECO design: scan shift and four-state
simulations, flat timing, the clock check, the floorplan check and the strict
antenna deck.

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
`make flat-timing-eco`, `make clock-report-eco`,
`make final-fft_engine`, `make final-range_top`, `make flat-timing`,
`make clock-report`, `make gate-checks`, `make picture-range_top`, and
`python3 model/gen_cases.py`, which regenerates `tests/cases/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Interface specification, specification, integration notes, design review, pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level and partition-level testbenches, locked, and the list of open items (`tb/pending`) |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated test inputs and expected results |
| `eco/` | Leakage-blanking patch, ECO stage, its make rules and its cases |
| `tests/gate/` | Scan shift and four-state simulations |
| `tests/formal/` | Proofs of the register delay line, the top's gated registers and the 160 MHz register stages |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, OpenROAD commands |
| `tools/` | Tool commands, synthesis script, hooks, versions |
| `scripts/` | Floorplan check, flat timing, clock check, GDS merge, pictures, twiddle tables |
| `signoff/` | Locked limits, sign-off configurations, density configurations |
| `designs/` | Design descriptions read by the sign-off command |
| `runs/` | Run table, run records, recorded sign-off figures and report excerpts |
