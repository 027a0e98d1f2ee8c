r30 rebuild: the repaired RTL from an empty build folder, detailed routing as a stage of its own
===============================================================================================

r30 rebuilds the repaired RTL's layout from the committed files in an empty
build folder, since r29's build folder was not kept. It runs at 9022ad8, where
detailed routing is a stage of its own (``make droute``, ``flow/droute.tcl``)
and the route stage (``flow/route.tcl``) reads its database back from disk. Flow
stages run on eight threads, routing on twelve, pinned to cores 0 to 11.

Stages up to global routing
---------------------------

By the stage files' times:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 2.6
   * - floorplan
     - 0.4
   * - placement
     - 54
   * - trunk
     - 1
   * - scan
     - 7
   * - spares
     - 1
   * - clock stage
     - 19
   * - global route (with its clock-alone session and trunk row check)
     - 35

The global route database is bit-identical (md5 87c73c8a...) to the one that
r29 routed, which was itself equal to a fresh ``make groute`` at db6712f. The
detailed route stage then repeated r29's first steps: 63 of 1,078 clock nets
took their own guides, 17,105 um of detour removed.

Detailed route stage
--------------------

The stage started at 08:32 and wrote its database at 11:48 (3 h 16 min, the
first antenna round and the clock-alone session included). The router's
violations after each iteration were r29's, iteration for iteration: 76,511,
53,478, 49,833, 16,094, 6,068, 3,688, ..., 990 (iteration 10), ..., 207
(iteration 16), 380, 125, 88, 29, 26 (six iterations), 7 and 0 after iteration
28. On the routed wires ``check_antennas`` found 124 nets (150 pins) over the
rule (``build/flow/droute/antenna.txt``).

Reading routes back
-------------------

r29's probe, which read the converged detailed database back and found 0
violations at 20% of the router's first iteration, showed nothing: r30's
detailed route, started from global routes alone, also reported 0 violations
at 10% and 20% of its first iteration and 15,513 at 30%, because the count
grows only as the iteration's batches end.

A second probe routed OpenROAD-flow-scripts' gcd example on sky130hd (its stock
flow, three threads) to 0 violations and started the detailed router again on
the routed database read back from disk. Its first iteration found 7 met1 and
met2 spacing violations, each beside ``clk`` or ``clknet_0_clk``, the nets to
which that flow gives a non-default rule, and the router was clean again after
its fourth iteration (iteration 3). In this design only the trunk nets carry a
non-default rule (``flow/trunk.tcl``); the tree is built with ``-apply_ndr
none``.

Route stage
-----------

The route stage (9022ad8) read the detailed database back at 11:48. Its first
antenna round found 248 violations on the routed wires and inserted 515 diodes
in its one pass (r29's one session: 111 in its first pass). The router then
stopped 8 minutes in, at 20% of its first iteration, on DRT-1231: pin
``u_resampler_b.queue_write_q[0]$_DFFE_PN0P_/RESET_B`` has no access point.
The antenna rounds call the router directly; only the repair's and the ECO's
routes (``route_changes``) unroute such a net and run it again.

Not done
--------

* The route stage failed on DRT-1231 in its first antenna round, so there are
  still no final routes, views, picture or sign-off run of the repaired RTL.
  The antenna rounds need the same retry as ``route_changes``, and why the
  reread round inserts 515 diodes where r29's one session inserted 111 is not
  known.
* Whether the router converges on the read-back routes after the diodes was not
  seen.
