# How each step of the flow calls its tool. The Makefile names only the variables below.

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
TOOLS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) poppy openroad klayout signoff verilator

# synthesis of $(RTL_FILES) against $(SDC_FUNC) into $(SYNTH_DIR)
SYNTHESIZE = env TOP=rre RTL_FILES="$(abspath $(RTL_FILES))" RTL_DEFINES="$(RTL_DEFINES)" SDC=$(SDC_FUNC) SYNTH_OUT=$(SYNTH_DIR) \
  MACROS="$(MACROS)" DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTH_TOOL) tools/synth.tcl
# one unit alone, without macros or defines: top, RTL files, SDC, output folder
SYNTHESIZE_UNIT = env TOP=$(1) RTL_FILES="$(abspath $(2))" RTL_DEFINES= SDC=$(3) SYNTH_OUT=$(abspath $(4)) MACROS= \
  DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) tools/synth.tcl

# one layout stage: a Tcl script of flow/ on OpenROAD's commands, with the options that only this
# tool takes passed by name (repair_design also buffers the nets of ports under case analysis)
LAYOUT_OPTIONS = REPAIR_DESIGN_OPTIONS=-case_ports
LAYOUT = env $(LAYOUT_OPTIONS) $(LAYOUT_TOOL) -exit

# equivalence of the synthesized and the placed netlist with the RTL, guided by the synthesis stages
EQUIVALENCE = env TOP=rre RTL_FILES="$(abspath $(RTL_FILES))" RTL_DEFINES="$(RTL_DEFINES)" tools/equivalence.sh $(BUILD)

SYNTH_EFFORT ?= medium

# Messages that fail a step although the tool goes on: a constraint that names nothing or that
# the tool cannot run.
SYNTH_REFUSED = SDC-00[0-9]\] [^ ]*\.sdc
LAYOUT_REFUSED = STA-0101|STA-0110|STA-0349|STA-035[13]|STA-036[136]|STA-0471|STA-0566
