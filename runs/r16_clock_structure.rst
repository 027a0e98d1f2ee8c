r16: clk_core region trees, stage breakdown and three structural trials
======================================================================

The r15 layout misses the 3.5 ns region insertion in two regions (buf 3.549,
trk 3.540 ns). We broke the latest sink of each region down stage by stage on
the r15 extraction, and then tried three changes to the region trees at the
clock stage. The aim was a latest sink of at most 3.3 ns in every region on
placement estimates, twice the estimate's measured spread (0.086 ns, runs/r15)
below the limit, so that routing could not undo it. None of the three reached
it, so none was routed, and the flow keeps the r15 trees.

Where the time goes
-------------------

The breakdown follows each region's latest sink back to the clk_core port on
the r15 final database with the clock report's own extraction at ss
(``build/clock_report/maluku_fsi_ss_100C_1v60.spef`` of r15). Each figure is
the arrival step from the stage's input to the next stage's input, wire
included. The wire's own share is small: 0.008 to 0.047 ns on the root nets and
under 0.01 ns elsewhere. The time goes into cells that drive heavy loads.

.. list-table::
   :header-rows: 1

   * - stage (ns)
     - plan
     - front
     - buf
     - lane
     - trk
   * - trunk to gate CLK
     - 1.0
     - 0.454
     - 1.013
     - 1.028
     - 1.028
   * - gate (sdlclkp_4)
     - 0.35
     - 0.403
     - 0.407
     - 0.405
     - 0.405
   * - stem (clkbuf_16)
     - 
     - 0.246
     - 0.242
     - 0.248
     - 0.305
   * - delay cell
     - 
     - 0.909 (clkdlybuf4s50_1)
     - 0.218 (clkbuf_2)
     - 0.400 (clkdlybuf4s15_2)
     - 0.264 (clkbuf_8)
   * - root (clkbuf_16) and haul
     - 0.8
     - 0.547
     - 0.502
     - 0.543
     - 0.520
   * - mid and tap (two clkinv_16)
     - 0.7
     - 0.634
     - 0.832
     - 0.510
     - 0.693
   * - leaf (clkbuf_16)
     - 
     - 0.306
     - 0.335
     - 0.310
     - 0.324
   * - latest sink
     - 3.2
     - 3.499
     - 3.549
     - 3.444
     - 3.540

Root, mid, tap and leaf together take 1.36 to 1.67 ns, where the plan gives 1.5
ns for branch and leaf, although the mid inputs see 0.38 to 0.43 ns of slew from
roots that drive 0.3 pF of haul. The excess lies elsewhere: the stem is a level
that the plan does not have (0.25 to 0.31 ns), the gate is 0.05 ns slower than
planned, and the latest sink of every region sits on a branch with a delay cell
(0.22 to 0.40 ns in the east regions). Balancing raises every branch to the
latest branch without a chain, and the smallest cell of the menu is 0.19 ns, so
a branch can end up to about 0.1 ns past that target.

Trials
------

Each trial is ``flow/cts.tcl`` of commit 923c105 from the r15 scan database, with
the changes to ``flow/region_trees.tcl`` below (not committed), stopped after balancing, on four threads. The
figures are the per-branch latest sinks of ``clock_branches.txt`` (placement
estimates at ss), taken together by region.

- **T1, one non-inverting level in place of two inverters.** The two clkinv_16
  levels cost 0.51 to 0.83 ns, and each clkinv_16 input is 38 fF against 7.5 fF
  for a clkbuf_16. T1 drops the tap level and makes the mid a clkbuf_16 that
  drives the leaves (at most 12 leaves or 0.22 pF), with up to 6 mids a root.
  ``clock_trk: 2867 sinks, 8 roots, 47 mids, 0 taps, 262 leaves``.
- **T2, T1 without the stem.** The stem costs 0.25 to 0.31 ns. The gate then
  drives the roots itself.
- **T3, T1 with lighter leaves.** At most 16 sinks or 0.06 pF a leaf, so that
  the leaf level and its input slew come down.
  ``clock_trk: 2867 sinks, 13 roots, 53 mids, 0 taps, 275 leaves``.

.. list-table::
   :header-rows: 1

   * - trees
     - latest branch without chain (first target)
     - front
     - buf
     - lane
     - trk
     - across
     - delay cells
   * - r15
     - 3.619
     - 3.605
     - 3.580
     - 3.617
     - 3.672
     - 0.555
     - 57
   * - T1
     - 3.551
     - 3.615
     - 3.594
     - 3.546
     - 3.665
     - 0.434
     - 45
   * - T2
     - 3.590
     - 3.620
     - 3.604
     - 3.546
     - 3.653
     - 0.445
     - 69
   * - T3
     - 3.578
     - 3.622
     - 3.542
     - 3.582
     - 3.628
     - 0.415
     - 86

::

    T1  balance round 0: target 3.551 ns ... round 4: target 3.530 ns
        balancing of roots: 42 delay cells added, 5 removed
    T2  balance round 0: target 3.590 ns ... round 4: target 3.542 ns
    T3  balance round 0: target 3.578 ns ... round 4: target 3.516 ns
        balancing of roots: 83 delay cells added, 17 removed

T1 made the front trees faster (2.41 to 3.24 ns before balancing, against 2.24
to 3.14 with several slow small branches) and the trk branches 0.07 ns faster,
but every other level now carries more load. The mid stage took 0.53 to 0.72 ns
with 0.35 ns of slew at the leaves, and the leaves 0.41 ns. Without the stem
(T2) the gate drives eight to fourteen roots and the trk target rose to 3.590 ns.
Lighter leaves (T3) gave the lowest trk region, 3.628 ns, and the least skew
across the regions, but 86 delay cells. Each trial brought the skew across the
regions from 0.555 to 0.415 to 0.445 ns. None brought any region below 3.54 ns
on estimates, against the 3.3 ns that was asked of the clock stage.

What limits it
--------------

- A clkbuf_16 level costs about 0.25 ns at ss when lightly loaded and 0.5 ns on
  the 0.2 to 0.3 pF of a haul. The trk region's 2,867 sinks lie up to about 1.4 mm
  east of its gate, after 1.03 ns of trunk and 0.40 ns of gate. Four levels below
  the gate then end at about 3.5 ns however the load is split between them.
- Balancing lifts every branch to the slowest one without a chain. The cells in the
  menu start at 0.19 ns, and each cell changes the stem's load, so the rounds swing
  by about 0.03 ns and branches land up to 0.1 ns late.
- The placement estimate errs by 0.086 ns (one standard deviation) against the
  routed wires, later for the buf branches and earlier elsewhere (runs/r15).

A region tree that met 3.3 ns would need a faster haul than one clkbuf_16 level
can give at ss, such as the trk gate moved east into its own sinks with a longer
trunk, or clock wires at double spacing with an estimate that follows them. Both
change the trunk stage or the routing and would need a routed run of their own.
The flow keeps the r15 trees, and the item stays open in signoff/pending with
the best routed figures.

Not checked
-----------

The trials were not timed for setup or hold and were not routed. The breakdown
reads inverter levels as one step, because the traced arrival at a tap input is
that of the falling edge.
