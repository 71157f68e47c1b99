# ECO
# Release 2.3 changes release 2.2's function by metal only, so the main line keeps release 2.2's
# RTL and rebuilds its database. The RTL, model and testbench change is a patch applied to a copy
# of the checkout, and the patched RTL is synthesized with the main line's script and constraints.
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/saturation_seen.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v

.PHONY: eco-src eco-synth eco-sim eco-signoff-ci

# The copy is made anew each time, and the last copy's files are written over only where they
# differ, so that later stages see no change in the files that the patch leaves alone. Each
# grade's design description names the copy's sources.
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
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(BUILD_DIR)/eco/src > $(ECO_DIR)/design.json
	python3 scripts/eco_design.py $(ECO_SRC)/designs/$(DESIGN)_1200.json $(BUILD_DIR)/eco/src > $(ECO_DIR)/design_1200.json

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
