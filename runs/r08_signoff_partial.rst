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

Detailed-route database
-----------------------

Detailed routing finished (r07) but the final layout did not, so a copy of
``build/flow/route/maluku_fsi_detailed.odb`` was judged as ``-D stage=detailed``.
It has no fill and the post-route antenna repair had not run on it.

::

    signoff run signoff/maluku_fsi.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -D stage=detailed -j 4
    signoff run signoff/maluku_fsi.toml --only placement,macros,grid,routing,antenna -D stage=detailed -j 2

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.423 ns (ss), hold +0.020 ns (ff), both modes, 40,513 endpoints
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - clocks
     - 7 of 8,863 clock pins over 150 ps at tt (worst 168 ps); port registers within their window; clk_core mean arrival 3.98 ns at ss
   * - electrical
     - 73 pins over 0.75 ns at ss (worst 2.12 ns), one SRAM dout0 pin at 29.4 fF (27.6 fF), 37 AHB inputs with no port buffer
   * - placement, macros, routing
     - pass: no router violation, open or short; 3,116 mm of wire
   * - grid
     - 52 supply pins on no net, those of the 13 clock branch roots, which were marked dont_touch before global_connect
   * - antenna
     - 94 nets over the 400 ratio on met2 (worst 564)

``scripts/clock_report.tcl`` on the same database, with parasitics extracted at
ss, first failed on 73 clock-net pins that were not sinks. They are the antenna
diodes on clock nets, which the report now passes over. It then gives gates at
0.44, 0.95, 1.04 and 1.04 ns, regions with their latest sinks at 4.59 to 4.70 ns
(limit 3.5 ns), 0.97 ns of skew across the regions (limit 0.6 ns), clk_adc
2.40 / 0.47 ns and clk_fab 1.78 / 0.39 ns.

Not run
-------

Power, IR drop, DRC, LVS, rtl, gatesim and equivalence on the final netlist, and
record, need the final layout or GDS, and stand in ``signoff/pending`` with the
checks above.
