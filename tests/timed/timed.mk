# TIMED GATE-LEVEL RUNS
# The routed netlist of VARIANT with back-annotated delays at every corner, behind the timed
# harness, under that release's testbench. The delay files are written from the parasitics
# of the hand-off views, one corner a session.
include tools/timed.mk

TIMED = $(CHECKS_DIR)/timed
TIMED_RUNS = $(TIMED)/runs
TIMED_CORNERS = SS TT FF
TIMED_TB_ROOT = $(abspath $(TB_ROOT))
TIMED_TB = $(TIMED_TB_ROOT)/tb/guahayona_ce_tb_pkg.sv $(TIMED_TB_ROOT)/tb/guahayona_ce_tb.sv
TIMED_INPUTS = $(TIMED)/netlist_rvt.v tests/timed/harness.sv $(TIMED_SIM) tools/check_timed_run.py

# Field of the delay file, and the side of the port windows, at each corner.
FIELD_SS = max
FIELD_TT = typ
FIELD_FF = min
SIDE_SS = setup
SIDE_TT = setup
SIDE_FF = hold
PERIOD_NS_1000 = 1.0
PERIOD_NS_833 = 0.833

# The design's bench arguments of each functional test.
TEST_ARGS_workload =
TEST_ARGS_interface =
TEST_ARGS_meet =
TEST_ARGS_reset = +seed=2
TEST_ARGS_backpressure = +seed=1

.PHONY: timed timed-sdf timed-functional

# DELAY FILES
$(TIMED)/$(DESIGN)_%.sdf: $(if $(TIMED_ALONE),,$(FINAL_SPEF)) flow/timed_sdf.tcl $(SDF_HOOK) $(TIMER_HOOK) constraints/func.sdc
	@mkdir -p $(TIMED)
	CORNER_NAME=$* PLATFORM_DIR=$(PLATFORM_PATH) OUT_DIR=$(TIMED) RESULTS_DIR=$(FINAL_RESULTS) SPEF=$(FINAL_SPEF) \
	  TIMER_HOOK=$(TIMER_HOOK) SDF_HOOK=$(SDF_HOOK) $(PNR_EXE) -threads 4 -exit flow/timed_sdf.tcl > $(TIMED)/sdf_$*.log 2>&1
	grep "^timed sdf $*: reference" $(TIMED)/sdf_$*.log
	grep -q "^timed sdf $*: wrote" $(TIMED)/sdf_$*.log

$(TIMED)/rvt_%.sdf: $(TIMED)/$(DESIGN)_%.sdf scripts/rvt_names.sh
	scripts/rvt_names.sh sdf $< $@

# TIMED_ALONE=1 takes the final netlist and parasitics as they stand, so that both
# releases' runs can share one set of jobs after sign-off without stepping through the
# flow's stages at the same time.
TIMED_UPSTREAM = $(if $(TIMED_ALONE),,$(GATE_NETLIST))

$(TIMED)/netlist_rvt.v: $(TIMED_UPSTREAM) scripts/rvt_names.sh
	@mkdir -p $(@D)
	scripts/rvt_names.sh netlist $(GATE_NETLIST) $@

# The harness's figures. The clock's start comes from the SS delay file, the slowest, and
# serves every corner: the longest path from scan_en and rst_n, plus a margin that covers
# the largest setup limit and delayed-signal shift of the pins reached (about 225 ps at SS).
TIMED_START_MARGIN = 250

$(TIMED)/timed_start.svh: $(TIMED)/rvt_SS.sdf scripts/timed_start.py
	python3 scripts/timed_start.py --sdf $< --margin $(TIMED_START_MARGIN) --output $@.new \
	  --pins $(TIMED)/start_pins.tsv > $(TIMED)/start.txt || { cat $(TIMED)/start.txt; exit 1; }
	cat $(TIMED)/start.txt
	mv $@.new $@

$(TIMED)/start_pins.tsv: $(TIMED)/timed_start.svh ;

$(TIMED)/ports_%/timed_ports.svh: $(TIMED)/$(DESIGN)_%.sdf scripts/timed_ports.tcl constraints/func.sdc \
  $(TIMED)/timed_start.svh
	@mkdir -p $(@D)
	tclsh scripts/timed_ports.tcl constraints/func.sdc $(TIMED)/timer_$*.txt $* $(SIDE_$*) $@
	cp $(TIMED)/timed_start.svh $(@D)/timed_start.svh

.SECONDARY: $(foreach corner,$(TIMED_CORNERS),$(TIMED)/$(DESIGN)_$(corner).sdf $(TIMED)/rvt_$(corner).sdf \
  $(TIMED)/ports_$(corner)/timed_ports.svh)

timed-sdf: $(foreach corner,$(TIMED_CORNERS),$(TIMED)/rvt_$(corner).sdf $(TIMED)/ports_$(corner)/timed_ports.svh)

# FUNCTIONAL RUNS
# Each run leaves NAME.txt with the check's verdict; the recipe fails with the run. The
# longest tests come first, so that eight runs side by side end close together.
TIMED_TESTS = interface backpressure meet workload reset
TIMED_CONDITIONS = SS_1000 SS_833 TT_833 FF_833

# Arguments: corner, period (ps), test.
define timed_functional
$(TIMED_RUNS)/func_$(1)_$(2)_$(3).txt: $(TIMED_INPUTS) $(TIMED)/rvt_$(1).sdf $(TIMED)/ports_$(1)/timed_ports.svh $(TIMED_TB)
	@mkdir -p $(TIMED_RUNS)
	@start=$$$$(date +%s); cd $(TIMED_TB_ROOT) && $(TIMED_SIM) guahayona_ce_tb $(TIMED)/netlist_rvt.v $(TIMED)/rvt_$(1).sdf \
	  $(FIELD_$(1)) $(TIMED)/ports_$(1) $(TIMED_RUNS)/func_$(1)_$(2)_$(3) $(TIMED_TB) -- \
	  +test=$(3) $(TEST_ARGS_$(3)) +period_ns=$(PERIOD_NS_$(2)); \
	  echo "wall $$$$(( $$$$(date +%s) - start )) s" > $(TIMED_RUNS)/func_$(1)_$(2)_$(3)/wall.txt
	@if $(TIMED_CHECK) --log $(TIMED_RUNS)/func_$(1)_$(2)_$(3)/sim.log --sdf $(TIMED)/rvt_$(1).sdf --field $(FIELD_$(1)) \
	  --pass "BENCH PASS" --checks $(TIMED_RUNS)/func_$(1)_$(2)_$(3)/timing_checks.txt \
	  --source $(TIMED_TB_ROOT)/tb/guahayona_ce_tb.sv --source tests/timed/harness.sv > $$@.new; then \
	  rm -f $(TIMED_RUNS)/func_$(1)_$(2)_$(3).failed; mv $$@.new $$@; echo "func_$(1)_$(2)_$(3): $$$$(head -1 $$@)"; \
	else cat $$@.new; mv $$@.new $(TIMED_RUNS)/func_$(1)_$(2)_$(3).failed; exit 1; fi
endef
$(foreach condition,$(TIMED_CONDITIONS),$(foreach test,$(TIMED_TESTS),\
  $(eval $(call timed_functional,$(word 1,$(subst _, ,$(condition))),$(word 2,$(subst _, ,$(condition))),$(test)))))

# Fitted to the budget from the rates of run record 26: every test at every corner, but the
# sustained workload only at SS and TT at 833 ps. Its runs at SS at 1,000 ps and at FF are
# made by make timed-extra, outside sign-off.
TIMED_FITTED_OUT = SS_1000_workload FF_833_workload
TIMED_FUNCTIONAL = $(filter-out $(foreach run,$(TIMED_FITTED_OUT),$(TIMED_RUNS)/func_$(run).txt), \
  $(foreach test,$(TIMED_TESTS),$(foreach condition,$(TIMED_CONDITIONS),$(TIMED_RUNS)/func_$(condition)_$(test).txt)))
TIMED_EXTRA = $(foreach run,$(TIMED_FITTED_OUT),$(TIMED_RUNS)/func_$(run).txt)

.PHONY: timed-extra
timed-functional: $(TIMED_FUNCTIONAL)
timed-extra: $(TIMED_EXTRA)

# SCAN AND FOUR-STATE RUNS
# At SS and FF: the scan shift flush through every chain and the capture patterns at the
# 100 MHz shift clock, and the run after reset at 1,000 ps. Each starts after the netlist's
# clock has started, with rst_n low for its first 20 edges as in the testbench's first reset:
# the flush shifts zeros for 20 cycles, the capture run waits 4 cycles ahead of its first
# load, and the four-state run adds 4 unchecked cycles ahead of its 16 of reset.
TIMED_SCAN_CORNERS = SS FF
TIMED_CAPTURE_ZERO = $(TIMED_RUNS)/capture_zero_delay.txt

# Arguments: run name, corner, testbench top, testbench file, pass line, plusargs.
define timed_own
$(TIMED_RUNS)/$(1)_$(2).txt: $(TIMED_INPUTS) $(TIMED)/rvt_$(2).sdf $(TIMED)/ports_$(2)/timed_ports.svh $(4)
	@mkdir -p $(TIMED_RUNS)
	@start=$$$$(date +%s); cd $(TIMED_TB_ROOT) && $(TIMED_SIM) $(3) $(TIMED)/netlist_rvt.v $(TIMED)/rvt_$(2).sdf \
	  $(FIELD_$(2)) $(TIMED)/ports_$(2) $(TIMED_RUNS)/$(1)_$(2) $(4) -- $(6); \
	  echo "wall $$$$(( $$$$(date +%s) - start )) s" > $(TIMED_RUNS)/$(1)_$(2)/wall.txt
	@if $(TIMED_CHECK) --log $(TIMED_RUNS)/$(1)_$(2)/sim.log --sdf $(TIMED)/rvt_$(2).sdf --field $(FIELD_$(2)) \
	  --pass "$(5)" --checks $(TIMED_RUNS)/$(1)_$(2)/timing_checks.txt --source $(4) --source tests/timed/harness.sv > $$@.new; then \
	  rm -f $(TIMED_RUNS)/$(1)_$(2).failed; mv $$@.new $$@; echo "$(1)_$(2): $$$$(head -1 $$@)"; \
	else cat $$@.new; mv $$@.new $(TIMED_RUNS)/$(1)_$(2).failed; exit 1; fi
endef
$(foreach corner,$(TIMED_SCAN_CORNERS),\
  $(eval $(call timed_own,scan_shift,$(corner),scan_shift_tb,$(TIMED_TB_ROOT)/tests/scan_shift_tb.sv,scan shift: PASS,+chains=$(SCAN_CHAINS) +period_ns=10 +start_cycles=20))\
  $(eval $(call timed_own,scan_capture,$(corner),scan_capture_tb,$(TIMED_TB_ROOT)/tests/scan_capture_tb.sv,scan capture: DONE,+chains=$(SCAN_CHAINS) +dump=$(TIMED_RUNS)/capture_$(corner).txt +period_ns=10 +start_cycles=4))\
  $(eval $(call timed_own,x_reset,$(corner),x_reset_tb,$(TIMED_TB_ROOT)/tests/x_reset_tb.sv,x-reset: PASS,+period_ns=1.0 +start_cycles=4)))

# The capture patterns of the zero-delay run of the same netlist, which every timed capture
# run must match bit for bit.
$(TIMED_CAPTURE_ZERO): $(TIMED_UPSTREAM) $(TIMED_TB_ROOT)/tests/scan_capture_tb.sv
	@mkdir -p $(TIMED_RUNS)
	cd $(TIMED_TB_ROOT) && $(GATE_SIM) tests/scan_capture_tb.sv $(GATE_NETLIST) $(TIMED_RUNS)/capture_zero_delay \
	  +chains=$(SCAN_CHAINS) +dump=$@.new > /dev/null
	grep -q "^scan capture: DONE" $(TIMED_RUNS)/capture_zero_delay/sim.log
	mv $@.new $@

$(TIMED_RUNS)/capture_compare_%.txt: $(TIMED_RUNS)/scan_capture_%.txt $(TIMED_CAPTURE_ZERO) scripts/compare_capture.py
	python3 scripts/compare_capture.py $(TIMED_CAPTURE_ZERO) $(TIMED_RUNS)/capture_$*.txt --chains $(SCAN_CHAINS) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	echo "capture $*: $$(head -1 $@)"

TIMED_OWN = $(foreach corner,$(TIMED_SCAN_CORNERS),$(TIMED_RUNS)/scan_shift_$(corner).txt \
  $(TIMED_RUNS)/capture_compare_$(corner).txt $(TIMED_RUNS)/x_reset_$(corner).txt)

# NEGATIVE RUNS
# Each must fail for its named reason, sized by the timer without derates and uncertainty.
# At SS the lane loop is -35 ps at 680 ps. At FF the drain path into lane 29's sum bit 15
# (launched by lane 30, toggled by every pass) is cut by its hold margin plus 10 ps. The
# third run leaves the harness out at FF. The fourth runs the netlist's clock from time 0 at
# SS, before scan_en and rst_n have settled. The check confirms each reason.
NEGATIVE = $(TIMED)/negative
NEGATIVE_PERIOD = 680
NEGATIVE_HOLD_ENDPOINT = u_core.u_lane_array.g_group[2].u_group.g_lane[5].u_lane.sum_q[15]$$_DFF_P_/D
NEGATIVE_TIMER = PLATFORM_DIR=$(PLATFORM_PATH) RESULTS_DIR=$(FINAL_RESULTS) SPEF=$(FINAL_SPEF) TIMER_HOOK=$(TIMER_HOOK) \
  $(PNR_EXE) -threads 4 -exit flow/timed_negative.tcl
NEGATIVE_CHECK = python3 scripts/check_negative_run.py --source $(TIMED_TB_ROOT)/tb/guahayona_ce_tb.sv --source tests/timed/harness.sv

$(NEGATIVE)/timer_setup/failing_setup.txt: $(if $(TIMED_ALONE),,$(FINAL_SPEF)) flow/timed_negative.tcl
	@mkdir -p $(@D)
	CORNER_NAME=SS CLOCK_PERIOD_PS=$(NEGATIVE_PERIOD) OUT_DIR=$(@D) $(NEGATIVE_TIMER) > $(@D)/timer.log 2>&1

$(NEGATIVE)/timer_hold/hold_path.tsv: $(if $(TIMED_ALONE),,$(FINAL_SPEF)) flow/timed_negative.tcl
	@mkdir -p $(@D)
	CORNER_NAME=FF HOLD_ENDPOINT='$(NEGATIVE_HOLD_ENDPOINT)' OUT_DIR=$(@D) $(NEGATIVE_TIMER) > $(@D)/timer.log 2>&1

$(NEGATIVE)/rvt_FF_cut.sdf: $(TIMED)/rvt_FF.sdf $(NEGATIVE)/timer_hold/hold_path.tsv scripts/cut_hold_path.py
	python3 scripts/cut_hold_path.py --sdf $< --path $(NEGATIVE)/timer_hold/hold_path.tsv --output $@

# The harness's SS figures with a start figure of 0, so that its clock starts at time 0.
$(NEGATIVE)/ports_start/timed_ports.svh: $(TIMED)/ports_SS/timed_ports.svh
	@mkdir -p $(@D)
	cp $< $@
	sed 's/^localparam real CLOCK_START = .*/localparam real CLOCK_START = 0.0;/' $(TIMED)/ports_SS/timed_start.svh > $(@D)/timed_start.svh
	grep -q "^localparam real CLOCK_START = 0.0;" $(@D)/timed_start.svh

# Arguments: run name, delay file, field, harness figures, plusargs, checker arguments,
# environment of the run.
define timed_negative
$(NEGATIVE)/$(1).txt: $(TIMED_INPUTS) $(2) $(4)/timed_ports.svh $(TIMED_TB) scripts/check_negative_run.py $(filter %.txt %.tsv,$(6))
	@mkdir -p $(NEGATIVE)
	@cd $(TIMED_TB_ROOT) && $(7) $(TIMED_SIM) guahayona_ce_tb $(TIMED)/netlist_rvt.v $(2) $(3) $(4) $(NEGATIVE)/$(1) $(TIMED_TB) -- $(5)
	@if $(NEGATIVE_CHECK) --work $(NEGATIVE)/$(1) --sdf $(2) --field $(3) $(6) > $$@.new; then \
	  rm -f $(NEGATIVE)/$(1).failed; mv $$@.new $$@; echo "negative $(1): $$$$(head -1 $$@)"; \
	else cat $$@.new; mv $$@.new $(NEGATIVE)/$(1).failed; exit 1; fi
endef
$(eval $(call timed_negative,setup_SS,$(TIMED)/rvt_SS.sdf,max,$(TIMED)/ports_SS,+test=queue +period_ns=0.$(NEGATIVE_PERIOD),setup --failing $(NEGATIVE)/timer_setup/failing_setup.txt,))
$(eval $(call timed_negative,hold_FF,$(NEGATIVE)/rvt_FF_cut.sdf,min,$(TIMED)/ports_FF,+test=queue +period_ns=0.833,hold --path $(NEGATIVE)/timer_hold/hold_path.tsv,))
$(eval $(call timed_negative,harness_FF,$(TIMED)/rvt_FF.sdf,min,$(TIMED)/ports_FF,+test=queue +period_ns=0.833,harness,TIMED_HARNESS=none))
$(eval $(call timed_negative,start_SS,$(TIMED)/rvt_SS.sdf,max,$(NEGATIVE)/ports_start,+test=queue +period_ns=0.833,start --pins $(TIMED)/start_pins.tsv --figures $(TIMED)/timed_start.svh,))

TIMED_NEGATIVE = $(NEGATIVE)/setup_SS.txt $(NEGATIVE)/hold_FF.txt $(NEGATIVE)/harness_FF.txt $(NEGATIVE)/start_SS.txt

# BAD INPUTS
# Each check of the timed runs must fail once: the log check on a passing FF run judged
# against the SS delay file, the negative check on that passing run, the capture compare on
# a dump with one bit flipped, and the port figures on constraints with a command they do
# not know.
TIMED_FAILS = $(NEGATIVE)/checks_fail.txt

$(TIMED_FAILS): $(TIMED_RUNS)/func_FF_833_reset.txt $(TIMED_RUNS)/capture_compare_SS.txt $(NEGATIVE)/timer_hold/hold_path.tsv
	@mkdir -p $(NEGATIVE)
	@if $(TIMED_CHECK) --log $(TIMED_RUNS)/func_FF_833_reset/sim.log --sdf $(TIMED)/rvt_SS.sdf --field min --pass "BENCH PASS" \
	  --checks $(TIMED_RUNS)/func_FF_833_reset/timing_checks.txt --source $(TIMED_TB_ROOT)/tb/guahayona_ce_tb.sv \
	  --source tests/timed/harness.sv > $@.log1; then echo "the log check passed a run against another corner's delay file"; exit 1; fi
	grep -q "annotation of IOPATH differs" $@.log1
	@if $(NEGATIVE_CHECK) --work $(TIMED_RUNS)/func_FF_833_reset --sdf $(TIMED)/rvt_FF.sdf --field min \
	  hold --path $(NEGATIVE)/timer_hold/hold_path.tsv > $@.log2; then echo "the negative check passed a passing run"; exit 1; fi
	grep -q "^negative run: FAIL" $@.log2
	awk 'NR == 2 { $$5 = (substr($$5, 1, 1) == "0" ? "1" : "0") substr($$5, 2) } 1' $(TIMED_RUNS)/capture_SS.txt > $@.dump
	@if python3 scripts/compare_capture.py $(TIMED_CAPTURE_ZERO) $@.dump > $@.log3; then \
	  echo "the capture compare passed a flipped bit"; exit 1; fi
	grep -q "DIFFER, 1 of" $@.log3
	{ cat constraints/func.sdc; echo "set_input_transition 20 [all_inputs]"; } > $@.sdc
	@if tclsh scripts/timed_ports.tcl $@.sdc $(TIMED)/timer_SS.txt SS setup $@.svh > $@.log4 2>&1; then \
	  echo "the port figures read constraints with an unknown command"; exit 1; fi
	grep -q "timed ports FAILED: constraints line not understood" $@.log4
	cat $@.log1 $@.log2 $@.log3 $@.log4 | grep -E "annotation of IOPATH|^negative run|DIFFER|FAILED" | cut -c 1-160 > $@

# The clock start's checks must fail too: the start figures with a margin under the largest
# setup limit plus delayed-signal shift, and the four-state run at SS with a reset of 15
# cycles and no start cycles, which the netlist must see as 15 edges of reset. That run lies
# under start_fail/, since the timed table counts every run folder of negative/ as a negative
# run, which must have a verdict of its own.
TIMED_START_FAILS = $(NEGATIVE)/start_fail.txt

$(TIMED_START_FAILS): $(TIMED)/rvt_SS.sdf scripts/timed_start.py $(TIMED_INPUTS) $(TIMED)/ports_SS/timed_ports.svh \
  $(TIMED_TB_ROOT)/tests/x_reset_tb.sv
	@mkdir -p $(NEGATIVE)
	@if python3 scripts/timed_start.py --sdf $(TIMED)/rvt_SS.sdf --margin 100 --output $@.svh --pins $@.tsv > $@.log1 2>&1; then \
	  echo "the start figures took a margin under the setup limit and shift"; exit 1; fi
	grep -q "timed start FAILED: margin 100.0 ps under" $@.log1
	cd $(TIMED_TB_ROOT) && $(TIMED_SIM) x_reset_tb $(TIMED)/netlist_rvt.v $(TIMED)/rvt_SS.sdf max $(TIMED)/ports_SS \
	  $(NEGATIVE)/start_fail/x_reset_short $(TIMED_TB_ROOT)/tests/x_reset_tb.sv -- +period_ns=1.0 +reset_cycles=15
	@if $(TIMED_CHECK) --log $(NEGATIVE)/start_fail/x_reset_short/sim.log --sdf $(TIMED)/rvt_SS.sdf --field max --pass "x-reset: PASS" \
	  --checks $(NEGATIVE)/start_fail/x_reset_short/timing_checks.txt --source $(TIMED_TB_ROOT)/tests/x_reset_tb.sv \
	  --source tests/timed/harness.sv > $@.log2; then echo "the log check passed a reset of 15 edges at the netlist"; exit 1; fi
	grep -qE "^  1[0-5] edges with rst_n low in the first reset, 16 required" $@.log2
	cat $@.log1 $@.log2 | grep -E "FAILED|edges with rst_n low" | cut -c 1-160 > $@

# HAND-OFF DELAY FILES
views: $(foreach corner,$(TIMED_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).sdf)

$(VIEWS)/$(DESIGN)_%.sdf: $(TIMED)/$(DESIGN)_%.sdf
	@mkdir -p $(@D)
	cp $< $@

# ALL RUNS
# The functional runs first, longest first, then the short ones. The negative runs are made
# once, on release 2.3's netlist.
timed: $(TIMED_FUNCTIONAL) $(TIMED_OWN) $(if $(filter eco,$(VARIANT)),$(TIMED_NEGATIVE) $(TIMED_FAILS) $(TIMED_START_FAILS))
	@python3 scripts/timed_table.py $(TIMED) > $(TIMED)/table.rst
	@tail -n 3 $(TIMED)/table.rst

# Both releases' runs side by side, four at a time each: make timed-releases (the derivative's
# alone: make VARIANT=compact timed). Each release
# takes its own four job slots, because with one shared set the release that asks first
# takes nearly all of them and the other's long runs start last.
TIMED_RELEASE_JOBS = $(shell expr $(TIMED_JOBS) / 2)

.PHONY: timed-releases timed-base timed-eco timed-prepare
timed-prepare: timed-sdf $(TIMED)/netlist_rvt.v
timed-releases: timed-base timed-eco
# The delay files come first: a run waits for its corner's file, and make would otherwise
# start the short runs of the corner written first ahead of the long runs of the others.
timed-base:
	$(MAKE) --no-print-directory -j $(TIMED_RELEASE_JOBS) VARIANT=base TIMED_ALONE=1 timed-prepare
	$(MAKE) --no-print-directory -k -j $(TIMED_RELEASE_JOBS) VARIANT=base TIMED_ALONE=1 timed
timed-eco:
	$(MAKE) --no-print-directory -j $(TIMED_RELEASE_JOBS) VARIANT=eco TIMED_ALONE=1 timed-prepare
	$(MAKE) --no-print-directory -k -j $(TIMED_RELEASE_JOBS) VARIANT=eco TIMED_ALONE=1 timed

# In make signoff each line's runs take slots from the jobs of the whole command as they come
# free, so that the derivative's runs start while release 2.3 is still being judged.
.PHONY: timed-shared-base timed-shared-eco timed-shared-compact
timed-shared-base timed-shared-eco timed-shared-compact: timed-shared-%:
	@echo "signoff part timed runs of $* starts at $$(date +%T)"
	$(MAKE) --no-print-directory VARIANT=$* TIMED_ALONE=1 timed-prepare
	$(MAKE) --no-print-directory -k VARIANT=$* TIMED_ALONE=1 timed
	@echo "signoff part timed runs of $* ends at $$(date +%T)"

# POWER UNDER DELAYS
# The workload at TT at 833 ps with the switching activity of the netlist's own nets, glitches
# included, read by the power script as sign-off's zero-delay activity is. The simulator
# writes a value-change file of those nets into a pipe, and scripts/vcd_activity.py counts
# it as it comes. Two ways over the same window, the whole run from time 0:
#   make timed-power        one run that records the whole window
#   make timed-power-parts  the window cut into parts of equal simulated time, each part
#                           from its own run from time 0, side by side, then summed
# Each way is run once more on the zero-delay run of the same netlist, which must give
# sign-off's zero-delay logic power within 1% before its timed figure is compared. Either
# way takes over two hours, because the recorder slows every run about eight times from
# time 0 (run record 31).
TIMED_POWER = $(TIMED)/power
TIMED_POWER_LENGTH_FS = 46600000000   # the workload at 833 ps; the last part runs to the end
TIMED_POWER_PARTS = 4
TIMED_POWER_GOAL_MW = 34.9
TIMED_POWER_SIGNOFF = $(POWER_DIR)/breakdown_$(DESIGN)_1200.rst

# The zero-delay run leaves the harness out, because the outputs then change at the clock
# edge itself, inside the harness's output window. The testbench drives the netlist
# directly, as in sign-off's zero-delay run.
TIMED_POWER_DELAYS_timed = $(TIMED)/rvt_TT.sdf
TIMED_POWER_DELAYS_zero = none
TIMED_POWER_SCOPE_timed = dut.u_net
TIMED_POWER_SCOPE_zero = dut
TIMED_POWER_HARNESS_zero = TIMED_HARNESS=none

.PHONY: timed-power timed-power-parts
timed-power: $(TIMED_POWER)/whole/compare.txt
timed-power-parts: $(TIMED_POWER)/parts/compare.txt $(TIMED_POWER)/parts/checks_fail.txt

$(TIMED_POWER)/recorder_%.sv: scripts/activity_recorder.py
	@mkdir -p $(@D)
	python3 scripts/activity_recorder.py --top guahayona_ce_tb --scope $(TIMED_POWER_SCOPE_$*) --output $@

# Arguments: way, delays (timed or zero), part, window start and end (fs, end for the run's
# end). The converter reads the pipe while the run writes it, and fails on a file cut short,
# so a run that never opens the pipe is given an empty one to end the converter.
define timed_power_part
$(TIMED_POWER)/$(1)_$(2)/part_$(3)/counts.txt: $(TIMED_INPUTS) $(filter-out none,$(TIMED_POWER_DELAYS_$(2))) \
  $(TIMED)/ports_TT/timed_ports.svh $(TIMED_TB) $(TIMED_POWER)/recorder_$(2).sv scripts/vcd_activity.py
	@mkdir -p $$(@D)
	@rm -f $$(@D)/activity.vcd $$@ && mkfifo $$(@D)/activity.vcd
	@start=$$$$(date +%s); \
	python3 scripts/vcd_activity.py --vcd $$(@D)/activity.vcd --scope guahayona_ce_tb.$(TIMED_POWER_SCOPE_$(2)) \
	  --from $(strip $(4)) --to $(strip $(5)) --output $$@.new > $$(@D)/convert.txt 2>&1 & converter=$$$$!; \
	(cd $(TIMED_TB_ROOT) && $(TIMED_POWER_HARNESS_$(2)) $(TIMED_SIM) guahayona_ce_tb $(TIMED)/netlist_rvt.v \
	  $(TIMED_POWER_DELAYS_$(2)) typ $(TIMED)/ports_TT $$(@D) $(TIMED_TB) $(TIMED_POWER)/recorder_$(2).sv -- \
	  +test=workload +period_ns=0.833 +activity_file=$$(@D)/activity.vcd +activity_from_fs=$(strip $(4)) \
	  $(if $(filter-out end,$(5)),+activity_to_fs=$(strip $(5)))); \
	if kill -0 $$$$converter 2> /dev/null; then timeout 10 sh -c ': > $$(@D)/activity.vcd' || true; fi; \
	wait $$$$converter; status=$$$$?; rm -f $$(@D)/activity.vcd; \
	echo "wall $$$$(( $$$$(date +%s) - start )) s" > $$(@D)/wall.txt; \
	echo "$(1) $(2) part $(3): $$$$(cat $$(@D)/convert.txt), $$$$(cat $$(@D)/wall.txt)"; test $$$$status = 0
	$(if $(filter timed,$(2)),$(TIMED_CHECK) --log $$(@D)/sim.log --sdf $(TIMED)/rvt_TT.sdf --field typ --pass "BENCH PASS" \
	  --checks $$(@D)/timing_checks.txt --source $(TIMED_TB_ROOT)/tb/guahayona_ce_tb.sv --source tests/timed/harness.sv \
	  --source $(TIMED_POWER)/recorder_$(2).sv > $$(@D)/run.txt || { cat $$(@D)/run.txt; exit 1; },\
	{ grep -q "^BENCH PASS" $$(@D)/sim.log && grep -q "^simulator exit 0" $$(@D)/sim.log \
	  && ! grep -qE "^(ERROR|FATAL)" $$(@D)/sim.log; } || { echo "zero-delay run failed"; tail -5 $$(@D)/sim.log; exit 1; })
	mv $$@.new $$@
endef

# Part k of n covers (k-1)/n to k/n of the run's length, the last one up to the run's end.
timed_power_from = $(shell expr \( $(1) - 1 \) \* $(TIMED_POWER_LENGTH_FS) / $(2))
timed_power_to = $(if $(filter $(1),$(2)),end,$(shell expr $(1) \* $(TIMED_POWER_LENGTH_FS) / $(2)))
TIMED_POWER_PART_LIST = $(shell seq $(TIMED_POWER_PARTS) -1 1)
$(foreach delays,timed zero,\
  $(eval $(call timed_power_part,whole,$(delays),1,0,end))\
  $(foreach part,$(TIMED_POWER_PART_LIST),$(eval $(call timed_power_part,parts,$(delays),$(part),\
    $(call timed_power_from,$(part),$(TIMED_POWER_PARTS)),$(call timed_power_to,$(part),$(TIMED_POWER_PARTS))))))

TIMED_POWER_PARTS_whole = 1
TIMED_POWER_PARTS_parts = $(TIMED_POWER_PART_LIST)
.SECONDARY: $(foreach way,whole parts,$(TIMED_POWER)/$(way)/zero_check.txt \
  $(foreach delays,timed zero,$(TIMED_POWER)/$(way)_$(delays)/breakdown.rst))

# Arguments: way, delays.
define timed_power_activity
$(TIMED_POWER)/$(1)_$(2)/activity.tcl: $(foreach part,$(TIMED_POWER_PARTS_$(1)),$(TIMED_POWER)/$(1)_$(2)/part_$(part)/counts.txt) \
  scripts/timed_activity.py
	python3 scripts/timed_activity.py $(foreach part,$(TIMED_POWER_PARTS_$(1)),\
	  --part $(TIMED_POWER)/$(1)_$(2)/part_$(part)/counts.txt $(TIMED_POWER)/$(1)_$(2)/part_$(part)/sim.log) \
	  --netlist $(TIMED)/netlist_rvt.v --lef $(PLATFORM_PATH)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_PATH)/lef/$(FAKERAM).lef --output $$@.new > $$(@D)/activity.txt || { cat $$(@D)/activity.txt; exit 1; }
	cat $$(@D)/activity.txt
	mv $$@.new $$@
endef
$(foreach way,whole parts,$(foreach delays,timed zero,$(eval $(call timed_power_activity,$(way),$(delays)))))

# The 1,200 MHz grade's layout and typical parasitics from its last sign-off run.
$(TIMED_POWER)/%/breakdown.rst: $(TIMED_POWER)/%/activity.tcl scripts/power_analysis.tcl scripts/power_breakdown.py
	CLOCK_PERIOD_PS=833 PLATFORM_DIR=$(PLATFORM_PATH) POWER_DATABASE=$(FINAL_RESULTS)/6_final.odb \
	  POWER_PARASITICS=$(SIGNOFF_RUNS)/$(call run_name,$(DESIGN)_1200)/parasitics/TT.spef POWER_ACTIVITY=$< \
	  POWER_TABLE=$(@D)/$(DESIGN)_1200 $(POWER_ANALYSIS) > $(@D)/power.log 2>&1 || { tail -3 $(@D)/power.log; exit 1; }
	grep "^power analysis:" $(@D)/power.log
	python3 scripts/power_breakdown.py --def $(FINAL_RESULTS)/6_final.def --power $(@D)/$(DESIGN)_1200.json \
	  --clock $(@D)/$(DESIGN)_1200.clock.json --activity $< --macro-mw $(MACRO_MW_$(DESIGN)_1200) \
	  --signoff-def $(SIGNOFF_RUNS)/$(call run_name,$(DESIGN)_1200)/layout/final.def \
	  --title "Power of $(DESIGN)_1200 at TT on the workload, $(subst _, window and ,$*) delays" > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# The zero-delay run must give sign-off's logic power within 1%, or the way is not used.
$(TIMED_POWER)/%/zero_check.txt: $(TIMED_POWER)/%_zero/breakdown.rst $(TIMED_POWER_SIGNOFF) scripts/power_compare.py
	@mkdir -p $(@D)
	python3 scripts/power_compare.py $(TIMED_POWER_SIGNOFF) $< --within 1 > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

$(TIMED_POWER)/%/compare.txt: $(TIMED_POWER)/%_timed/breakdown.rst $(TIMED_POWER)/%/zero_check.txt $(TIMED_POWER_SIGNOFF) \
  scripts/power_compare.py
	python3 scripts/power_compare.py $(TIMED_POWER_SIGNOFF) $< --goal $(TIMED_POWER_GOAL_MW) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -2 $@

# BAD INPUTS OF THE POWER UNDER DELAYS
# The window check must fail on the parts with one left out (a gap) and with one given twice
# (an overlap), and the converter on a value-change file whose run ended before its window
# closed.
TIMED_POWER_FIRST = $(TIMED_POWER)/parts_timed/part_1
TIMED_POWER_SECOND = $(TIMED_POWER)/parts_timed/part_2

$(TIMED_POWER)/parts/checks_fail.txt: $(TIMED_POWER)/parts_timed/activity.tcl scripts/timed_activity.py scripts/vcd_activity.py
	@mkdir -p $(@D)
	@if python3 scripts/timed_activity.py $(foreach part,$(filter-out 2,$(TIMED_POWER_PART_LIST)),\
	  --part $(TIMED_POWER)/parts_timed/part_$(part)/counts.txt $(TIMED_POWER)/parts_timed/part_$(part)/sim.log) \
	  --netlist $(TIMED)/netlist_rvt.v --lef $(PLATFORM_PATH)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_PATH)/lef/$(FAKERAM).lef --output $@.tcl > $@.log1; then echo "the window check passed a gap"; exit 1; fi
	grep -q "a gap" $@.log1
	@if python3 scripts/timed_activity.py $(foreach part,$(TIMED_POWER_PART_LIST) 1,\
	  --part $(TIMED_POWER)/parts_timed/part_$(part)/counts.txt $(TIMED_POWER)/parts_timed/part_$(part)/sim.log) \
	  --netlist $(TIMED)/netlist_rvt.v --lef $(PLATFORM_PATH)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_PATH)/lef/$(FAKERAM).lef --output $@.tcl > $@.log2; then echo "the window check passed an overlap"; exit 1; fi
	grep -q "an overlap" $@.log2
	printf '$$timescale 1fs $$end\n$$scope module guahayona_ce_tb $$end\n$$scope module dut $$end\n$$var wire 1 ! clk $$end\n$$upscope $$end\n$$upscope $$end\n$$enddefinitions $$end\n#0\n$$dumpvars\n0!\n$$end\n#416500\n1!\n' > $@.vcd
	@if python3 scripts/vcd_activity.py --vcd $@.vcd --scope guahayona_ce_tb.dut --from 0 --to end --output $@.counts > $@.log3; then \
	  echo "the converter passed a run cut short"; exit 1; fi
	grep -q "cut short" $@.log3
	rm -f $@.tcl $@.vcd $@.counts
	cat $@.log1 $@.log2 $@.log3 | grep FAILED | cut -c 1-160 > $@
	cat $@

# GLITCHES BY NET CLASS
# What the whole window's delays add, by class of the lanes' nets: each class is priced by the
# power script on the zero-delay activity with its own nets' pins given their timed activity,
# beside the arrival of each class's inputs from the timer at TT without derates. Reads the
# activity of make timed-power and runs no simulation.
TIMED_GLITCH = $(TIMED_POWER)/glitch
TIMED_GLITCH_PARASITICS = $(SIGNOFF_RUNS)/$(call run_name,$(DESIGN)_1200)/parasitics/TT.spef
TIMED_GLITCH_ARGUMENTS = --netlist $(TIMED)/netlist_rvt.v --lef $(PLATFORM_PATH)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  --lef $(PLATFORM_PATH)/lef/$(FAKERAM).lef --period-ns 0.833 --power-command "$(POWER_ANALYSIS)" \
  --database $(FINAL_RESULTS)/6_final.odb --parasitics $(TIMED_GLITCH_PARASITICS) --platform $(PLATFORM_PATH) \
  --signoff $(TIMED_POWER_SIGNOFF) --zero $(foreach file,part_1/counts.txt part_1/sim.log activity.tcl,$(TIMED_POWER)/whole_zero/$(file))

.PHONY: timed-glitches
timed-glitches: $(TIMED_GLITCH)/breakdown.txt $(TIMED_GLITCH)/checks_fail.txt

$(TIMED_GLITCH)/arrivals.txt: $(FINAL_RESULTS)/6_final.odb scripts/glitch_arrivals.tcl
	@mkdir -p $(@D)
	CLOCK_PERIOD_PS=833 PLATFORM_DIR=$(PLATFORM_PATH) ARRIVAL_DATABASE=$< ARRIVAL_PARASITICS=$(TIMED_GLITCH_PARASITICS) \
	  ARRIVAL_TABLE=$@ $(PNR_EXE) -exit scripts/glitch_arrivals.tcl > $(@D)/arrivals.log 2>&1 || { tail -3 $(@D)/arrivals.log; exit 1; }
	tail -1 $(@D)/arrivals.log

$(TIMED_GLITCH)/breakdown.txt: $(TIMED_GLITCH)/arrivals.txt $(TIMED_POWER)/whole_timed/activity.tcl \
  $(TIMED_POWER)/whole_zero/activity.tcl $(TIMED_POWER_SIGNOFF) scripts/glitch_breakdown.py scripts/power_analysis.tcl
	python3 scripts/glitch_breakdown.py $(TIMED_GLITCH_ARGUMENTS) --arrivals $< --output $(@D)/classes \
	  --timed $(foreach file,part_1/counts.txt part_1/sim.log activity.tcl,$(TIMED_POWER)/whole_timed/$(file)) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	grep "^glitch breakdown:" $@

# The breakdown must fail on timed counts cut short by one net and on an arrival table with
# an unparsed line.
$(TIMED_GLITCH)/checks_fail.txt: $(TIMED_GLITCH)/breakdown.txt
	head -n -1 $(TIMED_POWER)/whole_timed/part_1/counts.txt > $(@D)/short_counts.txt
	@if python3 scripts/glitch_breakdown.py $(TIMED_GLITCH_ARGUMENTS) --arrivals $(@D)/arrivals.txt --output $(@D)/bad \
	  --timed $(@D)/short_counts.txt $(foreach file,part_1/sim.log activity.tcl,$(TIMED_POWER)/whole_timed/$(file)) \
	  > $@.log1; then echo "the breakdown passed counts cut short"; exit 1; fi
	grep -q "cut short" $@.log1
	sed '5s/ [-0-9.]*$$/ late/' $(@D)/arrivals.txt > $(@D)/bad_arrivals.txt
	@if python3 scripts/glitch_breakdown.py $(TIMED_GLITCH_ARGUMENTS) --arrivals $(@D)/bad_arrivals.txt --output $(@D)/bad \
	  --timed $(foreach file,part_1/counts.txt part_1/sim.log activity.tcl,$(TIMED_POWER)/whole_timed/$(file)) \
	  > $@.log2; then echo "the breakdown passed an unparsed arrival line"; exit 1; fi
	grep -q "not a pin's arrivals" $@.log2
	rm -rf $(@D)/short_counts.txt $(@D)/bad_arrivals.txt $(@D)/bad
	cat $@.log1 $@.log2 | grep FAILED | cut -c 1-160 > $@
	cat $@
