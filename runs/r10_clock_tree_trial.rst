r10: clock-stage trial with own region trees
=============================================

The clock report misses its region limits on the routed layout (r08, r09): every
region's latest sink is at 4.6 to 4.7 ns against 3.5 ns, and the regions spread
by 0.97 ns against 0.6 ns. This trial reworks the region trees of
``flow/cts.tcl`` on the scan-stage database. It is kept on the branch
``cts-trial`` (commits 8399aee and b00b42e, and 172ed21 for the third pass) and
is not part of the layouts of r09 and r11, which were built with the clock stage
of r06.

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

Third pass
----------

The third pass starts from the scan-stage database of the current netlist, in
which synthesis keeps the RTL's element names. Placement differs from the one
above, so the trees differ too (front has nine roots and buf five). We first ran
the second pass's script on the new database as the reference. Its region
figures pass at the clock stage, but clk_fab ends at 0.692 ns of skew, and the
rounds never settle::

    round 0 clk_fab_mid_2: 0.242 ns early, chain clkbuf_1
    round 1 clk_fab_mid_2: -0.623 ns early, chain removed
    round 6 target 3.466 ns for clock_front_root_0
    round 7 target 3.393 ns for clock_front_root_0

clk_fab
~~~~~~~

The chains ahead of the clk_fab mids drove a clkinv_16 input of 38 fF. The menu
rates its cells on a clkbuf_16 input of 7.5 fF, and at ss a clkbuf_1 adds
0.75 ns on the inverter instead of 0.20 ns (a clkbuf_2 0.45 instead of 0.18 ns).
Every clk_fab mid now has a root of its own beside the port, so its chain drives
a clkbuf_16 like every other branch.

The two far sinks, 3.8 mm from the port, sat behind a leaf that was the only
load of its tap. The leaf is taken out and the tap drives the two flops, which
brings them from 1.946 to 1.68 ns. The near roots are brought to within 0.35 ns
of them. A near root whose chain leaves it somewhat later than that keeps the
chain as long as its latest sink stays ahead of the far ones, because the
shortest chain adds 0.23 ns there. clk_fab ends at 0.260 ns of skew with a mean
arrival of 1.500 ns (1.438 ns before).

A first try kept the far leaf and brought both near roots to within 0.40 ns of
1.93 ns. The mean rose to 1.63 ns. rst_fab_n, whose input delay counts from the
mean, kept only 0.094 ns on its 13.333 ns bound, and hold repair could no longer
delay it into four u_ahb_slave resets (removal at ff, -0.25 ns). The mean
arrival is therefore the figure to watch whenever clk_fab is balanced.

Front root
~~~~~~~~~~

The 67-sink root of the second pass had two mids under it. One drove 16 sinks
through a short, light subtree (2.57 to 2.67 ns), the other 51 sinks (2.86 to
3.11 ns), and a chain ahead of the root moves both. Mids that share a root net
are now balanced among themselves before the roots are balanced. A chain ahead
of a mid ends in a clkbuf_8, which adds 0.31 ns on the inverter's input. The other mids
of that root gain about 0.07 ns from the lighter root net, so a mid gets a chain
only when it is more than 0.33 ns early, to avoid overshooting.

We ran the script on the second pass's database to check the case, in the
version before the last change to the rounds (below). The 16-sink mid got a clkbuf_2 and a clkbuf_8, the root spans 0.333 ns instead of
0.538 ns, and front ends at 3.030 / 3.334 / 3.427 / 0.397 ns (min / mean / max /
skew). There the whole clock report passes, with 0.458 ns across the regions and
0.274 ns of clk_fab skew. On the new database the rule catches one mid
(clock_buf_mid_8, 0.391 ns early). Its root had spanned 0.427 ns and held the
earliest clk_core sink.

Rounds
~~~~~~

A chain is now rated by the ratio of its measured delay to its menu delay, and
from the third round on half of each offset is taken. From then on a late
branch gets a shorter chain but keeps one, because a clkbuf_16 root loads the
gate more than a delay cell does. A run that also took late chains out raised
the target to 3.47 to 3.49 ns, because every root put back on the trk gate
slows all trk branches. The target now settles at 3.393 ns in the second round,
and the rounds end after the fourth, which changes nothing.

Results
~~~~~~~

Clock report at ss with placement-estimated parasitics on the clock-stage
database of the new netlist (min / mean / max / skew in ns):

.. list-table::
   :header-rows: 1

   * - figure
     - second-pass script
     - third pass
   * - front
     - 3.113 / 3.247 / 3.438 / 0.325
     - 3.112 / 3.249 / 3.406 / 0.294
   * - buf
     - 3.005 / 3.297 / 3.449 / 0.444
     - 3.127 / 3.286 / 3.421 / 0.295
   * - lane
     - 3.155 / 3.307 / 3.411 / 0.256
     - 3.157 / 3.308 / 3.413 / 0.256
   * - trk
     - 3.188 / 3.364 / 3.496 / 0.308
     - 3.152 / 3.383 / 3.504 / 0.353
   * - skew across the regions
     - 0.491
     - 0.393
   * - clk_adc max / skew
     - 2.205 / 0.105
     - 2.219 / 0.119
   * - clk_fab min / mean / max / skew
     - 1.254 / 1.438 / 1.946 / 0.692
     - 1.419 / 1.500 / 1.679 / 0.260
   * - gate CLK (front, buf, lane, trk, adc)
     - 0.493, 1.100, 1.115, 1.115, 0.378
     - 0.493, 1.101, 1.116, 1.116, 0.378
   * - worst clock-pin slew
     - 0.188
     - 0.188
   * - delay cells, hold buffers
     - 43, 71
     - 47, 68

After the stage, setup at ss is +0.636 ns on clk_core (+0.697 ns before) and
+0.156 ns on the rst_fab_n bound (+0.217 ns before). Hold at ff is +0.051 ns.
The stage takes about 4 minutes on three threads.

Still open
~~~~~~~~~~

* trk ends at 3.504 ns, 4 ps over the limit before routing adds its 0.3 to
  0.4 ns. Two trk roots got a clkbuf_2 in the first round when they were
  0.13 ns early. The chains unloaded the gate, the target fell by 0.13 ns, and
  the shortest cell is longer than the 0.11 ns that those roots now need to
  lose. Holding back small chains until the second round did not change the
  outcome. The distance of the trk gate from its north-east group remains the
  real limit.
* front_root_3 (285 sinks) spans 0.284 ns inside a single mid, at the tap level,
  which this pass does not balance.
* clock_front_mid_11/A still has 0.78 ns of slew against 0.75 ns. It is the end
  of a root's long haul.
* The far clk_fab sinks hang on 3.8 mm of wire, so routing will add more delay
  there than near the port, and the 0.260 ns will grow. Sign-off allows
  0.6 ns at the port.
* The 0.33 ns mid threshold and the 0.35 ns clk_fab allowance come from these two
  databases only. Nothing of the trial was routed.
