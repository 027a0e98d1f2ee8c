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

The design is **not signed off**. It has been carried through scan stitching,
clock trees, global and detailed routing with a repair on extracted
parasitics, fill and the GDS, and the whole sign-off run has been made on that
layout (runs/r12). It ends in SIGNOFF OPEN with 27 checks passed.
Timing (setup and hold at every corner in both modes), clk_core's port skew,
the RTL proof, antennas, power, IR drop, routing, LVS and the function checks
pass. Open are 41 slew pins at ss on four nets, 13 clock pins over 150 ps at
tt, and the clock report's region limits (three regions 0.013 to 0.191 ns over
3.5 ns, 0.678 ns across the regions against 0.6 ns). The final layout is the
route stage's database with fill, shown in the picture with its signal wires
(`scripts/layout_picture.tcl`). The table gives the targets and what has been
measured; [runs/README.rst](runs/README.rst) lists every run, and
[signoff/pending](signoff/pending) every open item.

| target | limit | measured | run |
|---|---|---|---|
| sweep-pair lane time (bench_bin_cycles) | at most 46,000 cycles | 45,065 | r12 |
| testbench on RTL and on the final netlist | every run passes | 17 of 17 on RTL; gatesim 24 of 24 on the final netlist | r12 |
| coverage of lines and branches | 90% | 99.47% / 98.95% | r12 |
| mutants caught (all / control) | 85% of 30 / 70% of 20 | 26 / 19 | r12 |
| four-state simulation, control outputs unknown after reset | 0 | 0 | `make four-state` |
| scan chains passing a shift | 12 of 12 | 12 of 12 on the final netlist | r12 |
| SRAM address and mask pin transition (ss) | 0.10 ns | 4 pins over after detailed routing, worst 0.241 ns (0 over after the scan stage, r05) | r12 |
| utilization (cells with taps plus macros, over core) | 45% +/- 1 | 45.67% placed; 46.59% on the final layout, fill left out | r12 |
| trunk insertion at each gate (ss) | 1.2 ns | 0.454 / 1.011 / 1.027 / 1.027 ns (front, buf, lane, trk), extracted | r12 |
| region insertion, latest sink (ss) | 3.5 ns | 3.529 / 3.691 / 3.442 / 3.513 ns (front, buf, lane, trk), extracted | r12 |
| skew across the four regions (ss) | 0.6 ns | 0.678 ns, extracted | r12 |
| clk_adc / clk_fab insertion and skew (ss) | 3.0 / 0.5 ns | 2.383 / 0.185 and 1.484 / 0.047 ns, extracted | r12 |
| setup and hold, both modes, ss, tt and ff | 0 ns | setup +0.456 ns, hold +0.087 ns (worst over corners and modes, extracted) | r12 |
| idle standard-cell power ratio | 15% | 2.55% on the final netlist, extracted at ss (1.36 mW against 53.23 mW) | r12 |
| static IR drop per rail (ss, SRAMs at 6 mW) | 3% | 0.69%, 126.5 mW in all | r12 |
| router violations, opens, shorts | 0 | 0 | r12 |
| antennas (sign-off's check) | 0 nets | 0 | r12 |
| clock pin slew at tt | 150 ps | 13 of 8,893 pins over, worst 220 ps | r12 |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | r12 |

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
layout: the floorplan check on the placed and the final layout, the clock report
(`scripts/clock_report.tcl`), the shift simulation through all 12 chains, the
four-state simulation, the idle-power ratio, and the failing case of each. It
writes `build/signoff_run.txt`.

It has not yet run end to end in one invocation. The stages of r12 were run one
at a time from the same scripts (flow at commit 6fedec8): synthesis to the scan
stage took about 65 minutes on eight threads, the clock stage 10, global route
with repair 11, and the route stage 67 minutes on twelve threads, its repair on
extracted parasitics included (flow/extract.tcl runs twice in sessions of its
own inside it). The final stage and the GDS took 1 minute and the whole
sign-off run 30 minutes on ten cores.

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
