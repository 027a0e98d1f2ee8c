r14: ECO with buf_8 chains and region-wide clock trials (whole sign-off)
========================================================================

r13 left two misses that came from the ECO itself (see :doc:`r13_route_eco`):
``din0[25]`` of the history SRAMs at 1.30 ns, whose one buffer had stepped back
to an SRAM corner, and the trk region made 55 ps later by delay-cell swaps that
loaded the region's stem. ``flow/eco.tcl`` was changed before this run:

* Clock balance times every trial on all sinks of the region, latest branch
  first, and keeps the swap that makes the region's latest sink earliest. The
  menu gains clkbuf_1.
* Signal nets get buf_8 cells at most 400 um of wire apart, the last 80 um of
  wire before the farthest load, where the SRAM inputs' diodes sit. Long
  segments get a graph node every 50 um, and the macro margin is dropped, since
  these routes hug the SRAM edges. A diode that no buffer point leads to goes
  with the nearest buffer point.

The route stage was run again in the working checkout from the r12/r13 global
route database (same flow up to there), then ``flow/final.tcl``. ``make
signoff`` was not run on this layout.

ECO, in the route session: regions before balancing front 3.529, buf 3.691,
trk 3.513 ns; the swaps (front three cells, buf four, trk four, most of them to
dlymetal6s2s_1 or dlygate4sd1_1, whose smaller input pins unload the stems)
took them to 3.502, 3.675 (before the leaf split) and 3.508 ns. 17 buffers
and one leaf were put in (29 cells, 42 nets routed again); detailed routing
went from 576 violations to none in nine iterations, and one antenna round
(two diodes) left none. On the route stage's own extraction no pin is over its
slew limit at ss or tt, setup +0.47 ns and hold +0.06 ns.

What was run on the final layout
--------------------------------

``signoff run signoff/maluku_fsi.toml --only slack,clocks,electrical -j 10``:

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r14
   * - slack
     - pass, setup +0.453, hold +0.081 ns
     - pass, setup +0.456, hold +0.053 ns
   * - clocks
     - every item passes (clock pins at tt 128.65 ps)
     - pass, 22 of 22 items
   * - electrical
     - 45 pins over at ss, 2 at tt (worst 1.30 ns)
     - every item passes; the check fails only on the r13 pending row,
       which is now removed

Clock report (``scripts/clock_report.tcl`` at ss on the final layout):

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - gates (front, buf, lane, trk)
     - 0.453 / 1.009 / 1.024 / 1.024 ns
     - 0.467 / 1.045 / 1.060 / 1.060 ns
   * - latest sink (front, buf, lane, trk)
     - 3.497 / 3.538 / 3.439 / 3.568 ns
     - 3.517 / 3.663 / 3.475 / 3.595 ns
   * - skew across the regions
     - 0.554 ns
     - 0.576 ns

Every region, and the trunk up to the gates, arrives 15 to 100 ps later than
in r13, while the ECO session had the regions at or below r13's. The gates
moved by 14 to 36 ps, though no trunk net was among the ECO's changed nets;
two of the new buffers (``eco_buffer_4`` and ``eco_buffer_5`` on the 1.9 mm
net) stand in the write channel that carries the trunk, and the router moves
neighbouring wires when it routes the changed nets. Which wires moved was not
looked into in this run. The buf region's latest sink is now
``u_sweep_buffer.write_data_q[2][1]`` (3.663 ns), on ``clock_buf_root_2``,
whose delay cell the ECO had swapped from clkbuf_2 to dlygate4sd1_1 (0.46 ns at
ss, about 0.25 ns slower) for 2 ps on the region's latest sink in the session.
The path from the clk_core pin to that sink, timed on the final extraction:
trunk 1.045, gate 0.406, stem 0.234, delay cell 0.460, root 0.551 (0.285 pF),
mid 0.385, tap 0.246, leaf 0.264 ns.

Whole sign-off on this layout
-----------------------------

``signoff run signoff/maluku_fsi.toml -j 4`` in the working checkout, after the
r14 final stage. The first attempt read a GDS streamed from the r13 layout,
since only the final database had been written again; its LVS failed (2,679
database shapes missing from the GDS, 230 cells differing), and it was
stopped. ``make final`` then streamed the GDS of this layout, and the run was
repeated from the start:

``SIGNOFF PASS maluku_fsi: 30 passed; not applicable: frozen, rebuilt, levels,
faults`` (check lines in ``runs/r14_signoff_summary.txt``). Setup +0.456 ns,
hold +0.053 ns, power 126.5 mW, 40,706 endpoints timed; DRC, LVS, routing,
antenna, IR, gatesim 24 of 24, mutants and the record check pass.

This is the first run that signs the block off, but in the working checkout,
not from a clean clone. The shift simulation and idle power were not run on this
layout. The layout picture in the README is r13's.
