# Tables of a routed layout beside sign-off: crossing slack, SLVT share and utilization

BUILD ?= build/rre
REPORTS = $(BUILD)/reports
SPEF_DIR ?= $(BUILD)/signoff/parasitics
SDC_FUNC ?= constraints/rre_func.sdc

.PHONY: crossing-table vt-share utilization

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
