r14: ECO with buf_8 chains and region-wide clock trials (partial sign-off)
=======================================================================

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
``u_sweep_buffer.write_data_q[2][1]`` (3.663 ns), on a branch whose delay cell
became dlymetal6s2s_1.

Not run on this layout: DRC, LVS, routing, antenna, power, IR, the function
checks on its netlist, the shift simulation and idle power. The layout picture
in the README is r13's.
