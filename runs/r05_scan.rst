r05: scan chains and design repair
==================================

``flow/scan.tcl`` stitches the chains on the trunk stage's database and then
repairs slew, capacitance and fanout on every signal net before the clock trees
are built.

Chains
------

Flops are grouped by the clock net on their CLK pin, ordered in 40 um bands that
run west to east and back, and each group is cut into equal chains. The 21
clock_control flops on the ungated trunk (the four enable registers, the
synchronizers and the flush counters) belong to no region and stay off the
chains. Their scan input keeps their own output, so they hold during shift.

.. list-table::
   :header-rows: 1

   * - chains
     - group
     - clock
     - flops each
   * - 0, 1
     - front
     - clk_core
     - 1,085 and 1,086
   * - 2
     - buf
     - clk_core
     - 391
   * - 3 to 6
     - lane
     - clk_core
     - 604
   * - 7 to 9
     - trk
     - clk_core
     - 954, 954 and 955
   * - 10
     - adc
     - clk_adc
     - 836
   * - 11
     - fab
     - clk_fab
     - 165

A chain whose last flop is a synchronizer's first stage has that flop swapped
with an earlier one. The list goes to ``build/flow/scan/scan_chains.txt`` for the
shift simulation, which passed all 12 chains on this stage's netlist and failed
only chain 5 when one of its scan inputs was tied low (``scripts/shift_sim.sh``,
``tests/cases/cut_chain.sh``).

SRAM address pins (R9)
----------------------

The first repair left the 160 pins below over their limits:

::

    u_clock_control.u_cg_front.u_cell/SCE    0.75    6.29   -5.54 (VIOLATED)
    test_mode                                0.75    2.96   -2.21 (VIOLATED)
    u_sweep_buffer.u_sram_c2_s0.u_sram/addr1[6]    0.10    0.37   -0.27 (VIOLATED)

``test_mode`` was left alone because it is held by case analysis in the
functional SDC, and the clock gates on it are dont_touch, which also bars a
buffer in front of them (RSZ-3006, and a crash in the buffer naming when no name
was given). The stage now frees ``test_mode`` and the gates for repair and checks
that every gate keeps its sdlclkp_4. Repair met the SRAM pins' 0.10 ns with
buf_1 and clkbuf_1 cells beside the pins, which land near 0.37 ns at ss, so each
pin over 0.09 ns gets a buf_8 as its last driver.

.. list-table::
   :header-rows: 1

   * - 
     - first repair
     - with the fixes
   * - pins over a limit
     - 160
     - 0
   * - SRAM pins over 0.10 ns
     - 134 (worst 0.37 ns)
     - 0
   * - SRAM pin drivers
     - 
     - 93 resized to buf_8, 68 buf_8 added
   * - repair
     - 
     - 274 cells resized, 1,004 buffers in 370 nets

The stage takes 3.5 minutes on four threads.
