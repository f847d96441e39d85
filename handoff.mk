# Hand-off views of the final layout, and their read-back by other tools. From release 1.2 the views
# are those of the scan exit revision; HANDOFF_SOURCE=$(BUILD) writes the base's.
HANDOFF_SOURCE ?= $(ECO_BUILD)

HANDOFF = $(HANDOFF_SOURCE)/handoff
HANDOFF_WORK = $(HANDOFF_SOURCE)/handoff_work
HANDOFF_CORNERS = SS FF
HANDOFF_MODES = func shift
# revision B's own layouts are also timed in the stuck-at capture mode
ifneq ($(DERIVATIVE_PATCHES),)
ifeq ($(REVISION),)
HANDOFF_MODES += capture
endif
endif
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rre_$(mode)_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF)/rre.odb $(HANDOFF)/rre.def $(HANDOFF)/rre.gds $(HANDOFF)/rre.lef $(HANDOFF)/rre.v \
  $(HANDOFF)/rre_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rre_$(corner).spef) $(HANDOFF_LIBS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rre_$(mode).sdc)
HANDOFF_CHECK = $(HANDOFF_WORK)/check

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS)

# one layout session: log name, script, variables; a refused message fails it like a stage
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@env $(3) $(LAYOUT) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $@; exit 1; }
	@! grep -E '$(LAYOUT_REFUSED)' $(HANDOFF_WORK)/$(1).log || { rm -f $@; exit 1; }
	@echo "handoff: $@"
endef

# routed database, its DEF and the GDS, linked where the file system allows
define handoff_link
	@mkdir -p $(@D)
	@ln -f $(1) $@ 2>/dev/null || cp $(1) $@
	@echo "handoff: $@"
endef

$(HANDOFF)/rre.odb: $(HANDOFF_SOURCE)/8_final.odb
	$(call handoff_link,$<)

$(HANDOFF)/rre.def: $(HANDOFF_SOURCE)/8_final.odb
	$(call handoff_link,$(HANDOFF_SOURCE)/8_final.def)

$(HANDOFF)/rre.gds: $(HANDOFF_SOURCE)/8_final.gds
	$(call handoff_link,$<)

# abstract and both netlists come from one session
$(HANDOFF)/rre.lef $(HANDOFF)/rre.v $(HANDOFF)/rre_physical.v &: $(HANDOFF_SOURCE)/8_final.odb flow/handoff_abstract.tcl flow/settings.tcl flow/load.tcl
	$(call handoff_session,abstract,flow/handoff_abstract.tcl,IN=$(HANDOFF_SOURCE)/8_final OUT=$(HANDOFF))

# One extraction for each corner, from the platform's rules.
$(HANDOFF)/rre_%.spef: $(HANDOFF_SOURCE)/8_final.odb flow/handoff_parasitics.tcl flow/settings.tcl flow/load.tcl
	$(call handoff_session,spef_$*,flow/handoff_parasitics.tcl,IN=$(HANDOFF_SOURCE)/8_final SPEF=$@)

# each mode's constraints as the timer reads them on the routed layout
$(HANDOFF)/rre_%.sdc: constraints/rre_%.sdc $(HANDOFF_SOURCE)/8_final.odb flow/handoff_sdc.tcl flow/settings.tcl flow/load.tcl
	$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,IN=$(HANDOFF_SOURCE)/8_final SDC=$< OUT=$@)

# The model's constraints leave out the port drivers, which the top sets for itself.
$(HANDOFF_WORK)/rre_%_model.sdc: constraints/rre_%.sdc
	@mkdir -p $(@D)
	@grep -q '^ *set_driving_cell' $< || { echo "no set_driving_cell in $<"; exit 1; }
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { rm -f $@; exit 1; }

# Liberty model of one mode at one corner, in a session of its own
define handoff_model
$(HANDOFF)/rre_$(1)_$(2).lib: $(HANDOFF_SOURCE)/8_final.odb $(HANDOFF)/rre_$(2).spef $(HANDOFF_WORK)/rre_$(1)_model.sdc flow/handoff_model.tcl flow/settings.tcl
	$$(call handoff_session,model_$(1)_$(2),flow/handoff_model.tcl,IN=$(HANDOFF_SOURCE)/8_final CORNER=$(2) MODE=$(1) \
	  SPEF=$(HANDOFF)/rre_$(2).spef SDC=$(HANDOFF_WORK)/rre_$(1)_model.sdc LIB=$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Read-back, each view in a tool other than its writer: the LEF and GDS in KLayout, both
# netlists in OpenROAD against the routed DEF, the timing netlist with each corner's SPEF and each
# mode's SDC in the timer beside the final stage's slack, and each Liberty model against the
# routed port figures. Each part leaves a log and a verdict, and the target fails once all have
# run if one failed.
HANDOFF_PARTS = layout netlist $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),slack_$(mode)_$(corner) model_$(mode)_$(corner)))
HANDOFF_TIMER = env PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(HANDOFF)/rre.v

# part: name, command; a timer's warning fails it too
define handoff_part
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $@
	@if ( $(2) ) > $(HANDOFF_CHECK)/$(1).log 2>&1 && ! grep -E '^(Warning|Error)' $(HANDOFF_CHECK)/$(1).log; \
	  then echo pass > $@; else echo FAIL > $@; fi
	@grep -E '^(FAIL|[a-z]+:) ' $(HANDOFF_CHECK)/$(1).log || true
	@echo "$(1): $$(cat $@)"
endef

$(HANDOFF_CHECK)/layout.verdict: FORCE $(HANDOFF)/rre.lef $(HANDOFF)/rre.gds $(HANDOFF)/rre.def scripts/handoff_layout.py
	$(call handoff_part,layout,klayout -zz -r scripts/handoff_layout.py -rd lef=$(HANDOFF)/rre.lef -rd gds=$(HANDOFF)/rre.gds \
	  -rd design=$(HANDOFF)/rre.def -rd edges=doc/integration.rst -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt)

# the netlist with physical-only cells against the DEF, then the timing netlist against it
HANDOFF_NETLIST = env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(HANDOFF)/rre.def COUNTS=$(HANDOFF_CHECK)/netlist_counts.txt
$(HANDOFF_CHECK)/netlist.verdict: FORCE $(HANDOFF)/rre.v $(HANDOFF)/rre_physical.v $(HANDOFF)/rre.def scripts/handoff_netlist.tcl
	$(call handoff_part,netlist,$(HANDOFF_NETLIST) KIND=physical NETLIST=$(HANDOFF)/rre_physical.v \
	  openroad -no_init -no_splash -exit scripts/handoff_netlist.tcl && $(HANDOFF_NETLIST) KIND=timing \
	  NETLIST=$(HANDOFF)/rre.v openroad -no_init -no_splash -exit scripts/handoff_netlist.tcl)

define handoff_timing_parts
$(HANDOFF_CHECK)/slack_$(1)_$(2).verdict: FORCE $(HANDOFF)/rre.v $(HANDOFF)/rre_$(2).spef $(HANDOFF)/rre_$(1).sdc scripts/handoff_timing.tcl
	$$(call handoff_part,slack_$(1)_$(2),$(HANDOFF_TIMER) CHECK=constraints CORNER=$(2) MODE=$(1) SPEF=$(HANDOFF)/rre_$(2).spef \
	  SDC=$(HANDOFF)/rre_$(1).sdc FINAL_LOG=$(HANDOFF_SOURCE)/8_final.log OUT=$(HANDOFF_CHECK)/slack_$(1)_$(2).csv \
	  sta -no_init -exit scripts/handoff_timing.tcl)

$(HANDOFF_CHECK)/ports_$(1)_$(2).csv: FORCE $(HANDOFF)/rre.v $(HANDOFF)/rre_$(2).spef $(HANDOFF_WORK)/rre_$(1)_model.sdc scripts/handoff_timing.tcl
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $$@
	-@$(HANDOFF_TIMER) CHECK=ports CORNER=$(2) MODE=$(1) SPEF=$(HANDOFF)/rre_$(2).spef SDC=$(HANDOFF_WORK)/rre_$(1)_model.sdc \
	  OUT=$$@ sta -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF_CHECK)/ports_$(1)_$(2).log 2>&1 || rm -f $$@

$(HANDOFF_CHECK)/model_$(1)_$(2).verdict: $(HANDOFF_CHECK)/ports_$(1)_$(2).csv $(HANDOFF)/rre_$(1)_$(2).lib scripts/handoff_model.tcl
	$$(call handoff_part,model_$(1)_$(2),env LIB=$(HANDOFF)/rre_$(1)_$(2).lib SDC=$(HANDOFF)/rre_$(1).sdc \
	  PORTS=$(HANDOFF_CHECK)/ports_$(1)_$(2).csv OUT=$(HANDOFF_CHECK)/model_$(1)_$(2).csv WORK=$(HANDOFF_CHECK) \
	  sta -no_init -exit scripts/handoff_model.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_parts,$(mode),$(corner)))))

handoff-check: $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_CHECK)/$(part).verdict)
	@failed=""; for part in $(HANDOFF_PARTS); do \
	  grep -qx pass $(HANDOFF_CHECK)/$$part.verdict || failed="$$failed $$part"; done; \
	  if [ -n "$$failed" ]; then echo "handoff-check: FAIL in$$failed, logs in $(HANDOFF_CHECK)"; exit 1; fi; \
	  echo "handoff-check: PASS, $(words $(HANDOFF_PARTS)) parts, logs in $(HANDOFF_CHECK)"

# Revision B commits its abstract and Liberty models in views/rre-NAME, each under a header of its
# generator in place of the writer's line, and sign-off compares them ([[rebuilt]]) with the ones that
# make views writes from the layout just built. A revision on top would hand off its own layout, so
# it gets none.
ifneq ($(DERIVATIVE_PATCHES),)
ifeq ($(REVISION),)
HANDOFF_VIEWS_DIR = views/rre-$(DERIVATIVE)
endif
endif
VIEWS_BUILT = $(BUILD)/views
VIEWS_NAMES = rre.lef $(notdir $(HANDOFF_LIBS)) $(if $(HANDOFF_VIEWS_DIR),rre_patterns.txt.gz)
VIEWS_TOOL_NAMES = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL)

.PHONY: views views-update

ifneq ($(HANDOFF_VIEWS_DIR),)
views: $(addprefix $(VIEWS_BUILT)/,$(VIEWS_NAMES))

$(VIEWS_BUILT)/%: $(HANDOFF)/% scripts/handoff_views.py
	@python3 scripts/handoff_views.py --config $(SIGNOFF_CONFIG) --tools "$(VIEWS_TOOL_NAMES)" --out $(@D) $<

# the stuck-at patterns go into the views as the generator wrote them
$(VIEWS_BUILT)/rre_patterns.txt.gz: $(ATPG_PATTERNS)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "views: $@"

views-update: views
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	@cp $(addprefix $(VIEWS_BUILT)/,$(VIEWS_NAMES)) $(HANDOFF_VIEWS_DIR)/
	@echo "views-update: $(words $(VIEWS_NAMES)) views of $(VIEWS_BUILT) in $(HANDOFF_VIEWS_DIR)"
else
views views-update:
	@echo "$@: only revision B's derivatives commit their views (DERIVATIVE=m128b or m128b-1g25)"; exit 1
endif
