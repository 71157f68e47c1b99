DESIGN = guahayona_ce
PROJECT_DIR := $(CURDIR)
BUILD_DIR ?= build/$(DESIGN)
BUILD := $(abspath $(BUILD_DIR))
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/config.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST = $(BUILD)/synth/$(DESIGN).v
RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
LOGS = $(BUILD)/logs/asap7/$(DESIGN)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(BLOCK_DONT_USE)"

# Each stage keeps a list of its inputs' hashes, which is rewritten only when one of them
# changes. Stages depend on these lists, so a new date alone redoes nothing.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Writes the DEF beside a stage's database.
define write_def
ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1
endef

.PHONY: all synth floorplan global place flow-ci check-floorplan-fails clean FORCE
all: place

# SYNTHESIS
$(BUILD)/synth.hash: FORCE
	$(call hash_inputs,$(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)

# A rebuilt netlist that reads the same keeps its content, so later stages see no change.
$(NETLIST): $(BUILD)/synth.hash
	@mkdir -p $(@D)
	$(call run_synthesis,$@.new,$(@D),$(PROJECT_DIR)/constraints/func.sdc,$(RTL_FILES))
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

synth: $(NETLIST)

# FLOORPLAN
$(BUILD)/floorplan.hash: FORCE | $(NETLIST)
	$(call hash_inputs,$(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/pdn.tcl)

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.hash
	@mkdir -p $(RESULTS) $(LOGS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,2_floorplan)

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
# Scan flops are swapped in before the first global placement and stitched after it.
$(BUILD)/global.hash: FORCE | $(RESULTS)/2_floorplan.odb
	$(call hash_inputs,$(BUILD)/floorplan.hash flow/scan_swap.tcl flow/scan_stitch.tcl)

$(RESULTS)/3_3_place_gp.odb: $(BUILD)/global.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,3_3_place_gp)

global: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,3_place)

place: $(RESULTS)/3_place.odb
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/3_place.def

# CHECKS
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
  --floorplan $(RESULTS)/2_floorplan.def

# CI stops on a constraint that matches nothing and on ports or endpoints left untimed.
flow-ci: $(RESULTS)/3_3_place_gp.odb
	! grep -E "STA-036[0-9]\]|STA-0471|There (is|are) [0-9]+ .*(missing|unconstrained)" \
	  $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/3_3_place_gp.def

# The check must fail on a floorplan with a rotated SRAM and an east pin off its west twin.
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --floorplan tests/cases/bad_floorplan.def \
	  --placed tests/cases/bad_floorplan.def > $(BUILD)/check_floorplan_bad.txt; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep "SRAM cap3 is placed S" $(BUILD)/check_floorplan_bad.txt
	grep "cfg_in_valid .* and its east twin .* differ" $(BUILD)/check_floorplan_bad.txt

clean:
	rm -rf $(BUILD)
