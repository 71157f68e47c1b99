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

.PHONY: all synth floorplan global place flow-ci check-floorplan-fails check-placed-fails equiv early signoff-ci ci clean FORCE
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

# CLOCK TREE
$(BUILD)/cts.hash: FORCE | $(RESULTS)/3_place.odb
	$(call hash_inputs,$(BUILD)/global.hash flow/cts.tcl flow/post_cts.tcl flow/scan_repair.tcl constraints/shift.sdc)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(BUILD)/cts.hash
	$(ORFS) do-4_1_cts do-4_cts
	$(call write_def,4_cts)

cts: $(RESULTS)/4_cts.odb

# ROUTING
# Global routing is a stage of its own, so that overflow and timing can be judged before
# detailed routing starts.
$(BUILD)/route.hash: FORCE | $(RESULTS)/4_cts.odb
	$(call hash_inputs,$(BUILD)/cts.hash flow/route.tcl flow/post_grt.tcl)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(BUILD)/route.hash
	$(ORFS) do-5_1_grt
	$(call write_def,5_1_grt)

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)

route: $(RESULTS)/5_route.odb

# FINAL DATABASE AND STREAM
# The final report writes 6_final.def from the final database, for sign-off, and the
# GDS is merged from that DEF with the platform's layer map.
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

gds: $(RESULTS)/6_final.gds

PICTURE = $(BUILD)/$(DESIGN).png

$(PICTURE): $(RESULTS)/6_final.odb flow/picture.tcl
	DEF_FILE=$(RESULTS)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture: $(PICTURE)

layout: place gds picture

# CHECKS
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
  --floorplan $(RESULTS)/2_floorplan.def

# CI stops on a constraint that matches nothing and on ports or endpoints left untimed,
# then on an illegal macro or a supply in pieces. Cells sit on their rails only after
# detailed placement, so the supplies are checked there.
CHECK_PLACED = $(PNR_EXE) -exit flow/check_placed.tcl

flow-ci: $(RESULTS)/3_place.odb
	! grep -E "STA-036[0-9]\]|STA-0471|There (is|are) [0-9]+ .*(missing|unconstrained)" \
	  $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log
	$(CHECK_FLOORPLAN) --placed $(RESULTS)/3_place.def
	CHECK_DB=$(RESULTS)/3_place.odb $(CHECK_PLACED) > $(BUILD)/check_placed.txt 2>&1 || \
	  { grep FAIL $(BUILD)/check_placed.txt; exit 1; }
	grep "placed design check: PASS" $(BUILD)/check_placed.txt

# The check must fail on a placed design with two SRAMs on top of each other.
check-placed-fails: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb BAD_DB=$(BUILD)/overlap_macro.odb \
	  $(PNR_EXE) -exit tests/cases/overlap_macro.tcl > $(BUILD)/overlap_macro.log 2>&1
	@if CHECK_DB=$(BUILD)/overlap_macro.odb $(CHECK_PLACED) > $(BUILD)/check_placed_bad.txt 2>&1; then \
	  echo "the placed design check passed two overlapping SRAMs"; exit 1; fi
	grep "FAIL macros .* overlap" $(BUILD)/check_placed_bad.txt

# The check must fail on a floorplan with a rotated SRAM and an east pin off its west twin.
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --config flow/config.mk --floorplan tests/cases/bad_floorplan.def \
	  --placed tests/cases/bad_floorplan.def > $(BUILD)/check_floorplan_bad.txt; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep "SRAM cap3 is placed S" $(BUILD)/check_floorplan_bad.txt
	grep "cfg_in_valid .* and its east twin .* differ" $(BUILD)/check_floorplan_bad.txt

# EQUIVALENCE
# The last netlist of the CI flow, with scan stitched, against the RTL.
equiv: $(RESULTS)/3_place.odb
	$(EQUIV_SCRIPT) $(RESULTS)/3_place.odb $(BUILD)/equiv $(RTL_FILES)

# SIGN-OFF
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# Constraints and taps on the placed design, in every mode and corner.
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# The test command of the README.
ci: signoff-ci flow-ci check-floorplan-fails check-placed-fails equiv early

# Insertion, skew and port registers on the final layout, one corner a session.
CHECK_CLOCK_TREE = $(PNR_EXE) -exit scripts/check_clock_tree.tcl
CLOCK_CORNERS = SS TT FF

check-clock-tree: $(RESULTS)/6_final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CORNER_NAME=$$corner RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(CHECK_CLOCK_TREE) > $(BUILD)/clock_tree_$$corner.txt 2>&1 || status=1; \
	  grep -E "^(insertion|skew|port|clock tree)" $(BUILD)/clock_tree_$$corner.txt; \
	done; exit $$status

# The check must fail when a limit is tightened below what the layout reaches.
check-clock-tree-fails: $(RESULTS)/6_final.odb
	@if CORNER_NAME=SS RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_MAX_SKEW=5 \
	  $(CHECK_CLOCK_TREE) > $(BUILD)/clock_tree_tight.txt 2>&1; then \
	  echo "the clock tree check passed a skew limit of 5 ps"; exit 1; fi
	grep "^skew .* over" $(BUILD)/clock_tree_tight.txt

clean:
	rm -rf $(BUILD)
