r06: clock trees and balancing
==============================

``flow/cts.tcl`` builds a tree below each regional gate, the clk_adc gate and
the clk_fab port with ``clock_tree_synthesis -clk_nets``, leaves the trunk and
the clock_control flop buffers as placed, and balances the branches with its own
delay cells. Figures are mean sink arrivals at ss from the clock port, with
placement-estimated parasitics.

First build
-----------

With the trees hung straight on the gate outputs and the port, every region came
out between 3.9 and 5.3 ns, with up to 2.2 ns of skew inside a region:

::

    branch                sinks  mean ns   min ns   max ns  skew ns
    clock_front            2171    5.266    4.321    6.475    2.153
    clock_buf               407    4.051    3.216    4.437    1.220
    clock_lane             2416    3.903    3.496    4.041    0.545
    clock_trk              2867    5.293    3.935    5.471    1.536
    clk_fab                 165    3.664    3.553    5.029    1.476

The tree builder places a net's first buffer at the centre of its sinks, so the
weak gate output (sdlclkp_4), or the buf_4 that the SDC puts behind clk_fab,
drove up to 1.5 mm of wire to it: the clk_fab port alone took 2.07 ns at a slew
of 2.9 ns. A buffer placed by script beside the driver was moved, or cloned, to
the sinks' centre in the same way. Each region also had a few sinks far from the
rest (the front region's sweep counters sit 2.5 mm east of its gate), which
stretched its whole tree, and the builder added a buffer level to split the SRAM
clock pins from the registers.

Fix
---

Each clock net now gets clkbuf_16 roots beside its driver, marked dont_touch and
fixed after legalization so that the tree builder leaves them in place: one for
the registers, one for the SRAM clock pins and one for registers more than
900 um from the median sink. We tried cluster sizes of 20 to 60 sinks and
diameters of 60 to 200 um on the same database. None of ``-balance_levels``,
``-sink_clustering_levels 2``, ``-distance_between_buffers`` or a clock-path
transition limit changed the result in a useful way. 30 sinks and 100 um won.

.. list-table::
   :header-rows: 1

   * - branch
     - first build (ns)
     - with fixed roots (ns)
   * - front registers
     - 5.27
     - 2.85
   * - buf registers
     - 4.05
     - 3.45
   * - lane registers
     - 3.90
     - 3.96
   * - trk registers
     - 5.29
     - 4.12
   * - clk_fab registers
     - 3.66
     - 1.56

Clock pin slew
--------------

Leaves of 30 sinks still reach 0.3 to 0.9 ns at ss on some pins, and the SRAM
clock pins of the buf region reached 1.5 ns. Each pin over 0.20 ns at ss (about
150 ps at tt) now gets a clkbuf_8 of its own, or its driver becomes a clkbuf_16.
That added 1,449 buffers. It also spreads the arrivals inside a leaf, which is
why the lane and trk registers show 0.84 to 0.89 ns of skew below. Splitting the
slow leaves instead would be the better fix.

Balancing
---------

Delay cells (clkdlybuf4s50, s25, s15 and clkbuf_2) go ahead of each branch root
until its mean is within 40 ps of the latest branch with at least 100 sinks. The
trk registers set the target. 32 cells were added.

::

    After balancing (32 delay cells)
    branch                  sinks  mean ns   min ns   max ns  skew ns  slew ns
    clock_front_regs         2037    4.271    4.094    4.665    0.572    0.199
    clock_buf_regs            243    4.257    4.110    4.361    0.251    0.149
    clock_lane_regs          2382    4.348    3.932    4.820    0.888    0.199
    clock_trk_regs           2844    4.209    3.787    4.630    0.842    0.197
    clk_core_flops_west        12    4.398    4.397    4.398    0.001    0.100
    clock_adc_gated_regs      829    2.214    2.039    2.502    0.462    0.199
    clk_fab_regs              163    1.560    1.533    1.586    0.053    0.128

The clock_control flops are delayed to the regions' arrival as well, so the
enable registers launch after their gates' clock pins and the cycle-early
requests from the regions arrive with time to spare.

Timing after the trees
----------------------

After the SDC is read again for the balanced arrivals, setup repair left one
path and hold repair added 117 buffers. Slack at placement estimates:

::

    max  ss_100C_1v60   clk_core     WNS    0.209 ns
    max  ss_100C_1v60   clk_fab      WNS    2.300 ns
    max  ss_100C_1v60   path delay   WNS    0.136 ns  (rst_fab_n into u_sync_fab_reset)
    min  ff_n40C_1v95   clk_core     WNS    0.051 ns

Open
----

* Every clk_core region lands near 4.3 ns of mean insertion, with a latest sink
  at 4.9 ns, against the plan's 3.5 ns. The trees below the roots take about
  2.2 ns (four clkbuf_16 levels at 0.3 to 0.7 ns each) where the plan allowed
  1.5 ns.
* Skew across the four regions is about 1.1 ns against 0.6 ns, most of it from
  the per-pin slew buffers.
* clk_fab's two distant sinks arrive 0.78 ns after the rest.
