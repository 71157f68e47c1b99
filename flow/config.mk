export DESIGN_NAME = guahayona_ce
export PLATFORM = asap7

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/tools/tools.mk
export OPENROAD_EXE = $(PNR_EXE)

FAKERAM = fakeram_256x128

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Every stage times setup at the slow corner and hold at the fast one. The SRAM has a
# typical view only, which stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(FAKERAM).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(FAKERAM).lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FAKERAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(FAKERAM).lib

# The platform's config.mk overwrites DONT_USE_CELLS, so the Makefile passes this list on
# make's command line. DFFHQx4 has no scan twin, and scan flops and clock gates stay free
# for repair.
BLOCK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# FLOORPLAN
# The outline was frozen with the RTL. The core is the 54% box at 2:1 around the frozen
# netlist's 20,870 um2 of cells and SRAMs, 2 um inside the die, with its corner snapped to
# the placement grid (specification, Floorplan, Size).
export DIE_AREA = 0 0 282.019 143.010
export CORE_AREA = 2.052 2.160 279.990 140.940
STARTING_UTILIZATION = 54
OUTLINE_CELL_AREA = 20870
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl

# The floorplan script cuts the rows and places the taps itself, so the tap step only
# finds rows already cut.
export TAPCELL_TCL =
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl

# The chain stages are held to the edges, and the lanes are left to the placer.
# LANE_ARRANGEMENT = arms holds each lane group to its half of an arm of the
# specification's loop and puts the group registers at the centroids of their lanes,
# for comparison.
export LANE_ARRANGEMENT ?= placer
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# The flow's own repair after the tree is skipped, because the port budgets must first be
# read again against the built tree (post_cts.tcl).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL

# The tree below the root is the tree builder's, in SLVT buffers. With RVT ones each
# level took 60 to 70 ps at SS, and the tree reached 400 ps.
export CTS_ARGS = -max_skew 30 -max_slew 60 \
  -buf_list "BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_TREE_LAYER = M6
export ROUTING_LAYER_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl

# CLOSING ECO
# Endpoints under these margins (ps) at SS and FF are repaired on the routed database.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 8
