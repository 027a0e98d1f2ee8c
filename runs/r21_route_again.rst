r21: route stage again with the ECO's slew margin
=================================================

r21 is ``make signoff`` in the clone of r20, pulled to 1e2d599, where the route
stage's ECO mends signal nets from 0.70 ns at ss. Only the route and final
stages ran again, from r20's global route database. Up to the ECO its log reached
the same points at the same lines as r20's (the antenna rounds, the repair's 13
cells and the ECO's branch timing). The ECO then took net20986, which r20's sign-off had found at 0.763 ns,
as its eighth net::

    ECO: 8 signal nets and 0 clock leaf nets to mend
    ECO: net20986 1270 um, eco_buffer_1322951 at (2969.98, 1154.3) drives 34 pins
    ECO: 15 buffers inserted

On the final layout the flow's own extraction gives the two history SRAM data
pins 0.240 ns (r20: 0.730 ns), and no signal pin other than the SRAM address and
mask pins is over 0.70 ns. ``scripts/clock_report.tcl`` on the final layout gives
the same figures as r20 (latest sink 3.338 ns, 0.519 ns across the regions),
and passes. The views of this layout are committed for the closing run, and
runs/layout.png is this layout.

Sign-off
--------

``signoff run --record -j 6`` on r21's results, in the clone at 76130c1 with r21's
views, passed 29 checks, rebuilt among them, and wrote runs/signoff.csv
(:doc:`r21_record_summary`). Its only failure was the pending row for r20's
electrical miss, under which nothing failed any more, so the row was removed.
Setup is +0.466 ns and hold +0.046 ns. The sign-off run of ``make signoff`` at
1e2d599, beside it, failed rebuilt and record as expected (r20's views and
figures), and its routing check stopped when the router was killed (exit -9)
while the two sign-off runs and the own checks shared the machine. Every own
check of r21 passed.

Not done
--------

The closing ``make signoff`` from a clean clone of a commit that holds r21's
views and the new record has not run.
