r03: mutants
============

``signoff run signoff/maluku_fsi.toml --only mutants`` first caught 25 of 30
mutants over all modules (the bar is 26) and 18 of 20 in control logic. The bench
was strengthened, never the design, and the run at commit 05fb5ec caught 26 of 30
and 19 of 20. With the region clock testbench as an extra bench,
``signoff run signoff/maluku_fsi.toml --only bench,mutants`` at commit 9678613 caught
28 of 30 and 20 of 20 of the same draw. The main testbench alone, which is what a
release counts, still catches 26 and 19.

.. list-table::
   :header-rows: 1

   * - mutant
     - first run
     - answer
   * - adc_fifo read pointer bit inverted in the not-empty compare
     - survived
     - run_toggle now stops the ADC stream six times, with the last write before
       each stop on every bit of the Gray pointer. A sample stuck in the FIFO then
       changes the DC accumulator. Caught.
   * - host_bridge read data also loaded on a write
     - survived
     - the interface now states that ``ahb_hrdata`` keeps the last read's data
       through writes, and test=registers checks it. Caught.
   * - target_table valid bit never reset
     - survives
     - not reachable from the ports. After ``rst_core_n`` every target is
       disabled, and the only way to enable one is a host write, which also clears
       its valid bit. test=reset_core now resets with every valid bit set and
       checks reseeding, which covers the stated rule.
   * - ahb_slave direction register lost while a launch waits
     - survives
     - a launch waits only after ``rst_fab_n`` with an access still in flight. The
       slowest access ends about 160 ns after its launch, inside the 200 ns
       minimum of ``rst_fab_n``, so the case cannot occur with a legal reset.
   * - front and lane gate enables stuck at 1 (mutants 16, 20 and 94)
     - survived
     - the region only gets extra clock edges while idle, and its registers keep
       their values, so the ports show nothing. The region clock testbench
       (``tb/region_clock_tb.sv``) counts each gate's edges in the workload's idle
       window, where none is allowed, and finds 1,800 front or lane edges. Caught
       in ``signoff run --only bench,mutants`` at commit 9678613.

The direction-register mutant was caught in a scratch copy of the bench that cut
``rst_fab_n`` to 40 to 60 ns, below its minimum. That copy is not kept.
