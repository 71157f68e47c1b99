# TIMED GATE-LEVEL RUNS
# One timed run of a testbench on a routed netlist with a delay file: testbench top,
# netlist, delay file, field, harness figures folder, work folder, testbench files, then
# -- and plusargs.
TIMED_SIM = $(PROJECT_DIR)/tools/timed_sim.sh

# Judges a timed run from its log, delay file and timing-check report.
TIMED_CHECK = python3 $(PROJECT_DIR)/tools/check_timed_run.py

# Writes the delay file in the timer session of flow/timed_sdf.tcl.
SDF_HOOK = $(PROJECT_DIR)/tools/write_sdf.tcl

# Switching activity of a timed run, glitches included, for the power under delays: file,
# scope of the netlist.
timed_activity = --activity $(1) --activity-scope $(2)
