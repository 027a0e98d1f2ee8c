r01: first synthesis and lane count
===================================

The first synthesis of the full RTL with six lanes gave 79,073 cells and
0.523 mm2 of standard cells (build/flow/synth/cells.txt at commit 8968162),
against the plan's estimate of about 38,000 cells and 0.5 mm2. The area is on
plan, the count is not.

::

    79073 3.37E+06 cells
    Chip area for module '\maluku_fsi': 3368395.098400
      of which used for sequential elements: 186726.585600 (5.54%)
    1833 sky130_fd_sc_hd__dfrtp_1,  7016 sky130_fd_sc_hd__dfxtp_1,  5 sdlclkp_4

Cause
-----

The flow maps for delay at the 13.333 ns target, with a Kogge-Stone carry tree
and ABC's ``map`` followed by buffering and sizing. That gives many small cells
(4,252 xor2_1 and 1,082 xnor2_1 alone). One zoom lane synthesised alone comes to
3,251 cells with ABC's stock script, and to 7,081 with the flow's script. The
stock script cannot be used for the lanes, because with stock adders the 38-bit
accumulate path was estimated at 14.8 ns against 13.3 ns.

Lane count
----------

.. list-table::
   :header-rows: 1

   * - lanes
     - cells (estimate)
     - cycles per sweep pair
     - meets 46,000
   * - 4
     - about 64,900
     - 65,545
     - no
   * - 6
     - 79,073 (measured)
     - 45,065 (measured)
     - yes
   * - 8
     - about 93,200
     - 32,777
     - yes

Four lanes would come nearest 38,000 cells, but would miss the sweep-pair limit
of 46,000 cycles (1.5 kHz sweeps). We keep ``LANES`` at 6, the smallest count that
meets it. The 4- and 8-lane figures scale the measured count by the per-lane
figure of the flow's script and take the cycle counts from the lane unit's own
testbench, so they are estimates.

Placement
---------

The same netlist placed at 45.19% utilization with scan flops, with +2.22 ns
of clk_core setup slack at ss and no negative slack in any group. That run's
report of the worst path failed on a reporting command (``report_wns -corner``
is not an option of this OpenROAD), which was fixed before r02.

What was not checked: hold, routing congestion, clock trees.
