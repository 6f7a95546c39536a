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

The picture shows the routed top level (run r09): the four partitions at the
corners, the spine of two bank rows with the window macro at the centre, and
the standard cells of the strips and the north channel (flops red, logic
green, buffers yellow, fabric domain purple, clock cells black). The south
channel is kept clear for the clock trunk. Pictures of the placed top and the
routed partition are in `doc/img/`.

## Targets and results

The table gives each target against the latest measured figure and the run
that measured it. The runs are recorded in `runs/`, with the commit of each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chirp interval, no back-pressure | at most 704 cycles | 704 | bench `workload` (r04, r08) |
| Latency, last beat to last result | at most 900 cycles | 807 | bench `workload` (r04, r08) |
| Partition size at the first synthesis | nearest 19,000 cells, W from 12 to 16 | 20,673 at W = 12 | r01 |
| Top size at the first synthesis | about 12,000 cells | 6,587 | r01 |
| Setup, slow corner, partition | no negative slack | +1.041 ns | sign-off, r08 |
| Hold, fast corner, partition | no negative slack | +0.056 ns | sign-off, r08 |
| Setup, top (partition by its views) | no negative slack | +0.203 ns | sign-off, r09 |
| Hold, top (partition by its views) | no negative slack | +0.005 ns | sign-off, r09 |
| Flat setup, slow, func, both levels | no negative slack | +0.182 ns | `make flat-timing`, r09 |
| Flat hold, fast, both levels | no negative slack | +0.073 ns | `make flat-timing`, r09 |
| Insertion delay, clk pin to every sink of both levels | at most 5.1 ns | 2.015 to 2.548 ns | `make clock-report`, r09 |
| Skew across both levels | at most 0.7 ns | 0.533 ns | `make clock-report`, r09 |
| Static IR drop, partition | at most 1.5% | 0.03% | sign-off, r08 |
| Static IR drop, top | at most 1.5% | 0.08% (estimate, partition power from its views) | sign-off, r09 |
| Starting utilization | 52% | partition 52% (54.0% after repair), top 51.5% (55.7% after repair) | r02, r03, r09 |
| Channels between partitions | at most 100 um | 90.5 um | r03 |
| Coverage, lines and branches | at least 90% | top 99.8% and 99.5%, partition 100% and 99.7% | sign-off coverage |
| Die | about 1.5:1, long side north | 2,752.32 x 1,867.32 um (1.47:1), 5,139,460 um2 | r09 |

## Status

The RTL is frozen at commit `8b2e3f0`; later RTL changes need a reason from
a report, a review or a failing test (Specification, section 15).

Closed:

- Specification, interface specification, integration notes and the design
  review table in `doc/`; the reference model and its cases.
- RTL of both levels at full size, with all 17 macros behind wrappers.
- The independent top-level testbench (eleven runs) and the partition-level
  testbench (four runs), mutants and coverage in CI.
- Constraints of both levels and modes, synthesis, and the layout flow of
  both levels to GDS, with scan chains stitched and shifted in simulation.
- `fft_engine`: **SIGNOFF PASS** (run r08).
- `range_top`: **SIGNOFF PASS** (run r09), with `levels` passing on the partition's run.
- Flat timing, insertion delay and skew across both levels.

Open:

- The locked cell limits are twice the requirements' estimates; both rows
  stand in `signoff/pending` as the project's own items.
- The top's hold slack at the bank inputs is 5 ps; density rules and the
  kit's stricter antenna deck were not run (runs r08, r09).
- The leakage-blanking ECO, the hand-off and the release.

## Building and testing

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks at both levels, the layout flow of both levels through
placement with the floorplan and scan check (and its run on a bad input),
equivalence of the placed partition netlist with the RTL, the scan shift and
four-state simulations, and the sign-off command's early run on both placed
levels. `make signoff` builds both levels to GDS from a clean checkout and
runs the whole sign-off of each, then the project's own checks on the routed
design.

Required tools: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in [tools/README.rst](tools/README.rst). OpenROAD, Verilator,
KLayout and Python 3 are used as installed on the machine.

Other targets: `make bench` and `make engine-bench` (testbench runs in
Verilator), `make bench-long` (the CHIRP_COUNT wrap, about 5 minutes),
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
| `tests/gate/` | Scan shift and four-state simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, OpenROAD commands |
| `tools/` | Tool commands, synthesis script, hooks, versions |
| `scripts/` | Floorplan check, flat timing, clock check, GDS merge, pictures, twiddle tables |
| `signoff/` | Locked limits, sign-off configurations, pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `runs/` | Run table, run records, recorded sign-off figures and report excerpts |
