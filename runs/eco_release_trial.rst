ECO stage on the release 1.2 layout (r25)
=========================================

The metal-only ECO stage (``make eco-metal``) ran on r25's final database, the
layout of the committed views, with ``ECO_BASE`` naming that database. The
change lists are on the branch ``eco-trial-1.2``, which is not merged:
``eco/trial_spare_buffer.txt`` and ``eco/trial_reset_sync_tie.txt``. The stage
ran at commit 0f25bd1, whose flow files are those of 88e8adf, on four threads.

Reserved result bit
-------------------

The change the plan first named, a spare AND2 with tied inputs driving the
port buffer of the reserved bit ``res_data[56]`` in place of its conb_1, was not
run: in r25 that buffer stands 413 um from the nearest spare whose output is 0
with tied inputs (``spare_fab_02_or2``), beyond the stage's 250 um limit. Of the
42 loads of the layout's own conb_1 cells, only one lies within 250 um of a
spare of the right output value: the D input of the core reset synchronizer's
first stage, tied high, 33 um from ``spare_ctl_01_nor2``.

Spare buffer ahead of a flop: failed
------------------------------------

``eco/trial_spare_buffer.txt`` puts ``spare_fab_01_buf`` (28 um away) between
``_126682_/Y`` and the D input of ``u_result_fifo.read_binary_q[1]``, which
keeps the function. The stage checked the list, cut and joined, and routed three
nets: the new net, ``_003443_`` and the cluster's tie net ``spare_fab_01_lo``,
which lost the buffer's input. It ran 34 minutes (06:01 to 06:36 UTC) and
stopped with an error, writing no database:

* Pin access took 8.6 minutes and stopped once on an untouched pin (DRT-1231,
  ``u_target_table.g_entry[2].centre_b_q[14]`` RESET_B), as on the
  development copy.
* The router's first iteration left 14 markers on rerouted nets: the tie net's
  new route shorted ``net15636`` and broke spacing to ``scan_in_buffered_7``.
  The stage unrouted both and routed again.
* The second run left 29 markers on rerouted nets, among them a met1 short
  between ``net15636`` and VGND at (3139.4, 1746.0) um. The stage stops on a
  marker against a supply net::

      ECO: the router leaves Short between a rerouted net and VGND, which the stage does not reroute

The change fails because the stage runs only the router's first iteration,
which does not mend its own shorts, and a spare's tie net must be routed again
whenever a spare input leaves it. In the dense resampler area beside
``spare_fab_01`` the first iteration's route of the shortened tie net and of the
two neighbours it unrouted did not come out clean. On the development copy of
r22 the same kind of change passed, with fewer nets around the spare. Every
change that uses a spare's inputs, which is nearly every real change, meets the
same step.

A trial of the stage with more router iterations (branch ``eco-trial-1.2``,
0a51891, not merged) took the non-default rules off the 20 clock nets that hold
them for the route, so that the router holds their wide wires to the LEF's
spacing as sign-off's routing check does, and ran eight iterations. Iteration
0 then left 17 to 51 markers, against 180 with the rules on, most of those on
the trunk. Besides the usual stop before iteration 0, the router stopped twice
in iteration 1 on RESET_B pins of two more reset nets (DRT-1231), each stop
costing a new pin access of about 7 minutes. Iterations 1 to 7 then held at 14 markers, 7 of them between
the rerouted tie net ``spare_fab_01_lo`` and ``scan_in_buffered_7`` or
``net15636``. The trial was stopped by hand in the stage's second round, after
44 minutes. More iterations alone do not clear the tie net's neighbourhood.

Spare NOR2 in place of a tie cell's output
------------------------------------------

``eco/trial_reset_sync_tie.txt`` drives the D input of
``u_clock_control.u_reset_sync_core.stage_q[0]`` from ``spare_ctl_01_nor2``,
whose inputs stay on the cluster's LO tie net, so that its output is 1 as the
conb_1's was. Only the spare's output is joined, so the tie net keeps its wire.

The stage ran 22 minutes (1,320 s, ``eco.txt``): two router runs, the first
stopped on the same untouched pin (DRT-1231) as above, and the second left no
marker on the two rerouted nets (the new net ``eco_trial_reset_sync_tie_1``
and the conb_1's net ``net20931``, now without loads) and 166 on untouched nets:
163 on the trunk's wide met3 and 2 on a trunk-flop delay net (both with the
trunk's non-default rule), as on the development copy, and one between
``net18195``, whose wire was put back after DRT-1231, and ``net17044``. The
routing check below judges them afresh. 20 non-default-rule
wires were put back, no antenna violation was found, and no cell was added,
removed or moved. Extraction and the stream followed.

``signoff run signoff/maluku_fsi_eco.toml -D eco=trial_reset_sync_tie -D
start=<r25's final database> -D synth=<r25's synthesised netlist> --only
frozen,equiv,structure,crossings,routing,antenna,slack,lvs -j 8`` ended in
SIGNOFF PARTIAL with all 8 checks passing::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    11 of 11 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 257 s
    PASS  frozen       3 of 3 items passed, 352 s
    PASS  slack        48 of 48 items passed, 357 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  lvs          10 of 10 items passed, 1241 s

* ``frozen``: base_layers, pins and outline each with 0 changes against r25.
* ``equiv``: 99 of 99 outputs, 8,895 registers' next states, 8,893 clocks and
  resets and 590 macro inputs proved equal to r25's synthesised netlist, so the
  spare NOR2 holds the synchronizer's D at 1 as the tie did.
* ``slack``: setup +0.3856 ns and hold +0.066235 ns, against +0.3856 and
  +0.066237 ns on r25.
* ``routing``: 0 of 87,731 signal nets open, 0 violations, 0 shorts.

drc was not run on the ECO layout (52 minutes on r25); the rerouted nets lie on
met1 and met2 inside the clock_control area, and the routing check found no
violation.

The stage's stops, seen on r25's database
-----------------------------------------

* ``make eco-metal-cases ECO_BASE=<r25's final database>``: ``ECO: spare
  spare_fab_09_and2 does not exist``, before any routing.
* The NOR2 change again on its own output: ``ECO: spare spare_ctl_01_nor2 is
  already used: its output Y is on net eco_trial_reset_sync_tie_1``.
* ``eco/trial_reserved_bit.txt``: ``ECO: spare spare_fab_02_and2 lies 416.7 um
  from _139253_/A, farther than the 250 um limit``.

None of the three reached the router.

Open
----

* A change that takes a spare input off its tie net, nearly every real change,
  failed on this layout. The stage needs a way to mend the first iteration's
  markers on the rerouted nets without the later iterations' damage to the
  trunk's wide wires, before release 1.2's spares can carry such a change in
  metal alone.
* The ECO layout's views were not rebuilt, and drc was not run on it.
