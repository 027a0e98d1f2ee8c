r22: closing run of release 1.1, ``make signoff`` from a clean clone in one invocation
=====================================================================================

r22 rebuilds the block from a clean clone of commit 5683268 in one ``make
signoff``, from an empty build folder, in a folder beside the lock, so that the
lock and the outline goal were compared. 5683268 holds r21's views under
``views/`` and r21's figures in ``runs/signoff.csv``. No file that the flow or
the views read changed between 1e2d599 (r21) and 5683268: the commits between
them add the views, the record and the run records, and empty
``signoff/pending``.

The run
-------

* Synthesis to GDS (``make final``): 234 minutes (14,063 s), stages on eight
  threads and routing on twelve. The route and final stages took 138 minutes
  of it (16:20 to 18:38 UTC by their files' times), against 95 minutes for
  r20's route and final stages; r18's whole flow took 190 minutes. The
  difference was not traced; r21's run time was not recorded.
* ``make views``: 6 minutes.
* The sign-off command on eight cores beside the own checks: 39 minutes.
* 279 minutes in all on 15 cores, from 14:45 UTC. A CI run (``.ci/run`` on a
  clean clone of 5683268 with an empty HOME, which passed 11 steps) shared the
  machine from 14:45 to about 14:57 UTC; the flow's thread counts are pinned,
  so it changed run time only.

The log is ``runs/r22_signoff_run.txt`` and the check lines of the sign-off
command are in ``runs/r22_signoff_summary.txt``.

Repeatability
-------------

r21's stage databases were not kept, so r22 was not compared with them stage by
stage. What was compared:

* The LEF and the three Liberty files that ``make views`` wrote are equal byte
  for byte to those committed under ``views/``, which are r21's (``cmp``), and
  sign-off's ``rebuilt`` check passes 4 of 4.
* The layout picture of the final database (``scripts/layout_picture.tcl``) is
  equal byte for byte to ``runs/layout.png``, which is r21's.
* The full global route left 219 gcell overflows, as in r20 (met1 7, met2 151,
  met3 42, met4 19), which detailed routing cleared::

    Total          3677575        438550           11.92%             3 /  5 / 219

  Its congestion report, ``build/flow/groute/congestion.rpt``, holds 142 items,
  and the two repair routes' reports 158 and 162. The route stage's repair and
  ECO routes left none (``congestion_repair.rpt`` and ``congestion_eco.rpt`` are
  empty). No file was left in the checkout outside ``build/``.
* The ECO mended the same eight signal nets with the same 15 buffers at the same
  places as r21, and left each region's clock as it was::

    ECO: 8 signal nets and 0 clock leaf nets to mend
    ECO: clk_core sinks 2.819 to 3.340 ns before balancing
    ECO: net20986 1270 um, eco_buffer_1322951 at (2969.98, 1154.3) drives 34 pins

* Every figure of the clock report at ss and ff equals r21's, and the ``record``
  check passes 18 of 18 against r21's ``runs/signoff.csv``.

Sign-off
--------

``signoff run signoff/maluku_fsi.toml -j 8``, run by ``make signoff``, ended in
SIGNOFF PASS with 31 checks passed and frozen, levels and faults not
applicable:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 713 s
    PASS  slack        48 of 48 items passed, 715 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS maluku_fsi: 31 passed; not applicable: frozen, levels, faults

Setup is +0.466 ns (ss, both modes) and hold +0.046 ns (ff, both modes), with
40,666 endpoints timed and 8,076 under the 12 exceptions. Power is 126.5 mW, the
IR drop 0.694% (11.1 mV), the wire 3,128.5 mm and the die 7.915 mm2. DRC, LVS,
routing and antennas are clean. gatesim passes 24 of 24, coverage is 99.5% of
lines and 98.9% of branches, and the mutants check catches 28 of 30 (93.3%) and
20 of 20. The worst clock pin slew at tt is 120.6 ps. signoff/pending is empty.

``signoff run signoff/maluku_fsi.toml --release -j 14 --out
build/signoff-release`` on the same results, in the same clone, also ended in
SIGNOFF PASS with 31 checks passed, in 36 minutes
(``runs/r22_release_summary.txt``). The release bars count the main bench
alone: mutants 26 of 30 (86.7%) and 19 of 20 (95.0%), coverage 99.5% and 98.9%.
Survivors 16, 20 and 94, which the region clock bench catches, are listed there
as the release bars read them; survivors 3 and 8 survive both benches and are
listed in runs/r03_mutants.

Own checks
----------

Every own check and the failing case of each passed (``runs/r22_signoff_run.txt``):
the floorplan check with the chains on the placed (45.67%) and final (46.58%)
layouts, the clock report at ss and ff, the shift simulation through 12 chains,
the four-state simulation, the idle power (2.56%: 1.36 mW idle against 53.2 mW
at full load), the trunk report, the views' generators and the region clock
bench's failing cases. The SRAM address and mask pins on the final routes are 0
over 0.10 ns, worst 0.087 ns (``build/flow/route/sram_pins.txt``).

The clock report passes. Every clk_core sink at ss, the 21 ungated
clock_control flops included, ends at or below 3.338 ns, 0.162 ns inside the
3.5 ns limit (3.179 ns without the SDC's 5% late derate):

.. list-table::
   :header-rows: 1

   * - clk_core
     - sinks
     - earliest at ss (ns)
     - latest at ss (ns)
     - earliest at ff (ns)
     - latest at ff (ns)
   * - front region
     - 2,171
     - 2.829
     - 3.338
     - 1.041
     - 1.225
   * - buf region
     - 437
     - 2.819
     - 3.332
     - 1.042
     - 1.249
   * - lane region
     - 2,416
     - 2.924
     - 3.299
     - 1.093
     - 1.237
   * - trk region
     - 2,867
     - 2.976
     - 3.333
     - 1.117
     - 1.248
   * - ungated clock_control flops
     - 21
     - 3.113
     - 3.206
     - 1.114
     - 1.155

The skew across the regions is 0.519 ns at ss (limit 0.6 ns) and 0.208 ns at
ff. The gates' CLK pins are at 0.597 / 0.702 / 0.716 / 0.716 ns (front, buf,
lane, trk; limit 1.2 ns). clk_adc ends at 2.388 ns with 0.181 ns of skew and
clk_fab at 1.481 ns with 0.047 ns (limits 3.0 and 0.5 ns). The trunk report of
this run is ``runs/r22_trunk_report.rst``.

Not run
-------

* A whole ``signoff run --record`` was not run, since no recorded figure moved
  (the ``record`` check passes).
* r22 was not compared with r21 by stage database checksums (see above).
