# Rail count revision (release 1.7): a functional ECO on the routed layout of a memory derivative.
# The RTL and bench changes are patches on the derivative's patched copy. The patched RTL is
# synthesized, the fan-in cones of its new and changed registers are copied into a copy of the
# derivative's final database, and the result is judged by a configuration of its own.

RAILS_BUILD ?= build/rre-$(REVISION)
RAILS_SIGNOFF_CONFIG ?= signoff/rre-$(REVISION).toml
RAILS_SRC = $(RAILS_BUILD)/src
RAILS_RTL = $(addprefix $(RAILS_SRC)/,$(BASE_RTL_FILES))
RAILS_PATCHES = eco/rails/rtl.patch eco/rails/tb.patch
SIM_MODELS_RAILS = $(addprefix $(RAILS_SRC)/,$(wildcard tb/models/*.sv) $(DERIVATIVE_MODELS))
RAILS_DIR = $(RAILS_BUILD)
RAILS_PERIOD_NS = $(shell awk 'BEGIN { printf "%g", $(CLK_EQ_PERIOD) / 1000 }')
HANDOFF_SOURCE = $(RAILS_BUILD)
REVISION_SIGNOFF = rails-signoff rails-checks

.PHONY: rails-src rails-synth rails-layout rails-gds rails-picture rails-clock-report rails-signoff rails-checks \
  rails-scan-sim rails-equivalence rails-crossing-table rails-except-check rails-paths rails-nets rails-sinks

rails-src: $(RAILS_SRC)/patched
rails-synth: $(RAILS_BUILD)/synth/rre.v
rails-layout: $(RAILS_BUILD)/8_final.odb
rails-gds: $(RAILS_BUILD)/8_final.gds

define rails_inputs
$(RAILS_BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $(RAILS_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# one layout session of the revision: name, script, variables
define rails_session
	@echo "rails $(1): $(RAILS_BUILD)/$(1).log"
	@start=$$(date +%s); env $(3) $(LAYOUT) $(2) > $(RAILS_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(RAILS_BUILD)/$(1).log; exit 1; }; echo "rails $(1): done in $$(( $$(date +%s) - start )) s"
	@! grep -E '$(LAYOUT_REFUSED)' $(RAILS_BUILD)/$(1).log || { rm -f $@; exit 1; }
	@touch $@
endef

# The derivative's patched copy with the revision's patches on top. A patch that needs fuzz, leaves a
# hunk out or looks applied already fails.
$(eval $(call rails_inputs,src,$(ECO_SRC)/patched $(RAILS_PATCHES)))
$(RAILS_SRC)/patched: $(RAILS_BUILD)/src.inputs
	@rm -rf $(RAILS_SRC) && mkdir -p $(RAILS_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(RAILS_SRC)/
	@if [ -d $(ECO_SRC)/sim ]; then cp -r $(ECO_SRC)/sim $(RAILS_SRC)/; fi
	@for patch in $(RAILS_PATCHES); do \
	  log=$(RAILS_BUILD)/$$(basename $$patch .patch)_patch.log; \
	  patch -d $(RAILS_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "rails: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
	@echo "rails: patched copy in $(RAILS_SRC)"

# The revision's design description: the derivative's, on the patched copy, with the grade's period
# (so that the bench and gate-level runs take it) and the revision's own bench runs and cases.
$(eval $(call rails_inputs,design,$(RAILS_SRC)/patched $(BUILD)/design.json eco/rails/bench.json))
$(RAILS_BUILD)/design.json: $(RAILS_BUILD)/design.inputs
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); old, new = sys.argv[2] + "/", sys.argv[3] + "/"; \
	  design["files"] = [name.replace(old, new, 1) for name in design["files"]]; \
	  design["bench"]["files"] = [name.replace(old, new, 1) for name in design["bench"]["files"]]; \
	  extra = json.load(open(sys.argv[4])); \
	  design["bench"]["plusargs"] += extra["plusargs"]; design["bench"]["data"] += extra["data"]; \
	  design["clocks"][0]["period_ns"] = design["clocks"][0]["target_ns"] = float(sys.argv[5]); \
	  json.dump(design, open(sys.argv[6], "w"), indent=2)' \
	  $(BUILD)/design.json $(ECO_SRC) $(RAILS_SRC) eco/rails/bench.json $(RAILS_PERIOD_NS) $@

# the patched RTL, synthesized as the derivative's was: the netlist that sign-off compares the layout with
$(eval $(call rails_inputs,synth,$(RAILS_SRC)/patched $(SDC_FUNC) tools/synth.tcl $(SYNTH_ENTRY)))
$(RAILS_BUILD)/synth/rre.v: RTL_FILES := $(RAILS_RTL)
$(RAILS_BUILD)/synth/rre.v: SYNTH_DIR := $(abspath $(RAILS_BUILD))/synth
$(RAILS_BUILD)/synth/rre.v: $(RAILS_BUILD)/synth.inputs
	@mkdir -p $(@D)
	@echo "rails synthesis: $(@D)/log.txt"
	@$(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@! grep -E '$(SYNTH_REFUSED)' $(@D)/log.txt || { rm $@; exit 1; }

# new and changed registers and their cones, against the derivative's own synthesis
RAILS_LIBERTY = $(foreach flavor,LVT RVT SLVT,"$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib.gz" \
  "$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib")
$(eval $(call rails_inputs,cones,$(SYNTH_DIR)/rre.v $(RAILS_BUILD)/synth/rre.v scripts/eco_cones.py))
$(RAILS_BUILD)/cones.tcl: $(RAILS_BUILD)/cones.inputs
	python3 scripts/eco_cones.py --base $(SYNTH_DIR)/rre.v --new $(RAILS_BUILD)/synth/rre.v \
	  --out $(RAILS_BUILD)/cones.json --tcl $@ --liberty $(RAILS_LIBERTY)

# The ECO on a copy of the derivative's final database: edit, place, route. Hold on the new paths is
# repaired to 25 ps at the flow's placement estimate: the first ECO of F3 repaired to the flow's 10 ps,
# found nothing to do, and the crossing register rails_beat then had +1.5 ps at sign-off (FF, shift).
RAILS_HOLD_MARGIN = 25
$(eval $(call rails_inputs,1_eco,$(BUILD)/8_final.odb $(BUILD)/3_global_place.chains $(RAILS_BUILD)/cones.tcl \
  flow/eco_functional.tcl $(TREE_COMMON)))
$(RAILS_BUILD)/1_eco.odb: $(RAILS_BUILD)/1_eco.inputs
	$(call rails_session,1_eco,flow/eco_functional.tcl,IN=$(BUILD)/8_final CONES=$(RAILS_BUILD)/cones.tcl \
	  CHAINS_IN=$(BUILD)/3_global_place.chains OUT=$(RAILS_BUILD)/1_eco ECO_PREFIX=eco_rails_ \
	  ECO_HOLD_MARGIN=$(RAILS_HOLD_MARGIN) FROZEN_EXCEPT=$(RAILS_BUILD)/frozen_except.toml SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT))

# final database, netlist and timing on the extracted wires
$(eval $(call rails_inputs,8_final,$(RAILS_BUILD)/1_eco.odb flow/eco_final.tcl $(TREE_COMMON)))
$(RAILS_BUILD)/8_final.odb: $(RAILS_BUILD)/8_final.inputs
	$(call rails_session,8_final,flow/eco_final.tcl,IN=$(RAILS_BUILD)/1_eco OUT=$(RAILS_BUILD)/8_final \
	  SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT))

$(RAILS_BUILD)/8_final.gds: $(RAILS_BUILD)/8_final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd design=$(RAILS_BUILD)/8_final.def \
	  -rd macros="$(MACROS)" -rd out=$@ > $(RAILS_BUILD)/8_final.gds.log 2>&1 || { tail -20 $(RAILS_BUILD)/8_final.gds.log; rm -f $@; exit 1; }

# layout picture with the new cells marked
rails-picture: $(RAILS_BUILD)/8_final_eco.png
$(RAILS_BUILD)/8_final_eco.png: $(RAILS_BUILD)/8_final.odb scripts/eco_picture.py
	$${PYTHON_EXE:-python3} scripts/eco_picture.py --base $(BUILD)/8_final.def --eco $(RAILS_BUILD)/8_final.def \
	  --out $@ > $(RAILS_BUILD)/8_final_eco.log 2>&1 || { tail -20 $(RAILS_BUILD)/8_final_eco.log; rm -f $@; exit 1; }

# insertion and skew of the derivative's tree and of the revision's routed layout, new sinks included
rails-clock-report: $(RAILS_BUILD)/clock_report/report.txt
$(RAILS_BUILD)/clock_report/report.txt: $(BUILD)/5_clock_tree.odb $(RAILS_BUILD)/8_final.odb scripts/clock_report.py \
  scripts/clock_report.tcl $(GRADE_ENTRY)
	@mkdir -p $(@D)
	@python3 scripts/clock_report.py --tree $(BUILD)/5_clock_tree.def --routed $(RAILS_BUILD)/8_final.def --out $(@D) \
	  --tree-crossing-max $(TREE_CROSSING_MAX) > $@.new 2>&1; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# shift through every chain of the revision's netlist, the new flops included
rails-scan-sim: $(RAILS_BUILD)/8_final.odb
	@mkdir -p $(RAILS_BUILD)/sim/scan
	@python3 scripts/sim_cells.py --netlist $(RAILS_BUILD)/8_final.v --models $(SIM_CELLS) --out $(RAILS_BUILD)/sim/scan/cells.v
	@failed=0; \
	chains=$$(awk '{ printf "+length%d=%d ", $$2, $$4 } END { printf "+chain_count=%d", NR }' $(RAILS_BUILD)/1_eco.chains); \
	$(call sim_run,rails-scan-sim,rre_scan_tb,1,$(RAILS_BUILD)/sim/scan/scan.log,\
	  $(call SIM_LIBRARY,$(SIM_CELLS)) $(RAILS_BUILD)/sim/scan/cells.v $(SIM_MODELS_RAILS) $(RAILS_BUILD)/8_final.v \
	  $(RAILS_SRC)/tb/rre_scan_tb.sv $(SIM_ARGS) $$chains,^(PASS|FAIL|chain) ); \
	exit $$failed

# the revision's routed netlist against the patched RTL
rails-equivalence: $(RAILS_BUILD)/8_final.odb $(RAILS_BUILD)/synth/rre.v
	env TOP=rre RTL_FILES="$(abspath $(RAILS_RTL))" RTL_DEFINES="$(RTL_DEFINES)" NETLIST=8_final.v tools/equivalence.sh $(RAILS_BUILD)

# worst setup and hold slack of each ratio crossing at SS and FF on sign-off's parasitics, the new
# beat_rails to rails_beat path among the clk_h to clk_eq ones
rails-crossing-table:
	@mkdir -p $(RAILS_BUILD)/reports
	DEF=$(RAILS_BUILD)/8_final.def SPEF_DIR=$(RAILS_BUILD)/signoff/parasitics SDC=$(SDC_FUNC) \
	  OUT=$(RAILS_BUILD)/reports/crossings.rst CSV=$(RAILS_BUILD)/reports/crossings.csv \
	  openroad -no_init -no_splash -exit scripts/crossing_table.tcl

# the revision's sign-off, after the derivative's layout is built
rails-signoff: $(RAILS_BUILD)/8_final.gds $(RAILS_BUILD)/synth/rre.v $(RAILS_BUILD)/design.json rails-picture rails-clock-report
	signoff run $(RAILS_SIGNOFF_CONFIG) --out $(RAILS_BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# the new sinks' insertion against their clocks and the new crossing's skew, from the routed clock report
rails-sinks: $(RAILS_BUILD)/clock_report/report.txt
	@mkdir -p $(RAILS_BUILD)/reports
	@python3 scripts/eco_sinks.py $(RAILS_BUILD)/clock_report $(RAILS_BUILD)/cones.json u_output.beat_rails u_regs.rails_beat \
	  > $(RAILS_BUILD)/reports/sinks.txt; status=$$?; cat $(RAILS_BUILD)/reports/sinks.txt; exit $$status

# nets and layers that the ECO changed against the derivative's final DEF
rails-nets: $(RAILS_BUILD)/8_final.odb
	@mkdir -p $(RAILS_BUILD)/reports
	@python3 scripts/eco_nets.py $(BUILD)/8_final.def $(RAILS_BUILD)/8_final.def --listed $(RAILS_BUILD)/1_eco.nets \
	  > $(RAILS_BUILD)/reports/nets.txt; status=$$?; cat $(RAILS_BUILD)/reports/nets.txt; exit $$status

# worst setup and hold of the new register paths, at SS and FF in both modes, on sign-off's parasitics
rails-paths:
	@mkdir -p $(RAILS_BUILD)/reports
	@rm -f $(RAILS_BUILD)/reports/new_paths.txt
	@status=0; for sdc in $(SDC_FUNC) $(SDC_SHIFT); do for corner in SS FF; do \
	  out=$(RAILS_BUILD)/reports/new_paths_$$(basename $$sdc .sdc)_$$corner.txt; \
	  DEF=$(RAILS_BUILD)/8_final.def SPEF=$(RAILS_BUILD)/signoff/parasitics/$$corner.spef SDC=$$sdc CORNER=$$corner \
	    CONES=$(RAILS_BUILD)/cones.tcl OUT=$$out openroad -no_init -no_splash -exit scripts/eco_paths.tcl > $$out.log 2>&1 \
	    && cat $$out >> $(RAILS_BUILD)/reports/new_paths.txt || { tail -3 $$out.log; status=1; }; \
	done; done; cat $(RAILS_BUILD)/reports/new_paths.txt; exit $$status

# the configuration's frozen.except against the list that the ECO stage wrote
rails-except-check: $(RAILS_BUILD)/1_eco.odb
	python3 scripts/frozen_except.py $(RAILS_SIGNOFF_CONFIG) $(RAILS_BUILD)/frozen_except.toml

# the project's own checks of the revision
rails-checks:
	@status=0; for target in rails-except-check rails-scan-sim rails-reset-sim-netlist rails-equivalence rails-bench rails-bench-base rails-mutants \
	  rails-crossing-table rails-paths rails-nets rails-sinks; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

include eco/rails/bench.mk
