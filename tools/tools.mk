# SYNTHESIS
SYNTH_EXE ?= gatesyn
SYNTH_SCRIPT = $(PROJECT_DIR)/tools/synth.tcl

# Arguments: netlist, report folder, constraints, sources.
define run_synthesis
SYNTH_SDC=$(3) $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(2) $(4) > $(2)/synth.log 2>&1
endef

# PLACE AND ROUTE
# The router takes OpenROAD's command line and scripts, so the flow runs it as OPENROAD_EXE.
PNR_EXE ?= $(shell command -v laypnr)

# SIMULATION
SIM_EXE ?= poppy

# Runs every run of the testbench on the RTL in four states: work folder.
SIM_SCRIPT = $(PROJECT_DIR)/tools/sim.sh

# Runs a testbench of its own on the RTL in four states: testbench, RTL root, work folder, plusargs.
RTL_SIM = $(PROJECT_DIR)/tools/rtl_sim.sh

# Runs a testbench on a gate-level netlist from X: testbench, netlist, work folder, plusargs.
GATE_SIM = $(PROJECT_DIR)/tools/gate_sim.sh

# EQUIVALENCE
EQUIV_EXE ?= eqcheck

# Proves a placed or routed database equal to the RTL: database, work folder, RTL files.
EQUIV_SCRIPT = $(PROJECT_DIR)/tools/equiv.sh

# Proves a netlist file equal to the RTL: netlist, work folder, RTL files.
EQUIV_NETLIST_SCRIPT = $(PROJECT_DIR)/tools/equiv_netlist.sh

# Proves one module of a changed RTL equal to the same module of the golden RTL: module, work
# folder, golden files, --, changed files.
EQUIV_RTL_SCRIPT = $(PROJECT_DIR)/tools/equiv_rtl.sh
