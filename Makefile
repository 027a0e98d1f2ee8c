DESIGN := maluku_fsi
FLOW_DIR := build/flow
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init
PYTHON_EXE ?= python3
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# STAGE OUTPUTS
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(DESIGN).odb
GPL_DB := $(FLOW_DIR)/gpl/$(DESIGN).odb
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN).odb
TRUNK_DB := $(FLOW_DIR)/trunk/$(DESIGN).odb
GROUTE_DB := $(FLOW_DIR)/groute/$(DESIGN).odb
SCAN_DB := $(FLOW_DIR)/scan/$(DESIGN).odb
SPARES_DB := $(FLOW_DIR)/spares/$(DESIGN).odb
CTS_DB := $(FLOW_DIR)/cts/$(DESIGN).odb
DROUTE_DB := $(FLOW_DIR)/droute/$(DESIGN).odb
ROUTE_DB := $(FLOW_DIR)/route/$(DESIGN).odb
FINAL_DB := $(FLOW_DIR)/final/$(DESIGN).odb
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN).gds
SRAM_VIEWS := $(FLOW_DIR)/views/$(SRAM).lef $(FLOW_DIR)/views/$(SRAM).lib

export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:

.PHONY: signoff synth floorplan place trunk scan spares cts groute droute route final four-state four-state-cases region-clock-cases shift-sim shift-sim-cases clock-report clock-report-ff clock-report-cases idle-power idle-power-cases trunk-report trunk-report-cases check-floorplan check-floorplan-cases check-floorplan-final-cases signoff-early ci

.PHONY: fab-reset-gate fab-reset-gate-cases

.PHONY: gpl check-floorplan-chain-cases check-floorplan-final-chain-cases check-floorplan-spare-cases views views-cases check-sram-pins check-sram-pins-final check-sram-pins-cases

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
gpl: $(GPL_DB)
place: $(PLACE_DB)
trunk: $(TRUNK_DB)
scan: $(SCAN_DB)
spares: $(SPARES_DB)
groute: $(GROUTE_DB)
cts: $(CTS_DB)
droute: $(DROUTE_DB)
route: $(ROUTE_DB)
final: $(FINAL_GDS)

# SRAM VIEWS
# Run-time copies of the kit's views: antenna gate areas on the LEF's inputs, and
# the Liberty's 0.04 ns transition limit raised to what a cell beside the pin meets.
$(FLOW_DIR)/views/$(SRAM).lef: $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(FLOW_DIR)/views/$(SRAM).lib: $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.10 ;/' $< > $@

# STAGES
$(SYNTH_NETLIST): design.json $(RTL) flow/synth.tcl
	@mkdir -p $(@D)
	$(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SRAM_VIEWS) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

# CI's global placement, without the timing-driven rounds of the place stage.
$(GPL_DB): $(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl flow/gpl.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/gpl.tcl > $(@D)/gpl.log 2>&1 || (tail -20 $(@D)/gpl.log; exit 1)

$(PLACE_DB): $(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

$(TRUNK_DB): $(PLACE_DB) flow/setup.tcl flow/trunk.tcl scripts/trunk_timing.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/trunk.tcl > $(@D)/trunk.log 2>&1 || (tail -20 $(@D)/trunk.log; exit 1)

$(SCAN_DB): $(TRUNK_DB) flow/setup.tcl flow/scan.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)

# Spare-cell clusters for metal-only ECOs, ahead of the clock trees so that
# spare flops join their region's tree.
$(SPARES_DB): $(SCAN_DB) flow/setup.tcl flow/spares.tcl flow/spare_plan.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/spares.tcl > $(@D)/spares.log 2>&1 || (tail -20 $(@D)/spares.log; exit 1)

$(CTS_DB): $(SPARES_DB) flow/setup.tcl flow/cts.tcl flow/region_trees.tcl flow/decap.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)

$(GROUTE_DB): $(CTS_DB) flow/setup.tcl flow/groute.tcl flow/trunk_row.tcl flow/clock_guides.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/groute.tcl > $(@D)/groute.log 2>&1 || (tail -20 $(@D)/groute.log; exit 1)

# Detailed routing is a stage of its own, so that its hours survive a stop of
# the route stage's antenna rounds, repair and ECO.
$(DROUTE_DB): $(GROUTE_DB) flow/setup.tcl flow/route_setup.tcl flow/droute.tcl flow/trunk_row.tcl flow/clock_guides.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/droute.tcl > $(@D)/droute.log 2>&1 || (tail -20 $(@D)/droute.log; exit 1)

$(ROUTE_DB): $(DROUTE_DB) flow/setup.tcl flow/route_setup.tcl flow/route.tcl flow/eco.tcl flow/extract.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)

# The layout is streamed by the flow's own DEF merge, with the cell and SRAM
# layouts from the kit. The technology file's LEF paths count from the DEF's
# folder, so it is made there.
$(FINAL_DB): $(ROUTE_DB) flow/final.tcl flow/decap.tcl
	@mkdir -p $(@D)
	$(OPENROAD) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)

$(FINAL_GDS): $(FINAL_DB) $(SRAM_VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(@D)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/views/$(SRAM).lef \
	  --reference-dir $(@D)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
	  -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(@D)/streamed.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	! grep -i "warning\|error" $(@D)/gds.log
	mv $(@D)/streamed.gds $@

# METAL-ONLY ECO
# A change list (eco/README.md) rewires spare cells of the released layout in
# metal and vias alone, under build/eco/NAME/, where NAME is the list's name.
# ECO_BASE names another start for a trial. No stage of the main flow is a
# prerequisite, so that an ECO never rebuilds the release, and the stage runs
# whenever it is asked. Extraction and the stream follow the route stage and
# $(FINAL_GDS), with the technology file made in the DEF's folder. The SRAM pin
# check runs on the max extraction, so that a change that slows an address or
# mask pin past 0.10 ns stops before the stream.
.PHONY: eco-metal eco-metal-cases

ECO_NAME ?= $(basename $(notdir $(ECO_CHANGES)))
ECO_BASE ?= $(FINAL_DB)
ECO_DIR := build/eco/$(ECO_NAME)

eco-metal:
	@test -n "$(ECO_CHANGES)" || (echo "ECO_CHANGES names no change list"; exit 1)
	@mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/$(DESIGN).odb $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).gds $(ECO_DIR)/$(DESIGN)_*.spef $(ECO_DIR)/eco.txt \
	  $(ECO_DIR)/sram_pins.txt
	ECO_BASE=$(ECO_BASE) ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_DIR) $(OPENROAD) flow/eco_metal.tcl \
	  > $(ECO_DIR)/eco_metal.log 2>&1 || (tail -20 $(ECO_DIR)/eco_metal.log; exit 1)
	EXTRACT_DB=$(ECO_DIR)/$(DESIGN).odb EXTRACT_RULES=max EXTRACT_OUT=$(ECO_DIR)/$(DESIGN)_max.spef $(OPENROAD) flow/extract.tcl \
	  > $(ECO_DIR)/extract_max.log 2>&1 || (tail -20 $(ECO_DIR)/extract_max.log; exit 1)
	SRAM_PINS_DB=$(ECO_DIR)/$(DESIGN).odb SRAM_PINS_SPEF=$(ECO_DIR)/$(DESIGN)_max.spef SRAM_PINS_OUT=$(ECO_DIR)/sram_pins.txt \
	  $(SRAM_PIN_CHECK) > $(ECO_DIR)/sram_pins.log 2>&1 || (tail -20 $(ECO_DIR)/sram_pins.log; exit 1)
	EXTRACT_DB=$(ECO_DIR)/$(DESIGN).odb EXTRACT_RULES=min EXTRACT_OUT=$(ECO_DIR)/$(DESIGN)_min.spef $(OPENROAD) flow/extract.tcl \
	  > $(ECO_DIR)/extract_min.log 2>&1 || (tail -20 $(ECO_DIR)/extract_min.log; exit 1)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(ECO_DIR)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/views/$(SRAM).lef \
	  --reference-dir $(ECO_DIR)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/$(DESIGN).def \
	  -rd in_files="$(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM).gds" \
	  -rd seal_file="" -rd out_file=$(ECO_DIR)/streamed.gds -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; exit 1)
	! grep -i "warning\|error" $(ECO_DIR)/gds.log
	mv $(ECO_DIR)/streamed.gds $(ECO_DIR)/$(DESIGN).gds

# A change list that names a spare missing from the layout must stop the stage
# with that message, before any routing.
eco-metal-cases:
	@mkdir -p build/eco/cases
	! ECO_BASE=$(ECO_BASE) ECO_CHANGES=tests/cases/missing_spare.txt ECO_DIR=build/eco/cases $(OPENROAD) flow/eco_metal.tcl \
	  > build/eco/cases/missing_spare.log 2>&1
	grep "ECO: spare spare_fab_09_and2 does not exist" build/eco/cases/missing_spare.log
	! grep "GRT-\|DRT-" build/eco/cases/missing_spare.log

# HAND-OFF VIEWS
# Each corner's Liberty is written in a session of its own with that corner's
# parasitics, ss with the max rules, tt nom and ff min. The model adds a clock
# port's driving cell to every arc, so it is made from a copy of the
# functional SDC without set_driving_cell.
VIEWS_OUT := $(FLOW_DIR)/views_out
VIEWS_WORK := $(FLOW_DIR)/views_work
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RULES_ss_100C_1v60 := max
RULES_tt_025C_1v80 := nom
RULES_ff_n40C_1v95 := min
VIEW_SPEF := $(foreach rules,max nom min,$(VIEWS_OUT)/$(DESIGN)_$(rules).spef)
VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(DESIGN)_$(corner).lib)
VIEW_SDC := $(VIEWS_OUT)/$(DESIGN)_func.sdc $(VIEWS_OUT)/$(DESIGN)_shift.sdc

views: $(VIEWS_OUT)/$(DESIGN).gds $(VIEWS_OUT)/$(DESIGN).lef $(VIEW_LIBERTY) $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN)_pg.v \
  $(VIEW_SPEF) $(VIEW_SDC)

$(VIEWS_OUT)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/$(DESIGN).lef $(VIEWS_OUT)/$(DESIGN).v $(VIEWS_OUT)/$(DESIGN)_pg.v &: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(VIEWS_WORK)
	$(OPENROAD) flow/views.tcl > $(VIEWS_WORK)/views.log 2>&1 || (tail -20 $(VIEWS_WORK)/views.log; exit 1)

$(VIEWS_OUT)/$(DESIGN)_%.spef: $(FINAL_DB) $(SRAM_VIEWS) flow/setup.tcl flow/extract.tcl
	@mkdir -p $(VIEWS_WORK)
	EXTRACT_DB=$(FINAL_DB) EXTRACT_RULES=$* EXTRACT_OUT=$@ $(OPENROAD) flow/extract.tcl \
	  > $(VIEWS_WORK)/extract_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/extract_$*.log; exit 1)

$(VIEWS_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

$(VIEWS_OUT)/$(DESIGN)_%.lib: $(FINAL_DB) $(SRAM_VIEWS) $(VIEW_SPEF) $(VIEWS_WORK)/func_model.sdc flow/views_lib.tcl
	VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_OUT)/$(DESIGN)_$(RULES_$*).spef VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	  VIEWS_OUT=$@ $(OPENROAD) flow/views_lib.tcl > $(VIEWS_WORK)/lib_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/lib_$*.log; exit 1)

$(VIEWS_OUT)/$(DESIGN)_%.sdc: constraints/%.sdc $(FINAL_DB) $(SRAM_VIEWS) $(VIEW_SPEF) flow/setup.tcl flow/views_sdc.tcl
	VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)

# CHECKS
# The floorplan checks judge the place stage's database, or CI's global
# placement with FLOORPLAN_STAGE=gpl.
FLOORPLAN_STAGE ?= place
CHECKED_DB := $(FLOW_DIR)/$(FLOORPLAN_STAGE)/$(DESIGN).odb
CHECKED := CHECK_REPORT=$(FLOW_DIR)/$(FLOORPLAN_STAGE)/utilization.txt CHECK_STAGE=$(FLOORPLAN_STAGE)

check-floorplan: $(CHECKED_DB)
	CHECK_LAYOUT=$(CHECKED_DB) $(CHECKED) $(OPENROAD) scripts/check_floorplan.tcl

# A placed layout with one SRAM flipped must fail the check.
check-floorplan-cases: $(CHECKED_DB)
	CASE_LAYOUT=$(CHECKED_DB) $(OPENROAD) tests/cases/flipped_sram.tcl && \
	  ! CHECK_LAYOUT=$(FLOW_DIR)/cases/flipped_sram.def $(CHECKED) $(OPENROAD) scripts/check_floorplan.tcl

# Copies of the scan stage's script with the lane and trk chain counts swapped,
# with the trk gate's flops in the lane group, and with no group for clk_fab
# must each fail on their own item.
check-floorplan-chain-cases: $(CHECKED_DB)
	CHECK_LAYOUT=$(CHECKED_DB) $(CHECKED) tests/cases/bad_chain_settings.sh

# The final layout with a met2 wire in the keep-out and a met5 signal wire must fail.
check-floorplan-final-cases: $(FINAL_DB)
	$(OPENROAD) tests/cases/stray_wires.tcl && ! CHECK_LAYOUT=$(FLOW_DIR)/cases/stray_wires.odb \
	  CHECK_REPORT=$(FLOW_DIR)/final/utilization.txt CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl

# The final layout with chain 5 cut halfway, and with chain 9 (trk) run on into
# chain 10 (adc), must fail the chain checks.
check-floorplan-final-chain-cases: $(FINAL_DB)
	tests/cases/broken_chains.sh

# The final layout without the trk spare flops, with a spare cluster in an SRAM
# channel, and with a plain flop that is no spare, must each fail its spare check.
SPARE_CHECK := CHECK_REPORT=$(FLOW_DIR)/final/utilization.txt CHECK_STAGE=final $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-spare-cases: $(FINAL_DB)
	@mkdir -p $(FLOW_DIR)/cases
	for case in no_trk_flop in_channel stray_flop; do \
	  SPARE_CASE=$$case $(OPENROAD) tests/cases/spare_faults.tcl > $(FLOW_DIR)/cases/spare_$$case.make.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/cases/spare_$$case.make.log; exit 1; }; \
	  ! CHECK_LAYOUT=$(FLOW_DIR)/cases/spare_$$case.odb $(SPARE_CHECK) > $(FLOW_DIR)/cases/spare_$$case.log 2>&1 || exit 1; \
	done
	grep "FAIL spare_regions: missing trk dff" $(FLOW_DIR)/cases/spare_no_trk_flop.log
	grep "FAIL spare_keepout: .*spare_lane_01_" $(FLOW_DIR)/cases/spare_in_channel.log
	grep "FAIL spare_flops: .*stray_flop" $(FLOW_DIR)/cases/spare_stray_flop.log

# SRAM PINS
# Every address and mask pin of the ten SRAMs against the 0.10 ns of the flow's
# SRAM view at ss: on the placed layout with the placement estimate, and on the
# final layout with its own extraction at the max rules. Sign-off holds the
# same pins to the SDC's 0.75 ns only. The placed layout is the scan stage's,
# because the place stage leaves the pins to repair's weak buffers and the scan
# stage puts a buf_8 beside each pin over 0.09 ns.
SRAM_PINS_STAGE ?= scan
SRAM_PINS_PLACED := $(FLOW_DIR)/$(SRAM_PINS_STAGE)/$(DESIGN).odb
SRAM_PIN_CHECK := $(OPENROAD) scripts/check_sram_pins.tcl

check-sram-pins: $(SRAM_PINS_PLACED) $(SRAM_VIEWS)
	SRAM_PINS_DB=$(SRAM_PINS_PLACED) SRAM_PINS_OUT=build/sram_pins/$(SRAM_PINS_STAGE).txt $(SRAM_PIN_CHECK)

check-sram-pins-final: $(FINAL_DB) $(SRAM_VIEWS) $(VIEWS_OUT)/$(DESIGN)_max.spef
	SRAM_PINS_DB=$(FINAL_DB) SRAM_PINS_SPEF=$(VIEWS_OUT)/$(DESIGN)_max.spef SRAM_PINS_OUT=build/sram_pins/final.txt \
	  $(SRAM_PIN_CHECK)

# The placed layout with the driver of addr0[3] of u_sram_c1_s0 at the weakest
# drive of its kind must fail on that pin. A missing database and a SPEF that
# names a net the layout lacks must stop the check.
SRAM_PIN_CASES := build/sram_pins/cases
check-sram-pins-cases: $(SRAM_PINS_PLACED) $(SRAM_VIEWS)
	@mkdir -p $(SRAM_PIN_CASES)
	CASE_LAYOUT=$(SRAM_PINS_PLACED) $(OPENROAD) tests/cases/weak_sram_driver.tcl > $(SRAM_PIN_CASES)/weak_driver_case.log 2>&1 \
	  || (tail -20 $(SRAM_PIN_CASES)/weak_driver_case.log; exit 1)
	! SRAM_PINS_DB=$(FLOW_DIR)/cases/weak_sram_driver.odb SRAM_PINS_OUT=$(SRAM_PIN_CASES)/weak_driver.txt \
	  $(SRAM_PIN_CHECK) > $(SRAM_PIN_CASES)/weak_driver.log 2>&1
	grep "^FAIL u_sweep_buffer.u_sram_c1_s0.u_sram/addr0\[3\] .* ns over 0.10 ns" $(SRAM_PIN_CASES)/weak_driver.log
	grep "^SRAM PIN CHECK FAILED" $(SRAM_PIN_CASES)/weak_driver.log
	rm -f $(SRAM_PIN_CASES)/missing.odb
	! SRAM_PINS_DB=$(SRAM_PIN_CASES)/missing.odb SRAM_PINS_OUT=$(SRAM_PIN_CASES)/missing.txt \
	  $(SRAM_PIN_CHECK) > $(SRAM_PIN_CASES)/missing.log 2>&1
	grep "^FAIL cannot read $(SRAM_PIN_CASES)/missing.odb" $(SRAM_PIN_CASES)/missing.log
	! SRAM_PINS_DB=$(SRAM_PINS_PLACED) SRAM_PINS_SPEF=tests/cases/stray_net.spef SRAM_PINS_OUT=$(SRAM_PIN_CASES)/stray_net.txt \
	  $(SRAM_PIN_CHECK) > $(SRAM_PIN_CASES)/stray_net.log 2>&1
	grep "^FAIL tests/cases/stray_net.spef does not read cleanly" $(SRAM_PIN_CASES)/stray_net.log

# A four-state run of the RTL from X: no control output may be unknown after
# reset, and the same run without rst_core_n must fail.
four-state:
	scripts/four_state_sim.sh

four-state-cases:
	tests/cases/four_state_no_reset.sh

# The clk_fab side with the bridge and the result FIFO, synthesized from rtl/
# and simulated with a unit delay per cell, with rst_fab_n falling inside the
# setup window of a launch edge and of a pop edge. The same on a copy whose
# slave and FIFO clear their flags with rst_fab_n at once must fail.
fab-reset-gate:
	scripts/fab_reset_gate_sim.sh

fab-reset-gate-cases:
	tests/cases/fab_reset_async_clear.sh

# The region clock testbench on a copy of the RTL whose front gate enable is
# tied to 1 must fail on the front region's clock edges in the idle window.
region-clock-cases:
	tests/cases/front_gate_open.sh

# Trunk, region and local tree figures at ss on the final layout, and three
# broken copies of the trunk stage (a region flop on the ungated trunk, a
# region behind two gates, a clock_control flop behind five delay cells) that
# must fail. On a routed copy a moved clock pin has no wire, so the report
# stops on the missing parasitics before it judges the one-gate rule.
clock-report: $(FINAL_DB) $(SRAM_VIEWS)
	CLOCK_DB=$(FINAL_DB) CLOCK_OUT=build/clock_report/clock_report.txt $(OPENROAD) scripts/clock_report.tcl

# The same figures at ff, for the integration notes; the limits are judged at ss.
clock-report-ff: $(FINAL_DB) $(SRAM_VIEWS)
	CLOCK_DB=$(FINAL_DB) CLOCK_CORNER=ff_n40C_1v95 CLOCK_RULES=min CLOCK_OUT=build/clock_report_ff/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl

clock-report-cases: $(TRUNK_DB) $(SRAM_VIEWS)
	$(OPENROAD) tests/cases/clock_report_bad.tcl

# Standard-cell power in the workload's RUN-clear window against its full-load
# window, on the final netlist with parasitics extracted at ss; the same windows
# swapped must fail.
idle-power: $(FINAL_DB) $(SRAM_VIEWS)
	IDLE_DB=$(FINAL_DB) scripts/idle_power.sh $(FLOW_DIR)/final/$(DESIGN).v

idle-power-cases: $(FINAL_DB) $(SRAM_VIEWS)
	IDLE_DB=$(FINAL_DB) tests/cases/idle_power_bad.sh $(FLOW_DIR)/final/$(DESIGN).v

# The gate, region and local clock figures of the clock report and the idle
# power ratio, in one document; the same with a figure missing must fail.
trunk-report:
	scripts/trunk_report.py

trunk-report-cases:
	tests/cases/trunk_report_bad.sh

# A shift through all 12 chains of the final netlist, and the same with one
# chain cut, which must fail.
shift-sim: $(FINAL_DB)
	scripts/shift_sim.sh $(FLOW_DIR)/final/$(DESIGN).v

shift-sim-cases: $(FINAL_DB)
	tests/cases/cut_chain.sh $(FLOW_DIR)/final/$(DESIGN).v

signoff-early: $(GPL_DB)
	signoff run signoff/$(DESIGN).toml --early $(GPL_DB) --out build/signoff-early

# A database whose VGND pin is a signal pin must stop the abstract, and the
# functional SDC with its driving cells must stop the timing model.
views-cases: $(FINAL_DB) $(SRAM_VIEWS)
	$(OPENROAD) tests/cases/signal_supply.tcl
	! VIEWS_DB=$(FLOW_DIR)/cases/signal_supply.odb VIEWS_OUT=$(FLOW_DIR)/cases/views $(OPENROAD) flow/views.tcl \
	  > $(FLOW_DIR)/cases/signal_supply.log 2>&1 && grep "VGND is not a ground pin" $(FLOW_DIR)/cases/signal_supply.log
	! VIEWS_CORNER=ss_100C_1v60 VIEWS_SPEF=$(VIEWS_OUT)/$(DESIGN)_max.spef VIEWS_SDC=constraints/func.sdc \
	  VIEWS_OUT=$(FLOW_DIR)/cases/views/driving_cell.lib $(OPENROAD) flow/views_lib.tcl \
	  > $(FLOW_DIR)/cases/driving_cell.log 2>&1 && grep "sets a driving cell" $(FLOW_DIR)/cases/driving_cell.log

# SIGN-OFF
# Every result from the committed files to GDS, the sign-off command and the
# project's own checks on the final layout. Takes hours; not part of CI.
signoff:
	scripts/signoff.sh

# CI
# The model's self-check, the function checks of sign-off, the flow through
# global placement, the early sign-off run and the floorplan check with its
# failing cases.
ci:
	scripts/ci.sh
