maluku-fsi interface
====================

This note gives what is seen at the block's ports and registers. Arithmetic and the
order of processing are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - 75 MHz core clock (13.333 ns)
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_adc
     - in
     - 1
     -
     - 40 MHz ADC clock (25.0 ns)
   * - rst_adc_n
     - in
     - 1
     - async
     - ADC-side reset, active low
   * - adc_data
     - in
     - 84
     - clk_adc
     - six 14-bit two's complement samples (channel 0 in bits 13:0)
   * - adc_frame
     - in
     - 1
     - clk_adc
     - the sample set on adc_data is valid
   * - sweep_trigger
     - in
     - 1
     - async
     - a rising edge starts a sweep pair
   * - clk_fab
     - in
     - 1
     -
     - 50 MHz fabric clock (20.0 ns)
   * - rst_fab_n
     - in
     - 1
     - clk_fab
     - HRESETn, asserted asynchronously, released on a clk_fab edge
   * - ahb_hsel, ahb_haddr[12:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0],
       ahb_hwdata[31:0], ahb_hready
     - in
     -
     - clk_fab
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0]
     - out
     -
     - clk_fab
     - AHB-Lite slave outputs
   * - res_data
     - out
     - 64
     - clk_fab
     - result word
   * - res_valid
     - out
     - 1
     - clk_fab
     - res_data holds a result
   * - res_ready
     - in
     - 1
     - clk_fab
     - the sink takes the result at this edge
   * - scan_en, test_mode
     - in
     - 1 each
     -
     - scan shift enable, test mode (0 in functional use)
   * - scan_in
     - in
     - 12
     - per chain
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - per chain
     - scan chain outputs (tied low in the RTL)

AHB-Lite
--------

The slave answers word accesses (``ahb_hsize`` = 2) at word addresses
(``ahb_haddr[1:0]`` is ignored). A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ) are high at a clk_fab edge.
IDLE and BUSY transfers get a zero-wait OKAY. Every taken transfer crosses to
clk_core, so its data phase holds ``ahb_hreadyout`` low until the acknowledge
returns, for 6 or 7 clk_fab cycles for a register and 7 to 9 for a history word (9
when the tracker holds the history port). After a write, ``ahb_hrdata`` keeps
the data of the last read. It can change in the wait states of the next read.

- A transfer with ``ahb_hsize`` other than 2 gets an ERROR response and has no
  effect.
- ``rst_core_n`` reaches clk_fab through a two-flop synchronizer, on assertion and
  on release. A transfer whose address phase is at the third clk_fab edge after
  ``rst_core_n`` falls or later, up to the second edge after it rises, gets ERROR
  without effect. At the third edge after the rise either response can occur. From
  the fourth edge on, transfers are carried out. A transfer already waiting for the
  core side when the reset is seen is ended with ERROR.
- ERROR is the usual two-cycle response (``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then both high).
- Addresses that hold no register read 0, and writes to them or to read-only
  registers are ignored, with OKAY.
- While ``rst_fab_n`` is asserted, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
  A transfer whose data phase ``rst_fab_n`` cuts may or may not take effect. A
  transfer at the first clk_fab edge after its release is accepted. If a core-side
  access started before the reset is still running, the new transfer's data phase
  waits until it has ended.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x46534901
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] RUN
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] RUN, [1] a pair is recording, [3:2] the set holds a complete pair,
       from its last point until the lanes have read it (set 1, set 0), [4] the
       lanes hold a pair, from taking its set until the tracker has finished it
   * - 0x00C
     - CONFIG
     - RO
     - 6
     - [3:0] number of lanes
   * - 0x010
     - SWEEP_SEQ
     - RO
     - 0
     - [15:0] sweep pairs started by the lanes
   * - 0x014
     - DROP_SHORT
     - RO
     - 0
     - [15:0] pairs cut short by the next trigger
   * - 0x018
     - DROP_BUSY
     - RO
     - 0
     - [15:0] triggers that found no free set
   * - 0x01C
     - DROP_STOP
     - RO
     - 0
     - [15:0] pairs cut by clearing RUN
   * - 0x020
     - DROP_ADC_RESET
     - RO
     - 0
     - [15:0] pairs cut by rst_adc_n
   * - 0x024
     - DROP_RESULT
     - RO
     - 0
     - [15:0] results flushed by rst_fab_n
   * - 0x028
     - LANE_CYCLES
     - RO
     - 0
     - [19:0] cycles of the last completed pair in the lanes
   * - 0x02C
     - RESULT_COUNT
     - RO
     - 0
     - [15:0] results written into the result FIFO
   * - 0x100 + 8t
     - TARGET_A(t)
     - RW
     - 0
     - [31] ENABLE, [15:0] CENTRE_A of target t (0 to 31)
   * - 0x104 + 8t
     - TARGET_B(t)
     - RW
     - 0
     - [15:0] CENTRE_B of target t
   * - 0x1000 + 4(16t + s)
     - HIST_A(t, s)
     - RO
     - none
     - laser A extended phase of target t, slot s
   * - 0x1800 + 4(16t + s)
     - HIST_B(t, s)
     - RO
     - none
     - laser B extended phase of target t, slot s

Counters are 16 bits and wrap. Every register with a reset value is cleared by
``rst_core_n`` only. The history words keep their contents through every reset,
except one that the tracker is writing when ``rst_core_n`` falls.
Unused bits read 0. The counters live in the region that sees their event, so they
count with every other region's clock stopped. A history word that was never
written reads whatever the SRAM holds.

Result stream
-------------

A result is transferred at a clk_fab edge where ``res_valid`` and ``res_ready`` are
both high. ``res_data`` is stable while ``res_valid`` is high and ``res_ready`` low.
Once high, ``res_valid`` stays high until its result is taken, except where a reset
forces it low. The FIFO holds 8 results.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:59
     - TARGET
     - target index t
   * - 58
     - SEEDED
     - 1 when this result seeded the history (valid bit was clear)
   * - 57:56
     -
     - 0
   * - 55:48
     - SEQ
     - ``seq[7:0]`` of the sweep pair
   * - 47:32
     - POSITION
     - averaged peak position, 64 to a bin
   * - 31:0
     - PHASE
     - averaged extended phase, 65,536 to a turn

Results leave in pair order, and within a pair in target order. Only enabled targets
without a pending host write produce results.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - host write to TARGET_A or TARGET_B of target t, tracker updating t
     - the tracker's update goes first and the host write lands in the next cycle,
       so the host write stands. The target is marked written and its valid bit
       clears, and the tracker discards t's result, history writes and centre
       updates until the lanes start the next pair.
   * - host write to target t in the cycle the lanes start a pair
     - the written mark stays set for that pair
   * - host read of a TARGET register, tracker updating it in the same cycle
     - the read returns the value before the update
   * - host read of a history word, tracker using the history port
     - the tracker goes first. The read is served in the next free cycle and
       returns the word as it is then.
   * - lanes loading a centre, host writing it
     - the lanes take the value before or after the write (order free). The
       target's results for that pair are discarded either way.
   * - clearing RUN while a pair records
     - the pair is dropped and counted in DROP_STOP, full sets are still processed
   * - setting RUN (a change from 0 to 1)
     - the ADC FIFOs are flushed, and recording starts at the next trigger.
       Writing 1 while RUN is set changes nothing.
   * - a trigger within 4 clk_core cycles of RUN being set or cleared
     - it may or may not be seen (order free)
   * - a trigger, a RUN clear or rst_adc_n in the cycle in which a pair's last
       point is written
     - the pair is full and is processed. A trigger then takes a free set as
       usual.
   * - a trigger in the cycle in which the lanes release a set
     - the released set counts as free for it
   * - rst_fab_n with results in the FIFO
     - they are dropped and added to DROP_RESULT when the reset reaches clk_core.
       The tracker holds later results until the reset has ended, and they are
       then delivered.
   * - rst_adc_n while a pair records
     - the pair is dropped and counted in DROP_ADC_RESET
   * - rst_core_n at any time
     - every clk_core register returns to reset, the FIFOs and bridge are
       flushed, nothing is counted

Resets
------

The minimum length of each reset, with all three clocks running, is 6 clk_adc
cycles (150 ns) for ``rst_core_n`` and ``rst_adc_n`` and 10 clk_fab cycles (200 ns)
for ``rst_fab_n``. While a reset is asserted no port behind it accepts a transfer:
``res_valid`` is low from the second clk_fab edge after ``rst_fab_n`` falls until
its release, and from the third clk_fab edge after ``rst_core_n`` falls until its
release has crossed. A result that still leaves before these edges is intact and
is not counted as flushed. The ADC bus is ignored while ``rst_adc_n``
is asserted, and from the third clk_adc edge after ``rst_core_n`` falls. Edges are
counted from the first edge that sees the fall. A fall within a synchronizer's
setup time and wire delay of an edge may be seen at the next one.
