# Release 1.2: the functional change ECC_ERR_AT, made as an ECO on the routed top of release 1.1.
# The frozen design's RTL, bench and scripts stay as they are; the change lives in this folder as
# patches to copies of rtl/ and tb/, a synthesis of the patched RTL, and a script that carries its
# logic into the routed top database.

.PHONY: eco eco-sources eco-synth bench-eco

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# Patched copies of the RTL and the bench. The copy is made afresh whenever a patch or a frozen
# source changes, and the patch must apply cleanly.
ECO_RTL_STAMP := $(ECO_SRC)/rtl/.patched
ECO_TB_STAMP  := $(ECO_SRC)/tb/.patched

eco-sources: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)

$(ECO_RTL_STAMP): eco/rtl.patch $(shell find rtl -type f)
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC) && cp -r rtl $(ECO_SRC)/rtl
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/rtl.patch
	touch $@

# The bench takes eco/tb.patch, then eco/tb_sweep.patch of release 1.3.1 (the error-capture sweep
# at any ratio of the two clocks, run B-4), in that order.
$(ECO_TB_STAMP): eco/tb.patch eco/tb_sweep.patch $(shell find tb -type f)
	rm -rf $(ECO_SRC)/tb && mkdir -p $(ECO_SRC) && cp -r tb $(ECO_SRC)/tb
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/tb.patch
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < eco/tb_sweep.patch
	touch $@

# The patched bench on the patched RTL. Mutants run in make signoff alone.
bench-eco: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)
	signoff run signoff/eba_top-eco.toml --only lock,design,bench,coverage $(BENCH_JOBS) --out build/signoff_bench/eba_top-eco

# RTL of the patched top, as its design description lists it
ECO_TOP_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eba_top-eco.json"))["files"]))')

# Synthesis of the patched RTL, with the same script, constraints and views as the frozen top
ECO_NETLIST := $(ECO_DIR)/synth/eba_top.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL_STAMP) $(TOP_SDC) tools/synth.tcl designs/eba_top-eco.json $(TOP_POOL_VIEW_FILES) | $(PLATFORM_STAMP)
	$(call run_synthesis,eba_top,$(ECO_TOP_FILES),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(ECO_DIR)/synth)

# The patched netlist with the routed top's scan flops and chains, and the chain report with the
# new registers in it
ECO_BASE_RESULTS := $(TOP_RESULTS)
ECO_BASE_REPORTS := $(TOP_REPORTS)
ECO_RESULTS      := $(TOP_WORK)/results/asap7/eba_top/eco
ECO_REPORTS      := $(TOP_WORK)/reports/asap7/eba_top/eco
ECO_LOGS         := $(TOP_WORK)/logs/asap7/eba_top/eco
ECO_SCAN_NETLIST := $(ECO_DIR)/patch/eba_top_scan.v

$(ECO_SCAN_NETLIST): $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_BASE_RESULTS)/6_final.def eco/prepare_netlist.py
	mkdir -p $(@D)
	$(PYTHON) eco/prepare_netlist.py --new $(ECO_NETLIST) --old $(TOP_NETLIST) \
	  --layout $(ECO_BASE_RESULTS)/6_final.v --def $(ECO_BASE_RESULTS)/6_final.def \
	  --chains $(ECO_BASE_REPORTS)/scan_chains.txt $(addprefix --lib ,$(TOP_LIBS)) \
	  --netlist-out $@ --chains-out $(@D)/scan_chains.txt --report $(@D)/prepare.txt

# The ECO on the routed database, then the flow's own final report and GDS stages on it
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE_RESULTS)/6_final.odb $(ECO_SCAN_NETLIST) eco/eco_top.tcl eco/eco_procs.tcl \
                             tools/eco_netlist.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START_DB=$(abspath $<) ECO_START_SDC=$(abspath $(ECO_BASE_RESULTS)/6_final.sdc) \
	ECO_NETLIST=$(abspath $(ECO_SCAN_NETLIST)) ECO_TOOL_TCL=$(abspath tools/eco_netlist.tcl) \
	  $(call TOP_LAYOUT,FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath eco/eco_top.tcl) RUN_LOG_NAME_STEM=6_0_eco) \
	  > $(ECO_LOGS)/6_0_eco.out 2>&1 || { tail -30 $(ECO_LOGS)/6_0_eco.out; exit 1; }
	grep "^eco:" $(ECO_LOGS)/6_0_eco.out
	cp $(ECO_DIR)/patch/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call TOP_LAYOUT,FLOW_VARIANT=eco do-6_report)

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.odb ;

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(call TOP_LAYOUT,FLOW_VARIANT=eco do-gds)

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# The project's own checks on the ECO'd top: flat timing and skew across the hierarchy on the
# sign-off run's extraction, hold buffers, scan shift through every chain, pin order and layers,
# and the four-state reset of the patched RTL. The hold repair's log of the ECO joins those of
# the flow, and its buffers carry the prefix eco_. Only the checks' own inputs are named anew:
# naming the top's RTL anew would make the frozen top's synthesis out of date, and the check's
# make would synthesize it again from the patched RTL.
ECO_SIGNOFF    := build/signoff/eba_top-eco
ECO_HOLD_LOGS  := $(ECO_DIR)/hold_logs
ECO_OWN_CHECKS := flat-timing hold-buffers scan-shift-top pin-order four-state-reset
ECO_OWN_VARS    = OWN_DIR=build/own_checks/eco OWN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
                  OWN_TOP_DEF=$(ECO_RESULTS)/6_final.def TOP_REPORTS=$(ECO_REPORTS) TOP_LOGS=$(ECO_HOLD_LOGS) \
                  'OWN_HOLD_NAME_PATTERN=$(subst ^,^(eco_)?,$(OWN_HOLD_NAME_PATTERN))' \
                  OWN_FLAT_TOP=$(ECO_SIGNOFF)/layout/final.v OWN_FLAT_TOP_SPEF=$(ECO_SIGNOFF)/parasitics/CORNER.spef \
                  'OWN_RESET_FILES=$(OWN_MACRO_MODELS) $(ECO_TOP_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv tests/reset_idle_tb.sv'

.PHONY: own-checks-eco
own-checks-eco: $(ECO_RESULTS)/6_final.def
	rm -rf $(ECO_HOLD_LOGS) && mkdir -p $(ECO_HOLD_LOGS)
	ln -s $(abspath $(wildcard $(TOP_LOGS)/*.log) $(ECO_LOGS)/6_0_eco.log) $(ECO_HOLD_LOGS)/
	@passed=0; failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "== $$check, ECO'd top"; \
	  if $(OWN_MAKE) own-check-$$check $(ECO_OWN_VARS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks of the ECO'd top: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run E-1: the patch as the netlist update carries it into the routed top, before placement
ECO_PATCH_REPORT := $(ECO_DIR)/patch/patch.txt

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_REPORT)

$(ECO_PATCH_REPORT): $(ECO_BASE_RESULTS)/6_final.odb $(ECO_SCAN_NETLIST) eco/patch_report.tcl tools/eco_netlist.tcl
	ECO_LIBS='$(TOP_LIBS)' ECO_START_DB=$< ECO_NETLIST=$(ECO_SCAN_NETLIST) ECO_TOOL_TCL=tools/eco_netlist.tcl \
	ECO_PATCH_REPORT=$@ $(call run_pnr_script,eco/patch_report.tcl,$(@D)/patch.log)
	grep "ECO-00" $(@D)/patch.log
	grep "^cells" $@

# The hand-off carries the ECO'd top.
HANDOFF_TOP_RESULTS := $(ECO_RESULTS)

# Layers that the ECO changed: the frozen check of the ECO'd top with every metal layer held,
# which must fail on those the ECO rerouted (for run E-2)
.PHONY: eco-layers
eco-layers: $(ECO_RESULTS)/6_final.def
	sed 's/^layers = .*/layers = [$(foreach layer,1 2 3 4 5 6 7 8,"M$(layer)", )"M9"]/' signoff/eba_top-eco.toml \
	  > $(ECO_DIR)/eba_top-eco-layers.toml
	signoff run $(ECO_DIR)/eba_top-eco-layers.toml --only frozen --out build/signoff_eco_layers || true
	$(PYTHON) -c 'import json; items = json.load(open("build/signoff_eco_layers/report.json"))["checks"]["frozen"]["items"]; \
	  [print(item["name"], item["text"].split(":")[0]) for item in items if item["name"].startswith("layer/")]'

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

# Picture of the ECO'd top with the ECO's cells in red
.PHONY: picture-eco
picture-eco: doc/images/eba_top_eco.png

doc/images/eba_top_eco.png: $(ECO_RESULTS)/6_final.def eco/eco_picture.py
	$(PYTHON) eco/eco_picture.py $< $(ECO_DIR)/eco_picture.ppm '^(eco_|u_regs\.error_at|u_regs\.clear_error_at)' \
	  $(TOP_PICTURE_LEFS)
	convert $(ECO_DIR)/eco_picture.ppm -scale 200% -colors 16 $@
