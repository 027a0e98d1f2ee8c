# maluku-fsi

maluku-fsi is the absolute-distance processor of a multi-target frequency-scanned
interferometry chip. Six 14-bit ADC channels from two lasers that sweep in opposite
directions are resampled at the reference interferometers' zero crossings, buffered
in eight SRAMs, correlated in six zoom lanes and tracked into 64-bit distance
results for up to 32 targets. It is one flat block in sky130 (sky130_fd_sc_hd and
ten sky130_sram_2kbyte_1rw1r_32x512_8 macros) at 75 MHz, with a planned and gated
clk_core trunk. The specification is [doc/plan.rst](doc/plan.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

![layout](runs/layout.png)

The design is **not signed off**. It has been carried through scan stitching, clock trees,
global and detailed routing. Detailed routing ended with no violations, and
sign-off's timing checks pass on that database in both modes at every corner.
The post-route antenna rounds, fill, the final database and the GDS had not
finished when the last run stopped, so the whole sign-off run has not been made.
The picture shows the clock-tree database. The table gives the targets and what
has been measured so far; [runs/README.rst](runs/README.rst) lists every run, and
[signoff/pending](signoff/pending) every open item.

| target | limit | measured | run |
|---|---|---|---|
| sweep-pair lane time (bench_bin_cycles) | at most 46,000 cycles | 45,065 | r08 |
| testbench on RTL, synthesized and scan netlists | every run passes | 12 of 12 on RTL; gatesim 24 of 24 | r08 |
| coverage of lines and branches | 90% | passes | r08 |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 / 19 | r08, r03 |
| four-state simulation, control outputs unknown after reset | 0 | 0 | `make four-state` |
| scan chains passing a shift | 12 of 12 | 12 of 12 on the scan netlist; not yet run on a final netlist | r05 |
| SRAM address and mask pin transition (ss) | 0.10 ns | 0 pins over (was 134) | r05 |
| utilization (cells with taps plus macros, over core) | 45% +/- 1 | 45.65% placed; 46.4% after the clock trees (OpenROAD's report); final not measured | r02, r06 |
| trunk insertion at each gate (ss) | 1.2 ns | 0.44 / 0.95 / 1.04 / 1.04 ns (front, buf, lane, trk), extracted | r08 |
| region insertion, latest sink (ss) | 3.5 ns | 4.59 to 4.70 ns, extracted | r08 |
| skew across the four regions (ss) | 0.6 ns | 0.97 ns, extracted | r08 |
| clk_adc / clk_fab insertion and skew (ss) | 3.0 / 0.5 ns | 2.40 / 0.47 and 1.78 / 0.39 ns, extracted | r08 |
| setup and hold, both modes, ss, tt and ff | 0 ns | setup +0.423 ns, hold +0.020 ns, extracted from the detailed-route database | r08 |
| idle standard-cell power ratio | 15% | 2.6% on the placed netlist without extraction; routed not measured | r08 |
| static IR drop per rail (ss, SRAMs at 6 mW) | 3% | not measured (no final layout) |  |
| router violations, opens, shorts | 0 | 0 after 33 detailed-route iterations (124 minutes on eight threads) | r07, r08 |
| antennas (sign-off's check) | 0 nets | 94 nets before post-route repair | r08 |
| clock pin slew at tt | 150 ps | 7 of 8,863 pins over, worst 168 ps | r08 |
| DRC, LVS | clean | not run (no GDS yet) | |

## RTL freeze

The RTL is frozen at commit 05fb5ec, the last change to `rtl/` and `design.json`.
No report since has called for an RTL change. The crossings and structure
checks pass on the clock-tree database, and equivalence and gate-level
simulation on the scan database. It measures:

| figure | value |
|---|---|
| zoom lanes | 6 |
| cells after synthesis | 79,073 in the synthesis log of r01; sign-off's synth_cells reads 79,063 |
| standard-cell area after synthesis | 0.523 mm2, 0.578 mm2 at scan-flop size with taps |
| core for 45% at 3:2 | 3,417.8 x 2,279.4 um |
| die | 3,438.0 x 2,301.1 um |

A later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded in runs/.

## Tools

The project needs the installed sign-off command `signoff` (its checks are the
project's sign-off), Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog
13 (12 cannot read the resampler's labelled assertion), KLayout, Python 3 with
numpy, and GNU make, with the sky130A PDK in `$PDK_ROOT` and OpenROAD-flow-scripts
in `$FLOW_HOME` (its sky130hd platform files and its DEF-to-GDS merge). Nothing
else is fetched.

## Test command

    make ci

This runs the model's self-check, `signoff run signoff/maluku_fsi.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation with its failing
case, the flow through placement with its own checks, the trunk timing,
`signoff run --early` on the placed database, and the floorplan check with its
failing case. On a clean clone with an empty HOME at commit 93bd58e it passed all
10 steps in 51 minutes, 44 of them placement on four threads while detailed
routing shared the machine (about 30 minutes alone).

## Sign-off

    make signoff

rebuilds every result from the committed files to GDS (`make final`), then runs
`signoff run signoff/maluku_fsi.toml` and the project's own checks on the final
layout: the floorplan check (utilization, keep-out, pins, macros), the clock
report (`scripts/clock_report.tcl`), the shift simulation through all 12 chains,
the four-state simulation, the idle-power ratio, and the failing case of each.
It writes `build/signoff_run.txt`. It has not yet run to the end, so no duration is given.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench, the four-state and shift testbenches |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | generated cases (do not edit; `python3 model/generate.py`) and the failing inputs of the project's checks |
| sim/ | the SRAM's simulation model |
| constraints/ | one SDC per mode (func, shift) |
| flow/ | the Tcl flow, one script per stage, driven by the Makefile |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, review table, testbench plan |
| runs/ | the table of runs, their records and the layout picture |

`build/` holds every generated file and is not committed.
