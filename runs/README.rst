maluku-fsi runs
===============

Every run of the flow that decided something is listed here, failed ones too.
Slack is setup slack of clk_core at ss (ss_100C_1v60) with 5% derates, 0.40 ns of
uncertainty and scan flops in, from placement-estimated parasitics and ideal
clocks. Area is standard-cell area from synthesis, without the SRAMs
(2.845 mm2). The pictures are written by ``flow/place.tcl``, ``flow/cts.tcl`` and
``scripts/layout_picture.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells / area
   * - :doc:`r01_trial_netlist`
     - 8968162
     - global placement
     - +2.22
     - 0
     - not timed
     - not routed
     - not routed
     - 79,073 / 0.523 mm2
   * - :doc:`r02_placement`
     - e1f5cc7
     - global and detailed placement, trunk
     - +0.53
     - 0
     - not timed
     - not routed
     - not routed
     - 79,073 / 0.523 mm2

   * - :doc:`r05_scan`
     - 3356585
     - scan chains, design repair
     - 
     - 
     - not timed
     - not routed
     - not routed
     - 12 chains, 0 SRAM pins over 0.10 ns
   * - :doc:`r06_clock_trees`
     - 3356585
     - clock trees, balancing, timing repair
     - +0.21
     - 0
     - +0.05 (ff)
     - not routed
     - not routed
     - 4.3 ns mean insertion
   * - :doc:`r07_route`
     - 93bd58e
     - global route with repair, antennas, detailed route (fill and final not run)
     - +0.05 at global route
     - 0
     - +0.02 (ff)
     - 269
     - 0 router violations after 33 iterations
     - 
   * - :doc:`r08_signoff_partial`
     - 3356585, 93bd58e
     - sign-off checks on earlier stages and the detailed-route database
     - +0.423 extracted
     - 0
     - +0.020 (ff)
     - 
     - 0 router violations, 94 antenna nets
     - 75,321 logic cells
   * - :doc:`r09_eco_and_signoff`
     - 0d7cffb
     - ECO route not finished; final layout from the route stage with fill, GDS, whole sign-off run
     - +0.423 extracted
     - 0
     - +0.020 (ff)
     - 
     - 0 router violations, DRC clean, LVS clean, 94 antenna nets
     - 154,287 cells with taps, 0.781 mm2
   * - :doc:`r10_clock_tree_trial`
     - b00b42e (branch cts-trial)
     - clock trees only, own region trees
     - +0.36
     - 0
     - +0.053 (ff)
     - not routed
     - not routed
     - 3.42 to 3.50 ns region insertion
   * - :doc:`r11_rebuild`
     - 84d7dc6
     - synthesis with RTL register names to GDS, repairs before routing, antenna rounds, whole sign-off run
     - +0.412 extracted
     - 0
     - -0.015 (ff)
     - 379 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - 79,160 cells after synthesis
   * - :doc:`r12_region_trees`
     - 6fedec8
     - own region trees, repair on extracted parasitics in the route stage, GDS, whole sign-off run
     - +0.47 extracted, before the repair
     - 0
     - +0.09 before the repair; slack passes in sign-off
     - 220 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.44 to 3.69 ns, 0.678 ns across
   * - :doc:`r13_route_eco`
     - 8153d00
     - ECO at the end of the route stage, ``make signoff`` from a clean clone, GDS, whole sign-off run
     - +0.453 extracted (sign-off)
     - 0
     - +0.081 (sign-off)
     - 220 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.44 to 3.57 ns, 0.554 ns across
   * - :doc:`r14_eco_buffers`
     - e8310cf
     - route stage with the changed ECO, final stage, GDS; whole sign-off run in the working checkout: SIGNOFF PASS
     - +0.456 extracted (sign-off)
     - 0
     - +0.053 (sign-off)
     - 220 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.48 to 3.66 ns, 0.576 ns across
   * - :doc:`r15_release`
     - d730edf
     - ECO keeps the fastest cell among near-equal swaps; ``make signoff`` from a clean clone: SIGNOFF PASS
     - +0.456 extracted (sign-off)
     - 0
     - +0.082 (sign-off)
     - 220 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.44 to 3.55 ns, 0.524 ns across
   * - :doc:`r16_clock_structure`
     - 923c105 with the trial changes
     - clock stage to balancing, three region-tree trials
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - estimates: regions up to 3.63 to 3.67 ns, 0.415 to 0.445 ns across; r15 trees kept
   * - :doc:`r17_release`
     - 627aaf0 (views ef5725e)
     - release 1.0: ``make signoff`` from a clean clone in one invocation: SIGNOFF FAIL (rebuilt, record); ``--release``: SIGNOFF FAIL (record only), then SIGNOFF PASS at cb03fe3 once recorded
     - +0.461 extracted (sign-off)
     - 0
     - +0.082 (sign-off)
     - 220 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.45 to 3.55 ns, 0.517 ns across
   * - :doc:`r18_closing`
     - fd44629
     - ``make signoff`` from a clean clone in one invocation: SIGNOFF PASS; ``--release``: SIGNOFF PASS; every database and view equal to r17's
     - +0.461 extracted (sign-off)
     - 0
     - +0.082 (sign-off)
     - 220 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.45 to 3.55 ns, 0.517 ns across
   * - :doc:`r19_clock_trials`
     - 676f6fd (trial scripts before commit)
     - clock stage from r18's placement, three trials of trunk span and balancing
     - +0.620 (clock stage)
     - 0
     - +0.051 (clock stage)
     - not routed
     - not routed
     - estimates: regions 3.36 to 3.41 ns, 0.520 ns across with one trunk span (T6), against 3.58 to 3.67 ns for r18's scripts
   * - :doc:`r20_build`
     - 305270e (route stage stopped at 676f6fd and f781bd0)
     - release 1.1 layout, ``make signoff`` in a clean clone from r18's placement: SIGNOFF FAIL (electrical, rebuilt, record); clock report passes
     - +0.474 extracted (sign-off)
     - 0
     - +0.046 (sign-off)
     - 219 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.30 to 3.34 ns, 0.519 ns across, ungated flops up to 3.206 ns
   * - :doc:`r21_route_again`
     - 1e2d599
     - route and final stages again from r20's global routes with the ECO's 0.70 ns slew target; views committed
     - +0.466 extracted (``--record`` run at 76130c1)
     - 0
     - +0.046 (``--record`` run)
     - 219 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets (``--record`` run)
     - regions 3.30 to 3.34 ns, 0.519 ns across (own clock report)
   * - :doc:`r22_closing`
     - 5683268
     - release 1.1: ``make signoff`` from a clean clone in one invocation from an empty build folder: SIGNOFF PASS, every own check passing; ``--release``: SIGNOFF PASS; views and picture equal to r21's
     - +0.466 extracted (sign-off)
     - 0
     - +0.046 (sign-off)
     - 219 before repair
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.30 to 3.34 ns, 0.519 ns across, ungated flops up to 3.206 ns; latest sink 3.338 ns, 0.162 ns inside 3.5 ns
   * - :doc:`r23_spares_trial`
     - 54f721b
     - spares stage (78 clusters) and clock decap from r22's scan database; stopped in the route stage's ECO round
     - +0.41 extracted, before the route stage's repair
     - 0
     - +0.06 before the ECO (-0.23 before repair)
     - 237 before repair (met2 138), 151 after
     - 0 router violations after detailed routing; not signed off
     - clk_core sinks up to 3.903 ns (buf) before the ECO: the trunk ran 830 um on met1
   * - :doc:`r24_spares_trial`
     - 35c82a8
     - final: spares with the surrounding registers' clock and the trunk row kept, from r22's scan database; clock report fails
     - +0.45 (route stage's extraction)
     - 0
     - +0.09 (route stage's extraction)
     - 231 before repair (met2 158), 199 after
     - 0 router violations; not signed off
     - front, lane, trk 3.25 to 3.30 ns, buf 3.681 ns (spare flops' haul), 0.933 ns across; trunk on met3, gates 0.595 to 0.691 ns
   * - :doc:`eco_development`
     - 9179410
     - metal-only ECO stage on a development copy of r22 with five spare cells: two one-gate changes, each signed off on frozen, equiv, structure, routing, antenna and slack
     - +0.466 extracted (sign-off, as r22)
     - 0
     - +0.046 (sign-off)
     - not global-routed (incremental route of 2 and 3 nets)
     - 0 router violations; drc and lvs not run
     - clock untouched
   * - :doc:`r25_layout`
     - 88e8adf (views committed after it)
     - release 1.2 layout: spare flops beside a register of their clock, from r22's scan database; sign-off on its results: 30 checks pass, record fails (excepted endpoints 8,024 against 8,076) and is renewed by a ``--only exceptions --record`` run; every own check passes (the spare fault cases on the current Makefile's text)
     - +0.386 extracted (sign-off)
     - 0
     - +0.066 (sign-off)
     - 221 before repair (met2 157), 190 after
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - regions 3.36 to 3.41 ns, 0.599 ns across, ungated flops up to 3.369 ns; latest sink 3.406 ns, 0.094 ns inside 3.5 ns
   * - :doc:`r26_closing`
     - 5e67ca0
     - release 1.2: ``make signoff`` from a clean clone in one invocation, SIGNOFF PASS with 31 checks and every own check; ``--release`` on its results passes 31; views and picture equal r25's
     - +0.386 extracted (sign-off)
     - 0
     - +0.066 (sign-off)
     - 221 before repair (met2 157), 190 after
     - 0 router violations, DRC clean, LVS clean, 0 antenna nets
     - latest sink 3.406 ns, 0.094 ns inside 3.5 ns, 0.599 ns across the regions
   * - :doc:`rtl_repairs` (r27)
     - 99b9164
     - global route of the repaired RTL, on three cores beside r26; its route stage was started later and stopped, since the clock report on its global route database failed (clk_core sinks to 3.604 ns against 3.5, :doc:`r28_clock_stage`)
     - +0.02 (global route, estimated)
     - 0
     - repaired at global route
     - 248 before repair (met2 160, met3 71), 200 after
     - not routed
     - 79,819 cells after synthesis
   * - :doc:`r28_clock_stage` (r28)
     - 55f1457
     - clock stage trials T1 to T9 on r27's spares database; T8's global route; route stage from it at b2c2efe: detailed routing converged to 0 violations after iteration 29 (3 h 6 min), then the first antenna round stopped on a diode for the dont_touch trunk net (ODB-0373); the clock report on the detailed routes failed, since the trunk's east half ran 450 um south of its row; two router iterations on the trunk's own guides kept it in its row (gates 0.617 to 0.716 ns) but the regions spanned 0.678 ns
     - -0.12 (global route, estimated)
     - -0.12
     - repaired at global route
     - 309 before repair (met3 133), 237 after (met3 61)
     - 0 router violations on the detailed routes; stage stopped before antenna repair
     - clk_core sinks 2.914 to 3.380 ns at global route (placement estimate); 3.539 to 3.844 ns on the detailed routes (extracted), 0.850 ns across the regions, failed
   * - :doc:`r29_layout` (r29)
     - db6712f, ECO of d6a5df6
     - route stage of the repaired RTL on T8's global route, with the clock nets' own guides put in place after the first antenna round (63 of 1,078 nets, trunk within 5.5 um of its row); detailed routing converged to 0 violations after iteration 28 (2 h 58 min); stopped in the first antenna round after it (2,527 router violations left at its seventh iteration), about 4 hours in
     - -0.12 (global route, estimated)
     - -0.12
     - repaired at global route
     - 309 before repair (met3 133), 237 after (met3 61)
     - 0 router violations on the detailed routes
     - clk_core sinks 2.771 to 3.402 ns on the detailed routes (extracted), 0.631 ns across the regions, failed on the span; 0.539 ns with the ECO's span swaps (timing only)
   * - :doc:`r30_rebuild` (r30)
     - 9022ad8
     - the repaired RTL from an empty build folder; global route bit-identical to r29's; detailed routing as its own stage converged to 0 violations after iteration 28 as in r29 (3 h 16 min); the route stage, reading it back, inserted 515 diodes and stopped on DRT-1231 in its first antenna round
     - -0.12 (global route, estimated)
     - -0.12
     - repaired at global route
     - 309 before repair (met3 133), 237 after (met3 61)
     - 0 router violations on the detailed routes, 124 antenna nets
     - not reported
   * - :doc:`eco_release_trial`
     - 88e8adf, change lists on branch eco-trial-1.2
     - metal-only ECO stage on r25's final database: a spare buffer ahead of a flop stopped on a short that the router's first iteration left; a spare NOR2 in place of the core reset synchronizer's tie passed frozen (0 changes), equiv, structure, crossings, routing, antenna, slack and lvs; the missing, used and distant stops each seen
     - +0.386 extracted (sign-off, as r25)
     - 0
     - +0.066 (sign-off)
     - not global-routed (incremental route of 2 nets)
     - 0 router violations, LVS clean; drc not run
     - clock untouched

From r06 on, slack is with propagated clocks, and r07 gives it at global route
before extraction. r01 used the LEF's wire RC at every corner, which was optimistic. r02 and later
use the extraction rules. :doc:`r04_trunk` times the trunk on the r02 database.

Function checks of the RTL, from ``signoff run signoff/maluku_fsi.toml --only
lock,design,bench,coverage,mutants`` at commit 05fb5ec:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 7.7 s of simulation, ``bench_bin_cycles`` 45,065
   * - coverage
     - lines and branches over 90%
   * - mutants
     - 26 of 30 over all modules, 19 of 20 in control logic

The remaining survivors are listed with their reasons in :doc:`r03_mutants`.
:doc:`rtl_repairs` gives the same checks on the RTL repaired after release 1.2
(17 of 17 runs, 99.5% / 99.2%, mutants 86.7% / 95.0%), the cases that fail on
release 1.2's RTL and the gate-level fabric-reset case.

RTL freeze
----------

The RTL was frozen at commit 05fb5ec, with six zoom lanes, 79,073 cells and
0.523 mm2 of standard cells after synthesis (0.578 mm2 at scan-flop size with
taps), and releases 1.0 to 1.2 are built from it. The outline was fixed from the
measured cell area at 45% utilization and 3:2: a core of 3,419.18 x 2,279.36 um
and a die of 3,439.42 x 2,301.12 um, which ``flow/floorplan.tcl`` holds as
constants. The repairs of :doc:`rtl_repairs`, each with a failing test, changed
``rtl/`` after release 1.2 and are not yet laid out.
