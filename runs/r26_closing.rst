r26: closing run of release 1.2, ``make signoff`` from a clean clone in one invocation
=====================================================================================

r26 rebuilds the block from a clean clone of commit 5e67ca0 in one ``make
signoff``, from an empty build folder, in a folder beside the lock, so that the
lock and the outline goal were compared. 5e67ca0 holds r25's views under
``views/`` and r25's figures in ``runs/signoff.csv``. The files that the flow
and the views read are those of r25 (88e8adf), but for the grep text of the
Makefile's spare fault cases.

The run
-------

* Synthesis to GDS (``make final``): 352 minutes (21,114 s), stages on eight
  threads and routing on twelve, pinned to cores 0 to 11. By the stage files'
  times placement took 64 minutes, the clock stage 17, global routing 33, the
  route stage 220 (23:29 to 03:09 UTC) and the final stage 4. r25's route and
  final stages took 128 minutes. The other three cores ran the session's other
  work (among it a CI run and r27, a first flow run of the repaired RTL), and
  the flow's thread counts are pinned, so that changed run time only.
* ``make views``: 11 minutes.
* The sign-off command on eight cores beside the own checks: 77
  minutes, with the release run on six cores beside it.

The log is ``runs/r26_signoff_run.txt`` and the check lines of the sign-off
command are in ``runs/r26_signoff_summary.txt``.

Repeatability
-------------

r25's stage databases were not kept, so r26 was compared with r25's committed
results and records:

* The LEF and the three Liberty files that ``make views`` wrote are equal byte
  for byte to those committed under ``views/``, which are r25's (``cmp``).
* The layout picture of the final database (``scripts/layout_picture.tcl``) is
  equal byte for byte to ``runs/r25_layout.png``.
* The global route gives the same overflows as r25, 221 gcells (met1 4, met2
  157, met3 46, met4 14) and 190 after repair, and detailed routing cleared
  them::

    Total          3673272        444124           12.09%             3 /  4 / 221

* The final layout holds 336,778 decap cells, about 14.2 nF
  (``build/flow/final/decap.txt``), and utilization with fill and decap left
  out is 46.73%, as in r25.
* Every figure of the clock report at ss equals r25's: the latest clk_core sink
  at 3.406 ns (``u_sweep_buffer.write_data_q[2][0]``), 0.094 ns inside 3.5 ns,
  regions 3.360 / 3.406 / 3.371 / 3.401 ns with 0.599 ns across them, gates at
  0.642 / 0.733 / 0.757 / 0.757 ns, the ungated clock_control flops at 3.235 to
  3.369 ns, clk_adc 2.389 / 0.232 ns and clk_fab 1.508 / 0.067 ns.

Sign-off
--------

``signoff run signoff/maluku_fsi.toml -j 8``, run by ``make signoff``, ended in
SIGNOFF PASS with 31 checks passed and frozen, levels and faults not applicable
(``runs/r26_signoff_summary.txt``). ``record`` passes 18 of 18 against
``runs/signoff.csv``, so no figure moved past its bound and none was recorded
again. Setup is +0.386 ns and hold +0.066 ns (worst over modes and corners),
with 40,640 endpoints timed and 8,024 under the 12 exceptions. Power is 127.0
mW, the IR drop 0.696% (11.1 mV), the worst clock pin slew at tt 121.9 ps and
the wire 3,157.1 mm, all as in r25. DRC, LVS, routing and antennas are clean.
gatesim passes 24 of 24, coverage is 99.5% of lines and 98.9% of branches, and
the mutants check catches 28 of 30 and 20 of 20. drc took 77 minutes and lvs
42, beside the release run.

``signoff run signoff/maluku_fsi.toml --release -j 6`` with an output folder of
its own outside the clone, on the
same results, in the same clone, started beside it and also ended in SIGNOFF
PASS with 31 checks passed (``runs/r26_release_summary.txt``). The release bars
count the main bench alone: mutants 26 of 30 (86.7%) and 19 of 20 (95.0%),
coverage 99.5% and 98.9%. The survivors are those of release 1.1, listed in
:doc:`r03_mutants`.

Own checks
----------

Every own check and the failing case of each passed (``runs/r26_signoff_run.txt``,
441 minutes in all): the floorplan check with the chains and spares on the
placed (45.67%) and final (46.73%) layouts, the clock report at ss and ff, the
shift simulation through 12 chains, the four-state simulation, the idle power
(2.59%), the trunk report (``runs/r26_trunk_report.rst``), the views'
generators and the region clock bench's failing cases. The own checks ran
slower than in r22 (the idle power run 21 minutes), beside two sign-off runs.

The SRAM address and mask pins on the final routes are 0 over 0.10 ns, worst
0.086 ns (``build/flow/route/sram_pins.txt``). The head's SRAM pin check
(``scripts/check_sram_pins.tcl``, added after 5e67ca0) on r26's final database
with the views' max SPEF gives the same: 220 pins, 0 over, worst 0.086 ns
(u_sram_c1_s1 addr0[7]).

Not checked
-----------

* The fabric-reset gate case and the SRAM pin check were added after 5e67ca0,
  so ``make signoff`` of r26 did not run them. The SRAM pin check was run by
  hand on the final layout, as above.
* The ECO stage was not run on r26's database. The trial of
  :doc:`eco_release_trial` ran on r25's, whose views, picture and clock figures
  r26 repeats.
