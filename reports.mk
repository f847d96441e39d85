# Tables of a routed layout beside sign-off: crossing slack, SLVT share, utilization, path classes,
# SRAM clock leads and the read path's gates

BUILD ?= build/rre
REPORTS = $(BUILD)/reports
SPEF_DIR ?= $(BUILD)/signoff/parasitics
SDC_FUNC ?= constraints/rre_func.sdc
SDC_SHIFT ?= constraints/rre_shift.sdc
SCAN_EN_CORNERS ?= SS FF

.PHONY: crossing-table vt-share utilization scan-en-report path-classes sram-leads read-path-gates

# worst setup and hold slack of each ratio crossing at SS and FF; SPEF_DIR= extracts the wires instead
crossing-table:
	@mkdir -p $(REPORTS)
	DEF=$(BUILD)/8_final.def SPEF_DIR=$(SPEF_DIR) SDC=$(SDC_FUNC) OUT=$(REPORTS)/crossings.rst CSV=$(REPORTS)/crossings.csv \
	  openroad -no_init -no_splash -exit scripts/crossing_table.tcl

vt-share:
	@mkdir -p $(REPORTS)
	@python3 scripts/vt_share.py $(BUILD)/8_final.def > $(REPORTS)/vt_share.txt; \
	  status=$$?; cat $(REPORTS)/vt_share.txt; exit $$status

utilization:
	@mkdir -p $(REPORTS)
	@python3 scripts/utilization.py $(BUILD)/8_final.def > $(REPORTS)/utilization.txt; \
	  status=$$?; cat $(REPORTS)/utilization.txt; exit $$status

# Latest scan_en arrival at every scan flop and clock gate enable in shift, against the scan_clk
# period, one layout session for each corner. Both modes' constraints hold scan_en constant, so no
# other timing report sees these pins.
scan-en-report:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/scan_en.txt
	@status=0; for corner in $(SCAN_EN_CORNERS); do \
	  log=$(REPORTS)/scan_en_$$corner.log; \
	  env CORNER=$$corner DB=$(BUILD)/8_final.odb SPEF=$(SPEF_DIR)/$$corner.spef SDC=$(SDC_SHIFT) \
	    OUT=$(REPORTS)/scan_en_$$corner.txt CSV=$(REPORTS)/scan_en_$$corner.csv \
	    $(LAYOUT) scripts/scan_en_report.tcl > $$log 2>&1 && ! grep -E '$(LAYOUT_REFUSED)' $$log \
	    && cat $(REPORTS)/scan_en_$$corner.txt >> $(REPORTS)/scan_en.txt && tail -1 $$log \
	    || { tail -5 $$log; echo "scan-en-report: $$corner failed, see $$log"; status=1; }; \
	done; [ $$status -eq 0 ] || rm -f $(REPORTS)/scan_en.txt; exit $$status

# The tables below read the layout in REPORT_BUILD: the build folder, or a revision's own
# (DERIVATIVE=m128-rails, say), with sign-off's parasitics unless others are named.
REPORT_BUILD ?= $(if $(REVISION),$(RAILS_BUILD),$(BUILD))
PARASITICS_SS ?= $(REPORT_BUILD)/signoff/parasitics/SS.spef
PARASITICS_FF ?= $(REPORT_BUILD)/signoff/parasitics/FF.spef
REPORT_JOBS ?= 2

# Worst setup at SS and hold at FF by path class, in both modes, on sign-off's parasitics, one
# corner a session, with the layout's hold buffers
path-classes:
	@mkdir -p $(REPORT_BUILD)/reports
	python3 scripts/path_classes.py --def $(REPORT_BUILD)/8_final.def --spef-ss $(PARASITICS_SS) --spef-ff $(PARASITICS_FF) \
	  --sdc-func $(SDC_FUNC) --sdc-shift $(SDC_SHIFT) $(if $(filter capture,$(HANDOFF_MODES)),--sdc-capture constraints/rre_capture.sdc) --reports $(REPORT_BUILD)/reports --jobs $(REPORT_JOBS) \
	  --threads $(THREADS) --out $(REPORT_BUILD)/reports/path_classes.rst --csv $(REPORT_BUILD)/reports/path_classes.csv

# Each SRAM clock pin's lead over its own clock's registers and over the registers beside it, from
# the clock report's sinks at the tree and routed, and the worst hold into its inputs at FF
SRAM_LEAD = $(shell GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) tclsh flow/settings_value.tcl sram_lead)
SRAM_TOLERANCE = $(shell GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) tclsh flow/settings_value.tcl sram_tolerance)
sram-leads:
	@mkdir -p $(REPORT_BUILD)/reports
	python3 scripts/sram_leads.py --clock-report $(REPORT_BUILD)/clock_report --netlist $(REPORT_BUILD)/8_final.v \
	  --lead $(SRAM_LEAD) --tolerance $(SRAM_TOLERANCE) --def $(REPORT_BUILD)/8_final.def \
	  --spef-ff $(PARASITICS_FF) --sdc-func $(SDC_FUNC) --sdc-shift $(SDC_SHIFT) \
	  --reports $(REPORT_BUILD)/reports --threads $(THREADS) --out $(REPORT_BUILD)/reports/sram_leads.rst \
	  --csv $(REPORT_BUILD)/reports/sram_leads.csv

# Gates in front of the read data registers, in the synthesized and the routed netlist, or in those
# that READ_PATH_NETLISTS names (LABEL=PATH each)
READ_PATH_NETLISTS ?= synthesis=$(REPORT_BUILD)/synth/rre.v layout=$(REPORT_BUILD)/8_final.v
READ_PATH_LIBERTY = $(foreach flavor,LVT RVT SLVT,"$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib.gz")
read-path-gates:
	@mkdir -p $(REPORT_BUILD)/reports
	python3 scripts/read_path_gates.py $(addprefix --netlist ,$(READ_PATH_NETLISTS)) --liberty $(READ_PATH_LIBERTY) \
	  --out $(REPORT_BUILD)/reports/read_path_gates.rst --csv $(REPORT_BUILD)/reports/read_path_gates.csv

# The integration notes' tables of the hand-off layout (the scan exit revision's on the bases, the build folder's on a
# derivative) after its make signoff, into doc/tables/: make integration-tables RUN=<run> RUN_COMMIT=<commit>
HANDOFF_LAYOUT = $(if $(DERIVATIVE),$(BUILD),$(ECO_BUILD))
.PHONY: integration-tables
integration-tables:
	@test -n "$(RUN)" && test -n "$(RUN_COMMIT)" || { echo "integration-tables: give RUN and RUN_COMMIT"; exit 1; }
	$(MAKE) --no-print-directory crossing-table scan-en-report BUILD=$(HANDOFF_LAYOUT)
	@mkdir -p doc/tables
	python3 scripts/integration_tables.py --build $(HANDOFF_LAYOUT) --floorplan-log $(BUILD)/1_floorplan.log \
	  --chains $(BUILD)/3_global_place.chains --config $(notdir $(HANDOFF_LAYOUT)) --run $(RUN) --commit $(RUN_COMMIT) \
	  --out doc/tables/$(notdir $(HANDOFF_LAYOUT)).rst
