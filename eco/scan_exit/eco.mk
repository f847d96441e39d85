# Scan exit revision: divider simulations on the patched RTL and on the revision's routed netlist

.PHONY: eco-source eco-divider-sim eco-divider-sim-netlist eco-divider-sim-base-netlist

ECO_DIR = $(ECO_BUILD)
ECO_SOURCE = $(ECO_SRC)
ECO_RTL ?= $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_MODELS = $(addprefix $(ECO_SOURCE)/,$(SIM_MODELS))
ECO_BENCH = $(ECO_SOURCE)/tb/rre_divider_tb.sv
ECO_PROBE = eco/scan_exit/rre_divider_netlist_probe.sv
NETLIST ?= $(ECO_DIR)/8_final.v
ECO_LINES = ^(PASS|FAIL|release|scan session)

eco-source: $(ECO_SRC)/patched

# Both starts for every seed: target, log folder, files
define eco_divider_runs
@mkdir -p $(2)
@failed=0; \
for seed in $(DIVIDER_SEEDS); do \
  $(call sim_run,$(1),rre_divider_tb,$$seed,$(2)/unknown-$$seed.log,$(3) $(SIM_ARGS) +seed=$$seed +start=unknown,$(ECO_LINES)); \
  $(call sim_run,$(1),rre_divider_tb,$$seed,$(2)/random-$$seed.log,\
    $(call SIM_RANDOM_START,$$seed,rre_divider_tb.dut) $(3) $(SIM_ARGS) +seed=$$seed +start=random,$(ECO_LINES)); \
done; \
exit $$failed
endef

# Netlist cells mapped onto the kit's models: log folder
define eco_netlist_cells
@test -f $(NETLIST) || { echo "$@: no netlist $(NETLIST)"; exit 1; }
@mkdir -p $(1)
@python3 scripts/sim_cells.py --netlist $(NETLIST) --models $(SIM_CELLS) --out $(1)/cells.v
endef

# ECO_RTL may name another RTL, such as the unpatched one, to see the patched bench fail there.
eco-divider-sim: $(ECO_SRC)/patched
	$(call eco_divider_runs,eco-divider-sim,$(ECO_DIR)/sim/rtl,\
	  $(call SIM_LIBRARY,$(SIM_CELLS)) $(ECO_MODELS) $(ECO_RTL) $(ECO_BENCH))

eco-divider-sim-netlist: $(ECO_SRC)/patched
	$(call eco_netlist_cells,$(ECO_DIR)/sim/netlist)
	$(call eco_divider_runs,eco-divider-sim-netlist,$(ECO_DIR)/sim/netlist,\
	  $(call SIM_LIBRARY,$(SIM_CELLS)) $(ECO_DIR)/sim/netlist/cells.v $(ECO_MODELS) $(NETLIST) $(ECO_PROBE) $(ECO_BENCH))

# The unpatched bench on the revision's netlist must fail, and only on the checks of the exit table.
# A run counts as that failure when the bench reaches its FAIL line, reports every one of its errors,
# and each is an edge of the table. A compile error, a crash or any other check failing does not count.
ECO_TABLE_ERROR = after release: .*: (first common edge|div_phase first reads 3 on edge|first clk_q edge with cmd_ready high is) [0-9]+, expected [0-9]+$$
eco-divider-sim-base-netlist:
	$(call eco_netlist_cells,$(ECO_DIR)/sim/base-netlist)
	@failed=0; \
	for seed in $(DIVIDER_SEEDS); do \
	  for start in unknown random; do \
	    log=$(ECO_DIR)/sim/base-netlist/$$start-$$seed.log; \
	    if [ $$start = random ]; then random="$(call SIM_RANDOM_START,$$seed,rre_divider_tb.dut)"; else random=; fi; \
	    $(call SIM_RUN,rre_divider_tb,$$seed) $$random $(call SIM_LIBRARY,$(SIM_CELLS)) $(ECO_DIR)/sim/base-netlist/cells.v \
	      $(SIM_MODELS) $(NETLIST) $(ECO_PROBE) tb/rre_divider_tb.sv $(SIM_ARGS) +seed=$$seed +start=$$start > $$log 2>&1; \
	    status=$$?; \
	    grep -E '$(ECO_LINES)' $$log; \
	    total=$$(sed -nE 's/^FAIL divider-sim, .*: ([0-9]+) errors, .*/\1/p' $$log); \
	    reported=$$(grep -cE 'ns, edge -?[0-9]+ after release: ' $$log); \
	    table=$$(grep -cE '$(ECO_TABLE_ERROR)' $$log); \
	    if grep -q '^PASS divider-sim' $$log; then \
	      verdict="did not fail: the unpatched bench passed"; failed=1; \
	    elif [ $$status -eq 0 ] || [ -z "$$total" ]; then \
	      verdict="did not fail on the table: no FAIL line from the bench (compile error or crash)"; failed=1; \
	    elif [ $$table -eq 0 ] || [ $$reported -ne $$total ] || [ $$table -ne $$total ]; then \
	      verdict="did not fail on the table alone: $$table of $$total errors are table edges, $$reported reported"; failed=1; \
	    else \
	      verdict="failed on the exit table as expected, $$table table errors"; \
	    fi; \
	    echo "eco-divider-sim-base-netlist $$start-$$seed $$verdict, log $$log"; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "eco-divider-sim-base-netlist passed: the unpatched bench fails on the exit table"; \
	else echo "eco-divider-sim-base-netlist failed: the unpatched bench did not fail on the exit table alone"; fi; \
	exit $$failed
