r19: clk_core trunk and balancing, trials at the clock stage
=============================================================

r18 misses the clock report's 3.5 ns in buf and trk, and its 21 ungated
clock_control flops end at up to 3.710 ns. We broke each region's latest sink
down by stage on r18's final layout (``scripts/clock_budget.tcl`` with the clock
report's extraction at ss), timed the chains that balancing had put ahead of
the roots, and then tried the changes that the breakdown supports at the clock
stage, from r18's placement database.

Cause
-----

- Every region's latest sink sat on a branch with a delay cell. Balancing gave
  each branch the menu cell nearest its deficit, so a chained branch ended up
  to 0.1 ns past the target, which was the latest branch without a chain. On
  the routed layout the latest chainless branches end at 3.335 ns (buf), 3.142
  ns (lane) and 3.464 ns (trk root_3), so the chains alone took buf and trk
  over the limit.
- The trunk's two 1 mm spans cost 0.41 and 0.52 ns routed. A clkbuf_16 costs
  about 0.27 ns at ss before its load, and the second stage is slowed by its
  input's 0.30 ns slew. The wire's own RC is small beside a stage: extraction
  gives the double-width met3 about 0.25 ohm per um at ss, about 0.08 ns over
  the whole span.
- The west clock_control flops hung on a clkbuf_4 whose 12 loads saw 0.22 ns of
  slew. The global route stage's clock slew repair then split that net with a
  clkbuf_16 (``clock_repeat_022382``) and put seven flops 0.29 ns behind the
  balanced ones, at 3.710 ns.

Breakdown of r18's latest sinks (routed, extracted, ss, late derate):

::

    region  sink                                        trunk  gate  stem chain  root   mid   tap  leaf  total
    front   u_resampler_a.point_index_q[0]/CLK          0.455 0.403 0.246 0.903 0.553 0.426 0.208 0.298  3.492
    buf     u_sweep_buffer.u_sram_c3_s1.u_sram/clk1     1.014 0.408 0.242 0.218 0.503 0.529 0.303 0.335  3.553
    lane    u_lane_array.g_lane[3]...input_point_q[6]   1.030 0.405 0.250 0.401 0.543 0.322 0.188 0.309  3.447
    trk     u_target_table.g_entry[29].centre_a_q[14]   1.030 0.406 0.306 0.265 0.522 0.429 0.262 0.321  3.542

Trials
------

Each trial ran ``flow/trunk.tcl``, ``flow/scan.tcl`` and ``flow/cts.tcl`` from
r18's place database on six threads, with the scripts of the working tree. The
figures come from ``scripts/clock_report.tcl`` on each clock-stage database
(placement estimates at ss). They are set against the same report on r18's
clock-stage database. The corrected column adds each region's error between
r18's clock-stage estimate and its routed figure (front -0.113, buf -0.027,
lane -0.170, trk -0.130 ns).

- **T4**: one clkbuf_16 span for the whole trunk, chains that fill each
  branch's room below the target without passing it, and clkbuf_8 buffers for
  the trunk flops.
- **T5**: T4's balancing and flop buffers with r18's two trunk spans.
- **T6**: T4 with a tolerance of 0.03 ns before a late chain comes out, and a
  branch whose earliest sink lies more than 0.45 ns below the target may fill
  that tolerance. In T4 a chain on the two large front branches unloaded the
  front stem by about 11 fF and moved the target by 0.026 ns, so the rounds
  swung between two states. The last state left those branches without a
  chain and 0.603 ns of skew.

.. list-table::
   :header-rows: 1

   * - clock stage
     - east gates (ns)
     - front (ns)
     - buf (ns)
     - lane (ns)
     - trk (ns)
     - clock_control (ns)
     - skew (ns)
     - setup / hold (ns)
   * - r18
     - 1.116
     - 3.605
     - 3.580
     - 3.617
     - 3.672
     - 3.460 to 3.595
     - 0.555
     - 0.620 / 0.051
   * - T5
     - 1.117
     - 3.596
     - 3.581
     - 3.599
     - 3.603
     - 3.449 to 3.535
     - 0.487
     - 0.620 / 0.051
   * - T4
     - 0.778
     - 3.400
     - 3.355
     - 3.373
     - 3.378
     - 3.233 to 3.339
     - 0.603
     - 0.620 / 0.051
   * - T6
     - 0.778
     - 3.395
     - 3.355
     - 3.394
     - 3.410
     - 3.233 to 3.339
     - 0.520
     - 0.620 / 0.051
   * - T6 corrected
     - 
     - 3.282
     - 3.328
     - 3.224
     - 3.280
     - 
     - 
     - 

Setup and hold are the clock stage's own worst slacks of clk_core at ss and ff
after its repair (``timing_summary.txt``). The balancing log of T6:

::

    balance round 0: target 3.444 ns, sinks 1.229 to 3.444 ns
    balance round 1: target 3.371 ns, sinks 2.883 to 3.428 ns
    balance round 2: target 3.371 ns, sinks 2.883 to 3.399 ns
    balancing of roots: 47 delay cells added, 4 removed

T6 breakdown on estimates:

::

    region  sink                                        trunk  gate  stem chain  root   mid   tap  leaf  total
    front   u_resampler_a.point_index_q[0]/CLK          0.681 0.528 0.263 0.538 0.509 0.377 0.201 0.297  3.395
    buf     u_sweep_buffer.capture_q[1][11]/CLK         0.764 0.535 0.236 0.218 0.569 0.454 0.254 0.325  3.355
    lane    u_lane_array.g_lane[3]...input_point_q[6]   0.778 0.537 0.254 0.401 0.567 0.345 0.197 0.315  3.394
    trk     u_target_table.g_entry[11].centre_b_q[13]   0.778 0.541 0.321 0.261 0.522 0.418 0.252 0.318  3.410

The single span takes 0.34 ns off the east gates. The gates then see 0.66 ns of
slew in place of 0.34 ns and take 0.11 to 0.12 ns longer, so each east region
gains about 0.22 ns. The front gate is 0.19 ns later, and the front region is now
about as late as the others. Balancing to the slowest tree alone (T5) brought
trk from 3.672 to 3.603 ns and the skew from 0.555 to 0.487 ns.

Decision
--------

T6 met the condition for routing in every region: a corrected latest sink at or
below 3.35 ns (the highest is buf at 3.328 ns), every gate within 1.2 ns
(0.681 to 0.778 ns) and 0.520 ns of skew across the regions. Its changes were
committed as 676f6fd, and r20 builds the layout from them with ``make signoff``.

Not done
--------

- Gates moved towards their regions and clock wires on a wider rule were not
  tried. With the gates at 0.78 ns the first had room left, but T6 met the
  condition without it. A wider rule would gain little in our extraction,
  whose rules give the double-width trunk the same resistance per um as a
  minimum-width wire.
- The trials ran on six threads and the flow runs on eight, so r20's clock
  stage is not expected to match T6 exactly.
- The corrected figures assume r18's estimate errors per region. The single
  span changes the trunk's share, whose estimate erred by 0.04 to 0.09 ns.
