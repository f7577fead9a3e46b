# Top-level testbench in Verilator and in Poppy, our team simulator.
#   make sim-verilator            every run in Verilator (make -j4 runs four at a time)
#   make sim-poppy                every run in Poppy, four-state
#   make sim-run TEST=ecc SIM=poppy SIM_SEED=3 SIM_PERIOD=1.111 SIM_ARGS=+trace
# Each run leaves its log in build/sim/SIMULATOR/; the verdicts are taken after all runs.

SIM_TESTS  := workload latency evict_race rel_errors nocredit_framing gaps one_pool \
              slow_matcher ecc regs resets all_evicted budget reclaim clear_access \
              reg_resets stale_credit
SIM_DIR    := build/sim
SIM_SEED   ?= 1
SIM_PERIOD ?= 1.111
SIM_ARGS   ?=
SIM_RTL    := $(wildcard rtl/macros/*.sv) $(wildcard rtl/*.sv)
SIM_BENCH  := $(shell cat tb/eba_tb.f)
SIM_FILES  := $(SIM_DIR)/eba_tb_all.f
SIM_PLUSARGS = +test=$* +seed=$(SIM_SEED) $(SIM_ARGS) +period_ns=$(SIM_PERIOD)

VERILATOR       := verilator
VERILATOR_FLAGS := --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
                   -Wno-ZERODLY --top eba_tb
VERILATOR_BIN   := $(SIM_DIR)/verilator/eba_tb

POPPY       := poppy
POPPY_FLAGS := sim --top eba_tb --threads 1

.PHONY: sim sim-verilator sim-poppy sim-run sim-build sim-files FORCE

sim: sim-verilator sim-poppy

sim-files: $(SIM_FILES)

$(SIM_FILES): $(SIM_RTL) tb/eba_tb.f FORCE
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_RTL) $(SIM_BENCH) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Verilator
$(VERILATOR_BIN): $(SIM_FILES) $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator/obj -o ../eba_tb -f $(SIM_FILES) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -30 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-build: $(VERILATOR_BIN)

$(SIM_DIR)/verilator/%.log: $(VERILATOR_BIN) FORCE
	$(VERILATOR_BIN) $(SIM_PLUSARGS) > $@ 2>&1 || true

sim-verilator: $(foreach test,$(SIM_TESTS),$(SIM_DIR)/verilator/$(test).log)
	@status=0; for log in $^; do tests/bench_verdict.sh $$log || status=1; done; exit $$status

# Poppy
$(SIM_DIR)/poppy/%.log: $(SIM_FILES) FORCE
	mkdir -p $(SIM_DIR)/poppy
	$(POPPY) $(POPPY_FLAGS) -f $(SIM_FILES) --seed $(SIM_SEED) $(SIM_PLUSARGS) > $@ 2>&1 || true

sim-poppy: $(foreach test,$(SIM_TESTS),$(SIM_DIR)/poppy/$(test).log)
	@status=0; for log in $^; do tests/bench_verdict.sh $$log || status=1; done; exit $$status

# one run
TEST ?= workload
SIM  ?= verilator
sim-run: $(SIM_DIR)/$(SIM)/$(TEST).log
	@tests/bench_verdict.sh $<

FORCE:
