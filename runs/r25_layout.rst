r25: the release 1.2 layout, spare flops beside a register of their clock
=========================================================================

r25 ran the spares stage and every later stage at commit 88e8adf, from r22's
scan database. No file that synthesis, the floorplan, placement, the trunk or
scan read changed between release 1.1 (5683268) and 88e8adf, and the flow has
not changed since 88e8adf (the one later Makefile change is the text that a
spare fault case greps for). Stages ran on eight threads, routing on twelve.
The route stage was stopped once in detailed routing and started again from
the unchanged global route database; it then took 128 minutes (03:09 to 05:17
UTC), and the final stage with the stream 2.

Spares and clock stages
-----------------------

The spares stage placed 78 clusters: 1,160 cells with the 78 ties, 11,156 um2,
1.70% of the other standard-cell area. Spare flops sit beside the nearest
register of their clock, at least 12 um outside the keep-outs, and a cluster
with no such register within 200 um has none, so the buf clock has two spare
flops, on the stack's west side. The clock stage gave the buf tree 439 sinks, 4
roots, 12 mids, 23 taps and 80 leaves (r22: 437 sinks, 4 roots, 77 leaves), and
balancing added 48 delay cells and removed 3.

Global route
------------

.. list-table::
   :header-rows: 1

   * - global route
     - r22
     - r24
     - r25
   * - initial overflow (met1 / met2 / met3 / met4)
     - 219 (7 / 151 / 42 / 19)
     - 231 (3 / 158 / 60 / 10)
     - 221 (4 / 157 / 46 / 14)
   * - after timing repair
     - 204
     - 199
     - 190

``scripts/overflow_places.tcl`` on r25's congestion report counts 166
overflowed gcells: 154 vertical inside the sweep SRAM channels, 11 vertical
along SRAM edges, 1 horizontal in the gap between the SRAM columns, none at the
channel mouths and none elsewhere. No spare cell or decap cell lies in those
channels (the keep-outs of the spare plan; clock decap sits only beside the
trunk, gates, stems, roots, delay chains and clock_control flops). The total
is 2 over r22's (met2 6 over) and 10 under r24's; the global route still
overflows, as in every release, and detailed routing cleared it.

Detailed route and final layout
-------------------------------

The detailed router reached 0 violations. The route stage's repair and ECO
left setup at +0.40 ns and hold at +0.07 ns on its own extraction, and the
clock ECO left every region as it was. The SRAM address and mask pins reach at
most 0.086 ns (``build/flow/route/sram_pins.txt``) against 0.10 ns.

The final layout holds 336,778 decap cells (``build/flow/final/decap.txt``):

.. list-table::
   :header-rows: 1

   * - decap
     - decap_12
     - decap_8
     - decap_6
     - decap_4
     - decap_3
     - capacitance (gate-area estimate)
   * - beside the clock (clock stage)
     - 170
     - 47
     - 27
     - 26
     - 40
     - about 12.3 pF
   * - every other free site (final stage)
     - 206,382
     - 56,095
     - 8,731
     - 12,735
     - 52,525
     - about 14.14 nF

They cover 3.99 mm2, about 14.2 nF in all by the estimate of
``scripts/decap_gate_area.py`` (8.3 fF/um2 of gate area, an upper bound). The
clock decap lies within 15 um of the trunk stages, the trunk-flop buffers, the
four gates, the region stems and roots, the delay chains and the ungated
clock_control flops, two rows up and down; the rest fills every free site of
the core outside the SRAMs, with fill_1 to fill_2 where no decap_3 fits and
beside each conb_1. Utilization with fill and decap left out is 46.73%
(``build/flow/final/utilization.txt``). The layout picture
(``runs/r25_layout.png``, ``scripts/layout_picture.tcl``) shows the signal
wires; decap and fill are hidden in it as filler cells.

The floorplan check passes on the final layout, with its spare verdicts: 1,082
spare cells besides the ties, each of its cluster's type and clock, every
region with each kind and a spare flop on each region's clock, none in the
keep-outs, 146 spare flops off the chains, none in use. Its spare table (count /
95% / largest distance in um from a region's logic cells to the nearest spare
of the kind; flops: those on the region's clock):

.. list-table::
   :header-rows: 1

   * - region
     - inv
     - nand2
     - and2
     - xor2
     - mux2
     - dff
   * - front
     - 32/140/840
     - 32/140/850
     - 16/140/850
     - 16/140/860
     - 16/140/870
     - 38/150/3440
   * - buf
     - 26/760/870
     - 26/770/870
     - 13/770/860
     - 13/770/870
     - 13/770/860
     - 2/2660/4590
   * - lane
     - 48/140/790
     - 48/140/790
     - 24/150/790
     - 24/150/800
     - 24/150/810
     - 50/520/1460
   * - trk
     - 30/150/960
     - 30/150/970
     - 15/150/950
     - 15/150/950
     - 15/150/950
     - 40/200/1160
   * - adc
     - 8/110/780
     - 8/110/770
     - 4/120/760
     - 4/120/760
     - 4/120/750
     - 8/130/3930
   * - fab
     - 8/300/790
     - 8/300/780
     - 4/300/770
     - 4/290/770
     - 4/290/760
     - 8/310/3200
   * - ctl
     - 4/780/800
     - 4/780/810
     - 2/780/800
     - 2/790/810
     - 2/790/810
     - 4/780/810

The other kinds (buf, nor2, or2, a21oi, o21ai) lie within 30 um of the and2
figures; the full table is in the floorplan check's log.

Clock report
------------

``scripts/clock_report.tcl`` at ss with the max extraction rules passes:
every clk_core sink, the 21 ungated clock_control flops included, ends at or
below 3.406 ns, 0.094 ns inside the 3.5 ns limit (3.244 ns without the SDC's
late derate), and the regions span 0.599 ns against the 0.6 ns limit, 0.001 ns
inside it.

.. list-table::
   :header-rows: 1

   * - figure (ss, extracted)
     - r22 (release 1.1)
     - r25
     - change
   * - gate CLK front / buf / lane / trk (ns)
     - 0.597 / 0.702 / 0.716 / 0.716
     - 0.642 / 0.733 / 0.757 / 0.757
     - +0.045 / +0.031 / +0.041 / +0.041
   * - gate CLK slew (ns)
     - 0.552 / 0.588 / 0.598 / 0.598
     - 0.606 / 0.631 / 0.645 / 0.645
     - +0.047 to +0.054
   * - front sinks, earliest / latest / own skew (ns)
     - 2.829 / 3.338 / 0.510
     - 2.807 / 3.360 / 0.553
     - latest +0.022
   * - buf sinks
     - 2.819 / 3.332 / 0.513
     - 2.860 / 3.406 / 0.545
     - latest +0.074
   * - lane sinks
     - 2.924 / 3.299 / 0.375
     - 2.965 / 3.371 / 0.406
     - latest +0.072
   * - trk sinks
     - 2.976 / 3.333 / 0.356
     - 3.037 / 3.401 / 0.364
     - latest +0.068
   * - skew across the four regions (ns)
     - 0.519
     - 0.599
     - +0.080
   * - ungated clock_control flops (ns)
     - 3.113 to 3.206
     - 3.235 to 3.369
     - latest +0.163
   * - clk_adc insertion / skew (ns)
     - 2.388 / 0.181
     - 2.389 / 0.232
     - +0.001 / +0.051
   * - clk_fab insertion / skew (ns)
     - 1.481 / 0.047
     - 1.508 / 0.067
     - +0.027 / +0.020

buf, lane and trk each lose more than 0.05 ns at their latest sink. The
budget of each region's latest sink (``scripts/clock_budget.tcl`` on the final
database with the clock report's SPEF) gives the trunk to the gates at 0.642 /
0.733 / 0.757 / 0.757 ns and the gates' own delay at 0.516 to 0.536 ns, against
0.489 to 0.507 ns in r24. The trunk has the same route as r22's (1,980 um of
met3, 41 um of met1 and 27 um of met2 on ``clk_core_trunk_0``), but its wire
capacitance rose from 0.336 to 0.373 pF (ground 0.241 to 0.265, coupling 0.095
to 0.108 pF, in the route stage's max SPEF, before the final stage's decap).
In the final DEF 453 met2 wires of other nets cross the trunk west of x = 1,990
um, against 401 in r22, and other nets run 1,292 um of met3 within 1.5 um of
its centre line, against 699 um in r22. The trunk's extra load slows its edge at
the gates by about 0.05 ns, and the slower edge adds about 0.03 ns in the
gates. The rest of the loss lies in the trees: the spare flops add 38, 2, 50
and 40 sinks to front, buf, lane and trk. The ungated clock_control flops sit
on the same trunk and lose 0.163 ns at the latest (``enable_buf_q`` behind
``clk_core_flops_buffer_middle``), still 0.131 ns under the limit.

The skew across the regions is the figure with the least room left. A later
layout change that moves the trunk's neighbours can take it over 0.6 ns; the
trunk's met3 tracks on either side are not kept free by the route stage (global
routing only halves met3 along the trunk's row).

Sign-off and own checks on r25's results
----------------------------------------

``make views`` wrote the LEF and the three Liberty files from r25's final
layout in 6 minutes; they are committed under ``views/``. The Liberty models'
cell area rose from 3.55 to 7.56 mm2, since ``write_timing_model`` sums the
instances' areas and counts decap cells, not fill; the abstract's outline and
its 273 ports are as before.

The sign-off command (``signoff run signoff/maluku_fsi.toml -j 8``) then ran on
r25's results in its own folder beside the lock, with those views copied under
``views/``, beside a copy of ``scripts/signoff.sh`` without its flow and views
steps (``runs/r25_signoff_run.txt``, check lines in
``runs/r25_signoff_summary.txt``). It took 52 minutes, drc 52 of them and lvs
27. 30 checks passed and one failed:

* ``record``: 17 of 18 figures within their bounds; ``excepted_endpoints`` was
  8,024 against 8,076 recorded. OpenSTA's endpoint lists of r22 and r25 in the
  functional mode at ss differ only in antenna diode pins (241 of r22's are
  gone and 7 are new, as the route stage's antenna repair placed other
  diodes) and in the 146 spare flops' open Q pins; no register, SRAM or port
  endpoint is gained or lost. ``signoff run signoff/maluku_fsi.toml --only
  exceptions --record`` renewed the exceptions check's three figures in
  ``runs/signoff.csv`` (``runs/r25_record_summary.txt``); no other figure moved
  past its bound.

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.1)
     - r25
   * - setup / hold slack, worst over modes and corners (ns)
     - +0.466 / +0.046
     - +0.386 / +0.066
   * - power at ss (mW)
     - 126.5
     - 127.0
   * - static IR drop (ss, SRAMs at 6 mW)
     - 0.694% (11.1 mV)
     - 0.696% (11.1 mV)
   * - idle standard-cell power ratio
     - 2.56%
     - 2.59%
   * - clock pin slew at tt (ps)
     - 120.6
     - 121.9
   * - router violations, DRC, LVS, antenna nets
     - 0, clean, clean, 0
     - 0, clean, clean, 0
   * - wire length (um)
     - 3,128,510
     - 3,157,099
   * - rebuilt views
     - 4 of 4
     - 4 of 4 (r25's views)

The own checks passed: the floorplan check on the placed and the final layout
with its spare verdicts and failing cases, the chain cases, the clock report at
ss and ff and its failing cases, the shift simulation through all 12 chains and
its failing case, the four-state simulation, the idle-power ratio, the trunk
report, the views' failing cases and the region clock cases. The spare fault
cases were judged by 88e8adf's Makefile, whose first grep looked for the text
``spare flop on trk's clock``; the no-trk-flop case failed as meant, on
``FAIL spare_regions: missing trk dff``, which is the text that the Makefile has
looked for since, and the three greps of the current Makefile match the three
cases' logs.

Not done
--------

The closing ``make signoff`` from a clean clone of the release commit in one
invocation, and ``--release`` on its results, were not run. They take about 5.2
hours (the flow 4, the views 0.1 and sign-off beside the own checks 0.9). At
the pinned thread counts the flow repeats exactly, so a clean clone is expected
to rebuild r25's layout and views, and the clean clone is what shows it.
