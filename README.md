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

The sign-off command passes: `make signoff` rebuilt the block from a clean
clone at commit d730edf (runs/r15) and `signoff run signoff/maluku_fsi.toml`
ended in SIGNOFF PASS with 29 checks passed (timing in both modes at every
corner, clock slew, electrical, the RTL proof, antennas, power, IR drop,
routing, DRC, LVS and the function checks; the lock check had no lock folder in
that clone). The block is not handed off: the project's own clock report
misses its region insertion limit in two regions (buf 3.549 and trk 3.540 ns
against 3.5 ns), which stays open in [signoff/pending](signoff/pending). The
picture is the r15 layout with its signal wires (`scripts/layout_picture.tcl`).
The table gives the targets and what has been measured, and the run that
measured it; [runs/README.rst](runs/README.rst) lists every run.

| target | limit | measured | run |
|---|---|---|---|
| sweep-pair lane time (bench_bin_cycles) | at most 46,000 cycles | 45,065 | r15 |
| testbench on RTL and on the final netlist | every run passes | 17 of 17 on RTL; gatesim 24 of 24 on the final netlist | r15 |
| coverage of lines and branches | 90% | 99.47% / 98.95% | r15 |
| mutants caught (all / control) | 85% of 30 / 70% of 20 | 26 / 19 | r15 |
| four-state simulation, control outputs unknown after reset | 0 | 0 | `make four-state` |
| scan chains passing a shift | 12 of 12 | 12 of 12 on the final netlist | r15 |
| SRAM address and mask pin transition (ss) | 0.10 ns | 0 pins over on the final layout (r12: 4, worst 0.241 ns) | r13 |
| utilization (cells with taps plus macros, over core) | 45% +/- 1 | 45.67% placed (r13); 46.59% on the final layout, fill left out | r15 |
| trunk insertion at each gate (ss) | 1.2 ns | 0.454 / 1.013 / 1.028 / 1.028 ns (front, buf, lane, trk), extracted | r15 |
| region insertion, latest sink (ss) | 3.5 ns | 3.499 / 3.549 / 3.444 / 3.540 ns (front, buf, lane, trk), extracted; buf and trk over, open | r15 |
| skew across the four regions (ss) | 0.6 ns | 0.524 ns, extracted | r15 |
| clk_adc / clk_fab insertion and skew (ss) | 3.0 / 0.5 ns | 2.383 / 0.185 and 1.484 / 0.047 ns, extracted | r15 |
| setup and hold, both modes, ss, tt and ff | 0 ns | setup +0.456 ns, hold +0.082 ns (worst over corners and modes, extracted) | r15 |
| idle standard-cell power ratio | 15% | 2.55% on the final netlist, extracted at ss | r15 |
| static IR drop per rail (ss, SRAMs at 6 mW) | 3% | 0.69% (11.1 mV), 126.5 mW in all | r15 |
| router violations, opens, shorts | 0 | 0 | r15 |
| antennas (sign-off's check) | 0 nets | 0 | r15 |
| clock pin slew at tt | 150 ps | 0 pins over (clocks check passes) | r15 |
| slew, capacitance, fanout (sign-off's electrical check) | Liberty and SDC limits | every item passes (r13: 45 slew pins over at ss) | r15 |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | r15 |

## RTL freeze

The RTL is frozen at commit 05fb5ec, the last change to `rtl/` and `design.json`.
No report since has called for an RTL change. The crossings and structure
checks pass on the clock-tree database, and equivalence and gate-level
simulation on the scan database. It measures:

| figure | value |
|---|---|
| zoom lanes | 6 |
| cells after synthesis | 79,073 in the synthesis log of r01; 79,160 since r11, where register arrays are mapped to flops before the memory passes |
| standard-cell area after synthesis | 0.523 mm2, 0.578 mm2 at scan-flop size with taps |
| core, frozen at 45% and 3:2 | 3,419.18 x 2,279.36 um (`flow/floorplan.tcl`, derived in doc/plan.rst) |
| die | 3,439.42 x 2,301.12 um, 7.915 mm2 |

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
lock,design,bench,coverage,mutants`, the four-state simulation and the region
clock bench's failing cases, the flow through global placement (`make gpl`, a
global placement without the place stage's timing-driven rounds and repair),
the floorplan check with its chain settings on that database and its failing
cases, and `signoff run --early` on it. Placement with repair, the trunk timing
and the later stages are left to `make signoff`. On a clean clone with an empty HOME at commit 9b1471e it passed all
10 steps in 11 minutes: 4 for the sign-off function checks, 4 for synthesis,
floorplan and global placement on eight threads, 2 for the early sign-off run
and under a minute for the rest.

## Sign-off

    make signoff

rebuilds every result from the committed files to GDS (`make final`) and the
hand-off views (`make views`), then runs
`signoff run signoff/maluku_fsi.toml` and the project's own checks on the final
layout: the floorplan check on the placed and the final layout, the clock report
(`scripts/clock_report.tcl`), the shift simulation through all 12 chains, the
four-state simulation, the idle-power ratio, and the failing case of each. It
writes `build/signoff_run.txt`.

It last ran from a clean clone in runs/r15, in three invocations of make in one
folder. `make scan` and `make groute`, started at commit 8f5c90e, built synthesis to
scan stitching in 42 minutes and the clock stage and global routing in 24, on
eight threads. `make signoff`, at commit d730edf (which changes only the
route stage's ECO and the records), found those stages current and took 148
minutes: the route stage with its repair and ECO, the final stage and the GDS
98 minutes with routing on twelve threads, the sign-off command 29 minutes on
eight cores, and the own checks 21 minutes. So the whole rebuild took about
3.6 hours on 15 cores. Its log is
[runs/r15_signoff_run.txt](runs/r15_signoff_run.txt). The route stage
extracts its own database three times, each time in two sessions of
`flow/extract.tcl`, because extraction rewrites the wires that it measures.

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
| views/ | the LEF abstract and the Liberty models at ss, tt and ff, written by `make views` |
| runs/ | the table of runs, their records and the layout picture |

`build/` holds every generated file and is not committed.
