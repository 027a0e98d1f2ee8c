maluku-fsi integration notes
============================

maluku-fsi is delivered as one hardened block with its GDS, LEF, Liberty views at
ss, tt and ff, the final netlist, SPEF and the SDC of each mode. These notes list
what the chip top must provide.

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
- Every reset needs its minimum length with all three clocks running (see
  :doc:`interface`).
- ``test_mode`` and ``scan_en`` must be tied low in functional use.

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

Power
-----

The block has one supply pair, VPWR and VGND (the SRAMs' vccd1 and vssd1), with
met1 rails, met4 straps outside the macros and met5 straps across the whole block.
The met5 straps run east to west at a pitch of 27.2 um per rail and end 10 um inside
the die's west and east edges. met5 is the kit's top metal, so the top feeds the
block by continuing its own met5 straps onto the block's at both edges. Sign-off
takes the block as fed at both ends of every eighth strap of each rail (about
218 um apart), which is the pitch of the top's grid that we plan for. The static IR-drop limit of 3% per rail
is shared between the block and the top, since their drops add, and the block's
own share is stated with the sign-off figures.
