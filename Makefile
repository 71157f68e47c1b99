DESIGN = guahayona_ce
PROJECT_DIR := $(CURDIR)
NUM_CORES ?= 8
TIMED_JOBS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# VARIANTS
# The flow builds release 2.2's layout, the base. The checks, the hand-off set and sign-off
# judge the layout of VARIANT: by default release 2.3's, the base's database changed by
# metal only (see eco/eco.mk), with the patched testbenches and its results in folders of
# its own; VARIANT=base judges release 2.2. VARIANT=compact builds and judges release 3.0,
# the derivative in its own outline, from the same patched copy of the checkout as release
# 2.3, in a build folder of its own beside the base's.
VARIANT ?= eco
ifeq ($(VARIANT),compact)
BASE_BUILD_DIR ?= build/$(DESIGN)
BUILD_DIR ?= $(BASE_BUILD_DIR)_compact
FLOW_CONFIG = flow/compact.mk
else
BUILD_DIR ?= build/$(DESIGN)
BASE_BUILD_DIR = $(BUILD_DIR)
FLOW_CONFIG = flow/config.mk
endif
BUILD := $(abspath $(BUILD_DIR))

include tools/tools.mk
include $(FLOW_CONFIG)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
LOGS = $(BUILD)/logs/asap7/$(DESIGN)/base

# GRADES
# One layout, built at the 1,200 MHz grade's period, serves both grades. Each grade has its
# sign-off configuration, its period (ps) and its own stand-alone constraints in the hand-off set.
GRADES = guahayona_ce guahayona_ce_1200
PERIOD_guahayona_ce = 1000
PERIOD_guahayona_ce_1200 = 833

ifeq ($(VARIANT),base)
NETLIST = $(BUILD)/synth/$(DESIGN).v
FINAL_RESULTS = $(RESULTS)
FINAL_LOGS = $(LOGS)
CHECKS_DIR = $(BUILD)
TB_ROOT = .
RUN_SUFFIX =
config_name = $(1)
run_name = $(1)
else ifeq ($(VARIANT),compact)
NETLIST = $(BUILD)/synth/$(DESIGN).v
FINAL_RESULTS = $(RESULTS)
FINAL_LOGS = $(LOGS)
CHECKS_DIR = $(BUILD)
TB_ROOT = $(BASE_BUILD_DIR)/eco/src
config_name = $(patsubst $(DESIGN)%,$(DESIGN)_compact%,$(1))
run_name = $(call config_name,$(1))
VARIANT_SOURCES = eco-src synth
VARIANT_CHECKS = check-floorplan-fails check-placed-fails compact-checks-fail equiv ir-phases-signoff
else
NETLIST = $(BUILD)/synth/$(DESIGN).v
FINAL_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/$(VARIANT)
FINAL_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/$(VARIANT)
CHECKS_DIR = $(BUILD)/$(VARIANT)
TB_ROOT = $(BASE_BUILD_DIR)/eco/src
RUN_SUFFIX = -eco
config_name = $(1)_eco
run_name = $(1)-eco
VARIANT_SOURCES = eco-src eco-synth
VARIANT_CHECKS = eco-taps-fails eco-taps-proof-fails eco-equiv eco-equiv-fails eco-lef eco-lef-fails
endif

# The variant's pin-order document.
PIN_ORDER_DOC = doc/pin_order$(if $(filter compact,$(VARIANT)),_compact).rst

# The RTL that the flow builds and the configurations of the layout that it builds: release
# 2.2's, or the derivative's from the patched copy.
ifeq ($(VARIANT),compact)
FLOW_RTL = $(addprefix $(BASE_BUILD_DIR)/eco/src/,$(RTL_FILES))
layout_config = $(call config_name,$(1))
else
FLOW_RTL = $(RTL_FILES)
layout_config = $(1)
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) PROJECT_DIR=$(PROJECT_DIR) \
  WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(BLOCK_DONT_USE)" SYNTH_NETLIST_FILES=$(NETLIST)

# Each stage keeps a list of its inputs' hashes, which is rewritten only when one of them
# changes. Stages depend on these lists, so a new date alone redoes nothing. Only the
# hashes are compared, not the file names beside them, because some names hold the build
# or checkout folder and a copied build would otherwise redo every stage.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if [ "$$(cut -d ' ' -f 1 $@.new)" = "$$(cut -d ' ' -f 1 $@ 2>/dev/null)" ]; then rm $@.new; else mv $@.new $@; fi
endef

# Writes the DEF beside a stage's database.
define write_def
ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1
endef

.PHONY: all synth floorplan global place eco flow-ci check-floorplan-fails check-placed-fails check-final equiv early signoff-ci signoff \
  sim ci clean FORCE
all: place

# Release 2.3's patched copy, its synthesis and its metal change.
include eco/eco.mk

# SYNTHESIS
# The derivative is synthesized from the patched copy (eco/eco.mk) with its lanes' operands
# rewritten (eco/compact_lanes.patch, specification, Release 3.1, Power), in its own build
# folder, so that releases 2.2 and 2.3 keep their netlists. The rewrite changes no register
# and no function: the flow's equivalence check proves the rewritten lane equal to release
# 2.3's lane and the derivative's placed netlist equal to its own RTL (see EQUIVALENCE).
ifeq ($(VARIANT),compact)
COMPACT_LANE = $(BUILD)/src/rtl/ce_lane.sv
SYNTH_RTL = $(patsubst $(ECO_SRC)/rtl/ce_lane.sv,$(COMPACT_LANE),$(ECO_RTL))
SYNTH_SOURCES = eco-src
else
SYNTH_RTL = $(RTL_FILES)
SYNTH_SOURCES = FORCE
endif

$(BUILD)/synth.hash: $(SYNTH_SOURCES)
ifeq ($(VARIANT),compact)
	@mkdir -p $(dir $(COMPACT_LANE))
	patch -s -o $(COMPACT_LANE).new $(ECO_SRC)/rtl/ce_lane.sv < eco/compact_lanes.patch
	@if cmp -s $(COMPACT_LANE).new $(COMPACT_LANE); then rm $(COMPACT_LANE).new; else mv $(COMPACT_LANE).new $(COMPACT_LANE); fi
endif
	$(call hash_inputs,$(SYNTH_RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)

# A rebuilt netlist that reads the same keeps its content, so later stages see no change.
$(NETLIST): $(BUILD)/synth.hash
	@mkdir -p $(@D)
	$(call run_synthesis,$@.new,$(@D),$(PROJECT_DIR)/constraints/func.sdc,$(SYNTH_RTL))
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

synth: $(NETLIST)

# FLOORPLAN
$(BUILD)/floorplan.hash: FORCE | $(NETLIST)
	$(call hash_inputs,$(NETLIST) constraints/func.sdc flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) \
	  flow/floorplan.tcl flow/pdn.tcl)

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
	$(call hash_inputs,$(BUILD)/floorplan.hash flow/scan_swap.tcl flow/scan_stitch.tcl flow/post_global_place.tcl \
	  flow/pre_global_place.tcl flow/region_cells.tcl flow/chain_stages.tcl flow/lane_arms.tcl flow/group_registers.tcl \
	  flow/spare_plan.tcl flow/spare_cells.tcl)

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
	$(call hash_inputs,$(BUILD)/global.hash flow/cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/scan_repair.tcl constraints/shift.sdc \
	  constraints/chain_share.sdc)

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

# CLOSING ECO
# The last timing misses are repaired on the routed database: sizing, threshold swap and
# buffering, with only the nets of new, resized or moved cells routed again. The stage runs
# in every build, reports what it changed and does nothing where every endpoint meets its
# margin. It writes the filled database that the final report reads. It times the database
# as sign-off does, in each grade, and leaves its tables beside the flow's reports.
REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/base
TIMER_HOOK = $(PROJECT_DIR)/tools/views_timing.tcl

$(BUILD)/eco.hash: FORCE | $(RESULTS)/5_route.odb
	$(call hash_inputs,$(BUILD)/route.hash flow/eco.tcl flow/eco_parasitics.tcl $(TIMER_HOOK))

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.odb $(BUILD)/eco.hash
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_TIMING_HOOK=$(TIMER_HOOK) \
	  ECO_GRADES="$(foreach grade,$(GRADES),$(grade) $(PERIOD_$(grade)))" > /dev/null
	grep "^eco:" $(LOGS)/5_4_eco.log
	grep -q "^eco: done" $(LOGS)/5_4_eco.log

eco: $(RESULTS)/6_1_fill.odb

# FINAL DATABASE AND STREAM
# The final report writes 6_final.def from the final database, for sign-off, and the
# GDS is merged from that DEF with the platform's layer map.
$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

gds: $(FINAL_RESULTS)/6_final.gds

PICTURE = $(CHECKS_DIR)/$(DESIGN).png

$(PICTURE): $(FINAL_RESULTS)/6_final.odb flow/picture.tcl
	DEF_FILE=$(FINAL_RESULTS)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FINAL_LOGS)/picture.log 2>&1

picture: $(PICTURE)

# The README's pictures are the small floorplan pictures of the variant, committed.
README_PICTURE = doc/floorplan$(if $(filter compact,$(VARIANT)),_compact).png

$(README_PICTURE): $(FINAL_RESULTS)/6_final.odb scripts/floorplan_picture.py
	@mkdir -p $(FLOORPLAN)
	python3 scripts/floorplan_picture.py --def $(FINAL_RESULTS)/6_final.def $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) \
	  --picture $@ 800 --caption $(FLOORPLAN)/readme_floorplan.txt

readme-picture: $(README_PICTURE)

layout: place gds picture

# CHECKS
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk \
  $(foreach file,$(filter-out flow/config.mk,$(FLOW_CONFIG)),--config $(file)) --floorplan $(RESULTS)/2_floorplan.def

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

# The check must fail on a placed design with two SRAMs on top of each other, and on one
# whose spare groups have a floating input, a gate without dont_touch, a flop on a gated
# clock and a group moved 30 um.
check-placed-fails: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb BAD_DB=$(BUILD)/overlap_macro.odb \
	  $(PNR_EXE) -exit tests/cases/overlap_macro.tcl > $(BUILD)/overlap_macro.log 2>&1
	@if CHECK_DB=$(BUILD)/overlap_macro.odb $(CHECK_PLACED) > $(BUILD)/check_placed_bad.txt 2>&1; then \
	  echo "the placed design check passed two overlapping SRAMs"; exit 1; fi
	grep "FAIL macros .* overlap" $(BUILD)/check_placed_bad.txt
	CHECK_DB=$(RESULTS)/3_place.odb BAD_DB=$(RESULTS)/broken_spares.odb \
	  $(PNR_EXE) -exit tests/cases/break_spares.tcl > $(BUILD)/broken_spares.log 2>&1
	@if CHECK_DB=$(RESULTS)/broken_spares.odb $(CHECK_PLACED) > $(BUILD)/check_spares_bad.txt 2>&1; then \
	  echo "the placed design check passed broken spare groups"; exit 1; fi
	grep "FAIL spare spare_control_40_nand2_0 is not dont_touch" $(BUILD)/check_spares_bad.txt
	grep "FAIL spare spare_control_40_nand2_0 input A is not on its group's tie low" $(BUILD)/check_spares_bad.txt
	grep "FAIL spare spare_lane_05_flop CLK is not on the ungated clock" $(BUILD)/check_spares_bad.txt
	grep "FAIL spare group spare_east_63 is .* um from its point" $(BUILD)/check_spares_bad.txt
	grep "FAIL spare groups in region east: 5 of 6" $(BUILD)/check_spares_bad.txt

# The check must fail on a floorplan in the variant's outline with a rotated SRAM and an east pin
# off its west twin, on an SLVT share over its bound, on an outline moved by 0.54 um, and on
# the other variant's starting utilization.
BAD_FLOORPLAN = tests/cases/bad_floorplan$(if $(filter compact,$(VARIANT)),_compact).def
OTHER_UTILIZATION = $(if $(filter compact,$(VARIANT)),54,65)

check-floorplan-fails: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)
	@if python3 scripts/check_floorplan.py --config flow/config.mk $(foreach file,$(filter-out flow/config.mk,$(FLOW_CONFIG)),--config $(file)) \
	  --floorplan $(BAD_FLOORPLAN) --placed $(BAD_FLOORPLAN) > $(BUILD)/check_floorplan_bad.txt; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	grep "SRAM cap3 is placed S" $(BUILD)/check_floorplan_bad.txt
	grep "cfg_in_valid .* and its east twin .* differ" $(BUILD)/check_floorplan_bad.txt
	@if $(CHECK_FLOORPLAN) --placed $(RESULTS)/3_place.def --max-slvt-percent 1 > $(BUILD)/check_slvt_bad.txt; then \
	  echo "the floorplan check passed an SLVT share over its bound"; exit 1; fi
	grep "SLVT is .* over 1%" $(BUILD)/check_slvt_bad.txt
	python3 tests/cases/move_outline.py $(RESULTS)/3_place.def 0.54 $(BUILD)/moved_outline.def
	@if $(CHECK_FLOORPLAN) --placed $(BUILD)/moved_outline.def > $(BUILD)/check_outline_bad.txt; then \
	  echo "the floorplan check passed a moved outline"; exit 1; fi
	grep "placed die is .* not DIE_AREA" $(BUILD)/check_outline_bad.txt
	grep "placed rows span .* not CORE_AREA" $(BUILD)/check_outline_bad.txt
	echo "STARTING_UTILIZATION = $(OTHER_UTILIZATION)" > $(BUILD)/other_utilization.mk
	@if $(CHECK_FLOORPLAN) --config $(BUILD)/other_utilization.mk --placed $(RESULTS)/3_place.def > $(BUILD)/check_utilization_bad.txt; then \
	  echo "the floorplan check passed a starting utilization of $(OTHER_UTILIZATION)%"; exit 1; fi
	grep "starting utilization is .* not $(OTHER_UTILIZATION)%" $(BUILD)/check_utilization_bad.txt

# The derivative's placed-design check must fail on a control group moved onto an SRAM's halo
# (design review D2) and on an end-gap row whose tap is removed (D3).
compact-checks-fail: $(RESULTS)/3_place.odb
	CHECK_DB=$(RESULTS)/3_place.odb BAD_DB=$(RESULTS)/compact_faults.odb \
	  $(PNR_EXE) -exit tests/cases/compact_faults.tcl > $(BUILD)/compact_faults.log 2>&1
	@if CHECK_DB=$(RESULTS)/compact_faults.odb $(CHECK_PLACED) > $(BUILD)/check_compact_bad.txt 2>&1; then \
	  echo "the placed design check passed a group on a halo and a row without a tap"; exit 1; fi
	grep -m 1 "FAIL spare spare_control_40_.* lies in the halo of .*u_training" $(BUILD)/check_compact_bad.txt
	grep "FAIL spare group spare_control_40 is .* um from its point" $(BUILD)/check_compact_bad.txt
	grep "FAIL row piece .* has no tap" $(BUILD)/check_compact_bad.txt
	grep "^taps: .* 1 without a tap" $(BUILD)/check_compact_bad.txt

# The same targets on the final layout: outline, macros, pins, layers, taps, chains and the
# SLVT share, then supplies, macros and spare groups.
check-final: $(FINAL_RESULTS)/6_final.odb
	$(CHECK_FLOORPLAN) --placed $(FINAL_RESULTS)/6_final.def
	CHECK_DB=$(FINAL_RESULTS)/6_final.odb $(CHECK_PLACED) > $(CHECKS_DIR)/check_final_placed.txt 2>&1 || \
	  { grep FAIL $(CHECKS_DIR)/check_final_placed.txt; exit 1; }
	grep -E "^(spares|chains|placed design check)" $(CHECKS_DIR)/check_final_placed.txt

# EQUIVALENCE
# The last netlist of the CI flow, with scan stitched, against the RTL. The derivative's is
# proved against its own RTL, and its rewritten lane against release 2.3's lane, which
# together prove it equal to release 2.3's patched RTL. The checker leaves the proof in one
# step against release 2.3's RTL undecided (equiv-direct, outside CI).
ifeq ($(VARIANT),compact)
EQUIV_SOURCES = $(patsubst $(PROJECT_DIR)/%,%,$(SYNTH_RTL))
EQUIV_BEFORE = lane-equiv
else
EQUIV_SOURCES = $(FLOW_RTL)
EQUIV_BEFORE =
endif

.PHONY: equiv equiv-direct lane-equiv lane-equiv-fails

equiv: $(RESULTS)/3_place.odb $(EQUIV_BEFORE)
	$(EQUIV_SCRIPT) $(RESULTS)/3_place.odb $(BUILD)/equiv $(EQUIV_SOURCES)

equiv-direct: $(RESULTS)/3_place.odb
	$(EQUIV_SCRIPT) $(RESULTS)/3_place.odb $(BUILD)/equiv_direct $(FLOW_RTL)

LANE_GOLDEN = $(ECO_SRC)/rtl/guahayona_pkg.sv $(ECO_SRC)/rtl/ce_clock_gate.sv $(ECO_SRC)/rtl/ce_lane.sv
LANE_BAD = $(BUILD)/lane_equiv_bad/ce_lane.sv

lane-equiv: $(BUILD)/synth.hash
	$(if $(COMPACT_LANE),,$(error lane-equiv needs VARIANT=compact))
	$(EQUIV_RTL_SCRIPT) ce_lane $(BUILD)/lane_equiv $(LANE_GOLDEN) -- $(filter-out %/ce_lane.sv,$(LANE_GOLDEN)) \
	  $(COMPACT_LANE)

# The proof must fail on a rewritten lane that adds its pending carry to a drained sum.
lane-equiv-fails: $(BUILD)/synth.hash
	$(if $(COMPACT_LANE),,$(error lane-equiv-fails needs VARIANT=compact))
	@mkdir -p $(dir $(LANE_BAD))
	patch -s -o $(LANE_BAD) $(COMPACT_LANE) < tests/cases/lane_drain_carry.patch
	@if $(EQUIV_RTL_SCRIPT) ce_lane $(BUILD)/lane_equiv_bad $(LANE_GOLDEN) -- $(filter-out %/ce_lane.sv,$(LANE_GOLDEN)) \
	  $(LANE_BAD) > $(BUILD)/lane_equiv_bad.txt; then \
	  echo "the lane proof passed a lane that adds its carry to a drained sum"; exit 1; fi
	grep "equivalence: FAIL (exit 1)" $(BUILD)/lane_equiv_bad.txt

# SIGN-OFF
# Constraints and taps on the placed design, in every mode and corner.
early: $(RESULTS)/3_place.odb
	$(foreach grade,$(GRADES),signoff run signoff/$(call layout_config,$(grade)).toml --early $(RESULTS)/3_place.def &&) true

signoff-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

# The whole sign-off: every stage to the streamed layout, the project's own checks, each
# shown failing once on a bad input, and the sign-off command over everything.
OWN_CHECKS = check-final check-clock-tree check-clock-tree-fails scan-shift scan-shift-fails \
  x-reset x-reset-fails check-views check-views-fails check-handoff-sdc check-handoff-sdc-fails \
  row-timing row-timing-fails lane-groups lane-groups-fails check-pin-order check-pin-order-fails \
  reset-state reset-state-fails

# Two lines run side by side. Release 2.2's layout is judged, then release 2.3's change on it,
# each with its own checks and, for each grade, its own configuration. Beside them the
# derivative's layout is built and judged. Each line's timed gate-level runs follow its
# layouts, all sharing TIMED_JOBS slots (tests/timed/timed.mk), so that the derivative's runs
# fill the cores while release 2.3 is judged. SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# one sign-off run at a time, because every run writes the whole file.
.PHONY: signoff-lines signoff-release-2 signoff-release-3 signoff-eco-beside-timed-base signoff-eco signoff-variant

signoff:
	$(MAKE) --no-print-directory -j $(TIMED_JOBS) signoff-lines

signoff-lines: signoff-release-2 signoff-release-3

# Each part prints its start and end time on lines that begin with "signoff part".
part_time = @echo "signoff part $(1) $(2) at $$(date +%T)"

signoff-release-2:
	$(call part_time,release 2.2 layout and checks,starts)
	$(MAKE) --no-print-directory -j 1 VARIANT=base signoff-variant
	$(call part_time,release 2.2 layout and checks,ends)
	$(MAKE) --no-print-directory -k signoff-eco-beside-timed-base
	$(MAKE) --no-print-directory -k timed-shared-eco

signoff-eco-beside-timed-base: timed-shared-base signoff-eco

signoff-eco:
	$(call part_time,release 2.3 change and checks,starts)
	$(MAKE) --no-print-directory -j 1 VARIANT=eco signoff-variant
	$(call part_time,release 2.3 change and checks,ends)

signoff-release-3:
	$(call part_time,derivative layout and checks,starts)
	$(MAKE) --no-print-directory -j 1 VARIANT=compact signoff-variant
	$(call part_time,derivative layout and checks,ends)
	$(MAKE) --no-print-directory -k timed-shared-compact

RECORD_LOCK = $(if $(findstring --record,$(SIGNOFF_FLAGS)),flock $(abspath build)/record.lock )

signoff-variant: $(VARIANT_SOURCES) layout $(OWN_CHECKS) $(VARIANT_CHECKS)
	$(foreach grade,$(GRADES),$(RECORD_LOCK)signoff run signoff/$(call config_name,$(grade)).toml $(SIGNOFF_FLAGS) &&) true
	$(MAKE) --no-print-directory path-tables floorplan-picture power-breakdown

# Every testbench run in the simulator, in four states.
sim:
	$(SIM_SCRIPT) $(BUILD)/sim

# The test command of the README.
ci: signoff-ci sim flow-ci check-floorplan-fails check-placed-fails equiv early eco-signoff-ci eco-sim \
  port-edges port-edges-fails
	$(MAKE) --no-print-directory VARIANT=base reset-state reset-state-fails
	$(MAKE) --no-print-directory VARIANT=compact flow-ci check-floorplan-fails check-placed-fails compact-checks-fail \
	  equiv lane-equiv-fails early


# RESET STATE
# The chain stages and the sequencer must hold their reset values in internal reset and in
# the first cycle after it, also after a reset in mid-traffic, at both grades' periods.
RESET_STATE = $(CHECKS_DIR)/reset_state

.PHONY: reset-state reset-state-fails

reset-state:
	$(RTL_SIM) $(TB_ROOT)/tests/reset_state_tb.sv $(TB_ROOT) $(RESET_STATE)/period_1000 +period_ns=1.0
	$(RTL_SIM) $(TB_ROOT)/tests/reset_state_tb.sv $(TB_ROOT) $(RESET_STATE)/period_833 +period_ns=0.833

# The check must fail on RTL whose sequencer does not clear its lag block in reset, and on RTL
# whose training memory offers a symbol with its buffer empty.
reset-state-fails:
	@rm -rf $(RESET_STATE)/block_not_reset
	@mkdir -p $(RESET_STATE)/block_not_reset/src
	cp -r $(TB_ROOT)/rtl $(RESET_STATE)/block_not_reset/src/
	patch -s -p1 -d $(RESET_STATE)/block_not_reset/src < tests/cases/block_not_reset.patch
	@if $(RTL_SIM) $(TB_ROOT)/tests/reset_state_tb.sv $(RESET_STATE)/block_not_reset/src $(RESET_STATE)/block_not_reset/run \
	  +period_ns=1.0 > $(RESET_STATE)/block_not_reset.txt; then \
	  echo "the reset state check passed a sequencer whose block is not reset"; exit 1; fi
	grep -m 1 "sequencer in .* block x .* expected IDLE and 0" $(RESET_STATE)/block_not_reset.txt
	grep -m 1 "sequencer in .* block 1 .* expected IDLE and 0" $(RESET_STATE)/block_not_reset/run/sim.log
	@rm -rf $(RESET_STATE)/symbol_always_valid
	@mkdir -p $(RESET_STATE)/symbol_always_valid/src
	cp -r $(TB_ROOT)/rtl $(RESET_STATE)/symbol_always_valid/src/
	patch -s -p1 -d $(RESET_STATE)/symbol_always_valid/src < tests/cases/symbol_always_valid.patch
	@if $(RTL_SIM) $(TB_ROOT)/tests/reset_state_tb.sv $(RESET_STATE)/symbol_always_valid/src \
	  $(RESET_STATE)/symbol_always_valid/run +period_ns=1.0 > $(RESET_STATE)/symbol_always_valid.txt; then \
	  echo "the reset state check passed a symbol offered with the buffer empty"; exit 1; fi
	grep -m 1 "sequencer idle: sample_valid 0 symbol_valid 1, expected 0 and 0" $(RESET_STATE)/symbol_always_valid.txt
	grep "BENCH FAIL" $(RESET_STATE)/symbol_always_valid/run/sim.log

# PORT EDGES
# The edges at which port events meet the registers and the taps leave res_out (specification,
# Release 2.3, Cycles at the ports), and the interface note's outcomes at the edges of a
# register write, a frame start, a reset and the result chain's arbitration, on the RTL of
# releases 2.2 and 2.3 and on release 2.3's with the derivative's lanes.
PORT_EDGES = $(BUILD)/port_edges
PORT_EDGES_TB = tests/port_edges_tb.sv

.PHONY: port-edges port-edges-fails

port-edges: eco-src
	$(RTL_SIM) $(PORT_EDGES_TB) . $(PORT_EDGES)/release_2_2
	$(RTL_SIM) $(PORT_EDGES_TB) $(ECO_SRC) $(PORT_EDGES)/release_2_3
	@rm -rf $(PORT_EDGES)/compact_src
	@mkdir -p $(PORT_EDGES)/compact_src
	cp -r $(ECO_SRC)/rtl $(PORT_EDGES)/compact_src/
	patch -s -o $(PORT_EDGES)/compact_src/rtl/ce_lane.sv $(ECO_SRC)/rtl/ce_lane.sv < eco/compact_lanes.patch
	$(RTL_SIM) $(PORT_EDGES_TB) $(PORT_EDGES)/compact_src $(PORT_EDGES)/compact

# The testbench must fail on RTL whose arbiter leaves reset with its count saturated, and on
# RTL whose MODE keeps a channel number over 11.
port-edges-fails:
	@for bad in arbiter_count_saturated mode_unclamped; do \
	  rm -rf $(PORT_EDGES)/$$bad && mkdir -p $(PORT_EDGES)/$$bad/src && \
	  cp -r rtl $(PORT_EDGES)/$$bad/src/ && \
	  patch -s -p1 -d $(PORT_EDGES)/$$bad/src < tests/cases/$$bad.patch || exit 1; \
	  if $(RTL_SIM) $(PORT_EDGES_TB) $(PORT_EDGES)/$$bad/src $(PORT_EDGES)/$$bad/run > $(PORT_EDGES)/$$bad.txt; then \
	    echo "the port edge testbench passed $$bad"; exit 1; fi; \
	done
	grep -m 1 "upstream words ahead of reply 1: 2, expected 15" $(PORT_EDGES)/arbiter_count_saturated/run/sim.log
	grep -m 1 "MODE 0xcc read back: 204, expected 187" $(PORT_EDGES)/mode_unclamped/run/sim.log

# Insertion, skew and port registers on the final layout, one corner a session, with the
# sample input registers' insertion and the tree's threshold. At FF the sample input
# registers must keep release 2.0's mean late arrival (run record 16) within 5 ps.
CHECK_CLOCK_TREE = $(PNR_EXE) -exit scripts/check_clock_tree.tcl
CLOCK_CORNERS = SS TT FF
# The derivative's tree is its own, so its sample input registers are not held to release 2.0's
# arrival. Their setup is judged by sign-off's slack of the sample input class.
CLOCK_SAMPLE_REFERENCE_FF = $(if $(filter compact,$(VARIANT)),,166.5)

check-clock-tree: $(FINAL_RESULTS)/6_final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  CORNER_NAME=$$corner RESULTS_DIR=$(FINAL_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    CLOCK_SAMPLE_REFERENCE=$$( [ $$corner = FF ] && echo $(CLOCK_SAMPLE_REFERENCE_FF) ) \
	    $(CHECK_CLOCK_TREE) > $(CHECKS_DIR)/clock_tree_$$corner.txt 2>&1 || status=1; \
	  grep -E "^(insertion|skew|port|samples|tree vt|clock tree)" $(CHECKS_DIR)/clock_tree_$$corner.txt; \
	done; exit $$status

# The check must fail when a limit is tightened below what the layout reaches, and when the
# sample input registers' reference lies 10 ps from their arrival.
check-clock-tree-fails: $(FINAL_RESULTS)/6_final.odb
	@if CORNER_NAME=SS RESULTS_DIR=$(FINAL_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CLOCK_MAX_SKEW=5 \
	  $(CHECK_CLOCK_TREE) > $(CHECKS_DIR)/clock_tree_tight.txt 2>&1; then \
	  echo "the clock tree check passed a skew limit of 5 ps"; exit 1; fi
	grep "^skew .* over" $(CHECKS_DIR)/clock_tree_tight.txt
	@arrival=$$(sed -n 's/^samples *\([0-9.]*\) ps  mean late arrival, .*/\1/p; s/^samples .* mean \([0-9.]*\) ps against.*/\1/p' $(CHECKS_DIR)/clock_tree_FF.txt); \
	test -n "$$arrival" || { echo "no sample input arrival in $(CHECKS_DIR)/clock_tree_FF.txt"; exit 1; }; \
	if CORNER_NAME=FF RESULTS_DIR=$(FINAL_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  CLOCK_SAMPLE_REFERENCE=$$(python3 -c "print($$arrival - 10)") $(CHECK_CLOCK_TREE) > $(CHECKS_DIR)/clock_tree_moved.txt 2>&1; then \
	  echo "the clock tree check passed sample input registers 10 ps from their reference"; exit 1; fi
	grep "^samples .* over" $(CHECKS_DIR)/clock_tree_moved.txt

clean:
	rm -rf $(BUILD)

# GATE-LEVEL CHECKS
# The final netlist, without its physical-only cells, is simulated from X with the kit's
# cell models.
GATE_DIR = $(CHECKS_DIR)/gate
GATE_NETLIST = $(GATE_DIR)/$(DESIGN)_final.v
SCAN_CHAINS = $(FINAL_RESULTS)/scan_chains.txt

.PHONY: scan-shift scan-shift-fails x-reset x-reset-fails

$(GATE_NETLIST): $(FINAL_RESULTS)/6_final.odb tests/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR_EXE) -exit tests/write_netlist.tcl > $(GATE_DIR)/write_netlist.log 2>&1
	grep "^netlist:" $(GATE_DIR)/write_netlist.log

scan-shift: $(GATE_NETLIST)
	$(GATE_SIM) $(TB_ROOT)/tests/scan_shift_tb.sv $< $(GATE_DIR)/scan_shift +chains=$(SCAN_CHAINS)
	grep -q "^scan shift: PASS" $(GATE_DIR)/scan_shift/sim.log

# The check must fail on chain 5 with the scan inputs of its flops 100 and 300 swapped,
# which shortens it by 200 flops.
scan-shift-fails: $(GATE_NETLIST)
	python3 tests/cases/swap_scan_inputs.py $< $(SCAN_CHAINS) 5 100 300 $(GATE_DIR)/swapped_scan_inputs.v
	@if $(GATE_SIM) $(TB_ROOT)/tests/scan_shift_tb.sv $(GATE_DIR)/swapped_scan_inputs.v $(GATE_DIR)/scan_shift_swapped \
	  +chains=$(SCAN_CHAINS) > $(GATE_DIR)/scan_shift_swapped.txt; then \
	  echo "the scan shift check passed a chain with swapped scan inputs"; exit 1; fi
	grep "scan chain 5: FAIL" $(GATE_DIR)/scan_shift_swapped.txt
	grep "scan shift: FAIL, 1 of 16 chains" $(GATE_DIR)/scan_shift_swapped.txt

x-reset: $(GATE_NETLIST)
	$(GATE_SIM) $(TB_ROOT)/tests/x_reset_tb.sv $< $(GATE_DIR)/x_reset
	grep -q "^x-reset: PASS" $(GATE_DIR)/x_reset/sim.log

# The check must fail when rst_n is low for one cycle only, which leaves the control
# outputs unknown in the first cycle after it.
x-reset-fails: $(GATE_NETLIST)
	@if $(GATE_SIM) $(TB_ROOT)/tests/x_reset_tb.sv $< $(GATE_DIR)/x_reset_short +reset_cycles=1 \
	  > $(GATE_DIR)/x_reset_short.txt; then \
	  echo "the four-state check passed a reset of one cycle"; exit 1; fi
	grep "x-reset: FAIL in cycle 0 after reset" $(GATE_DIR)/x_reset_short.txt

# HAND-OFF VIEWS
# The router writes each timing view in a session of its own, with one corner and one mode
# loaded. The open timer then checks every view against flat timing of the routed netlist
# in the same mode. Functional views and tables keep the names of earlier releases
# (guahayona_ce_SS.lib), and shift mode's carry the mode (guahayona_ce_shift_SS.lib).
VIEWS = $(CHECKS_DIR)/views
VIEW_CHECK = $(CHECKS_DIR)/views_check
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_NAMES = $(VIEW_CORNERS) $(foreach corner,$(VIEW_CORNERS),shift_$(corner))
VIEW_SDCS = $(foreach grade,$(GRADES),$(VIEWS)/$(grade)_func.sdc $(VIEWS)/$(grade)_shift.sdc)
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_SDCS) \
  $(foreach name,$(VIEW_NAMES),$(VIEWS)/$(DESIGN)_$(name).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(FINAL_RESULTS) VIEWS_DIR=$(VIEWS) \
  VIEW_TIMING_HOOK=$(TIMER_HOOK)
CHECK_VIEWS = sta -no_splash -exit scripts/check_views.tcl

.PHONY: views check-views check-views-fails pin-order check-pin-order check-pin-order-fails

views: $(VIEW_FILES)

# The derivative's set also holds its GDS and pin-order table, since it has a folder of its own.
ifeq ($(VARIANT),compact)
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/pin_order.rst

$(VIEWS)/$(DESIGN).gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pin_order.rst: $(PIN_ORDER_DOC)
	@mkdir -p $(@D)
	cp $< $@
endif

# PARASITICS
# OpenROAD's extraction of the final DEF with the platform's via resistances, the extraction
# that sign-off makes; the router's own gave 8% more wire capacitance and no via resistance.
# The kit has one set of extraction rules, so every corner takes the same parasitics.
FINAL_SPEF = $(CHECKS_DIR)/parasitics/final.spef
PLATFORM_PATH = $(FLOW_HOME)/platforms/asap7

$(FINAL_SPEF): $(FINAL_RESULTS)/6_final.odb flow/eco_parasitics.tcl
	@mkdir -p $(@D)
	TECH_LEF=$(PLATFORM_PATH)/lef/asap7_tech_1x_201209.lef \
	SC_LEF="$(foreach vt,R L SL,$(PLATFORM_PATH)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	ADDITIONAL_LEFS=$(PLATFORM_PATH)/lef/$(FAKERAM).lef PLATFORM_DIR=$(PLATFORM_PATH) \
	RCX_RULES=$(PLATFORM_PATH)/rcx_patterns.rules EXTRACT_DEF=$(FINAL_RESULTS)/6_final.def EXTRACT_SPEF=$@.new \
	  openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/eco_parasitics.tcl > $(@D)/extract.log 2>&1
	grep -q "^\*D_NET" $@.new
	mv $@.new $@

$(VIEWS)/$(DESIGN)_%.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/views_timing.tcl tools/views_timing.tcl \
  constraints/views.sdc constraints/func.sdc
	VIEW_MODE=func CORNER_NAME=$* $(VIEW_ENV) $(PNR_EXE) -exit flow/views_timing.tcl > $(FINAL_LOGS)/views_timing_$*.log 2>&1
	grep -q "cell *(\"$(DESIGN)\")" $@

# Make takes the rule with the shorter stem, so guahayona_ce_shift_SS.lib is made here.
$(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/views_timing.tcl tools/views_timing.tcl \
  constraints/views.sdc constraints/shift.sdc
	VIEW_MODE=shift CORNER_NAME=$* $(VIEW_ENV) $(PNR_EXE) -exit flow/views_timing.tcl > $(FINAL_LOGS)/views_timing_shift_$*.log 2>&1
	grep -q "cell *(\"$(DESIGN)\")" $@

# M8 and M9 belong to the chip, so the abstract must hold no shape on them.
$(VIEWS)/$(DESIGN).lef: $(FINAL_RESULTS)/6_final.odb flow/views_abstract.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) $(PNR_EXE) -exit flow/views_abstract.tcl > $(FINAL_LOGS)/views_abstract.log 2>&1
	! grep -E "LAYER M[89] " $@

$(VIEWS)/$(DESIGN).v: $(FINAL_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(FINAL_RESULTS)/6_final.v $@

# The hand-off constraints are the sign-off ones with each port budget as a number against
# clk, one a corner, for each mode and grade. A session for each corner measures the clock
# arrival that sign-off counts the budgets from, the three at once; the arrival does not
# depend on the period.
VIEW_SDC_DIR = $(CHECKS_DIR)/views_sdc
VIEW_SDC = sta -no_splash -exit flow/views_sdc.tcl
VIEW_SDC_ENV = VIEWS_DIR=$(VIEWS) ARRIVAL_DIR=$(VIEW_SDC_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(VIEW_SDC_DIR)/arrival_%.done: constraints/%.sdc flow/views_sdc.tcl $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	@mkdir -p $(VIEW_SDC_DIR)
	@pids=; for corner in $(VIEW_CORNERS); do \
	  MODE_NAME=$* CORNER_NAME=$$corner $(VIEW_SDC_ENV) $(VIEW_SDC) > $(VIEW_SDC_DIR)/arrival_$*_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^views sdc" $(foreach corner,$(VIEW_CORNERS),$(VIEW_SDC_DIR)/arrival_$*_$(corner).log); exit $$status
	touch $@

.SECONDARY: $(VIEW_SDC_DIR)/arrival_func.done $(VIEW_SDC_DIR)/arrival_shift.done

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_SDC_DIR)/arrival_%.done
	CLOCK_PERIOD_PS=$(PERIOD_guahayona_ce) HANDOFF_NAME=$(DESIGN)_$* MODE_NAME=$* $(VIEW_SDC_ENV) $(VIEW_SDC) \
	  > $(VIEW_SDC_DIR)/write_$(DESIGN)_$*.log 2>&1
	grep "^views sdc $*: wrote" $(VIEW_SDC_DIR)/write_$(DESIGN)_$*.log

$(VIEWS)/$(DESIGN)_1200_%.sdc: $(VIEW_SDC_DIR)/arrival_%.done
	CLOCK_PERIOD_PS=$(PERIOD_guahayona_ce_1200) HANDOFF_NAME=$(DESIGN)_1200_$* MODE_NAME=$* $(VIEW_SDC_ENV) $(VIEW_SDC) \
	  > $(VIEW_SDC_DIR)/write_$(DESIGN)_1200_$*.log 2>&1
	grep "^views sdc $*: wrote" $(VIEW_SDC_DIR)/write_$(DESIGN)_1200_$*.log

$(VIEW_CHECK)/flat_%.txt: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN).v scripts/check_views.tcl \
  constraints/views.sdc constraints/func.sdc
	@mkdir -p $(@D)
	VIEW_MODE=func CORNER_NAME=$* VIEW_SIDE=flat VIEW_TABLES=$(@D) $(VIEW_ENV) $(CHECK_VIEWS) > $(VIEW_CHECK)/flat_$*.log 2>&1

$(VIEW_CHECK)/flat_shift_%.txt: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN).v scripts/check_views.tcl \
  constraints/views.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	VIEW_MODE=shift CORNER_NAME=$* VIEW_SIDE=flat VIEW_TABLES=$(@D) $(VIEW_ENV) $(CHECK_VIEWS) > $(VIEW_CHECK)/flat_shift_$*.log 2>&1

# Arrivals at the outputs, setup and hold times at the inputs and the clock latency must
# agree with flat timing within 5 ps at every corner, in both modes.
check-views: $(VIEW_FILES) $(foreach name,$(VIEW_NAMES),$(VIEW_CHECK)/flat_$(name).txt)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  name=$$corner; [ $$mode = func ] || name=$${mode}_$$corner; \
	  VIEW_MODE=$$mode CORNER_NAME=$$corner VIEW_SIDE=view VIEW_TABLES=$(VIEW_CHECK) $(VIEW_ENV) $(CHECK_VIEWS) \
	    > $(VIEW_CHECK)/views_$$name.txt 2>&1 || status=1; \
	  grep -m 20 "^FAIL" $(VIEW_CHECK)/views_$$name.txt; \
	  grep -E "^(untimed|worst|views check)" $(VIEW_CHECK)/views_$$name.txt || status=1; \
	done; done; exit $$status

# The check must fail on a view whose late rising arc to res_out_data[17] is 8 ps slow, on a
# shift view whose late rising arc to scan_out[3] is 8 ps slow, and on a flat shift table
# with one figure cut off its line or with no line at all.
VIEW_DAMAGED = $(VIEW_CHECK)/damaged

check-views-fails: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_shift_SS.lib $(VIEWS)/$(DESIGN).v \
  $(VIEW_CHECK)/flat_SS.txt $(VIEW_CHECK)/flat_shift_SS.txt
	python3 tests/cases/slow_view_arc.py $(VIEWS)/$(DESIGN)_SS.lib "res_out_data[17]" 8 $(VIEW_CHECK)/slow_arc_SS.lib
	@if VIEW_MODE=func CORNER_NAME=SS VIEW_SIDE=view VIEW_LABEL=slow_arc VIEW_LIB=$(VIEW_CHECK)/slow_arc_SS.lib \
	  VIEW_TABLES=$(VIEW_CHECK) $(VIEW_ENV) $(CHECK_VIEWS) > $(VIEW_CHECK)/views_slow_arc.txt 2>&1; then \
	  echo "the views check passed a view with an arc 8 ps slow"; exit 1; fi
	grep "^FAIL res_out_data\[17\] arrival max rise: .* over the 5.0 ps tolerance" $(VIEW_CHECK)/views_slow_arc.txt
	grep "views check FAILED for func at SS: 1 FAIL," $(VIEW_CHECK)/views_slow_arc.txt
	python3 tests/cases/slow_view_arc.py $(VIEWS)/$(DESIGN)_shift_SS.lib "scan_out[3]" 8 $(VIEW_CHECK)/shift_slow_arc_SS.lib
	@if VIEW_MODE=shift CORNER_NAME=SS VIEW_SIDE=view VIEW_LABEL=shift_slow_arc VIEW_LIB=$(VIEW_CHECK)/shift_slow_arc_SS.lib \
	  VIEW_TABLES=$(VIEW_CHECK) $(VIEW_ENV) $(CHECK_VIEWS) > $(VIEW_CHECK)/views_shift_slow_arc.txt 2>&1; then \
	  echo "the shift views check passed a view with an arc 8 ps slow"; exit 1; fi
	grep "^FAIL scan_out\[3\] arrival max rise: .* over the 5.0 ps tolerance" $(VIEW_CHECK)/views_shift_slow_arc.txt
	grep "views check FAILED for shift at SS: 1 FAIL," $(VIEW_CHECK)/views_shift_slow_arc.txt
	@mkdir -p $(VIEW_DAMAGED)/cut $(VIEW_DAMAGED)/empty
	sed '1s/ [^ ]*$$//' $(VIEW_CHECK)/flat_shift_SS.txt > $(VIEW_DAMAGED)/cut/flat_shift_SS.txt
	: > $(VIEW_DAMAGED)/empty/flat_shift_SS.txt
	@for table in cut empty; do \
	  if VIEW_MODE=shift CORNER_NAME=SS VIEW_SIDE=view VIEW_TABLES=$(VIEW_DAMAGED)/$$table $(VIEW_ENV) $(CHECK_VIEWS) \
	    > $(VIEW_DAMAGED)/views_$$table.txt 2>&1; then \
	    echo "the shift views check passed a flat table that is $$table"; exit 1; fi; \
	done
	grep "^FAIL unparsed line in flat_shift_SS.txt" $(VIEW_DAMAGED)/views_cut.txt
	grep "^FAIL no figure in flat_shift_SS.txt" $(VIEW_DAMAGED)/views_empty.txt

# The pin table of the variant's pin-order document, from the final DEF.

pin-order: $(FINAL_RESULTS)/6_final.odb
	python3 scripts/pin_table.py $(FINAL_RESULTS)/6_final.def $(PIN_ORDER_DOC)

# The committed pin tables must be those of the final DEF, and every pin must stand in
# the LEF abstract on the layer and at the offset that they give.
PIN_CHECK = $(CHECKS_DIR)/pin_order

check-pin-order: $(FINAL_RESULTS)/6_final.odb $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(PIN_CHECK)
	cp $(PIN_ORDER_DOC) $(PIN_CHECK)/pin_order.rst
	python3 scripts/pin_table.py $(FINAL_RESULTS)/6_final.def $(PIN_CHECK)/pin_order.rst
	@cmp -s $(PIN_ORDER_DOC) $(PIN_CHECK)/pin_order.rst || \
	  { echo "$(PIN_ORDER_DOC) differs from the final DEF's pins (make pin-order)"; exit 1; }
	python3 scripts/check_pin_order.py $(PIN_ORDER_DOC) $(VIEWS)/$(DESIGN).lef

# The check must fail on a document in which one west pin and its east twin are 0.36 um off.
PIN_SHIFTED = $(if $(filter compact,$(VARIANT)),124.188 um in the LEF$(comma) M4 at 124.548 um,129.852 um in the LEF$(comma) M4 at 130.212 um)
comma = ,
check-pin-order-fails: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(PIN_CHECK)
	python3 tests/cases/shift_pin_offset.py $(PIN_ORDER_DOC) "cfg_in_data[5]" 0.36 $(PIN_CHECK)/shifted.rst
	@if python3 scripts/check_pin_order.py $(PIN_CHECK)/shifted.rst $(VIEWS)/$(DESIGN).lef > $(PIN_CHECK)/shifted.txt; then \
	  echo "the pin order check passed a pin 0.36 um off"; exit 1; fi
	grep "FAIL pin cfg_in_data\[5\] is M4 at $(PIN_SHIFTED) in the document" $(PIN_CHECK)/shifted.txt

# STAGE PATHS
# The worst endpoints by class at SS (setup) and FF (hold) on a stage before sign-off, with
# wires estimated from placement (3_place) or global route (5_1_grt): make stage-paths STAGE=5_1_grt.
STAGE ?= 3_place
STAGE_PATHS = $(BUILD)/stage_paths/$(STAGE)

.PHONY: stage-paths
stage-paths: $(RESULTS)/$(STAGE).odb
	@mkdir -p $(STAGE_PATHS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/stage_paths.tcl RUN_LOG_NAME_STEM=$(STAGE)_paths \
	  STAGE_DB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc PATHS_TABLE=$(STAGE_PATHS)/paths.tsv \
	  PATHS_ESTIMATE=$(if $(filter 5_%,$(STAGE)),global_routing,placement) > /dev/null
	grep "^stage paths:" $(LOGS)/$(STAGE)_paths.log
	python3 scripts/path_table.py $(STAGE_PATHS)/paths.tsv func SS setup --count 10 > $(STAGE_PATHS)/path_tables.rst
	python3 scripts/path_table.py $(STAGE_PATHS)/paths.tsv func FF hold --count 5 >> $(STAGE_PATHS)/path_tables.rst
	python3 scripts/path_table.py $(STAGE_PATHS)/paths.tsv func SS setup --by-class >> $(STAGE_PATHS)/path_tables.rst
	cat $(STAGE_PATHS)/path_tables.rst

# FINAL PATHS AND ADDED CELLS
# The worst endpoints of each grade's last sign-off run by class, and the cells that each
# stage adds to the placed design. After a metal change, the D pins that it feeds (the spare
# flop that it took and the read data bits 11 and 16) get tables of their own.
.PHONY: path-tables
path-tables: $(FINAL_RESULTS)/6_final.odb
	@set -e; for pair in $(foreach grade,$(GRADES),$(grade):$(call run_name,$(grade))); do \
	  grade=$${pair%%:*}; out=build/signoff/$${pair#*:}; tables=$(CHECKS_DIR)/path_tables_$$grade.rst; \
	  python3 scripts/path_table.py $$out func SS setup --count 10 > $$tables; \
	  python3 scripts/path_table.py $$out func FF hold --count 10 >> $$tables; \
	  python3 scripts/path_table.py $$out shift SS setup --count 5 >> $$tables; \
	  python3 scripts/path_table.py $$out shift FF hold --count 5 >> $$tables; \
	  python3 scripts/path_table.py $$out func SS setup --by-class >> $$tables; \
	  python3 scripts/path_table.py $$out func FF hold --by-class >> $$tables; \
	  if [ -f $(FINAL_RESULTS)/spares_used.txt ]; then \
	    pattern="^($$(grep '_flop$$' $(FINAL_RESULTS)/spares_used.txt)|u_cfg[.]u_reply[.]data[[](11|16)[]][^/]*)/D$$"; \
	    python3 scripts/path_table.py $$out func SS setup --endpoints "$$pattern" >> $$tables; \
	    python3 scripts/path_table.py $$out func FF hold --endpoints "$$pattern" >> $$tables; \
	  fi; \
	done
	python3 scripts/added_cells.py place=$(RESULTS)/3_place.def cts=$(RESULTS)/4_cts.def \
	  grt=$(RESULTS)/5_1_grt.def final=$(FINAL_RESULTS)/6_final.def | tee $(CHECKS_DIR)/added_cells.txt

# CLOSING ECO TIMING
# The closing ECO's worst slack per path class at SS and FF, on the database that it wrote and
# under sign-off's constraints, must lie within 10 ps of that of each grade's last sign-off run.
# The chain class under the flow's own budget is set beside row timing's worst side.
ECO_TIMING = python3 scripts/eco_timing_table.py
ECO_TIMING_DIR = $(BUILD)/eco_timing

.PHONY: eco-timing eco-timing-fails

eco-timing: $(RESULTS)/6_1_fill.odb
	@status=0; for grade in $(GRADES); do \
	  $(ECO_TIMING) $(REPORTS)/5_4_eco_end_$$grade $(SIGNOFF_RUNS)/$$grade --share $(REPORTS)/5_4_eco_end_share \
	    --row $(ROW_DIR)/row2.txt --title "Closing ECO against sign-off, $$grade" || status=1; \
	done; exit $$status

# The check must fail on the 1,200 MHz grade's tables with the lane accumulate class 12 ps
# better at SS than the stage read it, and with the control class left out at FF.
eco-timing-fails: $(RESULTS)/6_1_fill.odb
	@mkdir -p $(ECO_TIMING_DIR)
	python3 tests/cases/shift_eco_class.py $(REPORTS)/5_4_eco_end_$(DESIGN)_1200_SS.tsv "lane accumulate" 12 \
	  $(ECO_TIMING_DIR)/changed_SS.tsv
	python3 tests/cases/shift_eco_class.py $(REPORTS)/5_4_eco_end_$(DESIGN)_1200_FF.tsv control drop \
	  $(ECO_TIMING_DIR)/changed_FF.tsv
	@if $(ECO_TIMING) $(ECO_TIMING_DIR)/changed $(SIGNOFF_RUNS)/$(DESIGN)_1200 > $(ECO_TIMING_DIR)/changed.txt; then \
	  echo "the eco timing table passed a class 12 ps off and a class left out"; exit 1; fi
	grep "^FAIL lane accumulate at SS: ECO .* ps apart" $(ECO_TIMING_DIR)/changed.txt
	grep "^FAIL control at FF: missing in the ECO stage's table" $(ECO_TIMING_DIR)/changed.txt
	grep "^eco timing FAILED: 2 failures" $(ECO_TIMING_DIR)/changed.txt

# LANE GROUPS
# Place, reach and command-path slack of every lane group on the final layout, at SS.
# Each run writes the table (lane_groups.rst) and the summary (lane_groups.txt).
LANE_REPORT = $(CHECKS_DIR)/lane_groups
LANE_ENV = RESULTS_DIR=$(FINAL_RESULTS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
LANE_GROUPS = $(PNR_EXE) -exit scripts/lane_groups.tcl

.PHONY: lane-groups lane-groups-fails

lane-groups: $(FINAL_RESULTS)/6_final.odb
	@mkdir -p $(LANE_REPORT)
	@$(LANE_ENV) LANE_REPORT_DIR=$(LANE_REPORT) $(LANE_GROUPS) > $(LANE_REPORT)/lane_groups.log 2>&1 || \
	  { tail -3 $(LANE_REPORT)/lane_groups.log; exit 1; }
	@sed -n '/^group /,/^$$/p' $(LANE_REPORT)/lane_groups.txt
	@grep -E "^(command root|farthest lane|lengths)" $(LANE_REPORT)/lane_groups.txt

# The measure must stop when a group has no command register, here group 2, whose
# register bits 12 to 17 are renamed in a copy of the final DEF.
lane-groups-fails: $(FINAL_RESULTS)/6_final.odb
	@mkdir -p $(LANE_REPORT)/unnamed
	python3 tests/cases/rename_group_register.py $(FINAL_RESULTS)/6_final.def 12 17 $(LANE_REPORT)/unnamed/6_final.def
	@if $(LANE_ENV) LANE_DEF=$(LANE_REPORT)/unnamed/6_final.def LANE_REPORT_DIR=$(LANE_REPORT)/unnamed \
	  $(LANE_GROUPS) > $(LANE_REPORT)/unnamed/lane_groups.log 2>&1; then \
	  echo "the lane group measure ran on a group without a command register"; exit 1; fi
	grep "lane groups FAILED: group 2 has no command register" $(LANE_REPORT)/unnamed/lane_groups.log
	rm $(LANE_REPORT)/unnamed/6_final.def

# FLOORPLAN PICTURE
# The final layout with every cell colored by its unit: a large picture for run records,
# a small one for the README, and the legend again as caption text.
FLOORPLAN = $(CHECKS_DIR)/floorplan
FLOORPLAN_LEFS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/$(FAKERAM).lef

.PHONY: floorplan-picture

floorplan-picture: $(FINAL_RESULTS)/6_final.odb
	@mkdir -p $(FLOORPLAN)
	python3 scripts/floorplan_picture.py --def $(FINAL_RESULTS)/6_final.def $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) \
	  --picture $(FLOORPLAN)/floorplan.png 2800 --picture $(FLOORPLAN)/floorplan_small.png 800 \
	  --caption $(FLOORPLAN)/floorplan.txt

# HAND-OFF CONSTRAINTS CHECK
# The hand-off constraints, read alone in the open timer, must give every port's setup and
# hold slack, and the worst of the block, within 1 ps of the sign-off constraints on the same
# netlist and parasitics, with no object unmatched and nothing left untimed. Each mode of each
# grade is checked at the slow and the fast corner, the cases of a grade at once.
HANDOFF_CHECK = $(CHECKS_DIR)/handoff_sdc_check
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS FF
HANDOFF_REFERENCES = $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_CHECK)/reference_$(grade)_$(mode)_$(corner).txt)))
CHECK_HANDOFF_SDC = sta -no_splash -exit scripts/check_handoff_sdc.tcl
HANDOFF_ENV = VIEWS_DIR=$(VIEWS) CHECK_TABLES=$(HANDOFF_CHECK) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

.PHONY: check-handoff-sdc check-handoff-sdc-fails

# Runs the check's sessions of one side for every mode and corner of a grade: grade, side.
define handoff_sessions
pids=; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
  CLOCK_PERIOD_PS=$(PERIOD_$(1)) HANDOFF_SDC=$(VIEWS)/$(1)_$$mode.sdc CHECK_LABEL=$(1)_$${mode}_$$corner \
  REFERENCE_LABEL=$(1)_$${mode}_$$corner \
  MODE_NAME=$$mode CORNER_NAME=$$corner CHECK_SIDE=$(2) $(HANDOFF_ENV) $(CHECK_HANDOFF_SDC) \
    > $(HANDOFF_CHECK)/$(2)_$(1)_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
done; done; for pid in $$pids; do wait $$pid || status=1; done
endef

$(HANDOFF_REFERENCES) &: $(VIEWS)/$(DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
  constraints/func.sdc constraints/shift.sdc scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@status=0; $(foreach grade,$(GRADES),$(call handoff_sessions,$(grade),reference);) \
	grep -h "^reference side" $(HANDOFF_CHECK)/reference_*.log; exit $$status

check-handoff-sdc: $(HANDOFF_REFERENCES) $(VIEW_SDCS)
	@status=0; $(foreach grade,$(GRADES),$(call handoff_sessions,$(grade),handoff);) \
	for log in $(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_CHECK)/handoff_$(grade)_$(mode)_$(corner).log))); do \
	  grep -m 20 "^FAIL" $$log; \
	  grep -E "^(worst|hand-off sdc check)" $$log || { echo "no result in $$log"; status=1; }; \
	done; exit $$status

# The check must fail on the 1,200 MHz grade's hand-off constraints with a fast-corner hold
# budget of 0 ps for the chain inputs, as if the clock arrival had not been folded into it.
check-handoff-sdc-fails: $(HANDOFF_CHECK)/reference_$(DESIGN)_1200_func_FF.txt $(VIEWS)/$(DESIGN)_1200_func.sdc
	python3 tests/cases/change_sdc_budget.py $(VIEWS)/$(DESIGN)_1200_func.sdc '^set_input_delay .* -min .* \$$chain_inputs$$' \
	  FF 0 $(HANDOFF_CHECK)/changed_budget_func.sdc
	@if CLOCK_PERIOD_PS=$(PERIOD_guahayona_ce_1200) MODE_NAME=func CORNER_NAME=FF CHECK_SIDE=handoff \
	  CHECK_LABEL=changed_budget REFERENCE_LABEL=$(DESIGN)_1200_func_FF HANDOFF_SDC=$(HANDOFF_CHECK)/changed_budget_func.sdc \
	  $(HANDOFF_ENV) $(CHECK_HANDOFF_SDC) > $(HANDOFF_CHECK)/handoff_changed_budget.txt 2>&1; then \
	  echo "the hand-off sdc check passed a hold budget without the clock arrival"; exit 1; fi
	grep -m 3 "^FAIL cfg_in_.* hold .* with the hand-off constraints" $(HANDOFF_CHECK)/handoff_changed_budget.txt
	grep "^FAIL worst hold: " $(HANDOFF_CHECK)/handoff_changed_budget.txt
	grep "hand-off sdc check FAILED for func at FF" $(HANDOFF_CHECK)/handoff_changed_budget.txt

# ROW TIMING
# Two and then four instances abutted in a row, built from the hand-off views and clocked
# from one chip clock. Every chain path across an abutment is timed for setup at SS and
# hold at FF, and each of its two sides is held to its 350 ps share. ROW_SKEW (ps) is the
# largest difference in clock arrival between the clk pins of two instances, either way.
ROW_DIR = $(CHECKS_DIR)/row_timing
ROW_SKEW ?= 0
ROW_SIZES = 2 4
ROW_TIMING = sta -no_splash -exit scripts/row_timing.tcl
ROW_ENV = VIEWS_DIR=$(VIEWS) ROW_DIR=$(ROW_DIR) ROW_SKEW=$(ROW_SKEW) ROW_ARRIVAL=$(VIEW_SDC_DIR)/arrival_func_SS.txt \
  ROW_PERIOD=$(PERIOD_guahayona_ce_1200)

.PHONY: row-timing row-timing-fails

row-timing: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_1200_func.sdc
	@mkdir -p $(ROW_DIR)
	@rm -f $(foreach count,$(ROW_SIZES),$(ROW_DIR)/row$(count)_SS.txt $(ROW_DIR)/row$(count)_FF.txt)
	@status=0; for count in $(ROW_SIZES); do \
	  for corner in SS FF; do \
	    CORNER_NAME=$$corner ROW_INSTANCES=$$count $(ROW_ENV) $(ROW_TIMING) > $(ROW_DIR)/row$${count}_$$corner.log 2>&1 || status=1; \
	    tail -1 $(ROW_DIR)/row$${count}_$$corner.log; \
	  done; \
	  ROW_INSTANCES=$$count $(ROW_ENV) $(ROW_TIMING) > $(ROW_DIR)/row$$count.log 2>&1 || status=1; \
	  cat $(ROW_DIR)/row$$count.log; \
	done; exit $$status

# The check must fail on a view whose late rising arc to res_out_data[17] is 700 ps slow,
# past the 350 ps share of its side.
row-timing-fails: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_1200_func.sdc
	@mkdir -p $(ROW_DIR)
	@rm -f $(ROW_DIR)/slow_arc_SS.txt $(ROW_DIR)/slow_arc_FF.txt
	python3 tests/cases/slow_view_arc.py $(VIEWS)/$(DESIGN)_SS.lib "res_out_data[17]" 700 $(ROW_DIR)/slow_arc_SS.lib
	CORNER_NAME=SS ROW_INSTANCES=2 ROW_LABEL=slow_arc ROW_LIB=$(ROW_DIR)/slow_arc_SS.lib $(ROW_ENV) $(ROW_TIMING) \
	  > $(ROW_DIR)/slow_arc_SS.log 2>&1
	CORNER_NAME=FF ROW_INSTANCES=2 ROW_LABEL=slow_arc $(ROW_ENV) $(ROW_TIMING) > $(ROW_DIR)/slow_arc_FF.log 2>&1
	@if ROW_INSTANCES=2 ROW_LABEL=slow_arc $(ROW_ENV) $(ROW_TIMING) > $(ROW_DIR)/slow_arc.log 2>&1; then \
	  echo "the row timing passed a view with an arc 700 ps slow"; exit 1; fi
	grep "^FAIL u0/res_out_data\[17\]: launch side .* over the 350 ps share" $(ROW_DIR)/slow_arc.log
	grep "^FAIL u0/res_out_data\[17\] to u1/res_in_data\[17\]: setup slack -.* at SS" $(ROW_DIR)/slow_arc.log
	grep "^skew allowance" $(ROW_DIR)/slow_arc.log

# POWER
# Power of the final layout by group and by unit, with each clock gate's enable duty, each
# SRAM's access duty and the hold buffers by cause, at TT on the workload, for each grade.
# The activity and the typical-corner parasitics are those of the grade's last sign-off run,
# so the logic figure equals sign-off's power_mw less macro_power_mw.
POWER_DIR = $(CHECKS_DIR)/power
SIGNOFF_RUNS ?= build/signoff
POWER_ANALYSIS = $(PNR_EXE) -exit scripts/power_analysis.tcl
MACRO_MW_guahayona_ce = 1.5
MACRO_MW_guahayona_ce_1200 = 1.8

.PHONY: power-breakdown stage-power

# Checks that the grade's last sign-off run read this layout, then runs the analysis and the
# tables: grade.
define power_grade
@for file in $(SIGNOFF_RUNS)/$(call run_name,$(1))/activity/activity.tcl $(SIGNOFF_RUNS)/$(call run_name,$(1))/parasitics/TT.spef $(SIGNOFF_RUNS)/$(call run_name,$(1))/layout/final.def; do \
  test -f $$file || { echo "power breakdown FAILED: no $$file (run sign-off of $(call run_name,$(1)) first)"; exit 1; }; \
done
CLOCK_PERIOD_PS=$(PERIOD_$(1)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_DATABASE=$(FINAL_RESULTS)/6_final.odb \
  POWER_PARASITICS=$(SIGNOFF_RUNS)/$(call run_name,$(1))/parasitics/TT.spef POWER_ACTIVITY=$(SIGNOFF_RUNS)/$(call run_name,$(1))/activity/activity.tcl \
  POWER_TABLE=$(POWER_DIR)/$(1) $(POWER_ANALYSIS) > $(POWER_DIR)/$(1).log 2>&1 || { tail -3 $(POWER_DIR)/$(1).log; exit 1; }
grep "^power analysis:" $(POWER_DIR)/$(1).log
python3 scripts/power_breakdown.py --def $(FINAL_RESULTS)/6_final.def --power $(POWER_DIR)/$(1).json \
  --clock $(POWER_DIR)/$(1).clock.json --activity $(SIGNOFF_RUNS)/$(call run_name,$(1))/activity/activity.tcl --macro-mw $(MACRO_MW_$(1)) \
  --signoff-def $(SIGNOFF_RUNS)/$(call run_name,$(1))/layout/final.def --title "Power of $(1) at TT on the workload" > $(POWER_DIR)/breakdown_$(1).rst
tail -1 $(POWER_DIR)/breakdown_$(1).rst

endef

power-breakdown: $(FINAL_RESULTS)/6_final.odb
	@mkdir -p $(POWER_DIR)
	$(foreach grade,$(GRADES),$(call power_grade,$(grade)))

# An estimate on a stage before sign-off (STAGE=3_place or 5_1_grt), with wires estimated
# from the stage and the 1,200 MHz grade's last workload activity. Cells that the workload's
# netlist did not have get activity propagated by the timer. Good enough to rank ideas.
STAGE_POWER_RUN = $(call layout_config,guahayona_ce_1200)

stage-power: $(RESULTS)/$(STAGE).odb
	@mkdir -p $(POWER_DIR)/$(STAGE)
	@test -f $(SIGNOFF_RUNS)/$(STAGE_POWER_RUN)/activity/activity.tcl || \
	  { echo "stage power FAILED: no workload activity (run sign-off of $(STAGE_POWER_RUN) first)"; exit 1; }
	CLOCK_PERIOD_PS=$(PERIOD_guahayona_ce_1200) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_DATABASE=$(RESULTS)/$(STAGE).odb \
	  POWER_PARASITICS=$(if $(filter 5_%,$(STAGE)),global_routing,placement) \
	  POWER_ACTIVITY=$(SIGNOFF_RUNS)/$(STAGE_POWER_RUN)/activity/activity.tcl POWER_TABLE=$(POWER_DIR)/$(STAGE)/estimate \
	  $(POWER_ANALYSIS) > $(POWER_DIR)/$(STAGE)/estimate.log 2>&1 || { tail -3 $(POWER_DIR)/$(STAGE)/estimate.log; exit 1; }
	python3 scripts/power_breakdown.py --def $(RESULTS)/$(STAGE).def --power $(POWER_DIR)/$(STAGE)/estimate.json \
	  --clock $(POWER_DIR)/$(STAGE)/estimate.clock.json --activity $(SIGNOFF_RUNS)/$(STAGE_POWER_RUN)/activity/activity.tcl \
	  --macro-mw $(MACRO_MW_guahayona_ce_1200) --estimate --title "Estimate of $(STAGE) at 1,200 MHz" > $(POWER_DIR)/$(STAGE)/breakdown.rst
	sed -n '/^Power by group/,/^total/p' $(POWER_DIR)/$(STAGE)/breakdown.rst

# ECO TAPS
# Release 2.3's metal ECO taps nets that the final netlist already has. The finder names them
# by their function over registers and ports (eco/taps.json), and the proof brings each out as
# a port of a copy of the netlist and proves it against the same signal brought out of a
# patched copy of the RTL. Where a table entry names a register to be near, the finder takes
# the copy of the net whose driver is nearest it in the DEF. TAPS_NETLIST and TAPS_DEF may name
# another build's final netlist and DEF.
TAPS_NETLIST ?= $(RESULTS)/6_final.v
TAPS_DEF ?= $(RESULTS)/6_final.def
ECO_TAPS = $(BUILD)/eco_taps
ECO_FOUND = $(ECO_TAPS)/found.json
TAPS_RTL = $(ECO_TAPS)/rtl
FIND_TAPS = python3 scripts/eco_taps.py

.PHONY: eco-taps eco-taps-fails eco-taps-proof eco-taps-proof-fails

$(RESULTS)/6_final.v $(RESULTS)/6_final.def: $(RESULTS)/6_final.odb ;

$(ECO_FOUND): $(TAPS_NETLIST) $(TAPS_DEF) eco/taps.json scripts/eco_taps.py
	@mkdir -p $(@D)
	$(FIND_TAPS) $(TAPS_NETLIST) eco/taps.json $@.new --def $(TAPS_DEF) > $(ECO_TAPS)/found.txt || \
	  { cat $(ECO_TAPS)/found.txt; exit 1; }
	@cat $(ECO_TAPS)/found.txt
	mv $@.new $@

eco-taps: $(ECO_FOUND)

# The finder must fail on three taps that release 2.1's netlist lacks: the new clear term,
# shifted_i[18], which synthesis folded into the fits test, and write_status in true polarity.
eco-taps-fails: $(TAPS_NETLIST)
	@mkdir -p $(ECO_TAPS)
	@if $(FIND_TAPS) $(TAPS_NETLIST) tests/cases/eco_taps_missing.json $(ECO_TAPS)/missing.json > $(ECO_TAPS)/missing.txt; then \
	  echo "the tap finder passed signals that the netlist lacks"; exit 1; fi
	grep "FAIL no net of the netlist equals status_clear_11 " $(ECO_TAPS)/missing.txt
	grep "FAIL no net of the netlist equals shifted_i_18 " $(ECO_TAPS)/missing.txt
	grep "FAIL write_status exists only as the complement" $(ECO_TAPS)/missing.txt

$(TAPS_RTL)/rtl/guahayona_ce.sv: $(RTL_FILES) eco/taps_rtl.patch
	@rm -rf $(TAPS_RTL)
	@mkdir -p $(TAPS_RTL)
	cp -r rtl $(TAPS_RTL)/
	patch -s -p1 -d $(TAPS_RTL) < eco/taps_rtl.patch

eco-taps-proof: $(ECO_FOUND) $(TAPS_RTL)/rtl/guahayona_ce.sv
	python3 scripts/probe_ports.py $(TAPS_NETLIST) $(ECO_FOUND) $(ECO_TAPS)/probed.v
	$(EQUIV_NETLIST_SCRIPT) $(ECO_TAPS)/probed.v $(ECO_TAPS)/proof $(addprefix $(TAPS_RTL)/,$(RTL_FILES))

# The proof must fail when the ID read select's port is given the STATUS read select's net.
eco-taps-proof-fails: $(ECO_FOUND) $(TAPS_RTL)/rtl/guahayona_ce.sv
	python3 scripts/probe_ports.py $(TAPS_NETLIST) $(ECO_FOUND) $(ECO_TAPS)/probed_swapped.v \
	  --swap tests/cases/eco_taps_swapped.json
	@if $(EQUIV_NETLIST_SCRIPT) $(ECO_TAPS)/probed_swapped.v $(ECO_TAPS)/proof_swapped \
	  $(addprefix $(TAPS_RTL)/,$(RTL_FILES)) > $(ECO_TAPS)/proof_swapped.txt; then \
	  echo "the tap proof passed the STATUS read select on the ID select's port"; exit 1; fi
	grep "equivalence: differs at probe_read_id_n" $(ECO_TAPS)/proof_swapped.txt

# SUPPLY DROP AT EVERY STRAP PHASE
# Sign-off's ir check of each grade with each rail fed where the chip's M8 straps cross its
# M7 straps, over one strap pitch: coarse steps, the phases that put a row on an end of the
# straps, and fine steps around each rail's worst (specification, Release 3.1, Strap phase).
IR_PHASES = $(CHECKS_DIR)/ir_phase
IR_PHASE_JOBS ?= 4
IR_SETUP = signoff/$(if $(filter compact,$(VARIANT)),$(DESIGN)_compact,$(DESIGN)).setup.toml
IR_SWEEP = python3 scripts/ir_sweep.py

.PHONY: ir-phases ir-phases-fails

$(IR_PHASES)/%/table.txt: $(FINAL_RESULTS)/6_final.def scripts/ir_sweep.py scripts/ir_phase.py signoff/%.toml $(IR_SETUP)
	@mkdir -p $(@D)
	$(IR_SWEEP) --def $(FINAL_RESULTS)/6_final.def --config signoff/$*.toml --setup $(IR_SETUP) --name $* \
	  --out $(@D) --jobs $(IR_PHASE_JOBS) $(IR_SWEEP_FLAGS) > $(@D)/sweep.log 2>&1 || { tail -3 $(@D)/sweep.log; exit 1; }
	grep "^worst" $@

ir-phases: $(foreach grade,$(GRADES),$(IR_PHASES)/$(call config_name,$(grade))/table.txt)

# The sweeps are judged: every rail of every grade within the accepted 3.0% at its worst
# phase, and the setup's feed points those of each rail's worst phase over both grades, so
# that sign-off's own runs judge that phase. make signoff runs both grades' sweeps side by
# side, three phases at a time each.
IR_PHASE_LIMIT = 3.0
IR_JUDGE = python3 scripts/ir_phase_judge.py $(foreach grade,$(GRADES),--sweep $(IR_PHASES)/$(call config_name,$(grade))/worst.json) \
  --def $(FINAL_RESULTS)/6_final.def

.PHONY: ir-phases-judge ir-phases-judge-fails ir-phases-signoff
ir-phases-judge: ir-phases
	$(IR_JUDGE) --setup $(IR_SETUP) --limit $(IR_PHASE_LIMIT) > $(IR_PHASES)/judge.txt 2>&1 || { cat $(IR_PHASES)/judge.txt; exit 1; }
	cat $(IR_PHASES)/judge.txt

# The judge must fail on a limit under the sweep's worst drop, and on a setup that feeds the
# rails at release 3.0's phase of 25.0 um.
ir-phases-judge-fails: ir-phases
	@if $(IR_JUDGE) --setup $(IR_SETUP) --limit 2.0 > $(IR_PHASES)/judge_limit.txt 2>&1; then \
	  echo "the phase judge passed a drop over 2.0%"; exit 1; fi
	grep "^ir phase judge FAILED: .*% at phase" $(IR_PHASES)/judge_limit.txt | cut -c 1-160
	cp $(IR_SETUP) $(IR_PHASES)/setup_phase_25.toml
	python3 scripts/ir_phase.py --def $(FINAL_RESULTS)/6_final.def --config unused --setup $(IR_PHASES)/setup_phase_25.toml \
	  --vdd-phase 25.0 --vss-phase 25.0 --in-place "a bad input" > /dev/null
	@if $(IR_JUDGE) --setup $(IR_PHASES)/setup_phase_25.toml --limit $(IR_PHASE_LIMIT) > $(IR_PHASES)/judge_setup.txt 2>&1; then \
	  echo "the phase judge passed a setup fed at another phase"; exit 1; fi
	grep "^ir phase judge FAILED: .* does not feed" $(IR_PHASES)/judge_setup.txt | cut -c 1-160

ir-phases-signoff:
	$(MAKE) --no-print-directory -j 2 IR_PHASE_JOBS=3 ir-phases
	$(MAKE) --no-print-directory ir-phases-judge ir-phases-judge-fails ir-phases-fails

# The point writer must fail on a layout whose VSS rail has lost its M7 straps.
ir-phases-fails: $(FINAL_RESULTS)/6_final.def
	@mkdir -p $(IR_PHASES)
	awk '/^    - VSS /{vss=1} /^    - VDD /{vss=0} !(vss && / M7 /)' $< > $(IR_PHASES)/no_vss_m7.def
	@if python3 scripts/ir_phase.py --def $(IR_PHASES)/no_vss_m7.def --config signoff/$(call config_name,$(DESIGN)).toml \
	  --setup $(IR_SETUP) --vdd-phase 0 --vss-phase 0 --name bad --out $(IR_PHASES)/bad > $(IR_PHASES)/bad.txt 2>&1; then \
	  echo "the point writer passed a layout without VSS straps on M7"; exit 1; fi
	grep "no vertical M7 stripe of VSS" $(IR_PHASES)/bad.txt

include tests/timed/timed.mk
