# Metal-only ECOs

The released layout carries spare-cell clusters (doc/plan.rst, Spare cells), so
that a small change after tape-out can be made in metal and vias alone. A change
is described by a change list in this folder and made by the eco-metal stage
(`flow/eco_metal.tcl`) on the release's final database. The stage keeps every
cell, fill and decap cell where it was. It never places, legalizes or adds a
cell, and it cannot add an antenna diode.

## Change lists

A change list is a text file with one change on each line. `#` starts a
comment. Names are written as the database holds them, escaped brackets
included (`u_reset_sync_adc.stage_q\[0\]$_DFF_PN0_`), and a pin is
`INSTANCE/PIN`.

| line | meaning |
|---|---|
| `spare NAME` | the spare cell `NAME` (`spare_<region>_<NN>_<type>`) is used by this change |
| `cut PIN` | the pin leaves its net |
| `join ITEM ITEM ...` | the pins, and at most one net, end on one net |

A join goes to the net that it names, or else to the one net that its pins are
still on after the cuts, or else to a new net `eco_<list name>_<N>`. A spare
input in a join is first cut from its tie net, so it needs no cut line. A pin of
a spare cell may appear only if a `spare` line names that cell.

For example, to drive the A input of a port buffer from a spare AND2 whose
inputs stay on the tie cell's LO net (so its output stays 0):

```
spare spare_fab_01_and2
cut _139253_/A
join spare_fab_01_and2/X _139253_/A
```

## Checks before routing

The stage stops with a message starting `ECO:` and a non-zero exit, before any
routing, when:

- a named spare does not exist, or its master is not the plan's,
- a named spare is already used (an input is not on its own tie net, or its
  output is on a net),
- a spare lies more than 250 um (Manhattan, pin to pin) from a pin that it joins,
  or from the nearest pin of a net that it joins,
- a join would short two nets, or a touched net would end with two drivers or
  with loads and no driver.

The 250 um limit follows from the spare plan and the spares' drive. Clusters
sit on a 200 um grid at the centre of their squares' logic, so 95% of the
front, lane and trk logic cells lie within about 150 um of a spare gate. At
about 0.2 fF/um (met2, the kit's max rules) 250 um of wire is 50 fF, which an
and2_2 drives at about 0.4 ns at ss, against the SDC's 0.75 ns. The buf
region's channel logic and the cells in the gap between the SRAM columns,
750 um and more from a spare, and the port buffers at the die edge lie beyond
it and need a placement ECO.

## Running

```
make eco-metal ECO_CHANGES=eco/NAME.txt
```

The stage writes only under `build/eco/NAME/`: the database, DEF, netlists,
SPEF at the max and min rules, the SRAM pin report `sram_pins.txt` and the GDS,
streamed as the final stage streams the release. `eco.txt` there lists the
rerouted nets and the router's markers after each run. `ECO_BASE=FILE` starts
from another database, for a trial before the release exists.

The touched nets lose their wires and are routed again with an incremental
global route and the detailed router. The router is started on a routed
database read from disk, which it handles differently from the route stage's
session in three ways, and the stage works around each of them:

- It chooses its pin access afresh and can stop on an untouched pin
  (DRT-1231). That net then loses its wire for the session and the route runs
  again, at most ten times. Its own wire, which the route stage left clean, is
  put back at the end, because the router's new route for it can break spacing
  to a neighbour that only its later iterations would mend.
- It marks untouched nets that the route stage left clean (met3 spacing on the
  clk_core trunk's wide wires), and from its second iteration on it rips up
  nets around such markers, which can break the trunk's connectivity
  (DRT-0206). Only the first iteration is run, which routes the nets without
  wires and leaves every routed net alone. If a marker is left on a rerouted
  net, every net of that marker loses its wire and the route runs again, at
  most twice.
- When it writes back, it drops the extended met3 segments of non-default-rule
  wires (the clk_core port stub among them). Every untouched
  non-default-rule wire is copied before routing and put back after each run.

The stage fails if a marker names a rerouted net, if the router changed any
other net's wire, if check_antennas finds a violation, or if any cell was added,
removed or moved. Markers on untouched nets are counted in `eco.txt` and left
to sign-off's routing check.

Once the layout is extracted at the max rules, `scripts/check_sram_pins.tcl`
holds every SRAM address and mask pin (addr0, addr1, wmask0) to 0.10 ns at ss
on that SPEF, and the stage stops before the stream if a pin is over. Sign-off
holds these pins only to the SDC's 0.75 ns, so a rewired or reloaded address
net that passes sign-off can still fail here.

The result is judged by `signoff/maluku_fsi_eco.toml`, which adds a `[frozen]`
check against the release (base layers, pins and outline) to the main
configuration's settings:

```
signoff run signoff/maluku_fsi_eco.toml -D eco=NAME --only frozen,equiv,structure,routing,antenna,slack --out build/eco/NAME/signoff
```

`make eco-metal-cases` runs the stage on `tests/cases/missing_spare.txt`, which
names a spare that the layout does not hold, and passes only if the stage stops
on it before routing.

## Known limit

A spare input that leaves its tie net shortens the tie net, which is then
routed again with the new nets. On release 1.2's layout (r25), where decap
fills every free site, the router's first iteration left shorts around the
rerouted tie net of `spare_fab_01` for a spare buffer ahead of a flop, and the
stage stopped on a short against VGND. A change that joins only a spare's
output (a tied spare in place of a tie cell) routed clean. Until the stage can
mend its own markers, a change that uses spare inputs may fail here and then
needs more router iterations under watch, or a placement ECO
(runs/eco_release_trial.rst).
