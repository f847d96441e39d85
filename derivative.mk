# A derivative (DERIVATIVE=NAME): release 1.2's function laid out in full on another outline. Its
# RTL and bench are the scan exit revision's, a patched copy in its own folder, which it synthesizes
# and lays out as the base does. The revision's divider simulations run on its RTL and its netlist.

ECO_PATCH_DIR = eco/scan_exit
ECO_BUILD = $(BUILD)
ECO_SRC = $(BUILD)/src
ECO_RTL = $(RTL_FILES)
NETLIST = $(BUILD)/8_final.v
# revision B's derivatives add the rail count patches on top
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/tb.patch $(DERIVATIVE_PATCHES)

# patched copy of the RTL and the bench; a patch that needs fuzz, leaves a hunk out or looks
# applied already fails, since patch in batch mode would otherwise reverse it
$(eval $(call inputs,src,$(BASE_RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(DERIVATIVE_MODELS) $(ECO_PATCHES)))
$(ECO_SRC)/patched: $(BUILD)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@$(foreach model,$(DERIVATIVE_MODELS),mkdir -p $(ECO_SRC)/$(dir $(model)) && cp $(model) $(ECO_SRC)/$(model);)
	@for patch in $(ECO_PATCHES); do \
	  log=$(BUILD)/$$(basename $$patch .patch)_patch.log; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "derivative: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
	@echo "derivative: patched copy in $(ECO_SRC)"
$(RTL_FILES): $(ECO_SRC)/patched ;
$(BUILD)/synth.inputs: $(ECO_SRC)/patched

# the derivative's design description: the base's, with its RTL and bench from the patched copy,
# the RTL's defines (its power gates and memories), the RTL files that they add and leave out, and
# its macros. A derivative with bench runs of its own (revision B) adds them, and carries its grade's period.
$(eval $(call inputs,design,$(ECO_SRC)/patched design.json $(SYNTH_ENTRY) $(DERIVATIVE_BENCH)))
$(BUILD)/design.json: $(BUILD)/design.inputs
	@python3 -c 'import json, sys; design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"] + sys.argv[4].split() if name not in sys.argv[6].split()]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  defines = dict(word.split("=", 1) for word in sys.argv[3].split()); \
	  design["defines"] = defines if defines else None; \
	  design["macros"] = sys.argv[5].split() or design["macros"]; \
	  extra = json.load(open(sys.argv[7])) if sys.argv[7] else None; \
	  extra and design["bench"]["plusargs"].extend(extra["plusargs"]); extra and design["bench"]["data"].extend(extra["data"]); \
	  extra and design["clocks"][0].update(period_ns=float(sys.argv[8]), target_ns=float(sys.argv[8])); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@ "$(RTL_DEFINES)" "$(DERIVATIVE_RTL)" "$(DERIVATIVE_MACROS)" \
	  "$(DERIVATIVE_RTL_OUT)" "$(DERIVATIVE_BENCH)" "$(shell awk 'BEGIN { printf "%g", $(CLK_EQ_PERIOD) / 1000 }')"

include $(ECO_PATCH_DIR)/eco.mk

ECO_CHECKS = eco-divider-sim eco-divider-sim-netlist eco-divider-sim-base-netlist

# Revision B's bench: the rail count revision's targets on the derivative's own patched copy
ifneq ($(DERIVATIVE_PATCHES),)
RAILS_SRC = $(ECO_SRC)
RAILS_DIR = $(BUILD)
RAILS_RTL = $(RTL_FILES)
SIM_MODELS_RAILS = $(addprefix $(ECO_SRC)/,$(wildcard tb/models/*.sv) $(DERIVATIVE_MODELS))
include eco/rails/bench.mk
REVISION_BENCH_CHECKS = rails-bench rails-bench-base rails-mutants rails-reset-sim-netlist
# the hand-off checks, the grid blend test and the gate mutants run the patched bench, which maps RAILS
SIM_BENCH = $(ECO_SRC)/tb/rre_tb_pkg.sv $(ECO_SRC)/tb/rre_tb.sv
endif
