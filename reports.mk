# Tables of a routed layout beside sign-off: crossing slack, SLVT share and utilization

BUILD ?= build/rre
REPORTS = $(BUILD)/reports
SPEF_DIR ?= $(BUILD)/signoff/parasitics
SDC_FUNC ?= constraints/rre_func.sdc
SDC_SHIFT ?= constraints/rre_shift.sdc
SCAN_EN_CORNERS ?= SS FF

.PHONY: crossing-table vt-share utilization scan-en-report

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
