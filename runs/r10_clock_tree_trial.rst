r10: clock-stage trial with own region trees
=============================================

The clock report misses its region limits on the routed layout (r08, r09): every
region's latest sink is at 4.6 to 4.7 ns against 3.5 ns, and the regions spread
by 0.97 ns against 0.6 ns. This trial reworks the region trees of
``flow/cts.tcl`` on the scan-stage database. It is kept on the branch
``cts-trial`` (commits 8399aee and b00b42e) and is not part of the layout of r09,
which was built with the clock stage of r06.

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

Second pass
-----------

Balancing overshot in the first pass, because delay cells ahead of a root unload
its gate, so the branch that set the target became faster after the others had
been balanced to it. Balancing now works in rounds. Each round measures every
branch again and builds, shortens or removes a delay chain per branch, and the
target is the latest sink among the branches without a chain. A distant mid
level takes 60% of the haul from its root, and that share counts in its load.
Every clk_fab branch now counts, the two distant sinks included, and clk_fab is
balanced per mid. The stage takes about 4.5 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - front min / mean / max
     - 3.359 / 3.458 / 3.673
     - 2.883 / 3.336 / 3.504
   * - buf
     - 3.500 / 3.603 / 3.764
     - 3.087 / 3.293 / 3.422
   * - lane
     - 3.419 / 3.562 / 3.852
     - 3.123 / 3.335 / 3.444
   * - trk
     - 3.398 / 3.502 / 3.642
     - 3.186 / 3.352 / 3.478
   * - skew across the regions
     - 0.493
     - 0.620
   * - clk_adc max / skew
     - 2.020 / 0.101
     - 2.059 / 0.140
   * - clk_fab max / skew
     - 2.118 / 0.985
     - 2.012 / 0.879
   * - setup at ss, hold at ff (clk_core)
     - +0.332 / +0.050
     - +0.360 / +0.053

The far trk branches, which carry no delay chain, end at 3.42 to 3.48 ns and set
the target for the whole clock. On the slowest of them the gate takes 0.66 ns
(8 roots), the root 0.64, the mid level 0.44, the tap level 0.25 and the leaf
0.36 ns. The sdlclkp_4 slows by about 0.035 ns for each root it drives, so lighter
roots lose what they gain.

Open
----

* The front region ends at 3.504 ns and the regions spread by 0.62 ns at the
  clock stage, before routing adds its 0.3 to 0.4 ns. One front root of 67 sinks
  spans 0.54 ns alone, and the rounds had not settled when they stopped.
* The trk region's north-east group lies 1.7 to 2.3 mm from its gate, and the
  plan's budget of 0.8 ns for the branch does not hold at that distance. With the
  gates where the plan puts them, 3.2 ns at the clock stage is out of reach for
  this tree.
* clk_fab's skew stays at 0.88 ns. A delay cell ahead of a clkinv_16 mid drives
  38 fF and adds far more delay than the balancing assumes, so its chains
  overshot and were removed.
* Two tree pins inside the front region exceed 0.75 ns of slew (0.82 ns).
* Nothing of the trial was routed, and clock-pin slew at tt was not measured.
