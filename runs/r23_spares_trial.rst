r23: first layout with spare cells and decap, stopped in the route stage
=======================================================================

r23 was the first flow run with the spares stage and the clock decap (commit
54f721b), restarted from release 1.1's scan stage database, whose inputs were
unchanged. It ran ``make final`` from the spares stage on eight threads
(routing on twelve) and was stopped in the route stage's ECO round, because the
routed clock missed the 3.5 ns insertion limit by 0.40 ns.

Spares and decap
----------------

The spares stage placed 78 clusters, 1,170 cells and 11,418 um2, 1.74% of the
other standard-cell area, with no spare inside the keep-outs. The clock stage
put 341 decap cells beside 97 clock cells. The region trees grew from 921 to
974 cells for the 156 spare flops.

A first start, stopped in global routing, had placed cluster cells west of
spots at the east mouths, inside the stack's keep-out. The stage now clears
the whole footprint and stops if legalization moves a spare inside.

Decap after routing
-------------------

Before r23, release 1.1's route database (r22) was filled by
``filler_placement`` with decap_12 to decap_3 first and fill_2 and fill_1
after, without the clock decap or the fill_1 beside each conb_1: 337,815 decap
cells, about 14.2 nF by the gate-area estimate. Sign-off on that layout (``--only
routing,placement,grid`` and ``--only drc,lvs`` on a stream of it):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - routing
     - 6 of 6 items pass, 0 router violations
     - 405 s
   * - placement, grid
     - 4 of 4, 7 of 7
     - 110 s, 97 s
   * - drc
     - 3 of 3 items pass (the SRAMs as black boxes; density not checked)
     - 2,502 s
   * - lvs
     - 10 of 10 items pass
     - 3,262 s

So the final stage adds decap after routing. drc and lvs take longer with the
decap than release 1.1's whole sign-off command did (39 minutes).

Global route
------------

.. list-table::
   :header-rows: 1

   * - global route
     - r22
     - r23
   * - initial overflow (met1 / met2 / met3 / met4)
     - 219 (7 / 151 / 42 / 19)
     - 237 (3 / 138 / 59 / 37)
   * - after timing repair
     - 204
     - 151 (3 / 133 / 10 / 5)

``scripts/overflow_places.tcl`` on the congestion reports puts the overflowed
gcells inside the sweep SRAM channels along the SRAM edges (148 of 164 in r22,
130 of 146 in r23), with none at the channel mouths. The vertical overflow
there is met2.

The clock
---------

The route stage's ECO read the routed clock before balancing::

    ECO: clk_core sinks 2.561 to 3.903 ns before balancing
    ECO: region buf, latest sink 3.903 -> 3.890 ns
    ECO: region lane, latest sink 3.516 -> 3.494 ns
    ECO: region trk, latest sink 3.633 -> 3.611 ns

``scripts/clock_budget.tcl`` on the repaired database with its extraction, at
ss with the late derate, set beside r22's:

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
   * - buf, r22
     - 0.702
     - 0.513
     - 0.236
     - 0.217
     - 0.508
     - 0.517
     - 0.302
     - 0.337
     - 3.332
   * - buf, r23
     - 0.839
     - 0.595
     - 0.258
     - 0.414
     - 0.699
     - 0.539
     - 0.234
     - 0.325
     - 3.903
   * - trk, r22
     - 0.716
     - 0.521
     - 0.323
     - 0.256
     - 0.528
     - 0.475
     - 0.229
     - 0.287
     - 3.333
   * - trk, r23
     - 0.852
     - 0.603
     - 0.307
     - 0.255
     - 0.580
     - 0.510
     - 0.234
     - 0.292
     - 3.633

The trunk net's extracted resistance rose from 720 to 2,070 ohm, one resistor
of 1,253 ohm among them. The routed trunk ran on met1 from x = 368 to 1,197 um
along the middle write channel, where release 1.1's ran on met3 with its
double-width rule. The gates' CLK pins then saw 0.88 to 0.90 ns of slew, over
the SDC's 0.75 ns, and every east region lost 0.14 ns on the trunk and 0.08 ns
in its gate. The buf region lost another 0.39 ns in its chain and roots.

Global routing gave r22 and r23 the same guides for the trunk, met3 from the
pin to the column gap. Along that row in the channel, r23's routed met3 held six
long signal nets and two front clock nets, r22's two signal nets besides the
trunk, so the detailed router had no double-width track left there.

The cause is the buf spare flops at the channel mouths (spare_buf_02 to 04 at
x = 444 um, spare_buf_08, 09, 11 and 12 at x = 1,982 um). The buf tree's roots
beside the gate in the column gap hauled clock nets on met3 through the middle
write channel to them, which took the met3 track that the trunk needs there,
and the extra load and length slowed the buf roots.

Fix
---

A clk_core cluster's flops now hang on the gate of the clk_core region with the
most registers within 200 um of the cluster. The buf clusters at the west mouths
carry front flops and those at the east mouths lane flops, so no buf clock net
enters a channel for a spare. The buf region keeps six clusters with buf flops,
on the stack's north and south edges. The global route stage also keeps half of
met3 along the trunk's row, from the pin to the stack's east end, from other
nets, so that the trunk's track stays free whatever else crosses the channel.

Not done
--------

The route, final, views and sign-off of r23 were not run. Its stage databases
are not kept in the repository; the figures above are from its logs and the
clock budget script's output.
