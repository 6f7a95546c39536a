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

The picture shows the routed top level (runs r14 and r16): the four
partitions at the corners, the spine of two bank rows with the window macro
at the centre, and the standard cells of the strips and the north channel
(flops red, logic green, buffers yellow, fabric domain purple, clock cells
black). The south channel is kept clear for the clock trunk. Pictures of the
placed top and the routed partition are in `doc/img/`.

## Targets and results

The table gives each target against the measured figure of the frozen
design and of the leakage-blanking ECO, with the run that measured it. The
runs are recorded in `runs/`, with the commit of each. The figures come
from release 1.0, commit `0a619b9`, built from a clean checkout by
`make signoff` (run r16), which gave the same figures as the release runs
of r14 on the working build.

| Target | Limit | Frozen | ECO | Run |
|---|---|---|---|---|
| Chirp interval, no back-pressure | at most 704 cycles | 704 | 704 | top bench `workload`, r16 |
| Latency, last beat to last result | at most 900 cycles | 807 | 807 | top bench `workload`, r16 |
| Partition size at the first synthesis | nearest 19,000 cells, W from 12 to 16 | 20,673 at W = 12 | 13 spare gates used, 0 cells added | r01, r16 |
| Top size at the first synthesis | about 12,000 cells | 6,587 | unchanged | r01 |
| Setup, partition (slow corner) | no negative slack | +1.144 ns | +1.144 ns | sign-off, r16 |
| Hold, partition (all corners and modes) | no negative slack | +0.046 ns | +0.046 ns | sign-off, r16 |
| Setup, top (partition by its views) | no negative slack | +0.177 ns | +0.177 ns | sign-off, r16 |
| Hold, top (partition by its views) | no negative slack | +0.072 ns | +0.072 ns | sign-off, r16 |
| Flat setup, slow corner, both modes | no negative slack | +0.049 ns | +0.049 ns | `make flat-timing`, r16 |
| Flat hold, slow and fast corners, both modes | no negative slack | +0.152 ns, +0.053 ns | +0.155 ns, +0.055 ns | `make flat-timing`, r16 |
| Insertion delay, clk pin to every sink of both levels | at most 5.1 ns | 2.207 to 2.791 ns | 2.211 to 2.791 ns | `make clock-report`, r16 |
| Skew across both levels | at most 0.7 ns | 0.584 ns | 0.580 ns | `make clock-report`, r16 |
| Static IR drop, partition | at most 1.5% | 0.054% | 0.054% | sign-off, r16 |
| Static IR drop, top | at most 1.5% | 0.094% (estimate) | 0.094% (estimate) | sign-off, r16 |
| Power at the workload | none | partition 52.4 mW, top 236.9 mW (estimate) | partition 52.4 mW, top 237.0 mW (estimate) | sign-off, r16 |
| Coverage, lines and branches | at least 90% | top 99.8% and 99.5%, partition 100% and 100% | partition 100% and 100% | sign-off, r16 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 27 and 18, partition 29 and 17 | partition 29 and 17 | sign-off, r16 |
| Antennas, kit deck with diodes only where drawn | none | 0 and 0 | 0 and 0 | `make antenna-strict`, r16 |
| Density, kit deck | Activ 35%, Metal1 to Metal5 35%, TopMetal 25% | missed, no fill (Metal2 13.8%, top 15.5%) | layout unchanged | `make density`, r17 |
| Starting utilization | 52% | partition 52%, top 51.5% | unchanged | r02, r03 |
| Channels between partitions | at most 100 um | 90.5 um | unchanged | r03 |
| Die | about 1.5:1, long side north | 2,752.32 x 1,867.32 um, 5,139,460 um2 | unchanged | r16 |

Top power and IR drop take each partition at the power of its own
workload run, so they are estimates.

## Status

The RTL is frozen at commit `8b2e3f0` (Specification, section 15). The
leakage-blanking change is a patch in `eco/`, applied by make to a copy,
and a scripted ECO on the routed partition (`eco/blanking.tcl`).

Release 1.0 is commit `0a619b9`. From a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` built both levels and the ECO to
GDS and ended in SIGNOFF PASS at every configuration, with every project
check passing on the frozen and the ECO design, in 86 minutes (run r16).
The later commits add records, documents, the density target and
`make handoff-all`, and make the strict antenna target print its counts
on a failing GDS (its verdicts are unchanged). The RTL, the benches, the
flow and the ECO stay as released.

Signed off (`signoff run ... --release` from `make signoff`, run r16):

- `fft_engine`: **SIGNOFF PASS**, 30 checks.
- `range_top`: **SIGNOFF PASS**, 31 checks, `levels` on the partition's run.
- `fft_engine_eco`: **SIGNOFF PASS**, 31 checks, frozen keeping every cell,
  place, pin and the clock tree (13 spare gates, 29 nets rerouted).
- `range_top_eco`: **SIGNOFF PASS**, 32 checks, `levels` on the ECO
  partition's run.

Closed:

- Specification, interface specification (with the blanking count K),
  integration notes with the hand-off and the ECO, and the design review
  tables, including the review of the leakage-blanking change.
- Both testbenches: the partition's own bench is its main bench (8 runs),
  and the top's bench has staggered resets, ERROR_COUNT saturation and a
  separate CHIRP_COUNT wrap run (`make bench-long`, run once, r10).
- The flow times what sign-off times: hold of flow and sign-off agree
  within 5 ps at the top (r11).
- Flat timing of both levels at the slow and fast corners in both modes,
  insertion delay and skew, frozen and ECO (r16).
- Scan shift through every chain (4 in the partition, 22 at the top with
  the partitions' own) and the four-state reset simulation, on the frozen
  and the ECO netlists (r16).
- The kit's antenna deck in its strict form on both levels, frozen and ECO
  (r12, r16).
- Hand-off views of both levels, frozen and ECO, from one make target
  (`make handoff-all`; `make handoff` for one variant, r16).

Open:

- Density: neither level carries fill, so the kit's density deck misses
  the minimum of Activ and of every metal layer (r17). Fill is left to
  the chip and stated in the integration notes (section 8.4). The sign-off
  command does not check density.
- Mutant survivors: nine in the two draws, each traced in r15 to the
  register where its change stops, with no legal input that carries it to a
  port. Four hold a clock-gate enable on, two take away a busy term that the
  other terms cover, one loses a reset that the minimum reset length makes
  up for, and two add SRAM reads whose data nothing takes. Both benches stay
  above the bars (partition 29 of 30 and 17 of 20, top 27 of 30 and 18 of
  20).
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
four-state simulations, and the sign-off command's early run on both placed
levels. `make signoff` builds both levels to GDS from a clean checkout,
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
`make antenna-strict`, `make density` (the kit's density deck, which fails
until fill is inserted), `make flat-timing-eco`, `make clock-report-eco`,
`make final-fft_engine`, `make final-range_top`, `make flat-timing`,
`make clock-report`, `make gate-checks`, `make picture-range_top`, and
`python3 model/gen_cases.py`, which regenerates `tests/cases/`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | Interface specification, specification, integration notes, design review, pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level and partition-level testbenches |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated test inputs and expected results |
| `eco/` | Leakage-blanking patch, ECO stage, its make rules and its cases |
| `tests/gate/` | Scan shift and four-state simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, OpenROAD commands |
| `tools/` | Tool commands, synthesis script, hooks, versions |
| `scripts/` | Floorplan check, flat timing, clock check, GDS merge, pictures, twiddle tables |
| `signoff/` | Locked limits, sign-off configurations, pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `runs/` | Run table, run records, recorded sign-off figures and report excerpts |
