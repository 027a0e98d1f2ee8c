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

## Releases

Release 1.2, a base for metal-only ECOs, is commit 5e67ca0, whose `make signoff`
run is r26: from a clean clone, in one invocation from an empty build folder
beside the lock, it ended in SIGNOFF PASS with 31 checks and every
own check passing, and `signoff run --release` on its results ended in SIGNOFF
PASS as well ([runs/r26_closing.rst](runs/r26_closing.rst),
[runs/r26_release_summary.txt](runs/r26_release_summary.txt)). signoff/pending is
empty. Its layout adds to release 1.1's:

- 78 spare-cell clusters, 1,160 cells with their ties (11,156 um2, 1.70% of the
  other standard-cell area), off the SRAM channels;
- 336,778 decap cells, about 14.2 nF by a gate-area estimate, 12.3 pF of it
  beside the clock cells;
- the metal-only ECO stage, `make eco-metal` ([eco/README.md](eco/README.md);
  [doc/plan.rst](doc/plan.rst), sections "Spare cells" and "Decap and fill").

The clock report passes with the least room of any release. The latest clk_core
sink ends at 3.406 ns at ss, 0.094 ns inside the 3.5 ns limit, and the
regions span 0.599 ns against 0.6 ns
([runs/r26_trunk_report.rst](runs/r26_trunk_report.rst)). More nets run beside
and across the trunk than in release 1.1, so its capacitance rose from 0.336 to
0.373 pF, and the trees carry the spare flops
([runs/r25_layout.rst](runs/r25_layout.rst)). On r25's database, which r26
repeats, the ECO stage put a spare NOR2 in place of a tie cell's output, and sign-off's frozen (no
change to base layers, pins and outline), equiv, structure, crossings, routing,
antenna, slack and lvs passed on the result. A spare buffer ahead of a flop
failed in the stage ([runs/eco_release_trial.rst](runs/eco_release_trial.rst)).

Release 1.1 is commit 5683268, whose `make signoff` run is r22
([runs/r22_closing.rst](runs/r22_closing.rst)). It closed release 1.0's one
missed target, the 3.5 ns of clk_core insertion, by driving the whole trunk from
one clkbuf_16 span (runs/r19 to r21). Release 1.0 is commit 627aaf0, whose
`make signoff` run is r17 and which missed that target in the buf and trk
regions (3.553 and 3.542 ns); r18 repeated it from a clean clone of fd44629
([runs/r18_closing.rst](runs/r18_closing.rst)).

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

These changes are not laid out yet. The views under `views/`, the picture and
the layout figures here come from layouts of the release RTL, so `make signoff`
at the head builds a new layout whose views differ from the committed ones until
they are renewed.

The first layout of the repaired RTL (r27) would have missed the clk_core
insertion limit: the placer put the 64 DROP counter flops of u_sweep_control
3.58 mm from the front gate, their branch set the clock stage's balancing target
at 3.628 ns, and the clock report on its global route database failed at 3.604
ns against 3.5 ns. The clock stage now moves a region's flops that lie more than
2.8 mm from its gate towards it, runs design repair ahead of timing repair,
stands far mids 30% of the way to their taps and balances early mids with one
delay cell each ([runs/r28_clock_stage.rst](runs/r28_clock_stage.rst),
[doc/plan.rst](doc/plan.rst), "Clock trunk"). On r27's spares database the clock
report then passes at global route, estimated: clk_core sinks at 2.914 to 3.380
ns, 0.466 ns across the regions (release 1.2 at global route: 2.896 to 3.431 ns,
0.535 ns).

The route stage of that layout (r28) converged to 0 router violations after 29
iterations and 3 hours, then stopped in its first antenna round, because odb
refuses a diode on the dont_touch trunk net. On its detailed routes the clock
report fails at ss: clk_core sinks reach 3.539 to 3.844 ns and span 0.850 ns.
The global router had taken the trunk's east half 450 um south of its row,
around congestion in the row just west of the east gates, and r27's global
route shows the same detour. The trunk reaches the east gates at 1.004 ns with
0.99 ns of slew (release 1.2: 0.757 ns, 0.65 ns). No capacity setting of the row kept
the trunk there, so the route stage now routes the clock nets alone in a
session of its own, after its first antenna round, and uses those guides in
place of the full route's on the trunk and on every clock net that the full
route took more than 50 um out of its way (63 to 66 of 1,078, among them long
trk and lane mids detoured by up to 970 um). The global route stage lists the
detours, and both stages fail when the trunk's guides leave the row. Antenna repair lifts the trunk's
dont_touch mark ([runs/r28_clock_stage.rst](runs/r28_clock_stage.rst), "The
trunk left its row"). The repaired RTL has no final layout yet: its route
stage with those guides (r29) converged to 0 router violations after 28
iterations, and on its detailed routes the trunk stays in its row (east gates
0.712 ns) and the latest clk_core sink comes at 3.402 ns, but the regions span
0.631 ns against 0.6 ns, which the route stage's ECO now trims by swapping root
chain cells ([runs/r29_layout.rst](runs/r29_layout.rst)).

## Figures

The table holds release 1.2's figures, from r26 at commit 5e67ca0 and the
release run on its results; [runs/README.rst](runs/README.rst) lists every run.

| target | limit | measured | run |
|---|---|---|---|
| sweep-pair lane time (bench_bin_cycles) | at most 46,000 cycles | 45,065 | r26 |
| testbench on RTL and on the final netlist | every run passes | 17 of 17 on RTL; gatesim 24 of 24 on the final netlist | r26 |
| coverage of lines and branches | 90% | 99.5% / 98.9% by the main bench alone | r26 release run |
| mutants caught (all / control) | 85% of 30 / 70% of 20 | 28 / 20 with the region clock bench; 26 / 19 by the main bench alone | r26, r26 release run |
| four-state simulation, control outputs unknown after reset | 0 | 0 | r26 |
| scan chains passing a shift | 12 of 12 | 12 of 12 on the final netlist | r26 |
| SRAM address and mask pin transition (ss) | 0.10 ns | 0 pins over, worst 0.086 ns on the final routes, at ss with the extracted SPEF (`scripts/check_sram_pins.tcl` of the head on r26's final layout) | r26 |
| die area (frozen outline) | 7.900 to 7.930 mm2 | 7.915 mm2 | r26 |
| utilization (cells with taps plus macros, over core) | 45% +/- 1 | 45.67% placed; 46.73% on the final layout, fill and decap left out | r26 |
| trunk insertion at each gate (ss) | 1.2 ns | 0.642 / 0.733 / 0.757 / 0.757 ns (front, buf, lane, trk), extracted | r26 |
| clk_core insertion, latest sink (ss) | 3.5 ns | 3.360 / 3.406 / 3.371 / 3.401 ns (front, buf, lane, trk), ungated flops 3.235 to 3.369 ns, extracted; 0.094 ns margin | r26 |
| skew across the four regions (ss) | 0.6 ns | 0.599 ns, extracted | r26 |
| clk_adc / clk_fab insertion and skew (ss) | 3.0 / 0.5 ns | 2.389 / 0.232 and 1.508 / 0.067 ns, extracted | r26 |
| setup and hold, both modes, ss, tt and ff | 0 ns | setup +0.386 ns, hold +0.066 ns (worst over corners and modes, extracted) | r26 |
| idle standard-cell power ratio | 15% | 2.59% on the final netlist, extracted at ss | r26 |
| static IR drop per rail (ss, SRAMs at 6 mW) | 3% | 0.696% (11.1 mV), 127.0 mW in all | r26 |
| router violations, opens, shorts | 0 | 0 | r26 |
| antennas (sign-off's check) | 0 nets | 0 | r26 |
| clock pin slew at tt | 150 ps | 121.9 ps worst (clocks check passes) | r26 |
| slew, capacitance, fanout (sign-off's electrical check) | Liberty and SDC limits | every item passes | r26 |
| DRC, LVS | clean | DRC clean, LVS clean (SRAMs as black boxes) | r26 |
| hand-off views equal to the committed ones | LEF equal, Liberty within 1% | rebuilt passes 4 of 4: the LEF and the three Liberty files that r26 built equal the committed ones (r25's) byte for byte | r26 |

The picture is r26's final layout with its signal wires
(`scripts/layout_picture.tcl`), equal byte for byte to r25's. Release 1.1's
figures (r22 at 5683268) are in [runs/r22_closing.rst](runs/r22_closing.rst),
and release 1.0's (r18 at fd44629) in [runs/r18_closing.rst](runs/r18_closing.rst).

## Known weaknesses

Of the release 1.2 layout and its ECO stage:

- The skew across the clk_core regions is 0.599 ns against 0.6 ns. The trunk's
  neighbouring met3 tracks are not kept free, so its load follows the routing
  around it (0.336 pF in r22, 0.373 pF in r25).
- The ECO stage runs only the router's first iteration. A change that takes a
  spare input off its tie net failed on a short that iteration left
  ([runs/eco_release_trial.rst](runs/eco_release_trial.rst)), so such a change,
  nearly every real one, is not yet possible in metal alone with this stage.
  The stage's drc and views were not run on the ECO layout.
- The buf clock has two spare flops, and buf channel logic is 750 um or more
  from a spare gate. The spare reach has no bar.
- A used spare flop is not scan-tested.
- The full global route overflows in 221 gcells (met2 157), 2 more than r22's,
  all inside the sweep SRAM channels and along SRAM edges. Detailed routing
  clears them.
- Release 1.2's RTL has the four defects that the head repairs.

Of the head:

- The clock stage moves the DROP counter flops 790 um away from their logic,
  which adds about 1.6 mm of data wire to each counter bit. Global route after
  repair overflows in 237 gcells (met3 61) against release 1.2's 190 (met3 16),
  the worst setup path at global route is one of those counters (-0.12 ns,
  estimated), and detailed routing converged more slowly than r26's (0
  violations after iteration 29 and 3 hours 6 minutes, against iteration 21
  and 1 hour 45 minutes). Moving the counters' next-state logic with them
  (trial T9) raised global route overflow to 314 gcells after repair, and
  keeping them nearer the front region at placement was not tried.
- On r29's detailed routes the clk_core regions span 0.631 ns against 0.6 ns,
  set by four early front sinks and a late buf tap in a channel between SRAM
  rows. The clock stage balances roots and mids on placement estimates, not
  leaves, and the routed spread is wider than the estimated one. The route
  stage's ECO swaps root chain cells while the span is over 0.55 ns; timed
  alone on the detailed routes (no routing) it reaches 0.539 ns with three
  front swaps, which leave 0.061 ns for the repair and rerouting after it. The
  global route stage still times and repairs on the full route's clock nets,
  the trunk 450 um south of the row among them, so its estimates for the east
  regions are pessimistic until the route stage extracts the real wires.
- The gate-level fabric-reset case lets a flop in its setup window settle to a
  value its input held there, within its own clock-to-Q delay. A late
  resolution that eats into the next stage's time is not modeled. The window is
  applied only around the torn edge, and only the request toggle's clock is
  skewed against the other clk_fab flops. An offset whose window cases exceed 8
  flops or 16 runs fails as untried (the repaired RTL needs at most 4 runs).
- An AHB master that clears HWDATA when HRESETn asserts would still give a mixed
  write, because the held data take HWDATA at the launch edge.
- The testbench's bound of 200 us for the lanes to go on after a stall is its
  own choice, since the specification sets none. The reference model's lane
  timing is for 6 lanes.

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
passed its 13 steps in 27 minutes on seven cores beside r26's flow. The
fabric-reset case's wider sweeps take about two minutes, and its failing case
about three, on one core each, so both run beside the function checks. At
20f9d0f `.ci/run` on a clean clone with an empty HOME passed its 13 steps in 32
minutes on three cores beside r28's route stage. At 9022ad8 it passed its 13
steps in 22 minutes on six cores beside r30's placement stage.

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

It last ran whole in runs/r26, from a clean clone of commit 5e67ca0 in one
invocation from an empty build folder, in a folder beside the lock so that the
lock was compared. Synthesis to GDS took 352 minutes on eight threads (routing
on twelve, 220 minutes of it in the route stage), the views 11 minutes, and the
sign-off command and the own checks 77 minutes side by side, 7.4 hours in all on
15 cores shared with other work ([runs/r26_signoff_run.txt](runs/r26_signoff_run.txt)).
r22 took 4.7 hours. At these pinned thread counts the flow repeats exactly:
r18's databases, netlist, views and picture equal r17's byte for byte, r22's
views and picture equal r21's, and r26's equal r25's.
Detailed routing is a stage of its own (`make droute`, `flow/droute.tcl`),
ahead of the route stage's antenna rounds, repair and ECO, which read its
database back from disk; the route stage ran last as one session (r29). In
r30 the split route stage stopped in its first antenna round on DRT-1231 (a
pin without access point), after 515 diodes
([runs/r30_rebuild.rst](runs/r30_rebuild.rst)), so it has not yet run through.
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
| scripts/ | the project's own checks, two measurement probes of the clock stage (`probe_haul.tcl`, `probe_mid_menu.tcl`) and one of the trunk's global route (`probe_trunk_row.tcl`) |
| signoff/ | the sign-off configurations (the block, and a metal-only ECO with its `[frozen]` check), locked limits and open items |
| eco/ | metal-only ECO change lists and their format |
| doc/ | specification, interface, integration notes, review table, testbench plan |
| views/ | the LEF abstract and the Liberty models at ss, tt and ff, written by `make views` |
| runs/ | the table of runs, their records and the layout picture |

`build/` holds every generated file and is not committed.
