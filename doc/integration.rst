maluku-fsi integration notes
============================

maluku-fsi is delivered as one hardened block with its GDS, a LEF abstract,
Liberty timing models at ss, tt and ff, the final netlist, SPEF and the SDC of
each mode (see Views below). These notes give what the chip top needs to place,
time and feed the block. Figures name the run that measured them.

Placement and pins
------------------

- The block is a 3:2 rectangle. Its outline is fixed at RTL freeze and stated in
  the README.
- The west edge carries the ADC bus, ``clk_adc``, ``rst_adc_n``, ``clk_core``,
  ``rst_core_n`` and ``sweep_trigger``. The ADC receiver should sit west of the
  block, because the ADC budget (input delay 11.0 ns max, 1.0 ns min from
  ``clk_adc`` at its pin) leaves little for a long route.
- The north edge carries AHB-Lite, ``clk_fab``, ``rst_fab_n`` and, west of the AHB
  group, the test ports. The east edge carries the result stream.
- The south-west 200 x 200 um corner is reserved for the chip's process and
  temperature monitor. The block has no cells and no met1 to met3 shapes there, and
  only its met4 and met5 straps cross it.

Clocks and resets
-----------------

- ``clk_core`` (75 MHz) comes from the chip PLL. The block's own trunk and gates
  start at the pin, so the top should drive it from a balanced point with no
  further gating. ``clk_adc`` (40 MHz) is forwarded by the ADC receiver with the
  data. ``clk_fab`` (50 MHz) is the fabric clock. The three are asynchronous.
- ``rst_fab_n`` must be the fabric's HRESETn, asserted asynchronously and released
  on a ``clk_fab`` edge with the AHB input budget. ``rst_core_n`` and ``rst_adc_n``
  may be asynchronous.
- Every reset needs its minimum length with all three clocks running: 6 clk_adc
  cycles (150 ns) for ``rst_core_n`` and ``rst_adc_n``, and 10 clk_fab cycles
  (200 ns) for ``rst_fab_n``. A power-on sequence starts the three clocks,
  asserts all three resets for at least these lengths, and releases them in any
  order. Each reset is synchronized inside the block to the clocks that it
  resets (see :doc:`interface`).
- ``test_mode`` and ``scan_en`` must be tied low in functional use.

Clock insertion
~~~~~~~~~~~~~~~

The block's clocks are propagated inside it, from each clock pin to the clock
pins of its flops and SRAMs. The top balances its own clock tree against these
arrivals. They are rising-edge late arrivals with extracted parasitics, from
``make clock-report`` at ss and ``make clock-report-ff`` at ff on the final
layout of r25, the layout of the committed views, with spare cells and decap.
They include the SDC's 5% late derate. Without it the latest clk_core sink at
ss arrives at 3.244 ns, against 3.406 ns with it
(``clk_core_insertion_underated_ns`` of the clock report). Release 1.1's
layout (r22) ended 0.02 to 0.16 ns earlier at ss; its figures are in the run
record of r25.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - earliest at ss (ns)
     - latest at ss (ns)
     - earliest at ff (ns)
     - latest at ff (ns)
   * - clk_core, front region (2,209)
     - 2.807
     - 3.360
     - 1.033
     - 1.243
   * - clk_core, buf region (439)
     - 2.860
     - 3.406
     - 1.061
     - 1.282
   * - clk_core, lane region (2,466)
     - 2.965
     - 3.371
     - 1.106
     - 1.269
   * - clk_core, trk region (2,907)
     - 3.037
     - 3.401
     - 1.140
     - 1.281
   * - clk_core, ungated clock_control flops (21)
     - 3.235
     - 3.369
     - 1.152
     - 1.236
   * - clk_adc (844)
     - 2.157
     - 2.389
     - 0.771
     - 0.871
   * - clk_fab (173)
     - 1.440
     - 1.508
     - 0.550
     - 0.578

The counts include the spare flops, which hang on their region's gate (or on
the clk_adc gate and the clk_fab tree) like any register.

The AHB-Lite, result and scan budgets below count from the mean register clock
arrival of their clock, so the top times those ports against a clock that
arrives later than at the pin by that mean. The ADC budget counts from
``clk_adc`` at its pin, because the receiver forwards the clock with the data.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the block's pins
   * - ADC bus
     - input 1.0 ns min, 11.0 ns max after ``clk_adc`` at its pin
   * - AHB-Lite
     - inputs 9.0 ns after ``clk_fab``, outputs 10.0 ns before the next edge,
       counted from the block's mean register clock arrival
   * - result stream
     - outputs 8.0 ns, ``res_ready`` 9.0 ns, on ``clk_fab``
   * - sweep_trigger
     - asynchronous, high and low for at least 30 ns each

Scan
----

The block holds 12 scan chains of mux-D scan flops, stitched by region so that
each chain shifts on one clock. Shift runs at 25 MHz (40 ns on each clock) with
``scan_en`` and ``test_mode`` high. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers, so a shift reaches every flop. The 21 flops
of ``clock_control`` on the ungated clk_core trunk are on no chain. The chains
below are those of the scan stage of r22 (``build/flow/scan/scan_report.txt``).

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - region
     - flops
   * - 0, 1
     - ``scan_in[0:1]``, ``scan_out[0:1]``
     - clk_core
     - front
     - 1,085 and 1,086
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - clk_core
     - buf
     - 421
   * - 3 to 6
     - ``scan_in[3:6]``, ``scan_out[3:6]``
     - clk_core
     - lane
     - 604 each
   * - 7 to 9
     - ``scan_in[7:9]``, ``scan_out[7:9]``
     - clk_core
     - trk
     - 954, 954 and 955
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - clk_adc
     - adc
     - 836
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - clk_fab
     - fab
     - 165

The shift mode's SDC (``constraints/shift.sdc``) gives 8.0 ns of input and output
delay on the scan ports against the mean register clock arrival of the chain's
clock. ``make shift-sim`` shifts a pattern through all 12 chains of the final
netlist.

Power
-----

The block has one supply pair, VPWR and VGND (the SRAMs' vccd1 and vssd1), with
met1 rails, met4 straps outside the macros and met5 straps across the whole block.
The met5 straps run east to west at a pitch of 27.2 um per rail and end 10 um inside
the die's west and east edges. met5 is the kit's top metal, so the top feeds the
block by continuing its own met5 straps onto the block's at both edges. Sign-off
takes the block as fed at both ends of every eighth strap of each rail (about
218 um apart), which is the pitch of the top's grid that we plan for. The static IR-drop limit of 3% per rail
is shared between the block and the top, since their drops add. The block's own
static drop at ss, with each SRAM at 6 mW, is 0.694% (11.1 mV) in r22, so the top
may drop up to 2.3% (about 36 mV) at the block's edges.

Sign-off's power analysis of the workload run at ss gives 126.5 mW in all (r22),
with the SRAMs at the 6 mW that the specification's limits give them, since the
SRAM's Liberty view carries no power. On the final netlist with parasitics
extracted at ss, ``make idle-power`` gives 53.2 mW of standard-cell power in the
workload's full-load window and 1.36 mW in its idle window (``RUN`` clear with
the ADC streaming), a ratio of 2.56% (r22). Both SRAM figures are estimates.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views_out/``. The abstract and the three timing models are also
committed under ``views/``, and sign-off compares them with the files just
built.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``maluku_fsi.gds``
     - layout, a copy of the final stage's stream
   * - ``maluku_fsi.lef``
     - abstract, written by OpenROAD's ``write_abstract_lef``
   * - ``maluku_fsi_ss_100C_1v60.lib``, ``maluku_fsi_tt_025C_1v80.lib``,
       ``maluku_fsi_ff_n40C_1v95.lib``
     - timing model of the functional mode, written by OpenSTA's
       ``write_timing_model``
   * - ``maluku_fsi.v``, ``maluku_fsi_pg.v``
     - final netlist without and with supply pins, fill cells included
   * - ``maluku_fsi_max.spef``, ``maluku_fsi_nom.spef``, ``maluku_fsi_min.spef``
     - parasitics extracted by OpenRCX with the kit's max, nom and min rules
   * - ``maluku_fsi_func.sdc``, ``maluku_fsi_shift.sdc``
     - the constraints of each mode, written back after reading the mode's SDC
       on the final layout with all three corners

On the final layout of r25 the abstract has the block's 273 ports. VPWR and VGND
are its only supply pins and are drawn as the layout's met5 straps.
The obstructions are the layout's shapes widened by ten track pitches and
merged, so met5 is one obstruction over the straps. The floorplan's met1 to met3
routing obstructions over the monitor corner are left out, because no metal is
drawn there, and so are the cells' pwell rectangles, because the kit has no
pwell mask.

Each model is written in an OpenROAD session of its own that loads only its
corner's Liberty and SPEF (ss with max RC, tt with nominal and ff with min).
With several corners loaded, the fast model would carry the slow
clock-to-output and hide hold at the top. The models
are made from a copy of ``constraints/func.sdc`` without ``set_driving_cell``,
because the writer adds a clock port's driving cell to every arc. Note the
following when the models are used:

- Setup and hold figures at the inputs are for an ideal transition at the pin.
- The SDC's derates and clock uncertainty are not in the arcs, so the top
  applies its own.
- The SRAM has a typical view only, which is read at every corner, so at ss and
  ff the figures on paths through the SRAMs are estimates.

The written SDCs count the AHB, result and scan port budgets from a register
clock pin inside the block (``-reference_pin``), the one nearest the mean clock
arrival at all three corners.

Metal-only ECOs
---------------

The layout carries 78 clusters of spare cells, named
``spare_<region>_<index>_<type>``, whose inputs are held by the cluster's
conb_1 and whose outputs are open (:doc:`plan`, Spare cells). A change after
tape-out is made on the released final database by the eco-metal stage, which
rewires spare cells in metal and vias alone:

1. Write a change list in ``eco/`` (format in ``eco/README.md``): the spare
   cells used, the pins cut from their nets and the pins joined. A spare's
   input that is joined leaves its tie net by itself.
2. Run ``make eco-metal ECO_CHANGES=eco/NAME.txt``. The stage stops before any
   routing if a spare does not exist, is already in use, or lies more than
   250 um from a pin that it joins. It destroys the wires of the touched nets,
   routes them again with an incremental global route and the detailed router,
   moves no cell and adds none, and writes the database, DEF, netlists, SPEF
   and GDS under ``build/eco/NAME/``.
3. Judge the result with ``signoff run signoff/maluku_fsi_eco.toml -D
   eco=NAME``. Its ``[frozen]`` check holds every cell, fill and decap cell,
   the pins and the outline to the release's (``keep = base_layers, pins,
   outline``). After a functional change, ``files.synth`` must name the netlist
   synthesized from the changed RTL, so that equiv proves the new layout
   against it; a change that keeps the function is proved against the
   release's netlist.

On release 1.2's layout the stage routed a change that joins only a spare's
output, but stopped on a change that takes a spare input off its tie net: the
router's first iteration, the only one the stage runs, left shorts around the
rerouted tie net (runs/eco_release_trial.rst). Such a change therefore needs
more router iterations under watch, or a placement ECO, until the stage mends
its own markers.

Spare flops hang on a region's gated clock and stay off the scan chains, so a
used spare flop and the logic behind it are not scan-tested. The floorplan
check lists the spare cells in use. A spare input joined to a long net can break
the antenna rule, and a metal-only change cannot add a diode, so the stage fails
on any antenna violation; the route must then change layer near the gate.
