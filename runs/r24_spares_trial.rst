r24: spare flops on the surrounding registers' clock, trunk row kept
====================================================================

r24 ran ``make final`` from the spares stage at commit 35c82a8, with two fixes
from r23: a clk_core cluster's flops take the clock of the region with the most
registers within 200 um of it, and global routing keeps half of met3 along the
trunk's row from other nets. Stages ran on eight threads, routing on twelve.

Clock and global route stages
-----------------------------

The buf region's tree came back to its release 1.1 shape (449 sinks, 4 roots,
87 leaves, against 437, 4 and 77 in r22 and 6 roots in r23). The clock stage put
331 decap cells beside 93 clock cells, and balancing used 54 delay cells. Its
latest estimated sink was 3.450 ns (lane), against 3.410 ns in r22.

.. list-table::
   :header-rows: 1

   * - global route
     - r22
     - r23
     - r24
   * - initial overflow (met1 / met2 / met3 / met4)
     - 219 (7 / 151 / 42 / 19)
     - 237 (3 / 138 / 59 / 37)
     - 231 (3 / 158 / 60 / 10)
   * - after timing repair
     - 204
     - 151
     - 199

As before, ``scripts/overflow_places.tcl`` puts the overflowed gcells inside the
sweep SRAM channels along the SRAM edges (152 vertical of 168), none at the
channel mouths. The met2 figure grew by 7 against r22.

Detailed route
--------------

The detailed router reached 0 violations. The trunk stayed on met3 from the pin
to the column gap, with met1 only in pin access. ``scripts/clock_budget.tcl``
on the detailed database, extracted with the max rules, at ss with the late
derate:

.. list-table::
   :header-rows: 1

   * - region
     - trunk
     - gate
     - stem
     - chain
     - root
     - mid
     - tap
     - leaf
     - latest (ns)
   * - front
     - 0.596
     - 0.489
     - 0.277
     - 0.408
     - 0.523
     - 0.389
     - 0.242
     - 0.328
     - 3.251
   * - buf
     - 0.678
     - 0.502
     - 0.242
     - 0.219
     - 0.825
     - 0.551
     - 0.364
     - 0.326
     - 3.707
   * - lane
     - 0.691
     - 0.505
     - 0.238
     - 0.215
     - 0.557
     - 0.485
     - 0.259
     - 0.330
     - 3.281
   * - trk
     - 0.691
     - 0.507
     - 0.317
     - 0.256
     - 0.532
     - 0.439
     - 0.248
     - 0.299
     - 3.290

The trunk and gates are 0.02 ns faster than r22's. The buf region's latest sink
is ``spare_buf_10_dff_a/CLK``, a spare flop of the cluster on the stack's north
edge, whose root haul takes 0.825 ns against 0.508 ns to release 1.1's latest
buf sink. The spares there are 36 um north of the SRAM row, and their leaf and
haul exist only for them.

Fix
---

A cluster's flops are now placed beside the register of their clock nearest to
the cluster, at least 12 um outside the keep-outs, and a cluster with no such
register within 200 um gets no flops. The buf clusters on the north and south
edges lose theirs, so the buf clock keeps two spare flops, on the stack's west
side. The spares stage then gives 78 clusters, 1,160 cells and 11,156 um2
(1.70%), and the floorplan check's spare verdicts pass on its database. That
layout has not been routed.

Final layout
------------

The route stage's ECO swapped one buf chain cell (``ECO: region buf, latest sink
3.686 -> 3.674 ns``) and left front, lane and trk as they were. The final layout
holds 336,642 decap cells (3.99 mm2, about 14.2 nF by the gate-area estimate),
331 of them beside the clock (about 13.1 pF), and is 46.74% utilized with fill
and decap left out. Setup is +0.45 ns and hold +0.09 ns on the route stage's
extraction; the buf tree's root_3 and mids 10 to 13 see 0.79 to 0.81 ns of
slew against the SDC's 0.75 ns.

The clock report (``scripts/clock_report.tcl`` at ss) fails on the buf
region::

    FAIL region buf insertion 3.681 ns is over 3.5 ns
    FAIL skew across the four regions 0.933 ns is over 0.6 ns

.. list-table::
   :header-rows: 1

   * - figure (ss, extracted)
     - r22
     - r24
   * - gates front / buf / lane / trk (ns)
     - 0.597 / 0.702 / 0.716 / 0.716
     - 0.595 / 0.678 / 0.691 / 0.691
   * - latest sink front / buf / lane / trk (ns)
     - 3.338 / 3.332 / 3.299 / 3.333
     - 3.254 / 3.681 / 3.276 / 3.295
   * - ungated clock_control flops (ns)
     - 3.206
     - 3.287
   * - clk_adc, clk_fab insertion (ns)
     - 2.388, 1.481
     - 2.363, 1.501

Only buf loses more than 0.05 ns, through its spare flops' own haul; the other
regions gain 0.02 to 0.08 ns. The floorplan check passes on the final layout
with its spare verdicts, and its three spare fault cases (no trk spare flop, a
cluster in a channel, a stray plain flop) each fail on their own verdict.

Not done
--------

The views and sign-off of r24 were not run, since its clock misses the limit.
