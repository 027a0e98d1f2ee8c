maluku-fsi design review
========================

The plan was reviewed before design work from the statement of work and the plan
alone, and again later from the plan alone. The changed clock plan of release 1.1
was reviewed a third time, from the statement of work, the plan and the trial
databases of runs/r19. The spare-cell and decap plan of the metal-ECO base was
reviewed a fourth time, from the plan, the flow scripts and the spares, clock and
global route stages of runs/r23. Each finding below held for the plan as it then
stood. The fix is in :doc:`plan` and :doc:`interface`, and the last column names
the test or run that covers it. Rows R1 to R9 come from the first review, S1 to
S5 from the second, C1 to C4 from the third and M1 to M13 from the fourth.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A crossing needs fiber samples n-1 and n, but in an 8-sample line sample
       n-1 leaves 7 intervals (13 cycles) after n, and synchronizer jitter takes
       more off, so a 14-cycle budget interpolates the wrong pair.
     - high
     - The six FIFOs pop together. The fiber line holds 8 samples ahead of a
       two-sample interpolation register, so the pair stays 8 intervals (at least
       14 cycles). The fraction pipeline takes 11 cycles.
     - RTL assertion on the fraction queue, ``test=cadence`` with ramp data at
       every cadence phase
   * - R2
     - RUN cleared at point 600 freezes the resampler, and after RUN is set again
       stale samples and a new sweep complete the frozen sweep, which is then
       published.
     - high
     - Clearing RUN drops and counts the pair being recorded and empties the
       resampler. The front gate stays on until that is done and the clk_adc gate
       has closed. Setting RUN flushes the FIFOs, and recording waits for the next
       trigger.
     - ``test=run_toggle``
   * - R3
     - With only short sweeps the trk gate never opens, so a drop counter behind
       it never counts and the host reads 0.
     - high
     - Each counter sits in the region that detects its event and is read as a
       static value.
     - ``test=overload``
   * - R4
     - The first unwrap after reset reads a history word that nothing has written.
     - high
     - One history-valid bit per target in flops, cleared by reset and by a host
       write. The first pair seeds both histories without unwrapping.
     - ``test=first_sweep`` (random SRAM contents in Verilator)
   * - R5
     - With the trk region gated and results pending, ``rst_fab_n`` clears the fab
       side only, and the stale write pointer then resends old entries. The same
       holds for ``rst_adc_n`` with the front gated.
     - high
     - Foreign resets are synchronized and act as synchronous clears with the
       region's gate held open. The result FIFO is emptied from the core side and
       the ADC FIFOs are drained from the read side.
     - ``test=reset_fab``, ``test=reset_adc``, ``test=reset_all``
   * - R6
     - A write in the first clk_fab cycle after ``rst_fab_n`` rises is answered and
       lost behind a release synchronizer. After ``rst_core_n`` rises, ERROR lasts
       for an unstated number of cycles.
     - medium
     - ``rst_fab_n`` is HRESETn, released synchronously by the SoC and timed as an
       input. The specification states the ERROR window after ``rst_core_n``.
     - ``test=reset_core``, ``test=reset_fab`` (an access in each of the first four
       clk_fab cycles)
   * - R7
     - A sweep cut by ``rst_core_n`` was to be counted, but that reset clears the
       counter.
     - low
     - Only sweeps cut by ``rst_adc_n`` are counted.
     - ``test=reset_core``, ``test=reset_adc``
   * - R8
     - A clkbuf_16 stage every 400 um costs 0.33 to 0.36 ns at ss, so the trunk to
       the east gates takes 1.7 ns, and the lane and trk regions reach about
       3.6 ns of insertion.
     - high
     - History SRAMs moved to the middle of the east edge and every sink within
       1.6 mm of its gate. The trunk first had stages about 1 mm apart on
       double-width met3, and since release 1.1 has one clkbuf_16 span, with
       chains that fill each branch's room below its slowest tree (runs/r19).
       3.35 ns planned.
     - trunk timed alone at ss before the leaf trees (``make trunk``, run r04:
       1.116 ns at the east gates), then ``make clock-report`` in ``make signoff``.
       On the final layout of r18 (commit fd44629, equal to r17, release 1.0) the gates meet 1.2 ns (0.455 to
       1.030 ns), the regions end at 3.447 to 3.553 ns and span 0.517 ns, and buf
       and trk miss 3.5 ns by 0.053 and 0.042 ns. The stage breakdown and three
       region-tree trials are in r16 (r11 with the tree builder: 4.67 to 5.23 ns
       and 1.80 ns), and the trials of the single span in r19. On the final
       layout of r20 (commit 305270e) the gates take 0.597 to 0.716 ns, every
       region ends at 3.299 to 3.338 ns, the ungated flops at 3.206 ns at most,
       and the regions span 0.519 ns. r22 (commit 5683268, release 1.1), from a
       clean clone, gives the same figures and its clock report passes
   * - R9
     - The SRAM Liberty's 0.04 ns limit on addr0, wmask0 and addr1 is met by no
       routed cell at ss, so 220 pins fail the electrical check.
     - medium
     - Each such pin is driven by a register or strong buffer beside it. The
       flow's copy of the view asks 0.10 ns of the pins, and the Liberty figure is
       listed as a macro pin limit.
     - ss transition report on the SRAM pins after the scan stage's repair
       (run r05: 0 pins over 0.10 ns, from 134). An SDC cannot hold pins to a
       transition limit (OpenSTA's STA-0100), so sign-off's electrical check holds
       the 220 pins to the SDC's 0.75 ns and passes them. The project's SRAM pin
       check (``make check-sram-pins``, ``make check-sram-pins-final``, and in
       ``make eco-metal``) fails any pin over 0.10 ns on the scan stage's
       database, the final layout and an ECO's. r18 (equal to r17, release 1.0):
       0 pins over, worst 0.087 ns (r12 before the route stage's ECO: 4 over, up
       to 0.241 ns). r22 (release 1.1): 0 pins over, worst 0.087 ns
   * - S1
     - Laser A and B seeded separately from one target at 179 degrees, with 3
       degrees of drift each way, store -178 and 176, and the average stays half a
       turn off.
     - high
     - Laser B is seeded by unwrapping it against laser A's seed, from the same
       pair.
     - ``test=first_sweep`` (the straddling target of the case)
   * - S2
     - A foreign reset asserted asynchronously clears the bridge's request
       synchronizer that feeds the trk enable, and ``rst_core_n`` changes
       ``res_valid`` and the AHB response in mid-cycle.
     - high
     - Every foreign reset is synchronized on assertion and release and acts as a
       synchronous clear. ``rst_fab_n`` reaches the core side of the bridge only as
       a whole launch or none. The acknowledge and the result FIFO's write
       pointer, which ``rst_core_n`` clears on the core side, cross into clk_fab
       through three flops, so a cleared value never arrives before the
       synchronized reset. A transfer acknowledged on the edge that first sees
       the reset ends with ERROR, and ``res_valid`` falls with the synchronized
       reset itself.
     - ``test=reset_all``, ``test=reset_core_wait``, ``test=reset_core_valid``,
       ``make fab-reset-gate``, crossings check (synchronizer structure only)
   * - S3
     - A host write to a target while its pair is in the lanes mixes old and new
       centres between lasers, or is overwritten by the tracker's centre update.
     - high
     - A written flag per target discards its results and updates until the next
       pair starts.
     - ``test=target_write``
   * - S4
     - ``rst_fab_n`` during a host write resets the bridge's held address and data
       while the core side still uses them.
     - high
     - The held address, data and direction have no reset. They follow the slave
       while the bridge is idle and stay fixed from a launch until its
       acknowledge. The fab-side toggle is not reset by ``rst_fab_n`` and is the
       only flop that samples the launch request, so a launch that the reset cuts
       is whole or absent. The result FIFO samples ``rst_fab_n`` into the flag
       that gives ``res_valid`` and the pop, and keeps its read pointer in Gray
       code alone.
     - ``test=reset_fab``, ``make fab-reset-gate`` (``rst_fab_n`` inside the
       setup window of a launch edge and of a pop edge, on a unit-delay netlist)
   * - S5
     - Results flushed by ``rst_fab_n`` with the trk clock off cannot be counted.
     - medium
     - The fab-side pointer is left alone. In clk_core the synchronized reset
       opens the trk gate, counts the occupancy and empties the FIFO.
     - ``test=reset_fab``
   * - C1
     - With one trunk span the gates' CLK pins see 0.64 to 0.66 ns of slew at
       ss and 0.39 to 0.41 ns at tt, about twice r18's, and sign-off's 150 ps at
       tt covers only register clock pins, so no limit was stated for them.
     - medium
     - The plan holds the gates' CLK pins to the SDC's 0.75 ns transition limit.
       The clock report and the trunk report list each gate's CLK slew. The
       gates' enables keep 9.25 to 9.48 ns of setup at ss and 0.94 to 1.03 ns of
       hold at ff with that edge (T6).
     - sign-off's electrical check against the SDC's limit, the gate table of
       ``make clock-report`` on the final layout
   * - C2
     - The plan took the double-width trunk at about 0.12 ohm per um, but
       extraction gives it about 0.25 ohm per um (r18's ``clk_core_trunk_0``:
       324.5 ohm over 931 um), because the rules know one width per layer. A
       wider clock rule would then gain nothing in sign-off's figures.
     - low
     - The plan, the trunk stage's comment and runs/r19 give the extracted
       figure, about 0.08 ns of wire RC over the span. No wider rule is used.
     - ``make clock-report`` on the routed single span (gate arrivals against
       the clock stage's estimate)
   * - C3
     - Balancing takes the largest sum of cells that fits a branch's room and so
       prefers many clkbuf_2. The trunk flop branches hold 6 and 7 of the 8
       cells that the clock stage allows, so a rerun that needs two more cells
       stops the stage.
     - low
     - Open in release 1.1, whose layout is built from these chains. The stage
       stops with an error and builds no wrong tree. Taking the fewest cells among
       sums within 0.02 ns of the best is the fix for a later release.
     - chain lengths in the clock stage's log
   * - C4
     - After balancing the latest sinks end 0.024 to 0.039 ns past the target,
       so "never past the target" did not hold, and the plan's 0.15 ns margin
       held only after r18's estimate error per region. On raw estimates the
       margin to 3.5 ns is 0.09 ns. R8 still gave 1 mm trunk stages.
     - low
     - The plan states the tolerance and the margin on both bases, R8 names the
       single span, and these rows were added.
     - ``make clock-report`` on the final layout, with the route stage's ECO
       acting only past 3.47 ns

The third review also worked these cases through the plan and found them to
hold on the T6 clock-stage database: hold between the regions at ff before
repair (worst 0.052 ns, front to buf), the shift mode (clk_core hold 0.051 ns at
ff after repair, chains within one region, gates open under ``test_mode``), the
monitor keep-out (no clock cell within 400 um of it), the 1.2 ns gate limit (0.415
ns of margin or more), and the trunk's clkbuf_16 (0.418 pF against its 1.017 pF
limit at ss).

Metal-ECO base
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The spare fault cases read a second database in one OpenROAD session,
       which stops with ORD-0047, so the failing case never ran.
     - high
     - Each case (no trk spare flop, a cluster in a channel, a plain flop that
       is no spare) is made in a session of its own.
     - ``make check-floorplan-spare-cases``
   * - M2
     - The plan gave the buf region's spares as 400 um away, about 5,400
       clk_core sinks and a decap trial "filled this way", against 750 to 870
       um, about 7,900 sinks and a trial without clock decap or tie fill.
     - medium
     - The plan states the check's figures, the sink count and what the trial
       held.
     - floorplan check's spare table on the final layout of r23
   * - M3
     - Spare flops add 156 sinks, and five leaves drive only spares. In r23
       the buf tree hauled clock nets through the middle write channel to the
       buf spare flops at its mouths, the trunk lost its met3 track there and
       ran 830 um on met1, and the routed clk_core sinks reached 3.903 ns (buf)
       and 3.633 ns (trk) before the route stage's ECO, against 3.5 ns.
     - high
     - A clk_core cluster's flops hang on the gate of the region with the most
       registers within 200 um, so the mouth clusters of buf carry front or
       lane flops and no buf haul enters a channel for a spare.
     - r24: the trunk stayed on met3 and the gates saw their r22 arrivals,
       but a buf spare flop on the north edge ended at 3.707 ns after detailed
       routing. Spare flops now sit beside a register of their clock: in r25
       ``make clock-report`` passes, with every clk_core sink at or below
       3.406 ns and 0.599 ns across the regions
   * - M4
     - A ctl cluster's flops sit behind a region's gate, so they stop while that
       gate is closed and cannot hold a new ungated enable bit.
     - low
     - Kept, since every flop but the enables' own stays behind one gate. The
       plan says so; a ctl cluster's gates can still change enable logic.
     - plan, Spare flops
   * - M5
     - The final chain checks count only scan flops, so a plain flop other than
       a spare, or a used spare, would pass unseen.
     - medium
     - The floorplan check fails on a plain flop that is no spare flop and lists
       the spare cells in use, whose logic is not scan-tested.
     - ``spare_flops`` in the floorplan check, case ``stray_flop``
   * - M6
     - Sign-off's equiv, rtl and structure checks could object to spare
       outputs without nets, tie-held inputs and registers that the
       synthesized netlist lacks.
     - low
     - None needed: the outputs carry no net, the ties drive their nets and the
       structure items name ports.
     - sign-off's equiv, rtl and structure on r23
   * - M7
     - The keep-out test judged cell origins, and the clock stage moves spares
       by up to 20 um.
     - medium
     - The check judges each spare's bounding box on the final layout, and the
       spares stage stops if legalization puts one inside.
     - ``spare_keepout``, case ``in_channel``
   * - M8
     - The plan kept spares off the channels because their mouths overflow, but
       the congestion reports put nearly all overflow inside the channels along
       the SRAM edges, and almost none at the mouths.
     - low
     - The plan gives that reason. The mouth clusters add no overflow there.
     - ``scripts/overflow_places.tcl`` on r22 and r23
   * - M9
     - The reach check fails only on a region with no spare of a kind; its
       distances have no bar.
     - low
     - Open: the figures are reported for the 95th percentile and the farthest
       cell, and no bar is set.
     - floorplan check's spare table
   * - M10
     - The decap capacitance from gate area is 11 to 21% above a small-signal
       simulation of the kit's netlists at ss.
     - low
     - The plan calls the figure an upper bound.
     - plan, Decap and fill
   * - M11
     - Decap added after routing can break spacing to wires, and LVS had not
       been run on a filled layout.
     - medium
     - The trial filled the release 1.1 route database and passed routing, drc
       and lvs. The release layout is judged by the same checks.
     - sign-off's routing, drc and lvs on r23, and on r25's final layout
   * - M12
     - A spare input joined to a long net can break the antenna rule, and a
       metal-only change cannot add a diode.
     - medium
     - Open: the ECO stage runs the antenna check and stops on a violation;
       the route must then change layer near the gate.
     - ECO stage log
   * - M13
     - The spares stage's log was older than its database, which was written
       outside make.
     - low
     - A release is rebuilt through make from a clean clone, so log, report and
       database agree.
     - the release run
