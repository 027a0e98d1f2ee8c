r15: ``make signoff`` from a clean clone, SIGNOFF PASS
====================================================

This run rebuilds the block from a clean clone with the ECO of commit d730edf
and runs sign-off and the project's own checks on the result. It is the first
run from a clean clone that the sign-off command passes.

The ECO change
--------------

In r14 the ECO's clock balance kept, for each delay cell, the menu cell that
made the region's latest sink earliest, however small the gain. On the buf
region that made ``clock_buf_root_2``, which did not hold the latest sink,
0.25 ns slower (clkbuf_2 to dlygate4sd1_1) for 2 ps on the region, through the
lighter load on the shared stem. Once routed again that branch held the
region's latest sink, 3.663 ns. Since d730edf the ECO takes, of the cells that
leave the region's latest sink within 3 ps of the earliest trial, the one that
ends its own branch earliest. A trial session on the r14 repaired database
(the ECO with the router stubbed out) kept three of the four buf cells, gave
the latest buf branch a clkbuf_16 and two trk branches a clkbuf_8.

The run
-------

A clean clone in a folder of its own, in three invocations of make in that
folder, the first two at commit 8f5c90e and the third at d730edf:

* ``make scan``: synthesis to scan stitching, 42 minutes on eight threads.
* ``make groute``: the clock stage and global routing, 24 minutes. The clone
  was brought to d730edf while this ran; the two commits differ only in
  ``flow/eco.tcl`` and the records, which these stages do not read.
* ``make signoff`` (``scripts/signoff.sh``), which found the stages up to
  global routing current and took 148 minutes: the route stage with its repair
  and ECO, the final stage and the GDS 98 minutes (routing on twelve threads),
  the sign-off command 29 minutes on eight cores, the own checks 21 minutes.
  Its log is ``runs/r15_signoff_run.txt``; the check lines are in
  ``runs/r15_signoff_summary.txt``.

Detailed routing ended with 0 violations in 16 iterations (50 minutes). The
ECO, in the route session: front 3.529 to 3.503 ns by four swaps, buf 3.691 to
3.679 ns (its latest branch's clkbuf_2 became clkbuf_16), trk 3.513 to 3.512
ns by two swaps, lane left at 3.442 ns; 25 cells added or swapped, 39 nets
routed again, one antenna round.

Results
-------

``SIGNOFF PASS maluku_fsi: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``. The lock check had no lock folder to compare with in the
clone. Figures of the run: setup +0.456 ns, hold +0.082 ns, 40,706 endpoints
timed, power 126.51 mW, IR drop 0.694% (11.1 mV), wire 3.128 m; DRC, LVS,
routing, antennas, gatesim, mutants and the record check pass.

Own checks: floorplan (placed and final, 46.59% on the final layout), shift
through all 12 chains, four-state, idle power 2.55%, and each failing case pass.
The clock report fails:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - r14
     - r15
   * - gates (front, buf, lane, trk)
     - 1.2 ns
     - 0.467 / 1.045 / 1.060 / 1.060 ns
     - 0.454 / 1.013 / 1.028 / 1.028 ns
   * - latest sink (front, buf, lane, trk)
     - 3.5 ns
     - 3.517 / 3.663 / 3.475 / 3.595 ns
     - 3.499 / 3.549 / 3.444 / 3.540 ns
   * - skew across the regions
     - 0.6 ns
     - 0.576 ns
     - 0.524 ns
   * - clk_adc, clk_fab insertion / skew
     - 3.0 / 0.5 ns
     - 2.384 / 0.185, 1.484 / 0.047 ns
     - 2.383 / 0.185, 1.484 / 0.047 ns

The buf region's latest sink is ``u_sweep_buffer.u_sram_c3_s1.u_sram/clk1``,
the trk region's ``u_target_table.g_entry[20].centre_a_q[12]``. The ECO
session had trk at 3.512 ns; the routed and extracted layout reads 28 ps
later. The gates are back at r13's figures.

Where the clock-stage estimate goes wrong
-----------------------------------------

On the r14 databases, each branch's latest sink was timed on the placement
estimate, on the global routes (``estimate_parasitics -global_routing`` with
the guides read back) and on the extracted routed wires. Against the
extraction, the placement estimate reads 0.113 ns late on average with a
spread (standard deviation) of 0.086 ns over the 27 branches; the global-route
estimate reads 0.288 ns early with a spread of 0.180 ns, so it is no better
ground for balancing. The buf branches come out 0.03 to 0.11 ns later than the
placement estimate, while every other region comes out earlier. The clock stage
balances every branch to the latest branch without a delay cell, so any branch
with a cell can end up to the spread above its target once routed.

Two clock-stage changes were tried on the r13 scan database and left out:

* Lower load bounds for roots and mids (0.22 and 0.20 pF, or 0.25 and
  0.22 pF with taps at 0.12 pF) gave 27 to 32 trk roots on the one stem, and
  every trk branch came out later before balancing (up to 3.59 ns).
* Regions without the stem (the gate driving its roots) started balancing at
  3.751 ns and settled between 3.488 and 3.535 ns, no better than with it.

A third trial, not in the flow, was routed: the ECO, where a region is still
past 3.47 ns after the swaps, moves the root's input of its latest branches to
the net ahead of the delay cell and leaves the cell in place without a load.
On the r14 global-route database in a scratch copy it bypassed one buf cell
and four trk cells (buf estimated at 3.554 ns, held by the skew bound on the
next branch; trk at 3.475 ns), and detailed routing of the changes ended with 0
violations, setup +0.47 and hold +0.08 ns on the route stage's extraction. The
clock report stops on that layout, since the five bypassed cells' output nets
are clock nets with one pin and no wire. A scratch copy of the report that
passes over nets with fewer than two pins (not in the repository) read front
3.499, buf 3.571, lane 3.443 and trk 3.530 ns, and 0.600 ns across the regions
(buf's earliest sink 2.971 ns). That is worse than r15 on buf and across the
regions, and only 10 ps better on trk, so the bypass was left out.
