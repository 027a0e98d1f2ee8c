r08: sign-off checks before the final layout
============================================

The whole sign-off run needs the final layout, which does not exist yet (r07).
The checks that can judge an earlier stage were run on it, each group with its own
output folder, through the ``stage`` variable of the configuration.

::

    signoff run signoff/maluku_fsi.toml --only lock,design,bench,coverage,mutants,size,structure,crossings -D stage=cts -j 4
    signoff run signoff/maluku_fsi.toml --only gatesim,equiv -D stage=scan -j 4

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - lock, design
     - 
     - pass
   * - bench
     - RTL
     - 17 of 17 items, ``bench_bin_cycles`` 45,065 (goal at most 46,000)
   * - coverage
     - RTL
     - lines 99.47% (1,118 of 1,124), branches 98.95% (657 of 664)
   * - mutants
     - RTL
     - 26 of 30 over all modules, 19 of 20 in control logic
   * - size
     - synthesis
     - 75,321 logic cells, buffers and ties aside (at most 114,000)
   * - structure
     - clock trees
     - pass, with the reserved result bits and the unread AHB inputs listed
   * - crossings
     - clock trees
     - 1,298 crossings, every one under a listed scheme
   * - gatesim
     - synthesis and scan stage
     - 24 of 24 runs, 309 s
   * - equiv
     - scan stage against synthesis
     - pass, with ``scan_en`` and ``test_mode`` held at 0

What failed on the way
----------------------

The first crossings run, on the scan stage, listed 1,298 crossings under no entry
and drafted the schemes. The entries in the configuration follow those drafts,
with the FIFO words and the bridge's held request and read data as qualified
crossings. The first structure run failed on two constant outputs (result bits 57
and 56, reserved as 0) and 18 unread inputs (HADDR[1:0], HTRANS[0] and HWDATA[30:16]),
which are now listed with their reasons.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - four-state simulation
     - RTL
     - 0 unknown control outputs after reset, 176 clk_fab edges; fails without rst_core_n
   * - shift simulation
     - scan stage
     - 12 of 12 chains; a tied scan input fails chain 5 alone
   * - clock report
     - clock trees, estimated
     - fails: regions 4.63 to 4.92 ns, 1.13 ns across regions, clk_fab skew 0.81 ns
   * - idle power
     - placed, no extraction
     - 2.61% (0.707 of 27.09 mW); swapped windows fail
   * - floorplan check
     - placement
     - 45.65%, keep-out, pins, macros and layers pass; a flipped SRAM fails

Not run
-------

Timing with extracted parasitics in both modes, the clocks and electrical checks,
placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS, rtl and
record all need the final layout, and stand in ``signoff/pending``.
