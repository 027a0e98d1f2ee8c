r29 layout: the repaired RTL with the clock nets' own guides
=============================================================

r29 is the first route stage of the repaired RTL that routes the clock nets on
their own guides and trims the clk_core span in its ECO. Its inputs are r27's
synthesis to spares and trial T8's clock stage (the committed clock stage's
output, runs/r28), with ``make groute`` and ``make views`` at db6712f, routing
on 12 threads. The route stage reads ``flow/eco.tcl`` only when it reaches the
ECO, and that file was replaced by d6a5df6's before then, so the stage runs
d6a5df6's code throughout (its ``flow/route.tcl`` is db6712f's).

Global route
------------

The global route stage's database at db6712f is bit-identical (md5) to the
repaired database that the stage wrote at 4c09c5c, the point where db6712f now
writes its output; ``make groute`` at db6712f in a fresh build folder gave the
same database, congestion report, detour list and timing report. Its figures
are T8's: overflow 309 gcells before repair and 237 after (met3 61), setup
-0.12 ns on the global routes (estimated, on the full route's clock nets). The
clock nets routed alone left the trunk within 5.5 um of its row, and 66 of
1,078 clock nets lay more than 50 um longer in the full route (17,264 um).

Route stage
-----------

The first antenna round repeated r28's (800 violations, 379 jumpers for 344
nets, 1,395 diodes). The clock nets were then routed alone on that database,
diodes included, and 63 of 1,078 took their own guides (17,105 um of detour
removed; the largest detour kept, 48.3 um, is clock_front_mid_6_net). The
trunk's own guides stayed within 5.5 um of its row.

Detailed routing, violations after each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
     - 16
   * - r28 (full route's clock guides)
     - 75,801
     - 52,092
     - 49,083
     - 16,077
     - 5,706
     - 3,461
     - 851
     - 414
   * - r29
     - 76,511
     - 53,478
     - 49,833
     - 16,094
     - 6,068
     - 3,688
     - 990
     - 207
   * - r29
     - 76,511
     - 53,478
     - 49,833
     - 16,094
     - 6,068
     - 3,688
     - 990
     - 207

r29 then went 380, 125, 88, 29, 26 (six iterations), 7 and 0: detailed routing
converged after iteration 28, in 2 h 58 min (r28: iteration 29, 3 h 6 min).

Clock on the detailed routes
----------------------------

``scripts/clock_report.tcl`` on ``maluku_fsi_detailed.odb`` (its own
extraction, ss), before the antenna rounds, the repair on extracted parasitics
and the ECO:

.. list-table::
   :header-rows: 1

   * - ss, extracted
     - r26 (final)
     - r28 (detailed)
     - r29 (detailed)
   * - gates front / buf / lane / trk (ns)
     - 0.642 / 0.733 / 0.757 / 0.757
     - 0.760 / 0.925 / 1.004 / 1.004
     - 0.613 / 0.695 / 0.712 / 0.712
   * - slew at the gates (ns)
     - 0.61 to 0.65
     - 0.88 to 0.99
     - 0.56 to 0.59
   * - sinks front / buf / lane / trk, earliest to latest (ns)
     - 2.807 to 3.360 / 2.860 to 3.406 / 2.965 to 3.371 / 3.037 to 3.401
     - 2.994 to 3.539 / 3.202 to 3.729 / 3.282 to 3.749 / 3.329 to 3.844
     - 2.771 to 3.336 / 2.880 to 3.402 / 2.878 to 3.211 / 2.929 to 3.298
   * - latest clk_core sink (ns)
     - 3.406
     - 3.844
     - 3.402, 0.098 inside 3.5
   * - span across the regions (ns)
     - 0.599
     - 0.850
     - 0.631, over 0.6
   * - verdict
     - passed
     - failed
     - failed on the span alone

The trunk stayed in its row and the trk and lane regions end 0.2 ns sooner
than on r28's trial with the trunk's guides alone. The span is set by the front
region's earliest sinks (u_resampler_a.point_index_q, 2.771 ns) and the buf
region's latest (u_sweep_buffer.capture_q[1][12], 3.402 ns). The ECO's span
step, timed alone on this database and extraction (no routing), swaps three
front chain cells and leaves 2.863 to 3.402 ns, a span of 0.539 ns:

.. list-table::
   :header-rows: 1

   * - chain cell
     - swap
     - clk_core sinks after it (ns)
   * - clock_front_root_2_net_delay_0
     - clkbuf_2 to clkdlybuf4s18_2
     - 2.828 to 3.402
   * - clock_front_root_4_net_delay_0
     - clkbuf_2 to dlymetal6s2s_1
     - 2.840 to 3.402
   * - clock_front_root_0_net_delay_0
     - clkbuf_2 to clkbuf_4
     - 2.863 to 3.402

The stage itself makes those swaps on the repaired routes, which differ from
these by the antenna diodes and the repair, so its own figures may differ.

Antenna rounds
--------------

The first antenna round after detailed routing inserted diodes in four passes
(111, 23, 11 and 2 diodes), and the router's iterations after it left 14,254,
7,411, 6,283, 4,199, 3,131, 2,801 and 2,527 violations, at about 8 minutes an
iteration. The stage was stopped there, about 4 hours after it started, with the
session; r26's antenna rounds had taken about an hour.

A probe started the detailed router on ``maluku_fsi_detailed.odb`` read back
from disk (three threads, one iteration). At 20% of its first iteration it had
found 0 violations; it was stopped there too. In r11 a router so started had
begun from 6,014 violations, which is why the route stage runs in one session.
If the probe's result holds over a whole iteration, the stage can be split
after detailed routing. That figure shows nothing, however: r30's detailed
route, started from global routes alone, also reported 0 violations at 10% and
20% of its first iteration and 15,513 at 30%, since the count grows only as
batches of the iteration end (runs/r30).

Not done
--------

* The route stage did not finish: it was stopped in its first antenna round
  after detailed routing, before the repair on extracted parasitics, the ECO
  with its span step and the final extraction, so r29 has no final routes,
  views, picture or sign-off run. Its database before the antenna rounds is
  kept in the build folder; the stage reruns whole, since it is one session.
* The span step has been timed on the detailed routes only. Its swaps, the
  rerouting of their nets and the hold repair after them have not been seen on
  a routed database.
