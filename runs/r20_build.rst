r20: layout of the release 1.1 clock structure
==============================================

r20 builds the layout with the clock structure of runs/r19: one clkbuf_16 span
for the clk_core trunk, chains that fill each branch's room below the slowest
tree, and clkbuf_8 buffers for the trunk flops. It ran ``make signoff`` in a clean
clone beside the lock, started from r18's synthesis, floorplan and placement
databases, whose inputs had not changed. The route stage stopped twice on faults
that the new layout exposed, and each fix was committed before the stage was run
again from the global route database. The views that it wrote are committed for
the closing run.

Stops in the route stage
------------------------

- **GRT-0183 in the antenna repair on the global routes.** The second round of
  ``repair_antennas`` inserted 272 diodes and its reroute stopped the router::

      [INFO GRT-0015] Inserted 272 diodes.
      [ERROR GRT-0183] Net u_sweep_buffer.capture_q\[5\]\[10\]: heap underflow during 3D maze routing.

  This is a known fault of this router version after diode insertion. The
  stage now runs one round there (f781bd0). That round left 26 nets over the
  rule, against 13 after five rounds in r18, and the rounds after detailed
  routing repaired them.
- **The ECO's routed-path graph.** The ECO reads a routed net as a graph of its
  segment ends, joined within 2 um, to find buffer points. On net22934 (a
  buf_6 driving place17800 and 38 antenna diodes) the router reached the pin of
  ANTENNA_381 from two sides, 2.16 um apart, and let the pin's metal join them.
  The graph then left 55 of its 110 points unreached and the stage stopped::

      Error: route.tcl, 164 net net22934: the wire does not join place17800 to the driver

  The graph now also joins points on one pin of the net (305270e). On the
  repaired database of that attempt every load of the seven nets to mend was
  then reached.

Before it stopped, the second attempt's ECO timed the clock branches on the
extracted wires::

    ECO: clk_core sinks 2.819 to 3.340 ns before balancing
    ECO: region front, sinks 2.829 to 3.340 ns, left as it is
    ECO: region buf, sinks 2.819 to 3.332 ns, left as it is
    ECO: region lane, sinks 2.924 to 3.299 ns, left as it is
    ECO: region trk, sinks 2.976 to 3.333 ns, left as it is

Congestion reports
------------------

The incremental global routes now write their congestion reports under their
own names (``congestion_repair_design.rpt``, ``congestion_repair_timing.rpt`` of
the global route stage, ``congestion_repair.rpt`` and ``congestion_eco.rpt`` of
the route stage). The router copies the ``-congestion_report_file`` name only
when it builds its grid, so in r18 both incremental routes of the global route
stage rewrote ``congestion.rpt``, and the ECO's route wrote a file named by a
freed copy of the route stage's name into the checkout. That file held the
global route stage's markers, which the database keeps: 148 vertical
congestion items, most of them on the sweep buffer's capture and SRAM data nets
and the rest on history_write_data, read_data and tracker nets, the same as
r18's ``congestion.rpt``. r18's full global route had left
220 gcell overflows (met2 153, met3 49, met4 18), which detailed routing
cleared. The reports are now written from the markers, cleared before each
incremental route (``write_congestion`` and ``end_incremental_route`` in
``flow/setup.tcl``). In r20 the full global route left 219 overflows, and
the two repair routes 201 and 204::

    Total          3677575        438550           11.92%             3 /  5 / 219

Clock results
-------------

``make clock-report`` on r20's final layout (extracted at ss, late derate) passes
for the first time. Every clk_core sink, the ungated clock_control flops
included, ends at or below 3.338 ns, 0.162 ns inside the limit
(:doc:`r20_trunk_report`).

.. list-table::
   :header-rows: 1

   * - figure (ss, ns)
     - limit
     - r18
     - r20
   * - gates front / buf / lane / trk
     - 1.2
     - 0.455 / 1.014 / 1.030 / 1.030
     - 0.597 / 0.702 / 0.716 / 0.716
   * - gate CLK slew
     - 0.75
     - 0.293 to 0.298
     - 0.552 to 0.598
   * - front latest sink
     - 3.5
     - 3.492
     - 3.338
   * - buf latest sink
     - 3.5
     - 3.553
     - 3.332
   * - lane latest sink
     - 3.5
     - 3.447
     - 3.299
   * - trk latest sink
     - 3.5
     - 3.542
     - 3.333
   * - ungated clock_control flops
     - 3.5
     - 3.343 to 3.710
     - 3.113 to 3.206
   * - skew across the regions
     - 0.6
     - 0.517
     - 0.519
   * - clk_adc latest / skew
     - 3.0 / 0.5
     - 2.382 / 0.185
     - 2.388 / 0.181
   * - clk_fab latest / skew
     - 3.0 / 0.5
     - 1.484 / 0.047
     - 1.481 / 0.047

::

    latest of all 7912 clk_core sinks u_resampler_a.point_index_q[0]$_DFF_P_/CLK at 3.338 ns, margin 0.162 ns to 3.5 ns
    CLOCK REPORT PASSED

The routed latest sinks came 0.023 to 0.095 ns earlier than T6's placement
estimates, but 0.004 to 0.075 ns later than its corrected figures, so r18's
per-region errors overstated what routing gives back. The ECO's own timing of the
branches (above) agreed with the clock report within 0.002 ns, so the ECO left
every region as it was. Without the 5% late derate the latest sink arrives at
3.179 ns. At ff every clk_core sink lies between 1.041 and 1.249 ns.

Sign-off
--------

``signoff run signoff/maluku_fsi.toml -j 8`` ended in SIGNOFF FAIL with 28
checks passed (:doc:`r20_signoff_summary`). Setup is +0.474 ns and hold
+0.046 ns (r18: +0.456 and +0.087 ns), clock pin slew at tt 120.6 ps, 126.5 mW
and 0.694% of IR drop. DRC, LVS, routing and antennas are clean. Three checks
failed:

- **electrical**: two pins over the SDC's 0.75 ns at ss::

      fail slew/func/ss_100C_1v60: 2 pins over; worst u_phase_history.u_sram_a.u_sram/din0[25] 0.7633 ns (at most 0.75), u_phase_history.u_sram_b.u_sram/din0[25] 0.7629 ns (at most 0.75)

  The flow's own extraction of the final layout gives that net (net20986,
  driven by wire20987) 0.730 ns, so the ECO did not mend it. On r20's final
  layout no other net lies between 0.70 and 0.75 ns in the flow's figures. The
  ECO now mends signal nets from 0.70 ns (1e2d599), and the route stage runs
  again as r21.
- **rebuilt**: the committed views were still r18's. r20's views were
  committed as 1c14d24, and r21 replaces them.
- **record**: the endpoints under exceptions fell from 8,292 to 8,076 (2.6%).
  The figure is recorded again from the release layout with ``--record``.

The own checks all passed: the floorplan checks (46.58% on the final layout),
the clock report at ss and ff, the shift through all 12 chains, the four-state
simulation, idle power (2.56%), the trunk report, the views' generators and the
failing case of each (:doc:`r20_signoff_run`). The SRAM address and mask pins
end at 0.071 ns at worst, none over 0.10 ns.

Not done
--------

- The run started from r18's synthesis, floorplan and placement databases, and
  r18's scan, clock and global route stages were not rerun after the
  comment-only changes of later commits. The closing run rebuilds everything.
- The layout picture in runs/ is r20's. r21 changes one net.
