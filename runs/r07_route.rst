r07: global and detailed routing
================================

``flow/groute.tcl`` routes the clock-tree database globally on met1 to met4,
repairs design and timing on the global routes, and routes the changes
incrementally. ``flow/route.tcl`` repairs antennas, routes in detail with eight
threads, repairs antennas again on the routed wires and places fill.

Global route
------------

With the adjustments of 0.5, 0.4, 0.2 and 0.15 on met1 to met4, the router kept
1,244 overflows after five rounds and had not cleared them after 60 of 100, so
that run was stopped. Usage was only 16% overall, and the overflow sat at the
mouths of the channels between the sweep SRAM rows (y near 600 and 1,600 um) and
in gcells that the SRAM obstructions close to one direction:

::

    met1            755411        152520           20.19%             4 /  1 / 308
    met2            765083        149559           19.55%             0 /  4 / 608
    met3            774692         99686           12.87%             4 /  1 / 273
    met4            516186         43502            8.43%             1 /  2 / 55

Adjustments of 0.2, 0.2, 0.1 and 0.1 left 269 after 30 rounds, and routing goes
on with them allowed:

::

    met1           1206663        186963           15.49%             1 /  1 /  7
    met2           1024792        155932           15.22%             0 /  5 / 154
    met3            879381         67392            7.66%             3 /  1 / 96
    met4            563428         25186            4.47%             1 /  1 / 12

Two more runs stopped on the way. The incremental route after repair ended with
GRT-0232 (congestion too high), because only the first route had been allowed its
overflow, and antenna repair stopped the same way inside its own incremental
route. Both now allow it. Detailed routing then stopped at once on a deprecated
layer option (DRT-0509). The stage was split in two, so that a change to antenna
repair or detailed routing no longer repeats the global route.

Timing at global route
----------------------

Global-route parasitics cost the tracker's unwrap paths 1.5 ns against the
placement estimate, 0.7 ns of it skew between two trk leaves:

::

    u_tracker.extended_a_q[31]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   16.27   17.60   -1.33 (VIOLATED)
    wns max -1.33
    tns max -48.27

Repair on the global routes resized 470 cells and added 314 buffers for slew,
then fixed the 93 setup endpoints and 7 hold endpoints:

::

    u_tracker.position_a_q[15]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)   16.52   16.47    0.05 (MET)
    u_sweep_buffer.capture_q[1][25]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)    1.50    1.52    0.02 (MET)

Antennas
--------

Repair before detailed routing ran five rounds and added 1,805 diodes (1,494,
226, 58, 19 and 8), which took the global-route violations from 757 to 6 nets.
``check_antennas`` then found one net left.

Detailed route
--------------

Detailed routing runs on eight threads and is allowed 64 iterations. Iteration 0
took 12.5 minutes and the next few about 9 minutes each. From iteration 14 on,
with few violations left, each takes 4 to 8 minutes on what is in effect one
thread.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 72,153
   * - 1, 2
     - 48,105, 46,637 (33,591 of them met1 shorts)
   * - 3, 4, 5
     - 12,498, 4,368, 1,906
   * - 6 to 10
     - 1,023, 808, 731, 678, 584
   * - 11 to 16
     - 334, 244, 182, 176, 108, 108
   * - 17 to 21
     - 448, 273, 128, 107, 82
   * - 22 to 26
     - 49, 48, 48, 48, 48
   * - 27 to 32
     - 4, 4, 1, 1, 1, 0

Detailed routing ended with no violations after 33 iterations and 124 minutes,
and wrote ``build/flow/route/maluku_fsi_detailed.odb``. Wire length is 3,116 mm.
The stage's own antenna check then found 12 nets, and the first post-route repair
round (diodes, then detailed routing again) was still running when the work
stopped, so fill, the final database and the GDS were not written. Sign-off's
checks that can read the detailed-route database are in r08.

Open
----

* Detailed routing converges slowly. Most of the early violations are met1
  shorts, and met1 carries 1,412 mm of the 3,117 mm of wire against 426 mm on
  met3, so the low met1 adjustment of global route pushes too much onto met1. A
  met1 adjustment between 0.2 and 0.5, with soft blockages over the mouths of the
  SRAM channels (where global route overflowed), is the next thing to try.
* Each post-route antenna round repeats detailed routing. Sign-off's antenna check
  finds 94 nets on the detailed-route database where the flow's own check found
  12, so the repair margin has to grow.
* Fill, the final database and the GDS have not run.
