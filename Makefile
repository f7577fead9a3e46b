# Zither-EBA build: technology set-up, synthesis, layout, checks and sign-off.
# The tools' own commands live in tools/tools.mk.

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 6
PYTHON ?= python3

include flow/platform.mk
include tools/tools.mk
-include tools/sim.mk

.PHONY: all platform synth-pool floorplan-pool place-gp-pool place-pool timing-pool equivalence-pool early-pool early-drop-pool \
        cts-pool grt-pool route-pool final-pool views-pool \
        check-floorplan-pool check-floorplan-pool-refuses layout-checks-pool picture-pool picture-pool-route \
        bench bench-pool bench-top model ci signoff clean

all: place-pool

platform: $(PLATFORM_STAMP)

# Cells synthesis may not use: the platform's weak cells, flops without a scan
# twin, latches, and the scan flops that the layout swaps in itself
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* SDF* DHL* DLL*

# Cells the layout may not use. The platform's own list would replace a design
# setting, so this one goes on the flow's command line. Scan flops and clock
# gates stay free for sizing.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*

# ---------------------------------------------------------------------------
# eba_pool

POOL_DIR    := build/eba_pool
POOL_CONFIG := flow/eba_pool/config.mk
POOL_SDC    := constraints/eba_pool.sdc
POOL_SHIFT_SDC := constraints/eba_pool_shift.sdc

# RTL of the pool, as the pool's design description lists it
POOL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eba_pool.json"))["files"]))')

POOL_SYNTH := $(POOL_DIR)/synth/eba_pool.v
POOL_LIBS  := $(SLOW_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))
POOL_LEFS  := $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(call macro_lefs,$(POOL_MACROS))

synth-pool: $(POOL_SYNTH)

$(POOL_SYNTH): $(POOL_FILES) $(POOL_SDC) tools/synth.tcl designs/eba_pool.json | $(PLATFORM_STAMP)
	$(call run_synthesis,eba_pool,$(POOL_FILES),$(POOL_SDC),$(POOL_LIBS),$(POOL_LEFS),$(POOL_DIR)/synth)

# layout, stage by stage; each stage starts from the last one's database
POOL_WORK    := $(POOL_DIR)/orfs
POOL_RESULTS := $(POOL_WORK)/results/asap7/eba_pool/base
POOL_LOGS    := $(POOL_WORK)/logs/asap7/eba_pool/base
POOL_REPORTS := $(POOL_WORK)/reports/asap7/eba_pool/base

# Skew limit and slew aim of the pool's clock tree, ps. With the tool's own
# aim of 37.5 ps at the slow corner, sign-off read up to 63 ps at the typical
# corner on the extracted tree, against a limit of 60.
POOL_TREE_SKEW := 40
POOL_TREE_SLEW := 30

POOL_LAYOUT = $(call run_layout,$(POOL_CONFIG),$(POOL_WORK),'DONT_USE_CELLS=$(LAYOUT_DONT_USE)' \
                $(call layout_tree_args,$(POOL_TREE_SKEW),$(POOL_TREE_SLEW)) \
                LAYOUT_TOOL_TCL=$(abspath tools/layout_repair.tcl) $(1))

POOL_FLOORPLAN_SCRIPTS := flow/eba_pool/floorplan.tcl flow/eba_pool/pins.tcl flow/eba_pool/macros.tcl \
                          flow/eba_pool/pdn.tcl flow/scripts/scan_swap.tcl
POOL_PLACE_SCRIPTS     := flow/eba_pool/scan_stitch.tcl flow/scripts/scan_chains.tcl flow/eba_pool/global_place.tcl

$(POOL_RESULTS)/1_synth.odb: $(POOL_SYNTH) $(POOL_SDC) $(POOL_CONFIG) flow/platform.mk
	$(call POOL_LAYOUT,do-yosys do-1_synth)

$(POOL_RESULTS)/2_floorplan.odb: $(POOL_RESULTS)/1_synth.odb $(POOL_FLOORPLAN_SCRIPTS)
	$(call POOL_LAYOUT,do-floorplan)

$(POOL_RESULTS)/3_3_place_gp.odb: $(POOL_RESULTS)/2_floorplan.odb $(POOL_PLACE_SCRIPTS)
	$(call POOL_LAYOUT,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(POOL_RESULTS)/3_place.odb: $(POOL_RESULTS)/3_3_place_gp.odb
	$(call POOL_LAYOUT,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

POOL_CTS_SCRIPTS := flow/eba_pool/wire_rc.tcl flow/eba_pool/cts_pre.tcl flow/eba_pool/cts_post.tcl \
                    flow/scripts/scan_restitch.tcl tools/layout_repair.tcl

$(POOL_RESULTS)/4_cts.odb: $(POOL_RESULTS)/3_place.odb $(POOL_CTS_SCRIPTS) $(POOL_SDC)
	$(call POOL_LAYOUT,do-cts)

$(POOL_RESULTS)/5_1_grt.odb: $(POOL_RESULTS)/4_cts.odb flow/eba_pool/grt_repair.tcl
	$(call POOL_LAYOUT,do-5_1_grt)

$(POOL_RESULTS)/5_route.odb: $(POOL_RESULTS)/5_1_grt.odb flow/eba_pool/route_repair.tcl
	$(call POOL_LAYOUT,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# final database, DEF, netlist and GDS
$(POOL_RESULTS)/6_final.def: $(POOL_RESULTS)/5_route.odb
	$(call POOL_LAYOUT,do-finish)

$(POOL_RESULTS)/6_final.gds: $(POOL_RESULTS)/6_final.def
	$(call POOL_LAYOUT,do-gds)

# Hand-off views for the top: abstract, Liberty and SPEF at each corner (each
# corner in a session of its own), netlist, constraints, layout and pin order
POOL_VIEWS        := $(POOL_DIR)/views
POOL_VIEW_CORNERS := slow typical fast
POOL_VIEW_FILES   := $(addprefix $(POOL_VIEWS)/eba_pool,.lef .v .sdc .def .gds _pins.txt \
                       $(foreach corner,$(POOL_VIEW_CORNERS),_$(corner).lib _$(corner).spef))

POOL_CORNER_LIBS_slow    = $(SLOW_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))
POOL_CORNER_LIBS_typical = $(TYP_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))
POOL_CORNER_LIBS_fast    = $(FAST_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))

views-pool: $(POOL_VIEW_FILES)

$(POOL_VIEWS)/eba_pool_%.lib: $(POOL_RESULTS)/6_final.def $(POOL_SDC) flow/scripts/write_views.tcl
	mkdir -p $(@D)
	VIEW_DESIGN=eba_pool VIEW_CORNER=$* VIEW_LIBS='$(POOL_CORNER_LIBS_$*)' VIEW_DB=$(POOL_RESULTS)/6_final.odb \
	  VIEW_SDC=$(POOL_SDC) VIEW_RULES=$(PLATFORM_COPY)/rcx_patterns.rules VIEW_DIR=$(@D) \
	  $(call run_pnr_script,flow/scripts/write_views.tcl,$(@D)/eba_pool_$*.log)

$(POOL_VIEWS)/eba_pool_%.spef: $(POOL_VIEWS)/eba_pool_%.lib ;
$(POOL_VIEWS)/eba_pool.lef: $(POOL_VIEWS)/eba_pool_slow.lib ;

$(POOL_VIEWS)/eba_pool.v: $(POOL_RESULTS)/6_final.def
	mkdir -p $(@D) && cp $(POOL_RESULTS)/6_final.v $@

$(POOL_VIEWS)/eba_pool.def: $(POOL_RESULTS)/6_final.def
	mkdir -p $(@D) && cp $< $@

$(POOL_VIEWS)/eba_pool.gds: $(POOL_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(POOL_VIEWS)/eba_pool.sdc: $(POOL_SDC)
	mkdir -p $(@D) && cp $< $@

$(POOL_VIEWS)/eba_pool_pins.txt: $(POOL_RESULTS)/6_final.def scripts/pin_order.py
	mkdir -p $(@D) && $(PYTHON) scripts/pin_order.py $< $@

# DEF and netlist of each saved stage, for the checks
$(POOL_RESULTS)/%.def: $(POOL_RESULTS)/%.odb flow/scripts/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(@:.def=.v) \
	  $(call run_pnr_script,flow/scripts/write_def.tcl,$(POOL_LOGS)/$*_def.log)

# timing of a stage, at both corners
POOL_LAYOUT_LIBS = SLOW_LIBS='$(SLOW_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))' \
                   FAST_LIBS='$(FAST_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))' PLATFORM_DIR=$(PLATFORM_COPY)

$(POOL_REPORTS)/%_timing.txt: $(POOL_RESULTS)/%.odb $(POOL_SDC) flow/scripts/report_timing.tcl
	$(POOL_LAYOUT_LIBS) STAGE_DB=$< STAGE_SDC=$(POOL_SDC) \
	  $(call run_pnr_script,flow/scripts/report_timing.tcl,$@)

$(POOL_REPORTS)/%_shift_timing.txt: $(POOL_RESULTS)/%.odb $(POOL_SHIFT_SDC) flow/scripts/report_timing.tcl
	$(POOL_LAYOUT_LIBS) STAGE_DB=$< STAGE_SDC=$(POOL_SHIFT_SDC) \
	  $(call run_pnr_script,flow/scripts/report_timing.tcl,$@)

timing-pool: $(POOL_REPORTS)/3_place_timing.txt $(POOL_REPORTS)/3_place_shift_timing.txt
	grep -A2 "== setup, slow corner" $(POOL_REPORTS)/3_place_timing.txt
	grep -A1 "== hold" $(POOL_REPORTS)/3_place_timing.txt $(POOL_REPORTS)/3_place_shift_timing.txt

floorplan-pool: $(POOL_RESULTS)/2_floorplan.def
place-gp-pool: floorplan-pool $(POOL_RESULTS)/3_3_place_gp.def
place-pool: place-gp-pool $(POOL_RESULTS)/3_place.def
cts-pool: $(POOL_RESULTS)/4_cts.def
grt-pool: $(POOL_RESULTS)/5_1_grt.def
route-pool: $(POOL_RESULTS)/5_route.def
final-pool: $(POOL_RESULTS)/6_final.def $(POOL_RESULTS)/6_final.gds

# equivalence of the placed netlist with the RTL
POOL_EQ_DIR     := $(POOL_DIR)/equivalence
POOL_EQ_NETLIST := $(POOL_RESULTS)/3_place.v

equivalence-pool: $(POOL_EQ_DIR)/passed

$(POOL_EQ_DIR)/passed: $(POOL_RESULTS)/3_place.def $(POOL_FILES) $(EQUIVALENCE_INPUTS)
	rm -rf $(POOL_EQ_DIR) && mkdir -p $(POOL_EQ_DIR)/in
	$(call write_reference,eba_pool,$(POOL_FILES),$(POOL_LIBS),$(POOL_EQ_DIR)/in/ref.v)
	$(call strip_scan_outputs,$(POOL_EQ_NETLIST),$(POOL_EQ_DIR)/in/net.v)
	cp -r $(POOL_DIR)/synth/stages $(POOL_EQ_DIR)/in/stages
	$(call write_equivalence_job,eba_pool,$(POOL_LIBS),core_clk,$(POOL_EQ_DIR)/job.yaml)
	$(call run_equivalence,$(POOL_EQ_DIR),job.yaml)
	touch $@

# floorplan and scan targets, held against the placed pool and its settings
POOL_CHECK_LEFS := $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(call macro_lefs,$(POOL_MACROS))

check-floorplan-pool: $(POOL_RESULTS)/3_place.def scripts/check_floorplan.tcl
	CHECK_CONFIG=$(POOL_CONFIG) CHECK_DEF=$< CHECK_LEFS='$(POOL_CHECK_LEFS)' \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO" \
	  | tee $(POOL_REPORTS)/check_floorplan.txt

# constraints, placement and supplies of the placed pool, in each mode
layout-checks-pool: $(POOL_REPORTS)/check_layout_func.txt $(POOL_REPORTS)/check_layout_shift.txt

$(POOL_REPORTS)/check_layout_%.txt: $(POOL_RESULTS)/3_place.def scripts/check_layout.tcl constraints/eba_pool.sdc constraints/eba_pool_shift.sdc
	CHECK_LEFS='$(POOL_CHECK_LEFS)' CHECK_LIBS='$(POOL_LIBS)' CHECK_DEF=$< \
	  CHECK_SDC=$(if $(filter func,$*),$(POOL_SDC),$(POOL_SHIFT_SDC)) \
	  openroad -no_init -no_splash -exit scripts/check_layout.tcl > $@.log 2>&1 \
	  || { grep "^FAIL\|passed," $@.log; exit 1; }
	grep "^ok\|^FAIL\|passed," $@.log > $@
	tail -1 $@

# The same check on a copy of the settings with the top routing layer raised
# and the macro halos narrowed, which it must refuse.
check-floorplan-pool-refuses: $(POOL_RESULTS)/3_place.def scripts/check_floorplan.tcl
	sed -e 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M7/' \
	    -e 's/^export MACRO_ROWS_HALO_X .*/export MACRO_ROWS_HALO_X = 0.5/' $(POOL_CONFIG) > $(POOL_REPORTS)/config_broken.mk
	! CHECK_CONFIG=$(POOL_REPORTS)/config_broken.mk CHECK_DEF=$< CHECK_LEFS='$(POOL_CHECK_LEFS)' \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(POOL_REPORTS)/check_floorplan_broken.txt 2>&1
	grep "^FAIL\|passed," $(POOL_REPORTS)/check_floorplan_broken.txt

# constraints and taps of the placed pool, in every mode and corner
early-pool: $(POOL_RESULTS)/3_place.def eco-sources
	signoff run signoff/eba_pool.toml --early $<

# Early static drop of each supply net on the placed floorplan, whose grid the layout keeps
# (sign-off's own analysis needs a routed layout). The pool is fed over its M5 straps, the
# top at its bumps, and the macros take the specification's assumed power.
# $(1) level, $(2) database, $(3) libraries, $(4) macro masters and watts, $(5) layer scripts,
# $(6) limit in percent, $(7) DEF for bump sources (empty: fed over the pins)
define early_drop
	mkdir -p build/$(1)_drop$(DROP_TAG)
	@status=0; for net in VDD VSS; do \
	  volts=$$([ $$net = VDD ] && echo $(DROP_VOLTS) || echo 0); sources=; \
	  if [ -n "$(7)" ]; then sources=build/$(1)_drop$(DROP_TAG)/$$net.vsrc; \
	    $(PYTHON) scripts/bump_sources.py $(7) --vsrc $$net $$volts > $$sources.all || exit 1; \
	    head -n $(DROP_POINTS) $$sources.all > $$sources; fi; \
	  DROP_NET=$$net DROP_VOLTS=$(DROP_VOLTS) DROP_LIBS='$(3)' DROP_DB=$(2) DROP_SDC=$(DROP_SDC_$(1)) \
	  DROP_MACRO_WATTS='$(4)' DROP_SOURCES=$$sources DROP_LAYER_RC='$(5)' DROP_OUT=build/$(1)_drop$(DROP_TAG) \
	    $(PNR_SCRIPT) flow/scripts/early_drop.tcl \
	    > build/$(1)_drop$(DROP_TAG)/$$net.log 2>&1 || { tail -20 build/$(1)_drop$(DROP_TAG)/$$net.log; exit 1; }; \
	  drop=$$(sed -n 's/^Percentage drop *: *\([0-9.]*\) %.*/\1/p' build/$(1)_drop$(DROP_TAG)/$$net.log); \
	  if [ -z "$$drop" ]; then echo "FAIL  $(1) $$net: no drop reported"; status=1; \
	  elif awk "BEGIN { exit !($$drop <= $(6)) }"; then echo "ok    $(1) $$net static drop $$drop% (at most $(6))"; \
	  else echo "FAIL  $(1) $$net static drop $$drop% (at most $(6))"; status=1; fi; \
	done; exit $$status
endef

DROP_VOLTS    := 0.7
DROP_POINTS   ?= 100000
DROP_SDC_eba_pool = $(POOL_SDC)
DROP_POOL_WATTS := fakeram7_128x64 0.005 fakeram7_256x32 0.005

early-drop-pool: $(POOL_RESULTS)/3_place.def flow/scripts/early_drop.tcl
	$(call early_drop,eba_pool,$(POOL_RESULTS)/3_place.odb,$(POOL_CORNER_LIBS_typical),$(DROP_POOL_WATTS),$(PLATFORM_COPY)/setRC.tcl,0.5,)

# picture of the placed pool
picture-pool: $(POOL_RESULTS)/3_place.def flow/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(POOL_CHECK_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$(POOL_REPORTS)/3_place.png \
	  openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl > $(POOL_LOGS)/picture.log 2>&1

# picture of the routed pool, scaled down to a small file
picture-pool-route: doc/images/eba_pool_route.png

doc/images/eba_pool_route.png: $(POOL_RESULTS)/6_final.def flow/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(POOL_CHECK_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$(POOL_REPORTS)/6_final.png \
	  openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl > $(POOL_LOGS)/picture_route.log 2>&1
	convert $(POOL_REPORTS)/6_final.png -resize 900x -colors 64 $@

# ---------------------------------------------------------------------------
# the top level's flow

-include flow/eba_top/top.mk
-include flow/hold_stage.mk

# Releases 1.2 and 1.4: the patched RTL, its top and its benches
-include eco/eco.mk
-include eco/sweep.mk
-include eco/fabric_reset.mk

# Release 1.3: the 1 GHz speed grade of both levels
-include flow/grade_1ghz.mk

# the project's own checks of the targets that sign-off does not measure
include scripts/signoff/checks.mk

# hand-off views of both levels, and reports for the notes
-include flow/handoff.mk
-include flow/reports.mk

# ---------------------------------------------------------------------------
# testbench, models, continuous integration and sign-off

# The bench passes, so mutants and coverage run with it. BENCH_CORES, if set, caps the cores of
# each sign-off run (CI runs three side by side).
BENCH_CHECKS := lock,design,bench,coverage,mutants
BENCH_CORES  ?=
BENCH_JOBS    = $(if $(BENCH_CORES),-j $(BENCH_CORES))

bench: bench-pool bench-top

# The pool's design descriptions bench it in the patched top of release 1.4 with the patched bench,
# from the copies that eco-sources writes under build/eco/src.
bench-pool: eco-sources
	signoff run signoff/eba_pool.toml --only $(BENCH_CHECKS) $(BENCH_JOBS) --out build/signoff_bench/eba_pool

bench-top:
	signoff run signoff/eba_top.toml --only $(BENCH_CHECKS) $(BENCH_JOBS) --out build/signoff_bench/eba_top

model:
	$(MAKE) -C model

# What CI runs on every landing, in eight streams side by side, each step in turn within its
# stream: the benches of both levels with coverage and mutants (the pool's in the patched bench on
# the patched top, as its design description names them; the frozen top's in its own); the patched
# bench on the patched RTL; the error-capture sweep of release 1.3.1 at 34 core periods and two seeds; the same sweep
# on its two inverted rules; the runs resets and reg_resets of the patched bench on the RTL before
# the mend of release 1.4, which must fail; the pool's layout through detailed placement with its
# checks and its early drop run, equivalence with the RTL, and the early sign-off runs of both
# levels; the early sign-off runs of the 1 GHz grade's two levels. Every step runs, each stream
# keeps its log in build/ci_logs/, and any step that failed fails the whole. The closing table
# gives each step's time.
CI_STREAMS       := pool top eco sweep mutants reset layout grade
CI_STEPS_pool    := bench-pool
CI_STEPS_top     := bench-top
CI_STEPS_eco     := bench-eco
CI_STEPS_sweep   := bench-error-capture-periods
CI_STEPS_mutants := bench-error-capture-mutants
CI_STEPS_reset   := bench-fabric-reset-before
CI_STEPS_layout  := place-pool layout-checks-pool check-floorplan-pool check-floorplan-pool-refuses \
                    equivalence-pool early-pool early-drop-pool early-top
CI_STEPS_grade   := early-pool-1ghz early-top-1ghz
CI_STEPS         := $(foreach stream,$(CI_STREAMS),$(CI_STEPS_$(stream)))
CI_BENCH_CORES   ?= 8
CI_LOGS          := build/ci_logs

# $(1) stream; runs its steps, prints "== STEP passed|failed in N s" for each
define ci_stream
	for step in $(CI_STEPS_$(1)); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step BENCH_CORES=$(CI_BENCH_CORES); then verdict=passed; else verdict=failed; fi; \
	  echo "== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done
endef

# The platform copy, the patched sources and the sweep's list of files are made first, since
# several streams read them, and a stream that made one while another read it could read a part
# (bench-fabric-reset-before failed so once, in 4 s, on a list of the memories' models alone: CI-4).
ci:
	$(MAKE) --no-print-directory platform eco-sources $(SWEEP_FILES)
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); start=$$(date +%s); \
	$(foreach stream,$(CI_STREAMS),( $(call ci_stream,$(stream)) ) > $(CI_LOGS)/$(stream).log 2>&1 & ) \
	wait; \
	for stream in $(CI_STREAMS); do echo "==== stream $$stream, from $(CI_LOGS)/$$stream.log"; cat $(CI_LOGS)/$$stream.log; done; \
	echo "==== step times (s), in $$(( $$(date +%s) - start )) s in all"; \
	grep -h "^== .* \(passed\|failed\) in [0-9]* s$$" $(foreach stream,$(CI_STREAMS),$(CI_LOGS)/$(stream).log); \
	passed=$$(cat $(CI_LOGS)/*.log | grep -c "^== .* passed in [0-9]* s$$"); \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

# Every level to GDS, the sign-off command on the five configurations, and the project's own
# checks, in two streams side by side, each with its log in build/signoff_logs/:
#   base   both levels of 1.1 to GDS, the pool first since the top reads its views, and the top of
#          release 1.4 (eba_top-eco) on the same pool views; sign-off of the pool, then of the
#          frozen top and of eba_top-eco side by side; the own checks of both levels and of
#          eba_top-eco
#   grade  both levels of the 1 GHz grade to GDS (make grade-1ghz); sign-off of its pool, then of
#          its top; the own checks of the grade
# Each top's run reads its pool's run, so each pool's run goes ahead of its tops. Sign-off runs
# of a top take SIGNOFF_CORES cores each, so that the three tops' runs share the machine, and those
# of a pool SIGNOFF_POOL_CORES. Every step after the layouts runs even if one before it failed;
# any failure fails the whole. The top's steps name the hand-off views, which did not exist yet
# when this make started, so that they do not inherit its choice of the placed pool's abstract.
# The platform copy and the patched sources, which both streams read, are made first.
SIGNOFF_CORES      ?= 5
SIGNOFF_POOL_CORES ?= 7
SIGNOFF_LOGS  := build/signoff_logs

signoff:
	$(MAKE) platform eco-sources
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); \
	( $(MAKE) --no-print-directory signoff-base ) > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	( $(MAKE) --no-print-directory signoff-grade ) > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	status=0; wait $$base || status=1; wait $$grade || status=1; \
	for stream in base grade; do \
	  echo "==== $$stream, from $(SIGNOFF_LOGS)/$$stream.log"; \
	  grep "^SIGNOFF \|^own checks\|^make.*Error\|Killed" $(SIGNOFF_LOGS)/$$stream.log; \
	done; \
	exit $$status

.PHONY: signoff-base signoff-grade
signoff-base:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) final-pool views-pool
	$(MAKE) pool-handoff-top TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
	$(MAKE) final-top gds-top TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
	$(MAKE) eco-sources eco TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
	@status=0; \
	signoff run signoff/eba_pool.toml -j $(SIGNOFF_POOL_CORES) || status=1; \
	signoff run signoff/eba_top.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/eba_top.log 2>&1 & top=$$!; \
	signoff run signoff/eba_top-eco.toml -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/eba_top-eco.log 2>&1 & eco=$$!; \
	wait $$top || status=1; wait $$eco || status=1; \
	cat $(SIGNOFF_LOGS)/eba_top.log $(SIGNOFF_LOGS)/eba_top-eco.log; \
	$(MAKE) --no-print-directory own-checks TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS) || status=1; \
	exit $$status

signoff-grade: eco-sources
	$(MAKE) grade-1ghz
	@status=0; \
	signoff run signoff/eba_pool-1ghz.toml -j $(SIGNOFF_POOL_CORES) || status=1; \
	signoff run signoff/eba_top-1ghz.toml -j $(SIGNOFF_CORES) $(GRADE_TOP_LAYOUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz || status=1; \
	exit $$status

clean:
	rm -rf build/eba_pool build/eba_top build/platform
