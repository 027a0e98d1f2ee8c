ECO stage on a development copy of release 1.1
==============================================

The metal-only ECO stage (``flow/eco_metal.tcl``, ``make eco-metal``) was
proved before release 1.2's layout existed, on a development copy of release
1.1's final database (r22). Five cells of a cluster named ``spare_fab_02``
(tie, inv_a, buf, and2, nor2) were put in place of fill cells 186 um from the
port buffer of ``res_data[56]``, and their tie nets were routed. The copy, the
script that made it and the development change lists are not kept. The change
lists for release 1.2's layout, ``eco/trial_reserved_bit.txt`` and
``eco/trial_spare_buffer.txt``, are on the branch ``eco-trial``, which is not
merged.

The router on a database read from disk
---------------------------------------

A full detailed route on the read-back database did not work, and the stage is
shaped by what it did:

* It stopped on an untouched pin (DRT-1231, ``u_target_table.g_entry[20].centre_a_q[10]``
  RESET_B) on every run, and each retry redoes pin access on the whole block
  (about 6 minutes).
* It marked the clk_core trunk's double-width met3 wires, which the route stage
  had left clean, with 18 to 172 spacing markers. From its third iteration on it
  ripped up nets around them and broke the trunk (DRT-0206); with 64 iterations
  it stuck at 60 markers and left 3 opens on clk_core nets.
* Even its first iteration dropped the extended met3 segments of the 22
  non-default-rule wires when it wrote back, so the routing check found opens
  and the frozen check counted 6 rerouted nets for a 2-net change.

The stage therefore runs only the router's first iteration, which routes only
the nets without wires, copies every untouched non-default-rule wire before
routing and puts it back after each run, puts a DRT-1231 net's own clean wire
back at the end, and fails if any other net's wire changed, if a marker names a
rerouted net, if ``check_antennas`` finds a violation, or if a cell was added,
removed or moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - change
     - stage
     - sign-off (frozen, equiv, structure, routing, antenna, slack)
   * - AND2 with tied inputs drives the port buffer of ``res_data[56]`` in place
       of its conb_1 (function kept)
     - 2 router runs (the first stopped on DRT-1231), 172 markers on untouched
       nets, none on the 2 rerouted nets, no antenna violation; 856 s
     - all pass: 0 cells added, removed or moved, 2 nets rerouted, 0 router
       violations, equiv 6 of 6, setup +0.466 ns and hold +0.046 ns as r22
   * - spare buffer ahead of ``u_ahb_slave.read_data_q[11]`` D (function kept)
     - 1080 s
     - all pass: 0 cells added, removed or moved, 3 nets rerouted (the spare's
       tie net among them), equiv 6 of 6, slack as r22

The stage's own stops were each seen once on the development copy:

* ``make eco-metal-cases``: ``ECO: spare spare_fab_09_and2 does not exist``,
  before any routing.
* The first change run again on its own output: ``spare spare_fab_02_and2 is
  already used: its output X is on net eco_trial_reserved_bit_1``.
* A join 3,844 um away: ``spare spare_fab_02_inv_a lies 3844.1 um from
  u_reset_sync_adc.stage_q\[0\]$_DFF_PN0_/D, farther than the 250 um limit``.

Not done
--------

The trial on release 1.2's own database was not run, since that layout was not
finished. In the spares stage's layout the port buffer of ``res_data[56]``
stands about 420 um from the nearest spare AND2, beyond the 250 um limit, so the
trial there uses the spare-buffer change. The stage's weaknesses:

* A one-gate change takes 14 to 18 minutes, mostly the router's pin access.
* Only the router's first iteration runs, so a rerouted net that needs real
  spacing repair fails the change rather than being mended.
* A wire put back after the run is not checked again by the router; sign-off's
  routing check is the one that sees a conflict.
* No timing is read inside the stage; slack is left to sign-off.
* The views are not rebuilt for an ECO layout.
