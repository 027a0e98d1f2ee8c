r13: ECO at the end of the route stage, first end-to-end ``make signoff``
======================================================================

r12 left two sign-off checks open (electrical and clocks) and the clock report
over its region limits. Both come from the routed wires: four signal nets whose
routes run around SRAMs (1.1 to 1.9 mm of wire for a few hundred um between
driver and load), one clock leaf whose net detours in an SRAM channel, and
clk_core branches that the clock stage balanced on placement estimates. This
run adds an ECO (``flow/eco.tcl``) to the route stage and rebuilds the layout
from a clean checkout with ``make signoff``.

The ECO
-------

The route stage writes the repaired and routed design, extracts it in two
sessions of their own as before, reads the SPEF and then, in the same session:

* Clock balance. For each clk_core branch root that has a delay cell ahead of
  it and a sink later than 3.47 ns at ss (the region limit less 30 ps), the delay
  cell is swapped in turn for each cell of a menu (clkbuf 2 to 16,
  clkdlybuf4s15 to s50, dlygate4sd1 to sd3, dlymetal6s2s to s6s), each trial
  timed on the extracted wires. The cell that brings the latest sink closest
  below 3.47 ns is kept, or failing that the one that brings it closest. No
  sink may move earlier than 2.92 ns, and no branch by more than 0.25 ns.
* Signal nets over their slew limit at ss. The routed wire is read back as a
  graph, and buffers are put on it along the path to the farthest load, one
  every 600 um of wire (buf_4), or every 150 um (buf_8) where the net reaches an
  SRAM address or mask pin, which the flow holds to 0.10 ns. A point over an
  SRAM moves back along the path. Each buffer takes the loads and the antenna
  diodes beyond its point.
* Clock leaves with a sink over 0.15 ns at tt get a second clkbuf_16 on the same
  tap net, which takes the half of the sinks beyond the median along their wider
  spread.
* Hold repair, legalization of the new and swapped cells with every other cell
  locked, incremental global route, and detailed routing of the changed nets
  with antenna rounds.

Trials on the r12 route database
--------------------------------

The ECO was first written as a stage of its own on the route database read back
from disk. On the r12 database it found eight signal nets and one leaf
(``clock_buf_leaf_34``), put in ten buffers and one leaf, and changed ten delay
cells (four swapped, six taken out). The detailed router of that session first stopped on two reset pins
without an access point, as in r11::

    [ERROR DRT-1231] Pin u_target_table.g_entry\[27\].centre_b_q\[11\]$_DFFE_PN0P_/RESET_B does not have access point

With those nets unrouted it went from 442 violations after iteration 0 to 148
after iteration 4, and stayed at 148 to iteration 64. 72 of them were spacing
faults that the router reported on ``clk_core_trunk_0`` and ``clk_core_trunk_1``
alone (the double-width trunk), which sign-off's DRC had passed on the same
wires in r12; the rest were shorts and spacing faults between the rerouted
nets and their neighbours. The ECO therefore runs inside the route session,
where the router keeps its state, as the repair after routing does since r12.

The first run of it there deleted what it replaced: 127 antenna diodes on the
buffered nets and six delay cells taken out of their branches, with their nets.
The session then crashed in the incremental global route, in the router's pin
access for the changed cells::

    Signal 11 received
    ...
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    13# drt::FlexPA::updateDirtyInsts()
    14# drt::TritonRoute::updateDirtyPAData()
    15# grt::GlobalRouter::updateDirtyRoutes(bool)
    16# grt::GlobalRouter::endIncremental(bool)

The ECO now swaps cells and never deletes a cell or a net, and the diodes stay
on the segment where they sit. Without deletion, three trk branches and one buf
branch can only gain 6 to 14 ps from a faster delay cell, against up to 0.24 ns
from taking the cell out.

``make signoff`` from a clean clone
-----------------------------------

``make signoff`` was started in a fresh clone at commit 97b574c (04:04 UTC). It
built synthesis to global route in 74 minutes on eight threads: synthesis 2,
floorplan under 1, placement 41 (beside another routing job), trunk and scan 5,
clock stage 12 and global route 14 minutes. Global route overflow was 220,
as in r12, and every stage's figures matched r12's. The run was stopped in the
route stage at 05:40, once the same route stage in the working checkout had
crashed at its ECO as described above. After the fix (commit 8153d00),
``make signoff`` was started again in the same folder at 05:40. It found the
stages up to global route current, since none of their inputs differ between
the two commits, and rebuilt from the route stage: route stage and GDS
92 minutes on twelve threads, sign-off 33 minutes on eight, and the own checks
after it. Its log is in the table below.

The route stage ran as in r12 up to the ECO (first route 68,620 violations,
none after 17 iterations, two antenna rounds, repair of 20 cells, incremental
route clean after 7 iterations). The ECO then found eight signal nets and one
leaf, swapped ten delay cells and put in ten buffers and one leaf (21 cells,
35 nets routed again). Detailed routing went from 241 violations to none in
six iterations, and one antenna round (six diodes) and a second route left
none.

What it gave
------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - sign-off verdict
     - OPEN, 27 passed (clocks, electrical open)
     - FAIL, 27 passed; clocks fails only on its pending row of r12, under
       which nothing fails any more; electrical open
   * - setup, hold (worst over corners and modes)
     - +0.456, +0.087 ns
     - +0.453, +0.081 ns
   * - clock pins over 150 ps at tt
     - 13 of 8,893 (220 ps)
     - 0 (worst 128.65 ps)
   * - slew misses at ss
     - 41 pins on four nets (worst 1.10 ns)
     - 45 pins on four nets (worst 1.30 ns, din0[25] of both history SRAMs)
   * - slew misses at tt
     - 0
     - 2 (din0[25], 0.773 ns)
   * - power, wire
     - 126.5 mW, 3,127 mm
     - 126.5 mW, 3,128 mm
   * - clock report, latest sink per region (front, buf, lane, trk)
     - 3.529, 3.691, 3.442, 3.513 ns
     - 3.497, 3.538, 3.439, 3.568 ns
   * - clock report, skew across the regions
     - 0.678 ns
     - 0.554 ns
   * - gates, clk_adc, clk_fab
     - 0.454 to 1.027 ns; 2.383 / 0.185; 1.484 / 0.047 ns
     - 0.453 to 1.024 ns; 2.383 / 0.185; 1.484 / 0.047 ns

The leaf split mended every clock pin at tt, and the front region and the
skew across the regions now pass. Three things went wrong:

* The trk region got later (3.513 to 3.568 ns, and its earliest sink 3.206 to
  3.265 ns). Three trk branches took a clkbuf_16 as their delay cell, each
  trial timed on its own branch only. The larger input pins load the stem that
  drives all eleven trk branches, so every trk sink moved about 55 ps later.
  The buf region's latest sink is now an SRAM clock pin
  (``u_sram_c3_s1/clk1``, 3.538 ns) on a branch that could gain only 10 ps.
* ``din0[25]`` of the history SRAMs got worse (0.93 to 1.30 ns). Its route
  runs west along the top of the upper SRAM, down its west edge and back east
  in the channel. The one buffer was meant for the middle of that path, but the
  route hugs the SRAM's edge, inside the 5 um margin that the ECO kept from
  macros, so the point stepped back to the SRAM's corner, 700 um of wire and
  33 diodes short of the pins, with a buf_4. ``din0[15]`` (0.98 ns) has its
  buffer in the right place but drives 61 diodes and 450 um with a buf_4.
* The first and last segments of the ``wire22942`` net are 30 to 50 ps over.

Fixes for the next run, in ``flow/eco.tcl``: every trial is timed on the
whole region's sinks, latest branch first, and the menu gains clkbuf_1, so
that a swap may also unload the stem; signal nets get buf_8 cells at most
400 um of wire apart, the last one 80 um before the farthest load where the
SRAM inputs' diodes sit, and the macro margin is dropped.

Own checks and log
------------------

``runs/r13_signoff_run.txt`` is the second invocation's log. The floorplan
check passes on the placed layout (45.67%) and the final one (46.59%), the shift
simulation passes all 12 chains, the four-state simulation passes, and idle
power is 2.55% (1.36 mW against 53.25 mW in the standard cells). Each failing
case of these checks failed as it must. The clock report fails on the buf and
trk insertion given above. ``runs/r13_signoff_summary.txt`` has the sign-off
check lines; the figures are within 2% of ``runs/signoff.csv`` (check record).
