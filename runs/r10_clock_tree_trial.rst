r10: clock-stage trial with own region trees
=============================================

The clock report misses its region limits on the routed layout (r08, r09): every
region's latest sink is at 4.6 to 4.7 ns against 3.5 ns, and the regions spread
by 0.97 ns against 0.6 ns. This trial reworks the region trees of
``flow/cts.tcl`` on the scan-stage database. It is kept on the branch
``cts-trial`` (commit 8399aee) and is not part of the layout of r09, which was
built with the clock stage of r06.

Cause
-----

We traced the latest sink of each region level by level on the r06 database. The
trk path is typical (ss, placement estimates, arrival at each pin in ns)::

    u_cg_trk/CLK                 1.115
    clock_trk_regs_root/A        1.581   gate
    clkbuf_0/A                   2.174   1,358 um of wire, fanout 1
    L2, L4, leaf                 2.731, 3.172, 3.724   fanout 4, 4, 12
    clock_pin_buffer/A           4.309   30 loads, 200 fF, slew 0.32 ns
    sink                         4.630

* Each branch passes six to eight cells below its gate, among them a first
  buffer with a fanout of 1. At ss a clkbuf_16 costs 0.26 ns before any load
  and about 1.05 ns per pF, so each level took 0.3 to 0.6 ns.
* Leaves of 30 sinks carry 150 to 360 fF and reach 0.3 to 0.5 ns of slew. The
  per-pin clkbuf_8 buffers that fix this add a level to about 30% of the sinks,
  which is most of the 0.70 to 0.89 ns of skew inside each region.
* Balancing then raises every branch to the slowest one (trk), adding 0.9 to
  1.4 ns of delay cells ahead of the front branches.

Change
------

The trial replaces ``clock_tree_synthesis`` and the per-pin buffers with the
stage's own four-level trees:

* clkbuf_16 roots beside each gate or port, because an inverter's 38 fF on the
  sdlclkp_4 alone took 0.7 to 1.1 ns;
* two clkinv_16 levels, which cost 0.10 ns before load (against 0.26 ns) and
  about 0.3 ns per mm of wire (against 0.5 ns);
* clkbuf_16 leaves of at most 32 sinks or 0.10 pF, whose 7.5 fF inputs keep the
  level above light.

Groups are halved along their longer side until the estimated load fits each
level. A slow leaf is split in two instead of buffered per pin. Balancing works
per root.

Results
-------

Clock report at ss with placement-estimated parasitics on the clock-stage
database (min / mean / max / skew in ns):

.. list-table::
   :header-rows: 1

   * - figure
     - r06 clock stage
     - trial
   * - front
     - 4.094 / 4.271 / 4.916 / 0.822
     - 3.359 / 3.458 / 3.673 / 0.314
   * - buf
     - 4.038 / 4.308 / 4.737 / 0.699
     - 3.500 / 3.603 / 3.764 / 0.264
   * - lane
     - 3.932 / 4.349 / 4.820 / 0.888
     - 3.419 / 3.562 / 3.852 / 0.433
   * - trk
     - 3.787 / 4.209 / 4.630 / 0.842
     - 3.398 / 3.502 / 3.642 / 0.244
   * - skew across the regions
     - 1.128
     - 0.493
   * - clk_adc max / skew
     - 2.502 / 0.462
     - 2.020 / 0.101
   * - clk_fab max / skew
     - 2.337 / 0.805
     - 2.118 / 0.985
   * - clock cells below the gates
     - about 1,950, 1,449 of them per-pin buffers, and 32 delay cells
     - 798 and 42 delay cells
   * - worst clock-pin slew
     - 0.199
     - 0.184

Setup after the stage is +0.332 ns at ss (r06: +0.209 ns) and hold +0.050 ns at
ff, with 28 hold buffers. The stage took 721 s on four threads.

Open
----

* Every region still misses 3.5 ns by 0.14 to 0.35 ns before routing adds its
  0.3 to 0.4 ns. Delay cells ahead of a root unload its gate, so the branch that
  set the target became faster after the others had been balanced to it, and
  all ended 0.05 to 0.2 ns high.
* The trk region's north-east group lies 1.7 to 2.3 mm from its gate. Gate,
  haul and leaf levels take about 0.5, 1.1 and 0.9 ns after the gate's 1.1 ns,
  so this structure has a floor near 3.6 ns there. The plan's budget of 0.8 ns
  for the branch does not hold at that distance.
* clk_fab's two distant sinks arrive 0.98 ns after the rest, because only
  branches of at least 100 sinks set the balancing target.
* Nothing of the trial was routed, and clock-pin slew at tt was not measured.
