# rre: synthesis and layout

include tools/tools.mk

# Speed grade: flow/grades.tcl holds what differs between grades. Each grade builds in a folder and
# is judged by a sign-off configuration of its own; 1g125 is release 1.0. A derivative's grade is
# the one that it names.
DERIVATIVE ?=
# A revision (DERIVATIVE=m128-rails, say) is a functional ECO on the routed layout of a derivative: the
# derivative is built as usual, and the revision in a folder and with a configuration of its own.
REVISION_OF := $(if $(DERIVATIVE),$(shell tclsh flow/derivatives.tcl revision $(DERIVATIVE)))
ifneq ($(REVISION_OF),)
REVISION := $(DERIVATIVE)
REVISION_ECO := $(word 2,$(REVISION_OF))
override DERIVATIVE := $(word 1,$(REVISION_OF))
endif
# The rail count revisions of release 1.7 are functional ECOs on the layouts of m128 and m128-1g25 that the
# reset mend of release 1.10 replaced. Their ECO does not apply to the new layouts, so they are withdrawn
# (README); eco/rails stays in the tree for revision B's patches, bench and mutants, and the ECO runs at
# commit ae24116.
ifneq ($(filter m128-rails m128-1g25-rails,$(REVISION)),)
$(error $(REVISION) is withdrawn since release 1.10; its ECO runs at commit ae24116 (README))
endif
ifeq ($(origin GRADE),undefined)
GRADE := $(if $(DERIVATIVE),$(shell tclsh flow/derivatives.tcl grade $(DERIVATIVE)),1g125)
endif
CLK_EQ_PERIOD := $(shell tclsh flow/grades.tcl period $(GRADE))
ifeq ($(CLK_EQ_PERIOD),)
$(error unknown grade '$(GRADE)')
endif
# Derivative: release 1.2's function (the scan exit revision's patched RTL) laid out in full on
# another outline, in a folder and with a sign-off configuration of its own. flow/derivatives.tcl
# holds its settings; it names its grade, which GRADE must give where it is set.
ifneq ($(DERIVATIVE),)
DERIVATIVE_GRADE := $(shell tclsh flow/derivatives.tcl grade $(DERIVATIVE))
ifneq ($(DERIVATIVE_GRADE),$(GRADE))
$(error derivative '$(DERIVATIVE)' is of grade '$(DERIVATIVE_GRADE)', not '$(GRADE)')
endif
BUILD ?= build/rre-$(DERIVATIVE)
SIGNOFF_CONFIG ?= signoff/rre-$(DERIVATIVE).toml
# its power gates (the top's POWER_GATES, doc/plan.rst, Power) come in by a define, in synthesis,
# in the design description that sign-off reads and in the project simulations
POWER_GATES := $(shell tclsh flow/derivatives.tcl power $(DERIVATIVE))
# a memory derivative also names its RTL's other defines, the RTL files that they add and leave
# out, the simulation models of its macros, and its macros
RTL_DEFINES = RRE_POWER_GATES=$(POWER_GATES) $(shell tclsh flow/derivatives.tcl defines $(DERIVATIVE))
DERIVATIVE_RTL := $(shell tclsh flow/derivatives.tcl rtl $(DERIVATIVE))
DERIVATIVE_RTL_OUT := $(shell tclsh flow/derivatives.tcl rtl_out $(DERIVATIVE))
DERIVATIVE_MODELS := $(shell tclsh flow/derivatives.tcl models $(DERIVATIVE))
DERIVATIVE_MACROS := $(shell tclsh flow/derivatives.tcl macros $(DERIVATIVE))
DERIVATIVE_PATCHES := $(shell tclsh flow/derivatives.tcl patches $(DERIVATIVE))
DERIVATIVE_BENCH := $(shell tclsh flow/derivatives.tcl bench $(DERIVATIVE))
else ifeq ($(GRADE),1g125)
BUILD ?= build/rre
SIGNOFF_CONFIG ?= signoff/rre.toml
else
BUILD ?= build/rre-$(GRADE)
SIGNOFF_CONFIG ?= signoff/rre-$(GRADE).toml
endif
RTL_DEFINES ?=
export GRADE CLK_EQ_PERIOD DERIVATIVE
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(filter-out %_model.sv,$(wildcard rtl/*.sv))
endif
# a derivative synthesizes the patched copy that derivative.mk makes in its folder
BASE_RTL_FILES := $(filter-out $(DERIVATIVE_RTL_OUT),$(RTL_FILES)) $(DERIVATIVE_RTL)
ifneq ($(DERIVATIVE),)
RTL_FILES := $(addprefix $(BUILD)/src/,$(BASE_RTL_FILES))
endif
SDC_FUNC = constraints/rre_func.sdc
SDC_SHIFT = constraints/rre_shift.sdc
MACROS = $(or $(DERIVATIVE_MACROS),fakeram7_256x256 fakeram7_64x256 fakeram_256x64)
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_DIR = $(abspath $(BUILD))/synth
GRADE_ENTRY = $(BUILD)/grade.txt
FLOW_COMMON = flow/settings.tcl flow/load.tcl $(GRADE_ENTRY)

.PHONY: synth floorplan scan global_place place clock_tree global_route route eco final gds picture clock_report reset-reach reset-reach-final \
  check early equivalence clean FORCE check-tools ci signoff
synth: $(SYNTH_DIR)/rre.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
global_place: $(BUILD)/3_global_place.odb
place: $(BUILD)/4_place.odb
clock_tree: $(BUILD)/5_clock_tree.odb
global_route: $(BUILD)/6_global_route.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds
picture: $(BUILD)/8_final.png $(BUILD)/8_final_domains.png
clock_report: $(BUILD)/clock_report/report.txt

# A stage runs again only when the content of one of its inputs changes: each has a list of
# input hashes that is rewritten only when it differs.
define inputs
$(BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $(BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# the grade's own entry of flow/grades.tcl and a derivative's of flow/derivatives.tcl, rewritten
# only when it differs
$(GRADE_ENTRY): FORCE
	@mkdir -p $(BUILD)
	@tclsh flow/grades.tcl show $(GRADE) > $@.new
	@$(if $(DERIVATIVE),tclsh flow/derivatives.tcl show $(DERIVATIVE) >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis reads the grade and the RTL's defines alone, so a derivative's netlist follows only these.
ifneq ($(DERIVATIVE),)
SYNTH_ENTRY = $(BUILD)/grade_synth.txt
$(SYNTH_ENTRY): FORCE
	@mkdir -p $(BUILD)
	@tclsh flow/grades.tcl show $(GRADE) > $@.new
	@echo "defines $(RTL_DEFINES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
else
SYNTH_ENTRY = $(GRADE_ENTRY)
endif

$(eval $(call inputs,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(SYNTH_ENTRY)))
$(eval $(call inputs,1_floorplan,$(SYNTH_DIR)/rre.v $(SDC_FUNC) flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call inputs,2_scan,$(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call inputs,3_global_place,$(BUILD)/2_scan.odb $(SDC_FUNC) flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON)))
$(eval $(call inputs,4_place,$(BUILD)/3_global_place.odb $(SDC_FUNC) flow/detail_place.tcl flow/report.tcl $(FLOW_COMMON)))
TREE_COMMON = $(SDC_FUNC) $(SDC_SHIFT) flow/tree_constraints.tcl flow/checks.tcl flow/report.tcl flow/report_stage.tcl \
  flow/sram_hold.tcl $(FLOW_COMMON)
$(eval $(call inputs,5_clock_tree,$(BUILD)/4_place.odb flow/clock_tree.tcl flow/clock_procs.tcl $(TREE_COMMON)))
$(eval $(call inputs,6_global_route,$(BUILD)/5_clock_tree.odb flow/global_route.tcl $(TREE_COMMON)))
$(eval $(call inputs,7_route,$(BUILD)/6_global_route.odb flow/detail_route.tcl $(TREE_COMMON)))
$(eval $(call inputs,7_eco,$(BUILD)/7_route.odb flow/eco.tcl $(TREE_COMMON)))
$(eval $(call inputs,8_final,$(BUILD)/7_eco.odb flow/final.tcl $(TREE_COMMON)))

$(SYNTH_DIR)/rre.v: $(BUILD)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/log.txt"
	@start=$$(date +%s); $(SYNTHESIZE) > $(SYNTH_DIR)/log.txt 2>&1 || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }; \
	  echo "synthesis: done in $$(( $$(date +%s) - start )) s"
	@! grep -E '$(SYNTH_REFUSED)' $(SYNTH_DIR)/log.txt || { rm $@; exit 1; }

# stage NAME, script, input database or netlist. The database is dated when its stage ends, since a
# stage that passes its input on unchanged (the ECO with nothing to repair) copies it with its old date.
define stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	@echo "$(1): $(BUILD)/$(1).log"
	@start=$$$$(date +%s); env $(3) OUT=$(BUILD)/$(1) SDC=$(SDC_FUNC) $(LAYOUT) $(2) > $(BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1).log; exit 1; }; echo "$(1): done in $$$$(( $$$$(date +%s) - start )) s"
	@! grep -E '$(LAYOUT_REFUSED)' $(BUILD)/$(1).log || { rm $$@; exit 1; }
	@touch $$@
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,NETLIST=$(SYNTH_DIR)/rre.v))
$(eval $(call stage,2_scan,flow/scan_swap.tcl,IN=$(BUILD)/1_floorplan))
$(eval $(call stage,3_global_place,flow/global_place.tcl,IN=$(BUILD)/2_scan))
$(eval $(call stage,4_place,flow/detail_place.tcl,IN=$(BUILD)/3_global_place))
$(eval $(call stage,5_clock_tree,flow/clock_tree.tcl,IN=$(BUILD)/4_place SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call stage,6_global_route,flow/global_route.tcl,IN=$(BUILD)/5_clock_tree SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call stage,7_route,flow/detail_route.tcl,IN=$(BUILD)/6_global_route SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call stage,7_eco,flow/eco.tcl,IN=$(BUILD)/7_route SDC_SHIFT=$(SDC_SHIFT)))
$(eval $(call stage,8_final,flow/final.tcl,IN=$(BUILD)/7_eco SDC_SHIFT=$(SDC_SHIFT)))

# GDS: the final DEF streamed with the kit's cell layouts; the SRAMs have none and stay abstract
$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd design=$(BUILD)/8_final.def \
	  -rd macros="$(MACROS)" -rd out=$@ > $(BUILD)/8_final.gds.log 2>&1 || { tail -20 $(BUILD)/8_final.gds.log; rm -f $@; exit 1; }

# layout picture
$(BUILD)/8_final.png: $(BUILD)/8_final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/8_final.def PNG=$@ openroad -no_init -no_splash -exit scripts/layout_picture.tcl \
	  > $(BUILD)/8_final.png.log 2>&1 || { tail -20 $(BUILD)/8_final.png.log; exit 1; }

# floorplan picture of a stage: cells by clock domain, macros, pins and the clock root, no wires
$(BUILD)/%_domains.png: $(BUILD)/%.odb scripts/domain_map.tcl scripts/floorplan_picture.py
	DEF=$(BUILD)/$*.def OUT=$(BUILD)/$*_domains.txt openroad -no_init -no_splash -exit scripts/domain_map.tcl \
	  > $(BUILD)/$*_domains.log 2>&1 || { tail -20 $(BUILD)/$*_domains.log; exit 1; }
	$${PYTHON_EXE:-python3} scripts/floorplan_picture.py $(BUILD)/$*_domains.txt $@ 1000 >> $(BUILD)/$*_domains.log 2>&1 \
	  || { tail -20 $(BUILD)/$*_domains.log; rm -f $@; exit 1; }

# insertion delay and skew of the tree and the routed layout, at SS and FF, with the crossing aim of
# the tree stage from the settings
TREE_CROSSING_MAX = $(shell GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) tclsh flow/settings_value.tcl tree_crossing_skew_max)
$(BUILD)/clock_report/report.txt: $(BUILD)/5_clock_tree.odb $(BUILD)/8_final.odb scripts/clock_report.py scripts/clock_report.tcl \
  $(GRADE_ENTRY)
	@mkdir -p $(@D)
	@python3 scripts/clock_report.py --tree $(BUILD)/5_clock_tree.def --routed $(BUILD)/8_final.def --out $(@D) \
	  --tree-crossing-max $(TREE_CROSSING_MAX) > $@.new 2>&1; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# floorplan and scan targets held against the placed design
check: $(BUILD)/4_place.odb
	FLOORPLAN_DEF=$(BUILD)/1_floorplan.def PLACED_DEF=$(BUILD)/4_place.def SDC=$(SDC_FUNC) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# sign-off's early checks on the placed layout
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def

# the synthesized and the placed netlist against the RTL
equivalence: $(SYNTH_DIR)/rre.v $(BUILD)/4_place.odb
	$(EQUIVALENCE)

# paths by which an asynchronous fall of rst_n reaches an SRAM input, a clock gate enable, a clock pin or a
# register that makes a clock (scripts/reset_reach.py), on the synthesized and on the final netlist
reset-reach: $(SYNTH_DIR)/rre.v
	python3 scripts/reset_reach.py $(SYNTH_DIR)/rre.v $(BUILD)/reset_reach_synth.txt

reset-reach-final:
	@test -f $(BUILD)/8_final.v || { echo "$@: no netlist $(BUILD)/8_final.v"; exit 1; }
	python3 scripts/reset_reach.py $(BUILD)/8_final.v $(BUILD)/reset_reach_final.txt

clean:
	rm -rf $(BUILD)

include sim.mk
include reports.mk
ifeq ($(DERIVATIVE),)
include eco.mk
else
include derivative.mk
endif
ifneq ($(REVISION),)
include eco/$(REVISION_ECO)/eco.mk
endif
include atpg.mk
include handoff.mk

# every EDA tool that the checks call must be on the path
check-tools:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# the test command of CI
ci:
	scripts/ci.sh

# every stage from RTL to GDS, then the sign-off command and the project's own checks, for the
# base and then for its scan exit revision. Sign-off writes the parasitics that the crossing table reads.
# A derivative has no revision on top. Its divider simulations are the revision's, on its own netlist,
# and its reset simulation runs on its netlist too: on the patched RTL a synchronizer whose clear starts
# low sees no falling edge of it and keeps its start contents, which the kit's cells do not.
# A derivative with power gates also runs the mutants of their enables and of their test enables.
# Revision B also simulates its stuck-at patterns on the routed netlist, with faults switched in. Every
# configuration runs the runout write simulation across a fall of rst_n on its RTL, and the reset reach check
# on its synthesized and its final netlist.
SIGNOFF_JOBS ?= 8
ifeq ($(DERIVATIVE),)
SIGNOFF_CHECKS = reset-sim divider-sim reset-write-sim reset-reach reset-reach-final handoff-sim crossing-table vt-share utilization
SIGNOFF_THEN = eco-signoff $(ECO_CHECKS)
else
SIGNOFF_CHECKS = reset-sim-netlist reset-write-sim reset-reach reset-reach-final $(ECO_CHECKS) $(REVISION_BENCH_CHECKS) handoff-sim crossing-table vt-share utilization \
  $(if $(filter-out 0,$(POWER_GATES)),gate-mutants gate-test-mutants) $(if $(HANDOFF_VIEWS_DIR),pattern-sim pattern-faults)
SIGNOFF_THEN = $(REVISION_SIGNOFF)
endif

signoff: gds picture clock_report check scan-sim $(if $(DERIVATIVE),$(BUILD)/design.json) $(if $(HANDOFF_VIEWS_DIR),views)
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	  $(foreach target,$(SIGNOFF_THEN),$(MAKE) $(target) || status=1;) \
	  exit $${status:-0}
