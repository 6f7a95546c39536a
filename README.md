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

![Placed top level](doc/img/range_top_placed.png)

The picture shows the placed top level (run r03): the four partitions at the
corners, the spine of two bank rows with the window macro at the centre, and
the standard cells of the strips and channels (flops red, logic green,
buffers yellow, fabric domain purple).

## Targets and results

The table gives each target of the requirements against the latest measured
figure and the run that measured it. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Chirp interval, no back-pressure | at most 704 cycles | 704 | bench `workload` (r04) |
| Latency, last beat to last result | at most 900 cycles | 807 | bench `workload` (r04) |
| Partition size at the first synthesis | nearest 19,000 cells, W from 12 to 16 | 20,673 at W = 12 | r01 |
| Top size at the first synthesis | about 12,000 cells | 6,587 | r01 |
| Placed setup WNS, partition, slow corner | no worse than about -0.36 ns | +1.200 ns (ideal clocks) | r02 |
| Placed setup WNS, top, slow corner | no worse than about -0.36 ns | +0.861 ns (ideal clocks) | r03 |
| Utilization, partition core | 52% at the start | 54.0% after repair | r02 |
| Utilization, top free area | 52% at the start | 51.5% at the start, 56.9% after repair | r03 |
| Channels between partitions | at most 100 um | 90.5 um | r03 |
| Insertion delay, skew | at most 5.1 ns, 0.7 ns | not measured yet (no clock tree) | |
| Static IR drop | 1.5% per level | not measured yet | |

## Status

Closed at commit given in `runs/README.rst` for each figure:

- Interface and specification (`doc/`), the reference model and its cases.
- RTL of both levels at full size, with all 17 macros behind wrappers.
- The independent top-level testbench (ten runs).
- Constraints of both levels and modes, synthesis, and the layout flow
  through placement at both levels, with scan chains stitched.
- Sign-off configuration; `lock` and `design` pass at both levels.

Open:

- Clock trees, routing, GDS and the whole sign-off run of both levels.
- Flat timing, insertion delay and skew, IR drop.
- Coverage in CI and RTL freeze.
- The locked cell limits are twice the requirements' estimates; both rows
  stand in `signoff/pending`.

## Building and testing

The test command is

    make ci

which runs the sign-off command's `lock`, `design`, `bench` and `mutants`
checks at both levels, the layout flow of both levels through placement with
its checks, equivalence of the placed partition netlist with the RTL, the
floorplan and scan check (and its run on a bad input), and the sign-off
command's early run on both placed levels.

Required tools: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in [tools/README.rst](tools/README.rst). OpenROAD, Verilator,
KLayout and Python 3 are used as installed on the machine.

Other targets: `make bench` (all testbench runs in Verilator),
`make place-fft_engine`, `make place-range_top`, `make picture-range_top`,
`python3 model/gen_cases.py` (regenerates `tests/cases/`).

## Repository

| Folder | Content |
|---|---|
| `doc/` | Interface specification, specification, integration notes, design review |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Bit-exact reference model and case generator |
| `tests/cases/` | Generated test inputs and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts by stage, OpenROAD commands |
| `tools/` | Tool commands, synthesis script, versions |
| `scripts/` | Floorplan check, twiddle table generator, layout picture |
| `signoff/` | Locked limits, sign-off configurations, pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `runs/` | Run table and run records |
