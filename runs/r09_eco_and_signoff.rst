r09: ECO attempt and the first whole sign-off run
=================================================

The detailed-route database of r07 left four kinds of miss in r08: antennas on
94 nets, 73 pins over the 0.75 ns slew limit at ss with one SRAM output over its
capacitance limit, 37 ports without a buffer, and supply pins of the 13 clock
branch roots on no net. ``flow/eco.tcl`` was written to mend them on the routed
database, and ``flow/final.tcl`` to finish whatever stage it is given.

ECO on the routed database
--------------------------

The stage extracts every net with OpenRCX and the kit's rules (max for ss and tt,
min for ff, 22 s each), reads the SPEF per corner, and then:

* puts a buf_2 beside each signal port that meets logic directly (39 ports);
* cuts the seven clock nets whose sinks see over 0.20 ns at ss, or whose buffers
  see over 0.70 ns, with clkbuf_16 buffers at the centres of their load groups and
  repeaters every 700 um (28 buffers; the SRAM clock branches of the buf region
  reached 1.07 ns and clk_fab's far branch 0.90 ns);
* repairs design and timing (51 cells resized, 26 buffers, 13 hold buffers after
  the clock buffers moved ff hold to -0.103 ns);
* legalizes only new and resized cells (157 cells, at most 205 um).

The first incremental route stopped while reading the routed wires back::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(50.37, 804.27)
                     end=(49.91, 804.61), layer met2 on net net18959

75 nets failed so, none of them touched by the ECO. In the DEF the net's wire is
orthogonal. Every failing net has a path that ends in a point with a zero
extension (``( 50370 * 0 )``), and the router joins that point to the start of
the next path. 1,307 nets have such a point, so the cause is necessary but not
sufficient. With those nets unrouted the router read the rest, and its first
iteration then found 624,000 violations, 309,000 of them met2 shorts, on nets
that the ECO had not touched. The wires it read back were on the wrong layers
(1,626 mm on met2 against 1,143 mm after routing). A retry in the same session
kept the router's first reading, and a copy read from DEF stopped with DRT-1231
(a pin without an access point). The ECO therefore destroys every signal wire
and routes the whole block again from the guides.

That route repeated r07's course (72,117 violations after iteration 0, 20 after
iteration 17, 1 after iteration 47) and reached its stubborn-tile iterations with
one met1 short, each taking over 30 minutes on one thread. It had not ended when
this record was written, so the ECO's repairs are not in the final layout.

Final layout
------------

The final layout was therefore made from the route stage's database of r07,
with fill and the supply connection of the branch roots::

    FINAL_FROM=route openroad -exit -no_init flow/final.tcl

followed by the Makefile's GDS merge (klayout ``def2stream.py``, no warning).
543,506 fill cells were placed, and the 13 branch roots got their supply pins.
Utilization with taps and SRAMs, fill left out, is 46.56% (45.65% at placement,
where the 45% target is judged).

Whole sign-off run
------------------

::

    signoff run signoff/maluku_fsi.toml -j 10 --record

It took 33 minutes on ten cores, most of it DRC (1,891 s). It ended in SIGNOFF
FAIL, because the rows of ``signoff/pending`` still described the layout of r08
and many of them had nothing left under them. Those rows were then removed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, crossings, bench, coverage, mutants, goals
     - pass (bench 17 of 17, bench_bin_cycles 45,065, coverage 99.47% of lines
       and 98.95% of branches, mutants 26 of 30 and 19 of 20)
   * - gatesim, equiv
     - pass on the final netlist (24 runs)
   * - placement, macros, grid, routing
     - pass: no router violation, open or short, 3,116 mm of wire, every supply
       pin on its net
   * - corners, parasitics, slack, sdc, constrained, exceptions
     - pass: setup +0.423 ns at ss, hold +0.020 ns at ff, 40,513 endpoints
   * - power, ir
     - pass: 125.9 mW on the workload at 13.333 ns, 60 mW of it the SRAMs' stated
       6 mW each; worst static drop 0.69% on each rail
   * - drc
     - pass: no marker from the kit's deck (the SRAMs are black boxes, density not
       checked)
   * - lvs
     - pass, with the SRAMs as black boxes
   * - antenna
     - 94 nets over the 400 ratio on met2 (up to 564)
   * - electrical
     - 73 pins over 0.75 ns at ss (worst 2.12 ns), one SRAM dout0 pin at 29.4 fF
       (27.6 fF), 37 ports without a buffer
   * - clocks
     - 7 of 8,863 clock pins over 150 ps at tt (worst 168 ps)
   * - rtl
     - 2 outputs, 56 registers and 60 SRAM inputs not proved equal to the RTL
   * - frozen, rebuilt, levels, faults
     - not applicable (nothing listed)
   * - record
     - figures written to ``runs/signoff.csv``

The rtl check matches registers by name. Synthesis merged equal registers, so 488
registers of the RTL and 428 of the netlist have no partner, and the proof treats
the unpaired ones as free inputs. The points it could not prove (the reserved
result bits 56 and 57, the result FIFO's upper bits and the sweep buffer's SRAM
mask and address inputs) lie behind such registers. The equivalence of the final
and synthesized netlists and the bench on the final netlist pass, so we read this
as a matching gap rather than a difference, but it stays open until synthesis
keeps those registers apart or the proof closes.

After the pending rows were renewed, the run was repeated without ``--record``
and ended in SIGNOFF OPEN: 26 checks passed, and rtl, antenna, clocks and
electrical are open, as listed in ``signoff/pending``. Its check lines are in
``runs/r09_signoff_summary.txt``, and ``record`` found the figures within 2% of
``runs/signoff.csv``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (``scripts/clock_report.tcl``, extracted at ss)
     - fails: gates 0.44 / 0.95 / 1.04 / 1.04 ns, regions 4.59 to 4.70 ns (limit
       3.5 ns), 0.97 ns across the regions (limit 0.6 ns); clk_adc 2.40 / 0.47 ns
       and clk_fab 1.78 / 0.39 ns pass; 0 one-gate violations
   * - clock report, broken copies of the trunk stage
     - both fail on the one-gate rule, as they must. On a routed copy the moved
       clock pin has no wire, and the report stops on the missing parasitics first
   * - shift simulation on the final netlist
     - 12 of 12 chains; a tied scan input fails chain 5 alone
   * - floorplan check on the final layout
     - keep-out, pins, macros and routing layers pass; utilization 46.56% is
       printed, the target being judged at placement (45.65%). It first crashed on
       routed wires, whose bounding box and shape iterator do not reach Tcl, and
       now reads their points. A copy with a met2 wire in the keep-out and a met5
       signal wire fails both items
   * - idle power on the final netlist
     - cannot run: Verilator stops with an internal error in the testbench
       (V3Localize, ``AstVarRef not under function``), and with an internal fault
       when localization is switched off. Half a million fill and tap instances
       are now left out of the simulated netlist, which did not change that
   * - four-state simulation
     - not repeated; it reads the RTL, which has not changed

Open
----

* Rework the route stage so that the repairs of this ECO (port buffers, clock
  net splitting, repair with extracted parasitics) happen before detailed
  routing, since a routed database cannot be routed again incrementally here.
* Antennas, slew, port buffers and the SRAM output capacitance stay open until
  then. Five SRAM address and mask pins of the sweep buffer's column 3 are over
  the flow's own 0.10 ns after routing (up to 0.34 ns at ss), though within the
  SDC's 0.75 ns that sign-off holds them to.
* The clock report's region limits need the trees of r10.
* The rtl proof needs registers that synthesis keeps apart, or a proof that
  pairs merged registers.
* The idle-power ratio has no figure on the routed netlist until the Verilator
  fault is avoided.
