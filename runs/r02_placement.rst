r02: placement with the extraction rules' wire RC
=================================================

The trunk stage (r04) showed that ``set_wire_rc`` without a corner takes the
LEF's RC at every corner, not the extraction rules that ``flow/setup.tcl`` had
loaded per corner. Every placement estimate before this run was therefore
optimistic. The wire RC is now set per corner, and placement was run again at
commit e1f5cc7.

What failed on the way
----------------------

With the higher RC, timing repair inside global placement did far more work (7,278
buffers at the last step against about 2,000 before) and stopped twice:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net _006611_
    [WARNING DPL-0005] Overlap check failed (16).
     u_sweep_buffer.capture_q\[0\]\[0\]$_DFFE_PP_ (sky130_fd_sc_hd__sdfxtp_4) overlaps TAP_TAPCELL_ROW_233_52438

The first came from the capture flops beside the SRAMs being dont_touch, so repair
could not buffer the nets into them. With that removed, repair upsized 16 of them
onto taps while they were held FIRM. They now stay FIRM through global placement
and are released for legalization, which moved the farthest by 0.2 um (42.5 to
42.7 um from its dout1 pin, limit 50 um).

Result
------

.. list-table::
   :header-rows: 1

   * - figure (ss, placed)
     - r01, LEF wire RC
     - r02, extraction rules
   * - clk_core WNS
     - +2.22 ns
     - +0.53 ns
   * - clk_fab WNS
     - +3.72 ns
     - +2.44 ns
   * - clk_adc WNS
     - +12.53 ns
     - +12.45 ns
   * - crossing bounds WNS
     - +3.09 ns
     - +2.68 ns
   * - utilization
     - 45.19%
     - 45.65%
   * - cells with taps
     - 144,998
     - 148,861

The worst clk_core paths now end in the tracker's position and extended-phase
registers (``u_tracker.position_a_q[9]``, 11.90 ns of 12.43 ns allowed), which
are the centroid add and the unwrap correction. The early sign-off run on this
database passes lock, sdc, constrained and exceptions in both modes.

Still open
----------

- 133 SRAM address and mask pins are over the SDC's 0.10 ns at ss (worst 0.426 ns
  at ``u_sweep_buffer.u_sram_c3_s1`` addr0[0]). The repair after the clock tree has
  to put a strong driver beside each pin (R9).
- Hold is not timed before the clock tree, and no global route was run, so
  congestion is unknown.
