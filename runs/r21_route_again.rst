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

Not done
--------

The sign-off run and the own checks of r21 were still running when this record
was written, so its electrical, record and other results are not recorded here.
The endpoint count under exceptions moved by 2.6% in r20, so the figures must be
recorded again with ``--record`` before the closing run.
