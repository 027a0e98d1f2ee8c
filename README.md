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

Release 1.1 is commit 5683268, whose `make signoff` run is r22: from a clean
clone, in one invocation from an empty build folder, it ended in SIGNOFF PASS
with 31 checks and every own check passing, and `signoff run --release` on its
results ended in SIGNOFF PASS with 31 checks as well ([runs/r22_closing.rst](runs/r22_closing.rst),
[runs/r22_release_summary.txt](runs/r22_release_summary.txt)). Every target of
the specification is met. The clock report passes: every clk_core sink, the 21
ungated clock_control flops included, ends at or below 3.338 ns at ss, 0.162 ns
inside the 3.5 ns limit (3.179 ns without the SDC's 5% late derate), with 0.519
ns across the regions and the gates at 0.597 to 0.716 ns
([runs/r22_trunk_report.rst](runs/r22_trunk_report.rst)). signoff/pending is
empty.

Release 1.2, a base for metal-only ECOs, is built and not yet released. Its
layout, r25, adds 78 spare-cell clusters (1,160 cells with their ties, 11,156
um2, 1.70% of the other standard-cell area) off the SRAM channels, 336,778 decap
cells (about 14.2 nF by a gate-area estimate, 12.3 pF of it beside the clock
cells), and a metal-only ECO stage (`make eco-metal`, [eco/README.md](eco/README.md);
[doc/plan.rst](doc/plan.rst), sections "Spare cells" and "Decap and fill").
On r25's results, sign-off passed 30 checks and failed only record, whose
excepted endpoints moved from 8,076 to 8,024 (antenna diode pins, no register),
and `--only exceptions --record` renewed that figure in runs/signoff.csv;
every own check passed. The views under `views/` are r25's
([runs/r25_layout.rst](runs/r25_layout.rst)). The clock
report passes with the least room of any release: the latest clk_core sink
ends at 3.406 ns, 0.094 ns inside the 3.5 ns limit, and the regions span 0.599
ns against 0.6 ns. Buf, lane and trk end about 0.07 ns later than in r22: more
nets run beside and across the trunk, whose capacitance rose from 0.336 to
0.373 pF, which brings the gates' clock 0.03 to 0.05 ns later, and the trees
carry the spare flops. The closing `make signoff` from a clean clone and the `--release`
run have not been made, so release 1.1 is the release until they pass. On r25's
database the ECO stage put a spare NOR2 in place of a tie cell's output, and
sign-off's frozen (0 changes to base layers, pins and outline), equiv,
structure, crossings, routing, antenna, slack and lvs passed on the result; a
spare buffer ahead of a flop failed in the stage
([runs/eco_release_trial.rst](runs/eco_release_trial.rst)). The two earlier
layouts missed the clock through the spare flops' clock (r23 at 3.903 ns, r24
at 3.707 ns; [runs/r23_spares_trial.rst](runs/r23_spares_trial.rst),
[runs/r24_spares_trial.rst](runs/r24_spares_trial.rst)).

## After release 1.2

The head repairs four defects of the release RTL and makes the SRAM pin bar fail
when missed ([runs/rtl_repairs.rst](runs/rtl_repairs.rst)):

- The lanes no longer stop for good when a result stall lets a pair end while a
  new pair refills its set (`test=result_stall`, at 6 and 8 lanes).
- A transfer waiting for the core side when `rst_core_n` falls ends with ERROR,
  never OKAY without an access (`test=reset_core_wait`). The acknowledge now
  crosses through three flops, so every AHB access takes one clk_fab cycle more.
- `res_valid` is low from the third clk_fab edge after `rst_core_n` falls
  (`test=reset_core_valid`).
- `rst_fab_n` asserted inside an edge's setup window can no longer tear the
  bridge's launch or the result FIFO's read pointer (`make fab-reset-gate`, a
  gate-level case). `res_valid` is now low from the second clk_fab edge after
  `rst_fab_n` falls, and a result that leaves at the first is delivered.
- `scripts/check_sram_pins.tcl` fails any SRAM address or mask pin over 0.10 ns
  at ss on the scan, final and ECO databases.

These changes are not laid out. The views under `views/`, the picture and the
layout figures here come from layouts of the release RTL, so `make signoff` at
the head builds a new layout whose views differ from the committed ones until
they are renewed.

Release 1.1 closed release 1.0's one missed target at its cause. Balancing had
put a delay cell on the latest branch of every region, and the trunk's two
stages cost 1.03 ns to the east gates. One clkbuf_16 span now drives the whole
trunk, and each branch's chain fills its room below the slowest tree without
passing it (runs/r19, [doc/plan.rst](doc/plan.rst), section "Insertion budget").
The route stage's ECO mends signal nets from 0.70 ns (runs/r20, runs/r21). The
RTL is the same as release 1.0's.

Release 1.0 is commit 627aaf0, whose `make signoff` run is r17. It missed one
target, the clock report's 3.5 ns of clk_core insertion, in the buf and trk
regions (3.553 and 3.542 ns). r18 repeated it byte for byte from a clean clone of
fd44629 and ended in SIGNOFF PASS with 31 checks, and `signoff run --release` on
its results passed as well ([runs/r18_release_summary.txt](runs/r18_release_summary.txt)).

The picture is the final layout of r22 with its signal wires
(`scripts/layout_picture.tcl`); it is equal byte for byte to r21's.

The table holds release 1.1's figures, from r22 at commit 5683268 and the
release run on its results; [runs/README.rst](runs/README.rst) lists every run.

| target | limit | measured | run |
|---|---|---|---|
| sweep-pair lane time (bench_bin_cycles) | at most 46,000 cycles | 45,065 | r22 |
| testbench on RTL and on the final netlist | every run passes | 17 of 17 on RTL; gatesim 24 of 24 on the final netlist | r22 |
| coverage of lines and branches | 90% | 99.5% / 98.9% by the main bench alone | r22 release run |
| mutants caught (all / control) | 85% of 30 / 70% of 20 | 28 / 20 with the region clock bench; 26 / 19 by the main bench alone | r22, r22 release run |
| four-state simulation, control outputs unknown after reset | 0 | 0 | r22 |
| scan chains passing a shift | 12 of 12 | 12 of 12 on the final netlist | r22 |
| SRAM address and mask pin transition (ss) | 0.10 ns | 0 pins over, worst 0.087 ns on the final routes (`build/flow/route/sram_pins.txt`) | r22 |
| die area (frozen outline) | 7.900 to 7.930 mm2 | 7.915 mm2 | r22 |
| utilization (cells with taps plus macros, over core) | 45% +/- 1 | 45.67% placed; 46.58% on the final layout, fill left out | r22 |
| trunk insertion at each gate (ss) | 1.2 ns | 0.597 / 0.702 / 0.716 / 0.716 ns (front, buf, lane, trk), extracted | r22 |
| clk_core insertion, latest sink (ss) | 3.5 ns | 3.338 / 3.332 / 3.299 / 3.333 ns (front, buf, lane, trk), ungated flops 3.206 ns, extracted; 0.162 ns margin | r22 |
| skew across the four regions (ss) | 0.6 ns | 0.519 ns, extracted | r22 |
| clk_adc / clk_fab insertion and skew (ss) | 3.0 / 0.5 ns | 2.388 / 0.181 and 1.481 / 0.047 ns, extracted | r22 |
| setup and hold, both modes, ss, tt and ff | 0 ns | setup +0.466 ns, hold +0.046 ns (worst over corners and modes, extracted) | r22 |
| idle standard-cell power ratio | 15% | 2.56% on the final netlist, extracted at ss | r22 |
| static IR drop per rail (ss, SRAMs at 6 mW) | 3% | 0.694% (11.1 mV), 126.5 mW in all | r22 |
| router violations, opens, shorts | 0 | 0 | r22 |
| antennas (sign-off's check) | 0 nets | 0 | r22 |
| clock pin slew at tt | 150 ps | 120.6 ps worst (clocks check passes) | r22 |
| slew, capacitance, fanout (sign-off's electrical check) | Liberty and SDC limits | every item passes | r22 |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | r22 |
| hand-off views equal to the committed ones | LEF equal, Liberty within 1% | rebuilt passes 4 of 4: the LEF and the three Liberty files that r22 built equal the committed ones byte for byte | r22 |

Release 1.0's figures (r18 at fd44629) are in [runs/r18_closing.rst](runs/r18_closing.rst).
r25's figures, the layout meant for release 1.2, are in
[runs/r25_layout.rst](runs/r25_layout.rst). Where they differ from the table:
clk_core latest sinks 3.360 / 3.406 / 3.371 / 3.401 ns with 0.094 ns of margin,
0.599 ns across the regions, gates at 0.642 / 0.733 / 0.757 / 0.757 ns, setup
+0.386 ns and hold +0.066 ns, 127.0 mW, an idle ratio of 2.59%, 0.696% of IR
drop, 46.73% utilization on the final layout with fill and decap left out, and
clock pin slew 121.9 ps at tt.

Known weaknesses of the release 1.2 layout and its ECO stage:

- The skew across the clk_core regions is 0.599 ns against 0.6 ns. The trunk's
  neighbouring met3 tracks are not kept free, so its load follows the routing
  around it (0.336 pF in r22, 0.373 pF in r25).
- The ECO stage runs only the router's first iteration. On r25 a change that
  takes a spare input off its tie net failed on a short that iteration left
  ([runs/eco_release_trial.rst](runs/eco_release_trial.rst)), so such a change,
  nearly every real one, is not yet possible in metal alone with this stage.
- The buf clock has two spare flops, and buf channel logic is 750 um or more
  from a spare gate; the spare reach has no bar.
- A used spare flop is not scan-tested.
- The full global route overflows in 221 gcells (met2 157), against r22's 219
  (met2 151): 2 more, all inside the sweep SRAM channels and along SRAM edges,
  where no spare or decap cell lies. The aim of no growth is missed by those 2;
  detailed routing clears them, as in every release.

## RTL freeze

Releases 1.0 to 1.2 are built from the RTL frozen at commit 05fb5ec. The repairs
after release 1.2 changed `rtl/`, each for a failing test
([runs/rtl_repairs.rst](runs/rtl_repairs.rst)), and are not yet laid out. The
RTL measures:

| figure | value |
|---|---|
| zoom lanes | 6 |
| cells after synthesis | 79,073 in the synthesis log of r01; 79,160 from r11 to r26, where register arrays are mapped to flops before the memory passes; 79,819 at the head (CI run at ccfffe8) |
| standard-cell area after synthesis | 0.523 mm2, 0.578 mm2 at scan-flop size with taps (05fb5ec) |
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
cases, the gate-level fabric-reset case and its failing case, and `signoff run
--early` on it. Placement with repair, the trunk timing
and the later stages are left to `make signoff`. CI on a clean checkout with an
empty HOME passed at c9b94fa in 690 s (11.5 minutes), within the statement's
aim of 20 minutes. At 9b1471e, on a clean clone here with an empty HOME, the 10
steps took 11 minutes: 4 for the sign-off function checks, 4 for synthesis,
floorplan and global placement on eight threads, 2 for the early sign-off run
and under a minute for the rest. At 5683268 `.ci/run` on a clean clone with an
empty HOME passed its 11 steps in 13 minutes, beside the first minutes of r22's
flow. At ccfffe8, with the repairs and the fabric-reset gate case and its
failing case as two more steps, `.ci/run` on a clean clone with an empty HOME
passed its 13 steps in 27 minutes on seven cores beside r26's flow.

## Sign-off

    make signoff

rebuilds every result from the committed files to GDS (`make final`) and the
hand-off views (`make views`), then runs `signoff run signoff/maluku_fsi.toml`
beside the project's own checks on the final layout: the floorplan check with
the scan chains on the placed and the final layout, the clock report at ss and
ff (`scripts/clock_report.tcl`), the shift simulation through all 12 chains, the
four-state simulation, the gate-level fabric-reset case, the idle-power ratio,
the trunk report (`scripts/trunk_report.py`), the SRAM pin check
(`scripts/check_sram_pins.tcl`, 0.10 ns at ss on the scan stage's and the final
database), the views' generators and the failing case of each. It writes
`build/signoff_run.txt`. The fabric-reset case and the SRAM pin check joined
after r26, which ran without them.

It last ran whole in runs/r22, from a clean clone of commit 5683268 in one
invocation from an empty build folder, in a folder beside the lock so that the
lock was compared. Synthesis to GDS took 234 minutes on eight threads (routing
on twelve), the views 6 minutes, and the sign-off command and the own checks 39
minutes side by side, 4.7 hours in all on 15 cores. Its log is
[runs/r22_signoff_run.txt](runs/r22_signoff_run.txt). At these pinned thread
counts the flow repeats exactly: r18's databases, netlist, views and picture
equal r17's byte for byte, and r22's views and picture equal r21's.
With the decap fill of release 1.2 the sign-off command took 52 minutes on
r25's results, drc 52 of them and lvs 27 ([runs/r25_layout.rst](runs/r25_layout.rst)),
so `make signoff` takes about 5.2 hours.
The route stage extracts its own database three times, each time in two
sessions of `flow/extract.tcl`, because extraction rewrites the wires that it
measures.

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
| signoff/ | the sign-off configurations (the block, and a metal-only ECO with its `[frozen]` check), locked limits and open items |
| eco/ | metal-only ECO change lists and their format |
| doc/ | specification, interface, integration notes, review table, testbench plan |
| views/ | the LEF abstract and the Liberty models at ss, tt and ff, written by `make views` |
| runs/ | the table of runs, their records and the layout picture |

`build/` holds every generated file and is not committed.
