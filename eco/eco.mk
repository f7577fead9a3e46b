# The changes after release 1.1: ECC_ERR_AT (release 1.2) and the register port after a fabric
# reset (release 1.4). The frozen design's RTL, bench and scripts stay as they are; the changes live
# in this folder as patches to copies of rtl/ and tb/, and the patched RTL is laid out as the top
# eba_top-eco.

.PHONY: eco eco-sources bench-eco

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# Patched copies of the RTL and the bench. The copy is made afresh whenever a patch or a frozen
# source changes, and the patch must apply cleanly.
ECO_RTL_STAMP := $(ECO_SRC)/rtl/.patched
ECO_TB_STAMP  := $(ECO_SRC)/tb/.patched

eco-sources: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)

# The RTL takes eco/rtl.patch, then eco/rtl_fabric_reset.patch of release 1.4 (the register port
# after a fabric reset), in that order.
$(ECO_RTL_STAMP): eco/rtl.patch eco/rtl_fabric_reset.patch $(shell find rtl -type f)
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC) && cp -r rtl $(ECO_SRC)/rtl
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/rtl.patch
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/rtl_fabric_reset.patch
	touch $@

# The bench takes eco/tb.patch, then eco/tb_sweep.patch of release 1.3.1 (the error-capture sweep
# at any ratio of the two clocks, run B-4), then eco/tb_fabric_reset.patch of release 1.4 (accesses
# right after a fabric reset, run B-5), in that order.
$(ECO_TB_STAMP): eco/tb.patch eco/tb_sweep.patch eco/tb_fabric_reset.patch $(shell find tb -type f)
	rm -rf $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r tb $(ECO_SRC)/tb
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/tb.patch
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/tb_sweep.patch
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/tb_fabric_reset.patch
	touch $@

# The patched bench on the patched RTL. Mutants run in make signoff alone.
bench-eco: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)
	signoff run signoff/eba_top-eco.toml --only lock,design,bench,coverage $(BENCH_JOBS) --out build/signoff_bench/eba_top-eco

# RTL of the patched top, as its design description lists it
ECO_TOP_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eba_top-eco.json"))["files"]))')

# Release 1.4: the patched RTL laid out anew with the frozen top's flow, settings, constraints and
# pool views, in a folder of its own (run E-3). The ECO of release 1.2 on the routed top of 1.1
# (eco_top.tcl, eco_procs.tcl, prepare_netlist.py, patch_report.tcl, eco_picture.py and the
# netlist update in tools/) carries new registers on core_clk only, and the mend of 1.4 adds two
# on fabric_clk; its scripts stay in this folder, outside the build.
ECO_TOP_DIR  := build/eba_top-eco
ECO_TOP_VARS  = TOP_DIR=$(ECO_TOP_DIR) TOP_FILES='$(ECO_TOP_FILES)' TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
ECO_RESULTS  := $(ECO_TOP_DIR)/orfs/results/asap7/eba_top/hold
ECO_REPORTS  := $(ECO_TOP_DIR)/orfs/reports/asap7/eba_top/hold
ECO_LOGS     := $(ECO_TOP_DIR)/orfs/logs/asap7/eba_top/hold
ECO_NETLIST  := $(ECO_TOP_DIR)/synth/eba_top.v
ECO_MAKE      = $(MAKE) --no-print-directory $(ECO_TOP_VARS)

.PHONY: eco-synth eco-place eco-cts eco-grt
eco-synth: eco-sources
	$(ECO_MAKE) synth-top

eco-place eco-cts eco-grt: eco-sources
	$(ECO_MAKE) $(@:eco-%=%-top)

# The top to GDS, on the pool views that the frozen top reads, then its hold stage
# (flow/hold_stage.mk; run E-3)
eco: eco-sources
	$(ECO_MAKE) final-top gds-top
	$(ECO_MAKE) hold-top

# The project's own checks on this top: flat timing and skew across the hierarchy on the
# sign-off run's extraction, hold buffers, scan shift through every chain, pin order and layers,
# and the four-state reset of the patched RTL.
# The hold stage's log joins those of the flow for the hold buffer check.
ECO_SIGNOFF    := build/signoff/eba_top-eco
ECO_HOLD_LOGS  := $(ECO_TOP_DIR)/hold_logs
ECO_OWN_CHECKS := flat-timing hold-buffers scan-shift-top pin-order four-state-reset
ECO_OWN_VARS    = $(ECO_TOP_VARS) OWN_DIR=build/own_checks/eco \
                  OWN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v OWN_TOP_DEF=$(ECO_RESULTS)/6_final.def \
                  TOP_REPORTS=$(ECO_REPORTS) TOP_LOGS=$(ECO_HOLD_LOGS) \
                  OWN_FLAT_TOP=$(ECO_SIGNOFF)/layout/final.v OWN_FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef

.PHONY: own-checks-eco
own-checks-eco: eco-sources
	rm -rf $(ECO_HOLD_LOGS) && mkdir -p $(ECO_HOLD_LOGS)
	ln -s $(abspath $(wildcard $(ECO_TOP_DIR)/orfs/logs/asap7/eba_top/base/*.log) $(ECO_LOGS)/6_0_hold.log) $(ECO_HOLD_LOGS)/
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check, top of release 1.4"; \
	  if $(OWN_MAKE) own-check-$$check $(ECO_OWN_VARS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks of the top of release 1.4: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The hand-off carries this top.
HANDOFF_TOP_RESULTS := $(ECO_RESULTS)

# The released bench, unpatched, on the patched RTL: every run of the released design
# description. The failing runs are listed by name, and the target then fails.
.PHONY: eco-bench-released

ECO_RELEASED_DIR   := $(ECO_DIR)/released_bench
ECO_RELEASED_FILES := $(ECO_RELEASED_DIR)/files.f
ECO_RELEASED_BIN   := $(ECO_RELEASED_DIR)/sim/eba_tb
ECO_RELEASED_RUNS   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eba_top.json"))["bench"]["plusargs"]))')

$(ECO_RELEASED_FILES): $(ECO_RTL_STAMP) designs/eba_top-eco.json tb/eba_tb.f
	mkdir -p $(@D)
	printf '%s\n' $(wildcard rtl/macros/*.sv) $(ECO_TOP_FILES) $(SIM_BENCH) > $@

$(ECO_RELEASED_BIN): $(ECO_RELEASED_FILES) $(SIM_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) -CFLAGS -O0 -Mdir $(@D)/obj -o ../eba_tb -f $< > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

eco-bench-released: $(ECO_RELEASED_BIN)
	@failed=""; \
	for run in $(ECO_RELEASED_RUNS); do \
	  log=$(ECO_RELEASED_DIR)/$${run#+test=}.log; \
	  $(ECO_RELEASED_BIN) $$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  tests/bench_verdict.sh $$log || failed="$$failed $${run#+test=}"; \
	done; \
	if [ -n "$$failed" ]; then echo "released bench on the patched RTL, failing runs:$$failed"; exit 1; fi; \
	echo "released bench on the patched RTL: all $(words $(ECO_RELEASED_RUNS)) runs pass"

# Picture of the routed top of release 1.4, scaled down to a small file
.PHONY: picture-eco
picture-eco: doc/images/eba_top-eco_route.png

doc/images/eba_top-eco_route.png: $(ECO_RESULTS)/6_final.def flow/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$< \
	  PICTURE_PNG=$(ECO_TOP_DIR)/route_full.png openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl \
	  > $(ECO_TOP_DIR)/picture.log 2>&1
	convert $(ECO_TOP_DIR)/route_full.png -resize 1800x -colors 64 $@
