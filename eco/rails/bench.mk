# Rail count revision: the patched bench on the patched RTL, on the memory derivative's RTL and on mutants of the
# new logic. The includer gives RAILS_SRC (the patched copy with rtl/, tb/ and sim/ after both patch sets), RAILS_DIR
# (a build folder for logs), RAILS_RTL (the patched RTL files in order, all under RAILS_SRC) and SIM_MODELS_RAILS
# (the macro models).

.PHONY: rails-bench rails-bench-base rails-mutants rails-reset-sim rails-reset-sim-netlist

RAILS_TESTS ?= rails packets resets replay stalls
RAILS_MUTANT_TESTS ?= rails
RAILS_CASES ?= eco/rails/cases/
RAILS_RTL_PATCH ?= eco/rails/rtl.patch
RAILS_MUTANTS ?= $(sort $(wildcard eco/rails/mutants/*.patch))
RAILS_EQUIVALENTS ?= $(sort $(wildcard eco/rails/mutants/equivalent/*.patch))
RAILS_PERIOD ?= $(if $(CLK_EQ_PERIOD),$(shell awk 'BEGIN { print $(CLK_EQ_PERIOD) / 1000 }'))
RAILS_BENCH = $(RAILS_SRC)/tb/rre_tb_pkg.sv $(RAILS_SRC)/tb/rre_tb.sv
RAILS_FILES = $(call SIM_LIBRARY,$(SIM_CELLS)) $(SIM_MODELS_RAILS)

# RAILS_RTL in a copy of the RTL folder: copy folder
rails_copy = $(patsubst $(RAILS_SRC)/%,$(1)/%,$(RAILS_RTL))

# A copy only replaces the files that lie under RAILS_SRC, so every file must lie there.
define rails_bench_vars
@test -n "$(RAILS_SRC)" -a -n "$(RAILS_DIR)" -a -n "$(RAILS_RTL)" -a -n "$(SIM_MODELS_RAILS)" \
  || { echo "$@: RAILS_SRC, RAILS_DIR, RAILS_RTL and SIM_MODELS_RAILS must be set"; exit 1; }
@test -z "$(filter-out $(RAILS_SRC)/%,$(RAILS_RTL))" \
  || { echo "$@: RTL files outside $(RAILS_SRC): $(filter-out $(RAILS_SRC)/%,$(RAILS_RTL))"; exit 1; }
endef

# The bench's command for one test, in the shell variable test: log, RTL files. The rails test takes the
# revision's cases.
define rails_command
case_root=; if [ "$$test" = rails ]; then case_root=+case_root=$(RAILS_CASES); fi; \
$(call SIM_RUN,rre_tb,1) $(RAILS_FILES) $(2) $(RAILS_BENCH) +test=$$test $$case_root \
  $(if $(RAILS_PERIOD),+period_ns=$(RAILS_PERIOD)) > $(1) 2>&1
endef

# One run, passed with a clean exit and the bench's PASS line: target, log, RTL files
define rails_run
start=$$(date +%s%3N); \
if $(call rails_command,$(2),$(3)) && grep -q '^BENCH PASS' $(2); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
echo "$$verdict $(1) $$test: $$(sed -nE 's/^BENCH [a-z]+: //p' $(2) | head -1), $$(( $$(date +%s%3N) - start )) ms, log $(2)"
endef

rails-bench: $(RAILS_SRC)/patched
	$(rails_bench_vars)
	@mkdir -p $(RAILS_DIR)/bench
	@failed=0; \
	for test in $(RAILS_TESTS); do \
	  $(call rails_run,rails-bench,$(RAILS_DIR)/bench/$$test.log,$(RAILS_RTL)); \
	done; \
	exit $$failed

# The rails test on the memory derivative's RTL, a copy of the patched one with the RTL patch taken off, must
# fail, and first on a RAILS check. A compile error, a crash or another check failing first does not count.
rails-bench-base: $(RAILS_SRC)/patched
	$(rails_bench_vars)
	@rm -rf $(RAILS_DIR)/base && mkdir -p $(RAILS_DIR)/base && cp -r $(RAILS_SRC)/rtl $(RAILS_DIR)/base/
	@patch -d $(RAILS_DIR)/base -p1 -R --forward --batch --fuzz=0 --no-backup-if-mismatch < $(RAILS_RTL_PATCH) \
	  > $(RAILS_DIR)/base/patch.log 2>&1 || { cat $(RAILS_DIR)/base/patch.log; \
	  echo "$@: $(RAILS_RTL_PATCH) does not come off the patched RTL"; exit 1; }
	@test=rails; log=$(RAILS_DIR)/base/rails.log; \
	$(call rails_command,$$log,$(call rails_copy,$(RAILS_DIR)/base)); \
	first=$$(grep -m1 '^ERROR' $$log); \
	if grep -q '^BENCH PASS' $$log; then \
	  verdict="FAIL $@: the rails test passed on the memory derivative's RTL"; failed=1; \
	elif ! grep -q '^BENCH FAIL' $$log; then \
	  verdict="FAIL $@: no verdict from the bench (compile error or crash)"; failed=1; \
	elif ! echo "$$first" | grep -q 'RAILS'; then \
	  verdict="FAIL $@: the bench failed first on another check: $$first"; failed=1; \
	else \
	  verdict="PASS $@: the rails test fails on the memory derivative's RTL, first at: $$first"; failed=0; \
	fi; \
	echo "$$verdict, log $$log"; \
	exit $$failed

# Each mutant on a copy of the patched RTL, after the unmutated RTL has passed the same tests. A mutant is
# caught when a run reaches the bench's FAIL line, or its PASS line with a failing exit (a design assertion).
# A mutant that passes, does not apply or gives no verdict fails the target. The mutants in equivalent/ give
# the reason in their first line and must pass, so that a claim of equivalence is checked too.
rails-mutants: $(RAILS_SRC)/patched
	$(rails_bench_vars)
	@test -n "$(RAILS_MUTANTS)" || { echo "$@: no mutants in eco/rails/mutants"; exit 1; }
	@rm -rf $(RAILS_DIR)/mutants && mkdir -p $(RAILS_DIR)/mutants/control
	@failed=0; \
	for test in $(RAILS_MUTANT_TESTS); do \
	  $(call rails_run,rails-mutants control,$(RAILS_DIR)/mutants/control/$$test.log,$(RAILS_RTL)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: the unmutated RTL fails, so no mutant is judged"; exit 1; fi; \
	for patch in $(RAILS_MUTANTS) $(RAILS_EQUIVALENTS); do \
	  name=$$(basename $$patch .patch); \
	  case " $(RAILS_EQUIVALENTS) " in *" $$patch "*) kind=equivalent; name=equivalent/$$name;; *) kind=mutant;; esac; \
	  dir=$(RAILS_DIR)/mutants/$$name; \
	  mkdir -p $$dir && cp -r $(RAILS_SRC)/rtl $$dir/; \
	  if ! patch -d $$dir -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $$dir/patch.log 2>&1; then \
	    echo "rails-mutants $$name: does not apply, log $$dir/patch.log"; failed=1; continue; \
	  fi; \
	  caught=; silent=; \
	  for test in $(RAILS_MUTANT_TESTS); do \
	    log=$$dir/$$test.log; \
	    $(call rails_command,$$log,$(call rails_copy,$$dir)); status=$$?; \
	    if grep -q '^BENCH FAIL' $$log; then \
	      caught="$$caught $$test ($$(sed -nE 's/^BENCH [a-z]+: .* ([0-9]+) errors, .*/\1/p' $$log) errors)"; \
	    elif grep -q '^BENCH PASS' $$log && [ $$status -ne 0 ]; then \
	      caught="$$caught $$test (a design assertion)"; \
	    elif ! grep -q '^BENCH PASS' $$log; then silent="$$silent $$test"; fi; \
	  done; \
	  first=$$(grep -h -m1 -iE '^(%?error|fatal)' $$dir/*.log | head -1); \
	  if [ -n "$$silent" ]; then \
	    echo "rails-mutants $$name: no verdict from$$silent (compile error or crash), log folder $$dir"; failed=1; \
	  elif [ $$kind = mutant ] && [ -n "$$caught" ]; then \
	    echo "rails-mutants $$name: caught by$$caught, first: $$first"; \
	  elif [ $$kind = mutant ]; then \
	    echo "rails-mutants $$name: survived $(RAILS_MUTANT_TESTS)"; failed=1; \
	  elif [ -n "$$caught" ]; then \
	    echo "rails-mutants $$name: listed as equivalent but caught by$$caught, first: $$first"; failed=1; \
	  else \
	    echo "rails-mutants $$name: passes $(RAILS_MUTANT_TESTS) as its note expects. $$(head -1 $$patch)"; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$@ passed: every mutant caught, every equivalent one passes"; else echo "$@ failed"; fi; \
	exit $$failed

# The patched reset bench, which reads RAILS among the registers after every release, on the patched RTL. It
# starts from unknown values only: on the RTL a random start fails as it does for the memory derivative
# without the revision, so the random starts belong to the netlist.
rails-reset-sim: $(RAILS_SRC)/patched
	$(rails_bench_vars)
	@mkdir -p $(RAILS_DIR)/reset
	@failed=0; \
	for seed in $(RESET_SEEDS); do \
	  $(call sim_run,$@,rre_reset_tb,$$seed,$(RAILS_DIR)/reset/unknown-$$seed.log,\
	    $(RAILS_FILES) $(RAILS_RTL) $(RAILS_SRC)/tb/rre_reset_tb.sv $(SIM_ARGS) +seed=$$seed +start=unknown,^(PASS|FAIL) ); \
	done; \
	exit $$failed

# The same bench on the revision's routed netlist, from unknown and random starts. There the scan session
# shifts random data through the chains, the new flops among them, ahead of the rst_n pulse.
RAILS_NETLIST ?= $(RAILS_DIR)/8_final.v
RAILS_NETLIST_DIR = $(RAILS_DIR)/sim/reset-netlist
RAILS_NETLIST_FILES = $(RAILS_FILES) $(RAILS_NETLIST_DIR)/cells.v $(RAILS_NETLIST_DIR)/rre_netlist.v sim/rre.sv \
  sim/rre_packet_probe.sv $(RAILS_SRC)/tb/rre_reset_tb.sv

rails-reset-sim-netlist: $(RAILS_SRC)/patched
	$(rails_bench_vars)
	@test -f $(RAILS_NETLIST) || { echo "$@: no netlist $(RAILS_NETLIST)"; exit 1; }
	@mkdir -p $(RAILS_NETLIST_DIR)
	@python3 scripts/sim_cells.py --netlist $(RAILS_NETLIST) --models $(SIM_CELLS) --out $(RAILS_NETLIST_DIR)/cells.v
	@python3 sim/netlist_top.py --netlist $(RAILS_NETLIST) --out $(RAILS_NETLIST_DIR)/rre_netlist.v
	@failed=0; \
	for seed in $(RESET_SEEDS); do \
	  $(call sim_run,$@,rre_reset_tb,$$seed,$(RAILS_NETLIST_DIR)/unknown-$$seed.log,\
	    $(RAILS_NETLIST_FILES) $(SIM_ARGS) +seed=$$seed +start=unknown,^(PASS|FAIL) ); \
	  $(call sim_run,$@,rre_reset_tb,$$seed,$(RAILS_NETLIST_DIR)/random-$$seed.log,\
	    $(call SIM_RANDOM_START,$$seed,rre_reset_tb.dut) $(RAILS_NETLIST_FILES) $(SIM_ARGS) +seed=$$seed \
	    +start=random,^(PASS|FAIL) ); \
	done; \
	exit $$failed
