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
PLACE_DB := $(FLOW_DIR)/place/$(DESIGN).odb
TRUNK_DB := $(FLOW_DIR)/trunk/$(DESIGN).odb
SRAM_VIEWS := $(FLOW_DIR)/views/$(SRAM).lef $(FLOW_DIR)/views/$(SRAM).lib

export QT_QPA_PLATFORM := offscreen

.DELETE_ON_ERROR:

.PHONY: synth floorplan place trunk check-floorplan check-floorplan-cases signoff-early ci

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
trunk: $(TRUNK_DB)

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

$(PLACE_DB): $(FLOORPLAN_DB) flow/setup.tcl flow/place.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

$(TRUNK_DB): $(PLACE_DB) flow/setup.tcl flow/trunk.tcl scripts/trunk_timing.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(OPENROAD) flow/trunk.tcl > $(@D)/trunk.log 2>&1 || (tail -20 $(@D)/trunk.log; exit 1)

# CHECKS
check-floorplan: $(PLACE_DB)
	$(OPENROAD) scripts/check_floorplan.tcl

# A placed layout with one SRAM flipped must fail the check.
check-floorplan-cases: $(PLACE_DB)
	$(OPENROAD) tests/cases/flipped_sram.tcl && ! CHECK_LAYOUT=$(FLOW_DIR)/cases/flipped_sram.def $(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DB) --out build/signoff-early

# CI
# The model's self-check, the function checks of sign-off, the flow through
# placement with its own checks, the early sign-off run and the floorplan check.
ci:
	scripts/ci.sh
