maluku-fsi runs
===============

Every run of the flow that decided something is listed here, failed ones too.
Slack is setup slack of clk_core at ss (ss_100C_1v60) with 5% derates, 0.40 ns of
uncertainty and scan flops in, from placement-estimated parasitics and ideal
clocks. Area is standard-cell area from synthesis, without the SRAMs
(2.845 mm2). The pictures are written by ``flow/place.tcl``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells / area
   * - :doc:`r01_trial_netlist`
     - 8968162
     - global placement
     - +2.22
     - 0
     - not timed
     - not routed
     - not routed
     - 79,073 / 0.523 mm2
   * - :doc:`r02_placement`
     - e1f5cc7
     - global and detailed placement, trunk
     - +0.53
     - 0
     - not timed
     - not routed
     - not routed
     - 79,073 / 0.523 mm2

r01 used the LEF's wire RC at every corner, which was optimistic. r02 and later
use the extraction rules. :doc:`r04_trunk` times the trunk on the r02 database.

Function checks of the RTL, from ``signoff run signoff/maluku_fsi.toml --only
lock,design,bench,coverage,mutants`` at commit 05fb5ec:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass, 7.7 s of simulation, ``bench_bin_cycles`` 45,065
   * - coverage
     - lines and branches over 90%
   * - mutants
     - 26 of 30 over all modules, 19 of 20 in control logic

The remaining survivors are listed with their reasons in :doc:`r03_mutants`.
