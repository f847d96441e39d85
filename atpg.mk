# Stuck-at test: pattern generation, the patterns simulated on the routed netlist, faults switched into
# it, and a short run of both on one unit

.PHONY: pattern-sim pattern-faults atpg-unit

ATPG_DIR ?= $(BUILD)/atpg
ATPG_PATTERNS ?= $(ATPG_DIR)/patterns.txt.gz
ATPG_FAULTS ?= $(ATPG_DIR)/faults.txt
ATPG_SEED ?= 1
ATPG_THREADS ?= 4
ATPG_BACKTRACKS ?= 1000
ATPG_ENGINE ?= $(BUILD)/atpg-engine/atpg-engine
PATTERN_NETLIST ?= $(BUILD)/8_final.v
PATTERN_SCAN_CLOCK ?= scan_clk

# Pattern generation. The engine is built from atpg/engine into the build tree; the generator runs at
# a fixed seed and thread count whatever THREADS says, so that a rebuild gives the same file.
.PHONY: atpg atpg-test atpg-base
ATPG_ENGINE_SOURCES = $(wildcard atpg/engine/*.cpp atpg/engine/*.hpp)
ATPG_FRONT_END = $(wildcard atpg/*.py)
ATPG_CHAINS ?= $(BUILD)/3_global_place.chains
ATPG_CONFIG ?= $(notdir $(basename $(SIGNOFF_CONFIG)))

$(ATPG_ENGINE): $(ATPG_ENGINE_SOURCES)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$^)

atpg: $(ATPG_PATTERNS)

$(ATPG_PATTERNS) $(ATPG_FAULTS) &: $(PATTERN_NETLIST) $(ATPG_CHAINS) $(ATPG_FRONT_END) $(ATPG_ENGINE)
	@mkdir -p $(ATPG_DIR)
	@start=$$(date +%s); \
	python3 atpg/generate.py --netlist $(PATTERN_NETLIST) --liberty-dir $(PLATFORM_DIR)/lib/NLDM --chains $(ATPG_CHAINS) \
	  --config $(ATPG_CONFIG) --engine $(ATPG_ENGINE) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --backtracks $(ATPG_BACKTRACKS) --out $(ATPG_DIR) > $(ATPG_DIR)/generate.log 2>&1 \
	  || { tail -20 $(ATPG_DIR)/generate.log; rm -f $(ATPG_PATTERNS); exit 1; }; \
	tail -1 $(ATPG_DIR)/generate.log; echo "atpg: done in $$(( $$(date +%s) - start )) s, report $(ATPG_DIR)/report.rst"

# the generator's own tests on the small netlists of tests/cases/atpg, the engine's on its models
atpg-test:
	@mkdir -p build/atpg-test
	atpg/engine/test_engine.sh build/atpg-test/engine
	ATPG_TEST_ENGINE=build/atpg-test/engine/atpg-engine python3 atpg/test_generate.py

# the base's hand-off netlist (the scan exit revision of the 2:1 block), for its coverage alone
ATPG_BASE_DIR = $(ECO_BUILD)/atpg
atpg-base: $(ATPG_ENGINE)
	@test -f $(ECO_BUILD)/8_final.v || { echo "$@: no netlist $(ECO_BUILD)/8_final.v (make eco-layout)"; exit 1; }
	@mkdir -p $(ATPG_BASE_DIR)
	python3 atpg/generate.py --netlist $(ECO_BUILD)/8_final.v --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --config rre-scan-exit --engine $(ATPG_ENGINE) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --backtracks $(ATPG_BACKTRACKS) --out $(ATPG_BASE_DIR) > $(ATPG_BASE_DIR)/generate.log 2>&1 \
	  || { tail -20 $(ATPG_BASE_DIR)/generate.log; exit 1; }
	@tail -1 $(ATPG_BASE_DIR)/generate.log

# Pattern simulation of the routed netlist. Every pattern runs, since m128b takes about 0.14 s a pattern
# in the four-state simulation on one thread (more threads gained nothing). PATTERN_SIM_ARGS takes the
# bench's +last=P or +every=N for a shorter run.
PATTERN_SIM_DIR = $(ATPG_DIR)/sim
PATTERN_SIM_ARGS ?=
PATTERN_SIM_TIMEOUT ?= 7200
PATTERN_SIM_LOG ?= $(ATPG_DIR)/pattern-sim.log

# files of one bench run: folder, netlist
pattern_sim_files = $(call SIM_LIBRARY,$(SIM_CELLS)) $(1)/cells.v $(SIM_MODELS) $(1)/dut.sv tb/rre_pattern_tb.sv $(2)

# bench inputs: folder, netlist, pattern file, scan clock
define pattern_sim_prepare
mkdir -p $(1) && gzip -dc $(3) > $(1)/patterns.txt && \
python3 scripts/pattern_dut.py --patterns $(1)/patterns.txt --netlist $(2) --scan-clock $(4) --out $(1)/dut.sv && \
python3 scripts/sim_cells.py --netlist $(2) --models $(SIM_CELLS) --out $(1)/cells.v
endef

# one run: folder, netlist, log, plusargs. It passes with a clean exit and the bench's PASS line.
define pattern_sim_run
start=$$(date +%s); \
if timeout $(PATTERN_SIM_TIMEOUT) $(call SIM_RUN,rre_pattern_tb,1) $(call pattern_sim_files,$(1),$(2)) \
  +patterns=$(1)/patterns.txt $(4) > $(3) 2>&1 && grep -q '^PASS pattern-sim' $(3); \
then verdict=passed; else verdict=failed; fi; \
grep -E '^(PASS|FAIL|mismatch)' $(3) | head -24; \
echo "pattern-sim $$verdict in $$(( $$(date +%s) - start )) s, log $(3)"; \
[ $$verdict = passed ]
endef

pattern-sim:
	@test -f $(ATPG_PATTERNS) && test -f $(PATTERN_NETLIST) \
	  || { echo "$@: no patterns $(ATPG_PATTERNS) or netlist $(PATTERN_NETLIST)"; exit 1; }
	@$(call pattern_sim_prepare,$(PATTERN_SIM_DIR),$(PATTERN_NETLIST),$(ATPG_PATTERNS),$(PATTERN_SCAN_CLOCK))
	@$(call pattern_sim_run,$(PATTERN_SIM_DIR),$(PATTERN_NETLIST),$(PATTERN_SIM_LOG),$(PATTERN_SIM_ARGS))

# Faults drawn from the generator's list, each switched on in its shard's copy of the netlist by the
# bench's fault number. Every fault runs the file's chain test, then a DT fault the patterns up to its first
# detecting one and every other fault all of them. DT must fail the patterns and DI the chain test, and
# UT, UU, UB and UR must pass both. AU, AB and ND faults that fail are listed as safe-direction
# disagreements and do not fail the check. The copy is simulated in shards side by side, each after a
# fault-free run of the same copy.
PATTERN_FAULT_DIR = $(ATPG_DIR)/faults
PATTERN_FAULT_COUNT ?= 120
PATTERN_FAULT_SEED ?= 1
PATTERN_FAULT_JOBS ?= 8
PATTERN_FAULT_UNARMED ?= 0
# virtual memory of one shard: a shard that grows past it fails its own run instead of the machine's
PATTERN_FAULT_MEMORY_KB ?= 8000000

pattern-faults:
	@test -f $(ATPG_PATTERNS) && test -f $(ATPG_FAULTS) && test -f $(PATTERN_NETLIST) \
	  || { echo "$@: no patterns $(ATPG_PATTERNS), fault list $(ATPG_FAULTS) or netlist $(PATTERN_NETLIST)"; exit 1; }
	@rm -rf $(PATTERN_FAULT_DIR)
	@$(call pattern_sim_prepare,$(PATTERN_FAULT_DIR),$(PATTERN_NETLIST),$(ATPG_PATTERNS),$(PATTERN_SCAN_CLOCK))
	@python3 scripts/pattern_faults.py draw --faults $(ATPG_FAULTS) --netlist $(PATTERN_NETLIST) --count $(PATTERN_FAULT_COUNT) \
	  --seed $(PATTERN_FAULT_SEED) --shards $(PATTERN_FAULT_JOBS) --unarmed $(PATTERN_FAULT_UNARMED) --out $(PATTERN_FAULT_DIR)
	@start=$$(date +%s); \
	for shard in $$(seq 0 $$(( $(PATTERN_FAULT_JOBS) - 1 ))); do \
	  ( ulimit -v $(PATTERN_FAULT_MEMORY_KB); timeout $(PATTERN_SIM_TIMEOUT) $(call SIM_RUN,rre_pattern_tb,1) \
	      $(call pattern_sim_files,$(PATTERN_FAULT_DIR),$(PATTERN_FAULT_DIR)/netlist-$$shard.v) +patterns=$(PATTERN_FAULT_DIR)/patterns.txt \
	      +faults=$(PATTERN_FAULT_DIR)/shard-$$shard.txt > $(PATTERN_FAULT_DIR)/shard-$$shard.log 2>&1; \
	    echo $$? > $(PATTERN_FAULT_DIR)/shard-$$shard.status ) & \
	done; \
	wait; \
	echo "pattern-faults: $(PATTERN_FAULT_JOBS) shards in $$(( $$(date +%s) - start )) s"
	@python3 scripts/pattern_faults.py judge --out $(PATTERN_FAULT_DIR) --netlist $(PATTERN_NETLIST) --shards $(PATTERN_FAULT_JOBS) \
	  > $(ATPG_DIR)/pattern-faults.log; status=$$?; cat $(ATPG_DIR)/pattern-faults.log; exit $$status

# One unit alone: synthesized by the project's synthesis script, given two chains by scripts/unit_scan.py
# with its clocks joined into the first, then the generator and the pattern simulation on it. The
# packet parser is the default because it has a clock gate. The unit has no test pins but scan_en, so
# that is its only constant in capture.
ATPG_UNIT ?= rre_packet
ATPG_UNIT_RTL ?= rtl/rre_clock_gate.sv rtl/rre_packet.sv
ATPG_UNIT_CLOCKS ?= clk_eq clk_q
ATPG_UNIT_CHAINS ?= 2
ATPG_UNIT_CONSTANTS ?= scan_en=0
ATPG_UNIT_DIR = $(BUILD)/atpg-unit/$(ATPG_UNIT)
ATPG_UNIT_SYNTH = $(call SYNTHESIZE_UNIT,$(ATPG_UNIT),$(ATPG_UNIT_RTL),$(ATPG_UNIT_DIR)/unit.sdc,$(ATPG_UNIT_DIR)/synth)

atpg-unit: $(ATPG_ENGINE)
	@mkdir -p $(ATPG_UNIT_DIR)/synth
	@for clock in $(ATPG_UNIT_CLOCKS); do \
	  echo "create_clock -name $$clock -period $(CLK_EQ_PERIOD) [get_ports $$clock]"; \
	done > $(ATPG_UNIT_DIR)/unit.sdc
	@$(ATPG_UNIT_SYNTH) > $(ATPG_UNIT_DIR)/synth/log.txt 2>&1 || { tail -20 $(ATPG_UNIT_DIR)/synth/log.txt; exit 1; }
	@! grep -E '$(SYNTH_REFUSED)' $(ATPG_UNIT_DIR)/synth/log.txt
	@python3 scripts/unit_scan.py --netlist $(ATPG_UNIT_DIR)/synth/rre.v --clocks $(ATPG_UNIT_CLOCKS) \
	  --chains $(ATPG_UNIT_CHAINS) --out $(ATPG_UNIT_DIR)/scan.v --chain-list $(ATPG_UNIT_DIR)/scan.chains
	@start=$$(date +%s); \
	python3 atpg/generate.py --netlist $(ATPG_UNIT_DIR)/scan.v --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --chains $(ATPG_UNIT_DIR)/scan.chains --config $(ATPG_UNIT) --scan-clock $(firstword $(ATPG_UNIT_CLOCKS)) \
	  $(addprefix --constant ,$(ATPG_UNIT_CONSTANTS)) --engine $(ATPG_ENGINE) \
	  --seed $(ATPG_SEED) --threads $(ATPG_THREADS) --backtracks $(ATPG_BACKTRACKS) --out $(ATPG_UNIT_DIR)/atpg \
	  > $(ATPG_UNIT_DIR)/atpg.log 2>&1 || { tail -20 $(ATPG_UNIT_DIR)/atpg.log; exit 1; }; \
	echo "atpg-unit: generator done in $$(( $$(date +%s) - start )) s, log $(ATPG_UNIT_DIR)/atpg.log"
	@$(call pattern_sim_prepare,$(ATPG_UNIT_DIR)/sim,$(ATPG_UNIT_DIR)/scan.v,$(ATPG_UNIT_DIR)/atpg/patterns.txt.gz,\
	  $(firstword $(ATPG_UNIT_CLOCKS)))
	@$(call pattern_sim_run,$(ATPG_UNIT_DIR)/sim,$(ATPG_UNIT_DIR)/scan.v,$(ATPG_UNIT_DIR)/pattern-sim.log,)
