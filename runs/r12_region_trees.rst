r12: own region trees, repair on extracted parasitics inside the route stage
==========================================================================

r11 left three sign-off checks open (slack, clocks, electrical), and its clock
report missed every region limit. Two causes lay in the flow: the clock stage's
trees (tree builder, per-pin buffers, six to eight levels below each gate, then
repeaters cut into slow leaves at global route), and the lack of any repair
after detailed routing, since an ECO on a routed database read back from disk
did not converge. This run rebuilds the layout from synthesis (commit 6fedec8
for the flow; the RTL is unchanged) with the changes below.

Clock stage
-----------

The trees of the r10 trial were kept on a branch that did not survive, so the
clock stage was written again from that record (``flow/region_trees.tcl``,
sourced by ``flow/cts.tcl``):

* Each region net gets a clkbuf_16 stem beside its gate, clkbuf_16 roots beside
  the stem, two clkinv_16 levels (mids and taps) and clkbuf_16 leaves. Groups
  are halved along their longer side until a leaf has at most 24 sinks and
  0.08 pF, a tap 8 leaves and 0.15 pF, a mid 6 taps and 0.28 pF and a root
  4 mids and 0.32 pF, on the same met3 wire capacitance as the placement
  estimate (0.203 fF/um). A mid more than 500 um from its root stands 60% of
  the way to its taps.
* The stem is new. Without it each delay chain put ahead of a root unloaded the
  gate by about 5 fF, every branch of the region moved with it, and the
  balancing rounds swung by up to 0.26 ns of target (first attempt of this
  run: target 3.751 ns in round 0, 3.488 ns in round 1).
* Balancing works in rounds with one measurement each: a branch early by more
  than 0.095 ns gets chain cells from a menu (clkbuf_2 0.19 ns, clkdlybuf4s15_2
  0.365, s25 0.50, s50 0.90 ns on a clkbuf_16 input at ss), and a late branch
  gives up its last cell where that leaves it closer to the target. The rounds
  settle within 0.013 ns of target (3.528 and 3.541 ns alternate on one trk root).
* The two flops of ``u_sync_core_reset_fab`` (rst_core_n into clk_fab) stood at
  the west of the core, 3.65 mm from the other clk_fab flops. Their branch had
  1.27 ns of slew and 2.25 ns of insertion against 1.6 ns for the rest, and the
  higher clk_fab mean took rst_fab_n's removal at ff to -0.232 ns. Their input is
  asynchronous and bounded only by a maximum delay, so the clock stage moves
  them beside the other clk_fab flops. clk_fab then spans 1.545 to 1.598 ns and
  the removal check holds +0.058 ns.
* The global-route stage no longer cuts the region trees' nets with repeaters.
  Their worst input slew there is 0.645 ns at ss on the global routes.

Clock report at ss on the clock-stage database (placement estimates; ns):

.. list-table::
   :header-rows: 1

   * - region
     - min / mean / max / skew
   * - front
     - 3.194 / 3.508 / 3.605 / 0.410
   * - buf
     - 3.117 / 3.430 / 3.580 / 0.463
   * - lane
     - 3.238 / 3.426 / 3.617 / 0.378
   * - trk
     - 3.341 / 3.526 / 3.672 / 0.331
   * - across the regions
     - 0.555
   * - clk_adc, clk_fab (max / skew)
     - 2.471 / 0.198 and 1.598 / 0.053

The tree has 921 cells below the four gates (176, 77, 179 and 262 leaves) and
57 delay cells. Legalization moved the tree cells by up to 207.7 um; which cell moved
that far was not looked into. After the stage setup at ss is +0.620 ns and hold at ff +0.051 ns,
with 99 hold buffers. The stage took about 10 minutes. The database of this
layout was made by the same ``flow/cts.tcl`` and ``flow/region_trees.tcl`` as
commit 3cd3531, run in a copy of the checkout beside an earlier attempt; its last
step, the picture, stopped there for want of an offscreen display, after the
database had been written. The first attempt, without the stem, measured
after every cell, took 129 delay cells and 31 minutes and ended at 3.101 to
3.672 ns. A second, with the stem but without the last-cell swap, ended at
3.236 to 3.818 ns, and its global route was set aside.

Route stage
-----------

``flow/route.tcl`` routes, repairs antennas in two rounds as before, and writes
the database. It then runs ``flow/extract.tcl`` in two separate sessions on that
database (max and min rules), reads their SPEF files at ss, tt and ff, repairs
slew, load, hold and setup, legalizes the new cells with every other cell
locked, and routes again in the same session, where the router keeps its state.
A session that extracts never writes or routes, because OpenRCX rewrites the
wires it measures (r11). ``flow/eco.tcl``, the ECO on a routed database read
back from disk, is removed.

* First detailed route: 68,620 violations after iteration 0, none after 17
  iterations. Antenna rounds: 92 nets, then 5, then none.
* On the extracted parasitics before the repair: setup +0.47 ns, hold +0.09 ns,
  17 pins over their slew limits (worst 1.25 ns at ``wire22433/A``).
  ``repair_design`` found 18 slew and 8 fanout misses, resized 7 cells and put in
  13 buffers; no hold or setup miss was found.
* Incremental route of the 20 changed cells: 551 violations after iteration 0,
  none after 7. No antenna round was needed after it.
* The route stage took 67 minutes on twelve threads.

Global route before it: overflow 220 (153 on met2, 49 on met3, 18 on met4),
against 379 in r11; 43 pins over their slew limit on the global routes after
repair, most of them at the mouths of the SRAM channels.

Own checks on the final layout
------------------------------

* Clock report (``make clock-report``, extracted at ss): gates 0.454, 1.011,
  1.027 and 1.027 ns; regions front 3.070 / 3.382 / 3.529 / 0.459, buf 3.012 /
  3.372 / 3.691 / 0.678, lane 3.111 / 3.287 / 3.442 / 0.332, trk 3.206 / 3.392 /
  3.513 / 0.308 (min / mean / max / skew, ns); 0.678 ns across the regions;
  clk_adc 2.383 / 0.185 ns; clk_fab 1.484 / 0.047 ns; one-gate rule kept. It
  fails on front, buf and trk insertion (by 0.029, 0.191 and 0.013 ns) and on the
  skew across the regions (0.678 against 0.6 ns). r11 read 4.67 to 5.23 ns and
  1.80 ns. Routing took about 0.15 ns off every region against the placement
  estimate, which errs high on purpose.
* The buf region's latest sink, ``u_sweep_buffer.capture_q[1][11]``, hangs on
  ``clock_buf_leaf_34`` (14 sinks, 97 x 38 um at x 1,529, y 646 um, in the
  channel between the first two SRAM rows). Its routed net carries 0.146 pF
  against about 0.065 pF estimated, so the clock wire detours in the channel,
  where the clock layers (met3 and met4) are crowded over and beside the SRAMs.
* Shift simulation: 12 of 12 chains.
* Floorplan check on the final layout passes; utilization 46.59%.
* Idle power: 2.55% (1.36 mW against 53.23 mW in the standard cells).
* Floorplan check on the placed layout passes; utilization 45.67%.
* SRAM address and mask pins at ss after detailed routing, against the flow's
  own 0.10 ns: 4 over, all on the two SRAMs of channel c3 (addr1[8] of
  u_sram_c3_s0 at 0.241 ns, addr0[0] and wmask0[0] of u_sram_c3_s1 at 0.236
  and 0.224 ns, wmask0[0] of u_sram_c3_s0 at 0.108 ns). Sign-off holds them to
  0.75 ns.

Whole sign-off run
------------------

::

    signoff run signoff/maluku_fsi.toml -j 10 --record

It took 30 minutes on ten cores (drc 1,794 s) and ended in SIGNOFF OPEN
with 27 checks passed and clocks and electrical open, each under its row in
``signoff/pending``. runs/r12_signoff_summary.txt has the check lines. A first
run of the same command on the same layout, made before the pending rows were
renewed, ended in SIGNOFF FAIL only because the slack row of r11 no longer
matched a miss ("nothing fails under the pending row maluku_fsi:slack"); its
figures were the same.

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r12
   * - slack
     - setup +0.412 ns, hold -0.015 ns at ff on one endpoint
     - pass: setup +0.456 ns, hold +0.087 ns
   * - clocks
     - port skew 0.636 ns, 3 pins over 150 ps at tt (163 ps)
     - port skew passes; 13 pins over 150 ps at tt (220 ps)
   * - electrical
     - 28 slew pins (worst 1.02 ns)
     - 41 slew pins on four nets (worst 1.10 ns)
   * - power, IR
     - 127.2 mW, 0.70%
     - 126.5 mW, 0.69%
   * - DRC, LVS, routing, antenna
     - clean, 3,123 mm
     - clean, 3,127 mm
   * - bench, gatesim, equiv, rtl, coverage, mutants
     - pass
     - pass (17, 24, 99.47% / 98.95%, 26 of 30 and 19 of 20)

Open
----

* Electrical: 41 pins over 0.75 ns at ss, on few nets. 35 are one buf_6 net
  (``wire22942``, 35 loads, 34 of them antenna diodes, 0.253 pF) at 1.05 ns; two
  are one buf_16 net (``wire22581``) at 1.10 ns, which was already over before
  the in-session repair and which that repair did not mend; the rest are
  ``din0[25]`` and ``din0[15]`` of both history SRAMs (one net each, 36 loads)
  at 0.84 to 0.93 ns. The repair on extracted parasitics sees a buffer's new
  nets only through estimates, so a split long wire looks mended to it.
* Clocks: 13 of 8,893 clock pins are over 150 ps at tt, worst 220 ps at
  ``u_sweep_buffer.capture_q[1][11]`` on the detoured leaf above. clk_core's
  port skew, open in r11, passes.
* Clock report: the region and cross-region limits above.
* Slack passes at every corner in both modes; its pending row is gone.
