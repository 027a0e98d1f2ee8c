r18: closing run, ``make signoff`` from a clean clone in one invocation
=====================================================================

This run repeats the release run r17 on a commit that holds r17's views and
exceptions figures. It rebuilds the block from a clean clone of commit fd44629
in one ``make signoff``, in a folder beside the lock, so that the lock and the
outline goal were compared. No file that the flow or the views read changed
between 627aaf0 (r17) and fd44629: the commits between them replace the views
and ``runs/signoff.csv`` with r17's and change records and documents.

The run
-------

* Synthesis to GDS (``make final``): 190 minutes, stages on eight threads and
  routing on twelve.
* ``make views``: 6 minutes.
* The sign-off command on eight cores beside the own checks: 33 minutes.
* 228 minutes in all on 15 cores.

The log is ``runs/r18_signoff_run.txt`` and the check lines of the sign-off
command are in ``runs/r18_signoff_summary.txt``.

Repeatability
-------------

Each stage's database was compared with r17's by checksum as the run went on.
Every one is equal byte for byte: floorplan, placement, scan, trunk, the three
clock-stage databases, both global-route databases, and the route stage's
antenna, detailed, unrepaired, repaired and final databases, then the final
database, the final netlist and the layout picture. Detailed routing took the
same course as in r17 (68,602 violations after the first iteration, 0 at the
end). The LEF and the three Liberty files that ``make views`` wrote are equal
byte for byte to those committed under ``views/``.

So the flow repeats exactly at its pinned thread counts (eight in the stages,
twelve in routing, four in extraction and in the Liberty views). r17's detailed
routing differed from r15's from the first iteration. r15 ran at an earlier
commit, whose floorplan made its rows and taps twice, so its databases may hold
their objects in another order; that is the likely cause, and it was not traced
further.

Sign-off
--------

``signoff run signoff/maluku_fsi.toml -j 8``, run by ``make signoff``, ended in
SIGNOFF PASS with 31 checks passed and frozen, levels and faults not
applicable:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS maluku_fsi: 31 passed; not applicable: frozen, levels, faults

Its figures equal r17's: setup +0.461 ns and hold +0.082 ns over both modes
and all corners, 40,774 endpoints timed and 8,292 under the 12 exceptions,
126.5 mW, an IR drop of 0.694% (11.1 mV), 3,127 mm of wire, 7.915 mm2 of die.
DRC, LVS, routing and antennas are clean. gatesim passes 24 of 24, coverage is
99.5% of lines and 98.9% of branches, and the mutants check catches 28 of 30
and 20 of 20. The worst clock pin slew at tt is 128.7 ps. No recorded figure
moved, so ``runs/signoff.csv`` was not rewritten.

``signoff run signoff/maluku_fsi.toml --release -j 14 --out
build/signoff-release`` on the same results, in the same clone, also ended in
SIGNOFF PASS with 31 checks passed (``runs/r18_release_summary.txt``). The
release bars count the main bench alone: mutants 26 of 30 and 19 of 20,
coverage 99.5% and 98.9%. Survivors 16, 20 and 94, which the region clock bench
catches, are listed there as the release bars read them.

Own checks
----------

Every own check and failing case passed but the clock report, with the same
figures as r17: the floorplan check with the chains on the placed (45.67%) and
final (46.59%) layouts, the clock report at ff, the shift simulation through 12
chains, the four-state simulation, the idle power (2.55%), the trunk report,
the views' generators, and the failing case of each, the region clock bench's
among them. The SRAM address and mask pins on the final routes are 0 over
0.10 ns, worst 0.087 ns (``build/flow/route/sram_pins.txt``, equal to r17's).

The clock report fails as in r17: gates 0.455 / 1.014 / 1.030 / 1.030 ns,
regions front 3.492, buf 3.553, lane 3.447 and trk 3.542 ns, 0.517 ns across
the regions. buf and trk end 0.053 and 0.042 ns over 3.5 ns, which stays in
``signoff/pending`` with its cause (runs/r16). The trunk report of this run is
``runs/r18_trunk_report.rst``.

Not run
-------

A whole ``signoff run --record`` was not run, since no figure moved.
