# ECO
# Release 2.3 changes release 2.2's function by metal only, so the main line keeps release 2.2's
# RTL and rebuilds its database. The RTL, model and testbench change is a patch applied to a copy
# of the checkout, and the patched RTL is synthesized with the main line's script and constraints.
# The derivative (VARIANT=compact) is built from the same copy in the base's build folder.
ECO_DIR = $(abspath $(BASE_BUILD_DIR))/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/saturation_seen.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v

.PHONY: eco-src eco-synth eco-sim eco-signoff-ci

# The copy is made anew each time, and the last copy's files are written over only where they
# differ, so that later stages see no change in the files that the patch leaves alone, and a
# sign-off run of the derivative beside release 2.3's reads no file half written. Each grade's
# design description names the copy's sources.
eco-src:
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new $(ECO_SRC)
	git ls-files -z | xargs -0 cp --parents -t $(ECO_DIR)/src.new
	patch -s -p1 -d $(ECO_DIR)/src.new < $(ECO_PATCH)
	@cd $(ECO_DIR)/src.new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(ECO_SRC)/$$file" || \
	    { mkdir -p "$$(dirname "$(ECO_SRC)/$$file")" && cp --preserve=mode "$$file" "$(ECO_SRC)/$$file"; }; \
	done
	@cd $(ECO_SRC) && find . -type f | while read -r file; do \
	  [ -e "$(ECO_DIR)/src.new/$$file" ] || rm "$$file"; \
	done
	@rm -rf $(ECO_DIR)/src.new
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(BASE_BUILD_DIR)/eco/src > $(ECO_DIR)/design.json.new
	python3 scripts/eco_design.py $(ECO_SRC)/designs/$(DESIGN)_1200.json $(BASE_BUILD_DIR)/eco/src > $(ECO_DIR)/design_1200.json.new
	@for file in design design_1200; do \
	  cmp -s $(ECO_DIR)/$$file.json.new $(ECO_DIR)/$$file.json && rm $(ECO_DIR)/$$file.json.new || mv $(ECO_DIR)/$$file.json.new $(ECO_DIR)/$$file.json; \
	done

# SYNTHESIS
$(ECO_DIR)/synth.hash: eco-src
	$(call hash_inputs,$(ECO_RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk)

$(ECO_NETLIST): $(ECO_DIR)/synth.hash
	@mkdir -p $(@D)
	$(call run_synthesis,$@.new,$(@D),$(PROJECT_DIR)/constraints/func.sdc,$(ECO_RTL))
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi

eco-synth: $(ECO_NETLIST)

# TESTBENCH
# Every run of the patched testbench in the simulator, in four states and from random starts,
# and the function's sign-off groups on the patched copy.
eco-sim: eco-src
	cd $(ECO_SRC) && $(SIM_SCRIPT) $(ECO_DIR)/sim

eco-signoff-ci: eco-src
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants

# LAYOUT
# The change starts from the base's final database, once every net that it taps has been
# found in the base's netlist and proved against the RTL. It only reconnects pins of spare
# and existing cells and routes the nets whose pins changed. The flow's final step then
# extracts the variant eco and writes its DEF and netlist, and the stream step its GDS.
ECO_RESULTS = $(BUILD)/results/asap7/$(DESIGN)/eco
ECO_LOGS = $(BUILD)/logs/asap7/$(DESIGN)/eco

.PHONY: eco-layout

$(ECO_DIR)/layout.hash: FORCE | $(RESULTS)/6_final.odb
	$(call hash_inputs,$(BUILD)/eco.hash eco/saturation_seen.tcl eco/taps.json scripts/eco_taps.py)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_DIR)/layout.hash
	$(MAKE) --no-print-directory eco-taps-proof
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	python3 -c 'import json, sys; [print(s["name"], s["net"]) for s in json.load(open(sys.argv[1]))["signals"]]' \
	  $(ECO_FOUND) > $(ECO_DIR)/taps.txt
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_DIR)/eco/saturation_seen.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_TAPS_FOUND=$(ECO_DIR)/taps.txt > /dev/null
	grep "^eco:" $(ECO_LOGS)/6_0_eco.log
	grep -q "^eco: done" $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

eco-layout: $(ECO_RESULTS)/6_final.gds

# CHECKS OF THE CHANGE
# The changed netlist against the patched RTL, and the base's, which must differ.
eco-equiv: $(ECO_RESULTS)/6_final.odb eco-src
	$(EQUIV_SCRIPT) $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/equiv $(addprefix $(BASE_BUILD_DIR)/eco/src/,$(RTL_FILES))

eco-equiv-fails: $(RESULTS)/6_final.odb eco-src
	@if $(EQUIV_SCRIPT) $(RESULTS)/6_final.odb $(ECO_DIR)/equiv_release_2_2 $(addprefix $(BASE_BUILD_DIR)/eco/src/,$(RTL_FILES)) \
	  > $(ECO_DIR)/equiv_release_2_2.txt 2>&1; then \
	  echo "release 2.2's netlist passed equivalence with the patched RTL"; exit 1; fi
	grep "equivalence: FAIL" $(ECO_DIR)/equiv_release_2_2.txt

# Pins and outline do not change, so the abstract must equal release 2.2's, and the check must
# fail on a copy with one pin shape 0.036 um off.
BASE_LEF = $(BUILD)/views/$(DESIGN).lef
ECO_LEF = $(BUILD)/eco/views/$(DESIGN).lef

eco-lef: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory VARIANT=base $(BASE_LEF)
	$(MAKE) --no-print-directory VARIANT=eco $(ECO_LEF)
	@cmp $(BASE_LEF) $(ECO_LEF) || { echo "release 2.3's LEF differs from release 2.2's"; exit 1; }
	@echo "eco lef: equal to release 2.2's, $$(grep -c '^  PIN ' $(ECO_LEF)) pins"

eco-lef-fails: eco-lef
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  number = re.search(r"RECT\s+\S+\s+(\d+\.\d+)", text); \
	  print(text[:number.start(1)] + "%.3f" % (float(number.group(1)) + 0.036) + text[number.end(1):], end="")' \
	  $(ECO_LEF) > $(ECO_DIR)/moved_pin.lef
	@if cmp -s $(BASE_LEF) $(ECO_DIR)/moved_pin.lef; then \
	  echo "the LEF comparison passed a pin 0.036 um off"; exit 1; fi
	@echo "eco lef check fails as it must on a pin 0.036 um off"
