r04: clk_core trunk alone at ss
===============================

Review finding R8 asks for the trunk to be timed alone at ss before the leaf trees
are built. ``flow/trunk.tcl`` inserts the clkbuf_16 stages on the clk_core net,
moves the four region gates and their enable registers to their planned places,
legalizes, and ``scripts/trunk_timing.tcl`` times each gate's clock pin from the
port with placement-estimated parasitics (met3 clock RC from the extraction rules)
and the SDC's driver and derates. The stage fails when a gate misses 1.2 ns.

First version
-------------

Three stages at 10, 970 and 1,931 um put a stage right at the east gates. That
stage drove no wire and added only its own 0.37 ns:

::

    u_cg_front   0.493 ns
    u_cg_buf     1.093 ns
    u_cg_lane    1.452 ns   over 1.2
    u_cg_trk     1.452 ns   over 1.2

Fix
---

Each span now starts with a stage, so two stages about 960 um apart drive the
whole 1,953 um trunk.

.. list-table::
   :header-rows: 1

   * - gate
     - place (um)
     - arrival, 3 stages (ns)
     - arrival, 2 stages (ns)
     - slew (ns)
   * - u_cg_front
     - 22, 1151
     - 0.493
     - 0.493
     - 0.329
   * - u_cg_buf (column gap)
     - 1211, 1148
     - 1.093
     - 1.101
     - 0.341
   * - u_cg_lane
     - 1943, 1151
     - 1.452
     - 1.116
     - 0.343
   * - u_cg_trk
     - 1943, 1148
     - 1.452
     - 1.116
     - 0.343

The second stage is 0.13 ns slower than the first because its input slew is
0.33 ns, which is why the east gates land near 1.1 ns rather than the plan's
1.0 ns. Moving the second stage to 650 um gave 1.073 ns but raised the slew at the
gates to 0.44 ns, which the gates' own delay gives back, so it was not kept.

Open points
-----------

- The margin at the east gates is 84 ps. The estimate does not use the trunk's
  double-width rule (assigned, but ignored by the estimator), and a rough check
  with half the resistance and 12% more capacitance gave 1.17 ns. The trunk must be
  timed again on the routed database.
- The front gate is 0.62 ns earlier than the east gates, so the front region needs
  that much delay when the regions are balanced.
- Farthest sinks from their gate: front 3.06 mm (drop counters of sweep_control
  placed near x = 2,490 um), buf 1.71 mm, lane 1.43 mm, trk 2.07 mm (result FIFO
  near the east edge). The plan allows 1.6 mm, so placement must pull the front
  counters and the trk region's far sinks in before the leaf trees are built.
- Before this stage, ``flow/setup.tcl`` set the wire RC without a corner, which
  takes the LEF's RC at every corner. With those values the east gates read
  0.761 ns. The setup now sets the extraction rules' RC per corner (see r02).
