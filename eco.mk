# Scan exit revision: a metal-only ECO on the grade's routed base. The RTL change is a patch that
# is applied to a copy, the layout change a script on a copy of the base's final database, and the
# revision has a sign-off configuration of its own beside the base's.

ECO_NAME = scan-exit
ECO_PATCH_DIR = eco/scan_exit
ifeq ($(GRADE),1g125)
ECO_BUILD ?= build/rre-$(ECO_NAME)
ECO_SIGNOFF_CONFIG ?= signoff/rre-$(ECO_NAME).toml
else
ECO_BUILD ?= build/rre-$(GRADE)-$(ECO_NAME)
ECO_SIGNOFF_CONFIG ?= signoff/rre-$(GRADE)-$(ECO_NAME).toml
endif
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_ROUTE_LAYERS ?= M2-M4

.PHONY: eco-rtl eco-synth eco-layout eco-gds eco-picture eco-clock-report eco-signoff

eco-rtl: $(ECO_SRC)/patched
eco-synth: $(ECO_BUILD)/synth/rre.v
eco-layout: $(ECO_BUILD)/8_final.odb
eco-gds: $(ECO_BUILD)/8_final.gds

# a stage input list of the ECO's own folder, rewritten only when a hash differs
define eco_inputs
$(ECO_BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# one layout session of the ECO: name, script, variables
define eco_session
	@echo "eco $(1): $(ECO_BUILD)/$(1).log"
	@start=$$(date +%s); env $(3) $(LAYOUT) $(2) > $(ECO_BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1).log; exit 1; }; echo "eco $(1): done in $$(( $$(date +%s) - start )) s"
	@! grep -E '$(LAYOUT_REFUSED)' $(ECO_BUILD)/$(1).log || { rm -f $@; exit 1; }
	@touch $@
endef

# patched copy of the RTL and the bench
# A patch that needs fuzz, leaves a hunk out or looks applied already fails, since patch in batch
# mode would otherwise reverse it.
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/tb.patch
$(eval $(call eco_inputs,src,$(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv) $(ECO_PATCHES)))
$(ECO_SRC)/patched: $(ECO_BUILD)/src.inputs
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  log=$(ECO_BUILD)/$$(basename $$patch .patch)_patch.log; \
	  patch -d $(ECO_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cp $< $@
	@echo "eco: patched copy in $(ECO_SRC)"

# the revision's design description: the base's, with its RTL and bench from the patched copy
$(ECO_BUILD)/design.json: $(ECO_SRC)/patched design.json
	@python3 -c 'import json, sys; design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $@

# the revision's RTL, synthesized as the base's was: the netlist that sign-off compares the layout with
$(eval $(call eco_inputs,synth,$(ECO_SRC)/patched $(SDC_FUNC) tools/synth.tcl $(GRADE_ENTRY)))
$(ECO_BUILD)/synth.inputs: $(ECO_SRC)/patched
$(ECO_BUILD)/synth/rre.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO_BUILD)/synth/rre.v: SYNTH_DIR := $(abspath $(ECO_BUILD))/synth
$(ECO_BUILD)/synth/rre.v: $(ECO_BUILD)/synth.inputs
	@mkdir -p $(@D)
	@echo "eco synthesis: $(@D)/log.txt"
	@$(SYNTHESIZE) > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@! grep -E '$(SYNTH_REFUSED)' $(@D)/log.txt || { rm $@; exit 1; }

# netlist edit on the base's final database
$(eval $(call eco_inputs,1_edit,$(BUILD)/8_final.odb $(ECO_PATCH_DIR)/edit.tcl $(FLOW_COMMON)))
$(ECO_BUILD)/1_edit.odb: $(ECO_BUILD)/1_edit.inputs
	$(call eco_session,1_edit,$(ECO_PATCH_DIR)/edit.tcl,IN=$(BUILD)/8_final OUT=$(ECO_BUILD)/1_edit)

# the changed nets routed in metal, every other wire held
$(eval $(call eco_inputs,2_route,$(ECO_BUILD)/1_edit.odb flow/eco_route.tcl scripts/def_splice.py $(FLOW_COMMON)))
$(ECO_BUILD)/2_route.def: $(ECO_BUILD)/2_route.inputs
	$(call eco_session,2_route,flow/eco_route.tcl,PATCHED_DEF=$(ECO_BUILD)/1_edit.def NETS=$(ECO_BUILD)/1_edit.nets \
	  OUT=$(ECO_BUILD)/2_route ECO_LAYERS=$(ECO_ROUTE_LAYERS))

# final database, netlist and timing on the extracted wires
$(eval $(call eco_inputs,8_final,$(ECO_BUILD)/2_route.def flow/eco_final.tcl $(TREE_COMMON)))
$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/8_final.inputs
	$(call eco_session,8_final,flow/eco_final.tcl,IN=$(ECO_BUILD)/2_route OUT=$(ECO_BUILD)/8_final SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT))

$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd design=$(ECO_BUILD)/8_final.def \
	  -rd macros="$(MACROS)" -rd out=$@ > $(ECO_BUILD)/8_final.gds.log 2>&1 || { tail -20 $(ECO_BUILD)/8_final.gds.log; rm -f $@; exit 1; }

eco-picture: $(ECO_BUILD)/8_final.png
$(ECO_BUILD)/8_final.png: $(ECO_BUILD)/8_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_BUILD)/8_final.def PNG=$@ openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	  > $(ECO_BUILD)/8_final.png.log 2>&1 || { tail -20 $(ECO_BUILD)/8_final.png.log; exit 1; }

# insertion and skew of the base's tree and the ECO's routed layout, the new sinks included
eco-clock-report: $(ECO_BUILD)/clock_report/report.txt
$(ECO_BUILD)/clock_report/report.txt: $(BUILD)/5_clock_tree.odb $(ECO_BUILD)/8_final.odb scripts/clock_report.py scripts/clock_report.tcl
	@mkdir -p $(@D)
	@python3 scripts/clock_report.py --tree $(BUILD)/5_clock_tree.def --routed $(ECO_BUILD)/8_final.def --out $(@D) > $@.new 2>&1; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# the revision's sign-off, after the base's layout is built
eco-signoff: $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/synth/rre.v $(ECO_BUILD)/design.json eco-picture eco-clock-report
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

include $(ECO_PATCH_DIR)/eco.mk

ECO_CHECKS = eco-divider-sim eco-divider-sim-netlist eco-divider-sim-base-netlist
