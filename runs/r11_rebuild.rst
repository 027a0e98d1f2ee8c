r11: rebuild with RTL names, repairs before routing and an ECO on extracted parasitics
=====================================================================================

Three misses of r09 came from the flow rather than the design: the RTL proof,
the ECO stage that never finished routing, and the idle-power bench. This run
rebuilds the layout from synthesis with the fixes below. The RTL is unchanged.

RTL proof
---------

Sign-off's rtl check left 2 outputs, 56 registers and 60 SRAM inputs unproved in
r09, with 488 RTL registers and 428 netlist registers unpaired. Every unpaired
register belonged to an unpacked array (the resampler's delay lines, divider
stages and quotients, the sweep buffer's address and mask copies, the result
FIFO's storage). read_slang turns such arrays into memories, and the memory
passes widened them before they were mapped to flops. The eight 16-bit words of
``line_fiber2_q`` came out as two 64-bit words::

    only in the RTL: u_resampler_a.line_fiber2_q[7][0]
    only in the final netlist: u_resampler_a.line_fiber2_q[0][16]

``flow/synth.tcl`` now runs ``memory_collect`` and ``memory_map`` right after
``proc``, so each element becomes its own flops under the RTL's name. The
netlist has 79,160 cells against 79,073. On the floorplan database of the new
netlist (``signoff run --only rtl -D stage=floorplan``) every output, register
and SRAM input is proved, and 370 points rest on random cycles (the lane
multiplier products). The check still names ``res_data[56]`` and
``res_data[57]`` as always unknown in the RTL's random cycles, so those two
outputs are not compared there.

Repairs before routing
----------------------

``flow/groute.tcl`` now makes the port buffers and the clock-net cuts of the
r09 ECO on placement estimates, ahead of the first global route. Inserted
during an incremental route, they stopped it on congestion (GRT-0232), and
``insert_buffer`` stopped on a division by zero until the legalizer had run
once. Repair inside an incremental route stopped the same way, so repair runs
before each incremental route, as in r07.

* 39 ports got a buf_2. Timing repair runs with ``-skip_buffer_removal``. Held
  dont_touch instead, they stopped hold repair on the ADC inputs (RSZ-3009),
  which needs to put a delay cell between the port and its buffer.
* 6 clock nets are cut with 36 clkbuf_16 buffers: the SRAM branches of the buf
  region (0.98 ns at their buffers), three far lane branches (0.76 to 0.82 ns)
  and a buf leaf (0.76 ns). A first try with a 0.18 ns threshold for sinks cut
  129 leaves in half, so the threshold stays at 0.20 ns.
* clk_fab's far branch (1.27 ns at its first buffer) is no longer cut. The cut
  of the first route put the rst_fab_n synchronizer 1.6 ns behind the other
  clk_fab port registers, and sign-off's port skew failed at 1.65 ns against
  0.6 ns.
* Design repair runs with 20% margins on slew and load. 40 pins stayed over
  their limits on the global routes, most of them pairs a few microns apart at
  the mouths of the SRAM channels (y near 600 and 1,600 um), where the global
  router detours. After detailed routing 25 pins were over at ss, worst 1.20 ns.
* Hold repair keeps 0.15 ns in hand. With 0.05 ns, extraction after the first
  detailed route left 7 endpoints at tt and 12 at ff short by up to 0.066 ns.

Detailed routing
----------------

A first route of this run took 31 minutes on twelve threads and ended with no
violation after 9 iterations (r07: 124 minutes on eight threads, 33 iterations).
Sign-off's antenna check then found 102 nets where the global routes had broken
the rule on 2. ``flow/route.tcl`` now repairs antennas and routes again in the
same session, in at most two rounds.

The final route stage, on the global routes with the 0.15 ns hold margin, took
62 minutes. Detailed routing started from 69,853 violations and ended with none
after 19 iterations. The first antenna round found 189 violations on the routed
wires and left 12 nets, and the second left none. Wire length is 3,123 mm.

ECO on the routed database
--------------------------

The ECO of r09 failed because it extracted the routed database in the session
that then routed it again. OpenRCX re-encodes the wires that it measures, and
the new encoding is not geometry-preserving (an open OpenROAD issue,
"extract_parasitics corrupts the routing it measures"). That is what the
router read as non-orthogonal wires (DRT-1010) and 624,000 shorts. The flow now
extracts in sessions of its own (``flow/extract.tcl``, one rules file each) and
never writes an extracted database.

On the first route of this run the ECO stage found 19 slew, 8 fanout and one
load miss and 17 hold endpoints, and changed 36 cells (8 resized, 11 buffers, 17
hold buffers). The router then stopped on pins of untouched nets without an
access point, all of them reset pins (DRT-1231)::

    [ERROR DRT-1231] Pin u_target_table.g_entry\[27\].centre_b_q\[11\]$_DFFE_PN0P_/RESET_B does not have access point

No cell near that flop had changed. The stage now unroutes such a net and runs
the router again. It got past four of them, but the router, reading the routed
wires back from the database, then started from 6,014 violations (2,554 met1
shorts) and stalled at about 4,600 after seven iterations, so it was stopped.
The ECO stage stays in the Makefile (``make eco``) but out of the chain to the
GDS, and the fixes it would have made come from the changes above instead.

Idle power
----------

Verilator 5.046 stopped in V3Localize on the routed netlist. Hold buffers on the
``adc_data`` inputs are folded by gate optimization into the testbench's forked
ADC driver, and a trace activity flag then lands outside any function. The
bench is now built with ``-fno-gate``. On the placed netlist the figures are
the same with and without it (2.61%), and on the r09 final netlist the check
passes at 2.73%.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - r09
     - r11
   * - synthesis
     - cells
     - 79,073
     - 79,160
   * - placement
     - utilization
     - 45.65%
     - 45.67%
   * - clock trees
     - setup at ss / hold at ff (clk_core)
     - +0.21 / +0.05
     - +0.59 / +0.05
   * - global route
     - setup / hold after repair
     - +0.05 / +0.02
     - +0.06 / +0.13
   * - final layout
     - utilization, fill left out
     - 46.56%
     - 46.64%

Own checks on the final layout
------------------------------

* Clock report (``make clock-report``): gates 0.46, 1.03, 1.04 and 1.04 ns,
  clk_adc 2.39 / 0.18 ns and clk_fab 1.73 / 0.25 ns pass. The regions end at
  4.88, 5.23, 4.80 and 4.67 ns (front, buf, lane, trk) against 3.5 ns, and span
  1.80 ns against 0.6 ns. The buf region's latest sink,
  ``u_sweep_buffer.write_address_q[3][2]`` at 5.23 ns, hangs behind two of the
  repeaters that the global-route stage put on a slow buf leaf, so the cuts
  that mend clock-pin slew cost region skew. r09 read 0.97 ns across the
  regions without them.
* Shift simulation: 12 of 12 chains, and the cut-chain case fails on chain 5.
* Floorplan check on the final layout passes (46.64%).
* Idle power: 2.70% (1.46 mW against 54.18 mW in the standard cells), and the
  swapped-window case fails as it must.

Whole sign-off run
------------------

::

    signoff run signoff/maluku_fsi.toml -j 10 --record

It took 32 minutes on ten cores (drc 1,930 s) and ended in SIGNOFF OPEN with 26
checks passed and slack, clocks and electrical open, each under its row in
``signoff/pending``. runs/r11_signoff_summary.txt has the check lines.

.. list-table::
   :header-rows: 1

   * - check
     - r09
     - r11
   * - rtl
     - 2 outputs, 56 registers, 60 SRAM inputs unproved
     - pass
   * - antenna
     - 94 nets
     - pass
   * - electrical
     - 73 slew pins (worst 2.12 ns), 1 load pin, 37 ports unbuffered
     - 28 slew pins (worst 1.02 ns)
   * - clocks
     - 7 pins over 150 ps at tt
     - 3 pins over 150 ps at tt (163 ps), clk_core port skew 0.636 ns
   * - slack
     - setup +0.423 ns, hold +0.020 ns
     - setup +0.412 ns, hold -0.015 ns at ff on one endpoint
   * - power, IR
     - 125.9 mW, 0.69%
     - 127.2 mW, 0.70%
   * - DRC, LVS, routing
     - clean, 3,116 mm
     - clean, 3,123 mm
   * - bench, gatesim, equiv, coverage, mutants
     - pass
     - pass (17, 24, 99.47% / 98.95%, 26 of 30 and 19 of 20)

Open
----

* Electrical: 28 pins over 0.75 ns at ss, worst 1.02 ns at two clock-pin
  buffers of one buf leaf.
* Slack: one hold endpoint at ff misses by 0.015 ns
  (``u_resampler_a.product_base1_q[0]`` to ``point_fiber1_q[0]``).
* Clocks: clk_core port skew 0.636 ns against 0.5 ns, and 3 clock pins over
  150 ps at tt (worst 163 ps).
* Each of these needs a repair after detailed routing, and the ECO stage does
  not converge on a routed database read back from disk. The next run should
  take the clock trees of r10, which need no per-net cuts, and put soft
  placement blockages over the SRAM channel mouths where the routes detour.
* The SRAM address and mask pins were not measured against the flow's 0.10 ns
  after detailed routing.
