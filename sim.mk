# Project simulations beside the main testbench: reset, divider alignment and scan shift

include tools/sim_tools.mk

.PHONY: reset-sim reset-sim-netlist reset-write-sim divider-sim scan-sim handoff-sim grid-blend-sim

SIM_DIR = $(BUILD)/sim
SIM_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(SIM_CELL_DIR)/empty.v
SIM_MODELS = $(wildcard tb/models/*.sv) $(DERIVATIVE_MODELS)
# the bench of the project's own runs; a derivative with the rail count patches takes its patched copy
SIM_BENCH ?= tb/rre_tb_pkg.sv tb/rre_tb.sv
SIM_RTL = $(call SIM_LIBRARY,$(SIM_CELLS)) $(SIM_MODELS) $(RTL_FILES)
RESET_SEEDS ?= 1 2 3
DIVIDER_SEEDS ?= 1 2
SIM_ARGS ?=

# run: name, top, seed, log, files and plusargs, lines to print. Without a PASS line and a clean exit it fails.
define sim_run
start=$$(date +%s%3N); \
if $(call SIM_RUN,$(2),$(3)) $(5) > $(4) 2>&1 && grep -q '^PASS ' $(4); then verdict=passed; else verdict=failed; failed=1; fi; \
grep -E '$(6)' $(4); \
echo "$(1) $$verdict in $$(( $$(date +%s%3N) - start )) ms, log $(4)"
endef

# Four-state reset from an unknown start and from random register contents, a few seeds each
reset-sim:
	@mkdir -p $(SIM_DIR)/reset
	@failed=0; \
	for seed in $(RESET_SEEDS); do \
	  $(call sim_run,reset-sim,rre_reset_tb,$$seed,$(SIM_DIR)/reset/unknown-$$seed.log,\
	    $(SIM_RTL) tb/rre_reset_tb.sv $(SIM_ARGS) +seed=$$seed +start=unknown,^(PASS|FAIL) ); \
	  $(call sim_run,reset-sim,rre_reset_tb,$$seed,$(SIM_DIR)/reset/random-$$seed.log,\
	    $(call SIM_RANDOM_START,$$seed,rre_reset_tb.dut) $(SIM_RTL) tb/rre_reset_tb.sv $(SIM_ARGS) +seed=$$seed +start=random,^(PASS|FAIL) ); \
	done; \
	exit $$failed

# The reset bench on a routed netlist, with the kit's cell models and sim/rre.sv as its top. It has a
# netlist name of its own, since a NETLIST ?= here would come before eco.mk's and replace its default.
RESET_NETLIST ?= $(BUILD)/8_final.v
RESET_NETLIST_DIR = $(SIM_DIR)/reset-netlist
RESET_NETLIST_FILES = $(call SIM_LIBRARY,$(SIM_CELLS)) $(RESET_NETLIST_DIR)/cells.v $(SIM_MODELS) \
  $(RESET_NETLIST_DIR)/rre_netlist.v sim/rre.sv sim/rre_packet_probe.sv

reset-sim-netlist:
	@test -f $(RESET_NETLIST) || { echo "$@: no netlist $(RESET_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_NETLIST_DIR)
	@python3 scripts/sim_cells.py --netlist $(RESET_NETLIST) --models $(SIM_CELLS) --out $(RESET_NETLIST_DIR)/cells.v
	@python3 sim/netlist_top.py --netlist $(RESET_NETLIST) --out $(RESET_NETLIST_DIR)/rre_netlist.v
	@failed=0; \
	for seed in $(RESET_SEEDS); do \
	  $(call sim_run,reset-sim-netlist,rre_reset_tb,$$seed,$(RESET_NETLIST_DIR)/unknown-$$seed.log,\
	    $(RESET_NETLIST_FILES) tb/rre_reset_tb.sv $(SIM_ARGS) +seed=$$seed +start=unknown,^(PASS|FAIL) ); \
	  $(call sim_run,reset-sim-netlist,rre_reset_tb,$$seed,$(RESET_NETLIST_DIR)/random-$$seed.log,\
	    $(call SIM_RANDOM_START,$$seed,rre_reset_tb.dut) $(RESET_NETLIST_FILES) tb/rre_reset_tb.sv $(SIM_ARGS) \
	    +seed=$$seed +start=random,^(PASS|FAIL) ); \
	done; \
	exit $$failed

# Runout writes across an asynchronous fall of rst_n, with the runout SRAM's and the dividers' inputs watched for a
# change between clk_eq edges
reset-write-sim:
	$(if $(DERIVATIVE),@$(MAKE) --no-print-directory eco-source)
	@mkdir -p $(SIM_DIR)/reset-write
	@failed=0; \
	$(call sim_run,reset-write-sim,rre_reset_write_test,1,$(SIM_DIR)/reset-write/run.log,\
	  $(SIM_RTL) sim/rre_reset_write_test.sv $(SIM_ARGS),^(PASS|FAIL|RUNOUT_WRITE:)); \
	exit $$failed

# Divider alignment after rst_n releases and after scan sessions, from unknown and random starts
divider-sim:
	@mkdir -p $(SIM_DIR)/divider
	@failed=0; \
	for seed in $(DIVIDER_SEEDS); do \
	  $(call sim_run,divider-sim,rre_divider_tb,$$seed,$(SIM_DIR)/divider/unknown-$$seed.log,\
	    $(SIM_RTL) tb/rre_divider_tb.sv $(SIM_ARGS) +seed=$$seed +start=unknown,^(PASS|FAIL|release|scan session) ); \
	  $(call sim_run,divider-sim,rre_divider_tb,$$seed,$(SIM_DIR)/divider/random-$$seed.log,\
	    $(call SIM_RANDOM_START,$$seed,rre_divider_tb.dut) $(SIM_RTL) tb/rre_divider_tb.sv $(SIM_ARGS) +seed=$$seed \
	    +start=random,^(PASS|FAIL|release|scan session) ); \
	done; \
	exit $$failed

# Shift through every stitched chain of the placed netlist, with the kit's cell models
scan-sim: $(BUILD)/4_place.odb
	@mkdir -p $(SIM_DIR)/scan
	@python3 scripts/sim_cells.py --netlist $(BUILD)/4_place.v --models $(SIM_CELLS) --out $(SIM_DIR)/scan/cells.v
	@failed=0; \
	chains=$$(awk '{ printf "+length%d=%d ", $$2, $$4 } END { printf "+chain_count=%d", NR }' $(BUILD)/3_global_place.chains); \
	$(call sim_run,scan-sim,rre_scan_tb,1,$(SIM_DIR)/scan/scan.log,\
	  $(call SIM_LIBRARY,$(SIM_CELLS)) $(SIM_DIR)/scan/cells.v $(SIM_MODELS) $(BUILD)/4_place.v tb/rre_scan_tb.sv \
	  $(SIM_ARGS) $$chains,^(PASS|FAIL|chain) ); \
	exit $$failed

# The bench's runs with checks bound to the clk_eq registers that clk_h and clk_q sample. They reach
# inside the design, so they stay out of the bench that sign-off runs. A run passes with a clean exit,
# the bench's PASS line and no error line.
HANDOFF_TESTS ?= workload replay stalls packets resets lengths angles
HANDOFF_RTL ?= $(RTL_FILES)
handoff-sim:
	@mkdir -p $(SIM_DIR)/handoff
	@failed=0; \
	for test in $(HANDOFF_TESTS); do \
	  log=$(SIM_DIR)/handoff/$$test.log; start=$$(date +%s); \
	  if $(call SIM_RUN,rre_tb,1) $(call SIM_LIBRARY,$(SIM_CELLS)) $(SIM_MODELS) $(HANDOFF_RTL) $(SIM_BENCH) \
	    tb/rre_handoff_checks.sv +test=$$test > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -qiE '^(%?error|fatal)|changed from' $$log; \
	  then verdict=passed; else verdict=failed; failed=1; grep -iE 'changed from|^BENCH (PASS|FAIL)' $$log | head -3; fi; \
	  echo "handoff-sim $$test $$verdict in $$(( $$(date +%s) - start )) s, log $$log"; \
	done; \
	exit $$failed

# The bench's workload with grid writes into the bank that holds a blend's lower point while the blend
# runs (sim/rre_grid_blend_test.sv). It rewrites points that the sector never reads, so every beat must
# still be the case's, and it fails when too few writes land inside a blend.
GRID_BLEND_TEST ?= workload
GRID_BLEND_FILES = sim/rre_grid_blend_test.sv +test=$(GRID_BLEND_TEST)
grid-blend-sim:
	@mkdir -p $(SIM_DIR)/grid-blend
	@log=$(SIM_DIR)/grid-blend/$(GRID_BLEND_TEST).log; start=$$(date +%s); \
	if $(call SIM_RUN,rre_tb,1) $(call SIM_LIBRARY,$(SIM_CELLS)) $(SIM_MODELS) $(RTL_FILES) $(SIM_BENCH) \
	  $(GRID_BLEND_FILES) > $$log 2>&1 && grep -q '^BENCH PASS' $$log && grep -q '^grid-blend: .* grid writes' $$log \
	  && ! grep -qiE '^(%?error|fatal)' $$log; \
	then verdict=passed; failed=0; else verdict=failed; failed=1; fi; \
	grep -E '^(grid-blend|BENCH|ERROR)' $$log | head -8; \
	echo "grid-blend-sim $$verdict in $$(( $$(date +%s) - start )) s, log $$log"; \
	exit $$failed

# Mutants of the power clock gates' enables, each run through the bench's seven tests and the grid
# blend test after the unmutated RTL has passed them. A closed, partial, late or early gate must be
# caught by some run, an open one is expected to cost power only and is noted where a run catches it.
# GATE_MUTANT_LIST may name a list of its own.
GATE_MUTANT_DIR = $(BUILD)/gate-mutants
GATE_MUTANT_LIST ?= $(GATE_MUTANT_DIR)/mutants.tsv
GATE_MUTANT_TESTS ?= workload replay stalls packets resets lengths angles grid-blend
GATE_MUTANT_PERIOD = $(shell awk 'BEGIN { print $(CLK_EQ_PERIOD) / 1000 }')
GATE_MUTANT_JOBS ?= 8
GATE_MUTANT_TIMEOUT ?= 900
GATE_MUTANT_NAMES ?= control
GATE_MUTANT_RUNS = $(foreach name,$(GATE_MUTANT_NAMES),$(foreach test,$(GATE_MUTANT_TESTS),$(GATE_MUTANT_DIR)/runs/$(name)/$(test).status))
GATE_MUTANT_JUDGE = python3 scripts/gate_mutants.py judge --list $(GATE_MUTANT_LIST) --mutants $(GATE_MUTANT_DIR)/rtl \
  --runs $(GATE_MUTANT_DIR)/runs --tests "$(GATE_MUTANT_TESTS)"
# the bench's arguments for one test of the list
gate_mutant_test = $(if $(filter grid-blend,$(1)),$(GRID_BLEND_FILES),+test=$(1))

.PHONY: gate-mutants gate-mutant-runs
gate-mutants: $(RTL_FILES)
	@rm -rf $(GATE_MUTANT_DIR)/rtl $(GATE_MUTANT_DIR)/runs
	@python3 scripts/gate_mutants.py make --level "$(POWER_GATES)" --defines "$(RTL_DEFINES)" --out $(GATE_MUTANT_DIR)/rtl \
	  --list $(GATE_MUTANT_DIR)/mutants.tsv $(RTL_FILES)
	@names=$$(python3 scripts/gate_mutants.py names --list $(GATE_MUTANT_LIST) --mutants $(GATE_MUTANT_DIR)/rtl) || exit 1; \
	$(MAKE) --no-print-directory -j$(GATE_MUTANT_JOBS) gate-mutant-runs GATE_MUTANT_NAMES=control; \
	$(GATE_MUTANT_JUDGE) --control-only || exit 1; \
	$(MAKE) --no-print-directory -j$(GATE_MUTANT_JOBS) gate-mutant-runs GATE_MUTANT_NAMES="$$names"; \
	$(GATE_MUTANT_JUDGE) --table $(GATE_MUTANT_DIR)/verdicts.tsv

gate-mutant-runs: $(GATE_MUTANT_RUNS)

# one run: its exit status and milliseconds go beside the log, and the judge reads both
$(GATE_MUTANT_DIR)/runs/%.status:
	@mkdir -p $(@D)
	@start=$$(date +%s%3N); \
	timeout $(GATE_MUTANT_TIMEOUT) $(call SIM_RUN,rre_tb,1) $(call SIM_LIBRARY,$(SIM_CELLS)) $(SIM_MODELS) \
	  $$(cat $(GATE_MUTANT_DIR)/rtl/$(*D)/files) $(SIM_BENCH) \
	  $(call gate_mutant_test,$(*F)) +period_ns=$(GATE_MUTANT_PERIOD) > $(GATE_MUTANT_DIR)/runs/$*.log 2>&1; \
	echo "$$? $$(( $$(date +%s%3N) - start ))" > $@

# Test enables stuck at 0, one gate at a time, in copies of the placed netlist, each through the scan
# shift simulation after the unmutated copy has passed it. A gate with scan flops behind it must be
# caught. The functional runs hold scan_en at 0, so only shift can see a test enable. The netlist and
# its chain list are copied first, so a layout run beside this one does not change them halfway, and
# each mutated copy is removed after its run (the list gives its line and change).
GATE_TEST_DIR = $(GATE_MUTANT_DIR)/test-enable
GATE_TEST_NETLIST ?= $(BUILD)/4_place.v
GATE_TEST_CHAINS ?= $(BUILD)/3_global_place.chains
GATE_TEST_KINDS ?= all
GATE_TEST_NAMES ?= control

.PHONY: gate-test-mutants gate-test-runs
gate-test-mutants:
	@test -f $(GATE_TEST_NETLIST) && test -f $(GATE_TEST_CHAINS) \
	  || { echo "$@: no placed netlist $(GATE_TEST_NETLIST) or chain list $(GATE_TEST_CHAINS)"; exit 1; }
	@rm -rf $(GATE_TEST_DIR) && mkdir -p $(GATE_TEST_DIR)/netlists $(GATE_TEST_DIR)/runs
	@cp $(GATE_TEST_NETLIST) $(GATE_TEST_DIR)/netlists/control.v && cp $(GATE_TEST_CHAINS) $(GATE_TEST_DIR)/chains
	@python3 scripts/sim_cells.py --netlist $(GATE_TEST_DIR)/netlists/control.v --models $(SIM_CELLS) --out $(GATE_TEST_DIR)/cells.v
	@names=$$(python3 scripts/gate_mutants.py netlist --netlist $(GATE_TEST_DIR)/netlists/control.v --kinds "$(GATE_TEST_KINDS)" \
	  --out $(GATE_TEST_DIR)/netlists --list $(GATE_TEST_DIR)/mutants.tsv) || exit 1; \
	$(MAKE) --no-print-directory -j$(GATE_MUTANT_JOBS) gate-test-runs GATE_TEST_NAMES="control $$names"; \
	python3 scripts/gate_mutants.py judge-netlist --list $(GATE_TEST_DIR)/mutants.tsv --runs $(GATE_TEST_DIR)/runs \
	  --table $(GATE_TEST_DIR)/verdicts.tsv

gate-test-runs: $(foreach name,$(GATE_TEST_NAMES),$(GATE_TEST_DIR)/runs/$(name).log)

$(GATE_TEST_DIR)/runs/%.log:
	@chains=$$(awk '{ printf "+length%d=%d ", $$2, $$4 } END { printf "+chain_count=%d", NR }' $(GATE_TEST_DIR)/chains); \
	timeout $(GATE_MUTANT_TIMEOUT) $(call SIM_RUN,rre_scan_tb,1) $(call SIM_LIBRARY,$(SIM_CELLS)) $(GATE_TEST_DIR)/cells.v \
	  $(SIM_MODELS) $(GATE_TEST_DIR)/netlists/$*.v tb/rre_scan_tb.sv $$chains > $@ 2>&1; \
	[ "$*" = control ] || rm -f $(GATE_TEST_DIR)/netlists/$*.v
