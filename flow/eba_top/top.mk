# eba_top: synthesis, layout stages, their DEFs and timing, and the early sign-off run

.PHONY: synth-top floorplan-top place-gp-top place-top timing-top early-top early-drop-top early-drop-top-bad pool-views-top \
        cts-top grt-top route-top final-top gds-top picture-top skew-top

TOP_DIR       := build/eba_top
TOP_CONFIG    := flow/eba_top/config.mk
TOP_SDC       := constraints/eba_top.sdc
TOP_SHIFT_SDC := constraints/eba_top_shift.sdc

# RTL of the top with the pool's, as the top's design description lists it; the pool's
# Liberty view takes the place of its RTL in synthesis.
TOP_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eba_top.json"))["files"]))')

# The pool's hand-off views from its own flow. The top takes their Liberty files as they are and
# a copy of their LEF with the obstructions cut back to the block (pool_lef.tcl).
POOL_HANDOFF      := build/eba_pool/views
TOP_HANDOFF_VIEWS := $(TOP_DIR)/pool_handoff

# The copies name no file of the pool's flow as a prerequisite, so that no target of the top
# starts the pool's flow; pool-handoff-top takes a new set of views.
.PHONY: pool-handoff-top
pool-handoff-top:
	rm -f $(TOP_HANDOFF_VIEWS)/eba_pool.lef $(TOP_HANDOFF_VIEWS)/eba_pool_*.lib
	$(MAKE) --no-print-directory $(TOP_HANDOFF_VIEWS)/eba_pool.lef $(addprefix $(TOP_HANDOFF_VIEWS)/eba_pool_,slow.lib typical.lib fast.lib)

$(TOP_HANDOFF_VIEWS)/eba_pool.lef:
	mkdir -p $(@D)
	tclsh flow/eba_top/pool_lef.tcl $(POOL_HANDOFF)/eba_pool.lef $@

$(TOP_HANDOFF_VIEWS)/eba_pool_%.lib:
	mkdir -p $(@D)
	cp $(POOL_HANDOFF)/eba_pool_$*.lib $@

# Views of the pool: its hand-off views once its flow has written them, else our own abstract
# of its database. The folder holds eba_pool.lef and eba_pool_CORNER.lib for the slow,
# typical and fast corners; the layout reads the slow and fast ones, sign-off all three.
export TOP_POOL_VIEWS ?= $(if $(wildcard $(POOL_HANDOFF)/eba_pool.lef),$(TOP_HANDOFF_VIEWS),$(TOP_DIR)/pool_abstract)
TOP_POOL_VIEW_FILES := $(addprefix $(TOP_POOL_VIEWS)/,eba_pool.lef eba_pool_slow.lib eba_pool_fast.lib)

export TOP_NETLIST := $(TOP_DIR)/synth/eba_top.v
TOP_LIBS := $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_slow.lib
TOP_LEFS := $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(call macro_lefs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool.lef

synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_FILES) $(TOP_SDC) tools/synth.tcl designs/eba_top.json $(TOP_POOL_VIEW_FILES) | $(PLATFORM_STAMP)
	$(call run_synthesis,eba_top,$(TOP_FILES),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP_DIR)/synth)

# first abstract of the pool, from its placed database, one corner a session
POOL_VIEW_LIBS = SLOW_LIBS='$(SLOW_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))' \
                 TYPICAL_LIBS='$(TYP_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))' \
                 FAST_LIBS='$(FAST_CELL_LIBS) $(call macro_libs,$(POOL_MACROS))' PLATFORM_DIR=$(PLATFORM_COPY)

pool-views-top: $(addprefix $(TOP_DIR)/pool_abstract/eba_pool_,slow.lib typical.lib fast.lib)

# The pool's database that the abstract is taken from: its clock tree stage, whose model has
# the tree's latency and a clock pin with the load of one buffer. A model of the placement has
# neither, and the top's tree then clocks the pools far ahead of the registers.
POOL_VIEW_SOURCE ?= $(POOL_RESULTS)/4_cts.odb

$(TOP_DIR)/pool_abstract/eba_pool_%.lib: $(POOL_VIEW_SOURCE) $(POOL_SDC) flow/eba_top/pool_views.tcl
	mkdir -p $(@D)
	$(POOL_VIEW_LIBS) VIEW_CORNER=$* VIEW_DB=$< VIEW_SDC=$(POOL_SDC) VIEW_DIR=$(@D) \
	  $(call run_pnr_script,flow/eba_top/pool_views.tcl,$(@D)/$*.log)

$(TOP_DIR)/pool_abstract/eba_pool.lef: $(TOP_DIR)/pool_abstract/eba_pool_slow.lib flow/eba_top/pool_lef.tcl
	tclsh flow/eba_top/pool_lef.tcl $(@D)/eba_pool_abstract.lef $@

# layout, stage by stage; each stage starts from the last one's database
TOP_WORK    := $(TOP_DIR)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/eba_top/base
TOP_LOGS    := $(TOP_WORK)/logs/asap7/eba_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/eba_top/base

# The platform's list of cells to leave out replaces one from the design's settings, so it
# is given here. SDF and ICG stay free for sizing; the flops without a scan twin stay out.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*
TOP_LAYOUT    = $(call run_layout,$(TOP_CONFIG),$(TOP_WORK),'DONT_USE_CELLS=$(TOP_DONT_USE)' \
                  LAYOUT_TOOL_TCL=$(abspath tools/layout_top.tcl) $(1))

TOP_FLOORPLAN_SCRIPTS := flow/eba_top/dont_use.tcl flow/eba_top/floorplan.tcl flow/eba_top/macros.tcl \
                         flow/eba_top/pdn.tcl flow/eba_top/fastroute.tcl flow/scripts/scan_swap.tcl
TOP_PLACE_SCRIPTS     := flow/eba_top/scan_stitch.tcl flow/scripts/scan_chains.tcl

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_POOL_VIEW_FILES) flow/platform.mk
	$(call TOP_LAYOUT,do-yosys do-1_synth)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	$(call TOP_LAYOUT,do-floorplan)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS)
	$(call TOP_LAYOUT,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# The placed database that the clock tree starts from is the one after the flow's own timing
# repair of the placement (stage 3_6); 3_5_place_dp keeps the placement before it.
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call TOP_LAYOUT,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_RESULTS)/3_place.odb ;

# DEF and netlist of each saved stage, for the checks
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb flow/scripts/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(@:.def=.v) \
	  $(call run_pnr_script,flow/scripts/write_def.tcl,$(TOP_LOGS)/$*_def.log)

# timing of a stage at both corners, against the functional constraints
TOP_LAYOUT_LIBS = SLOW_LIBS='$(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_slow.lib' \
                  FAST_LIBS='$(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_fast.lib' \
                  PLATFORM_DIR=$(PLATFORM_COPY)

$(TOP_REPORTS)/%_timing.txt: $(TOP_RESULTS)/%.odb $(TOP_SDC) flow/scripts/report_timing.tcl
	$(TOP_LAYOUT_LIBS) STAGE_DB=$< STAGE_SDC=$(TOP_SDC) \
	  $(call run_pnr_script,flow/scripts/report_timing.tcl,$@)

$(TOP_REPORTS)/%_shift_timing.txt: $(TOP_RESULTS)/%.odb $(TOP_SHIFT_SDC) flow/scripts/report_timing.tcl
	$(TOP_LAYOUT_LIBS) STAGE_DB=$< STAGE_SDC=$(TOP_SHIFT_SDC) \
	  $(call run_pnr_script,flow/scripts/report_timing.tcl,$@)

floorplan-top: $(TOP_RESULTS)/2_floorplan.def
place-gp-top: $(TOP_RESULTS)/3_3_place_gp.def
place-top: $(TOP_RESULTS)/3_5_place_dp.def $(TOP_RESULTS)/3_place.def

timing-top: $(TOP_REPORTS)/3_5_place_dp_timing.txt $(TOP_REPORTS)/3_place_timing.txt $(TOP_REPORTS)/3_place_shift_timing.txt
	grep -A3 "== setup" $(TOP_REPORTS)/3_5_place_dp_timing.txt $(TOP_REPORTS)/3_place_timing.txt
	grep -A2 "== hold" $(TOP_REPORTS)/3_place_timing.txt $(TOP_REPORTS)/3_place_shift_timing.txt

# constraints and taps of the placed top, in every mode and corner
early-top: $(TOP_RESULTS)/3_place.def $(TOP_POOL_VIEWS)/eba_pool_typical.lib
	signoff run signoff/eba_top.toml --early $<

# Early static drop of the placed top, fed at its bumps. Each pool takes the power of its
# sign-off run (P-7), and the broken input feeds the top from its first bump alone.
EARLY_POOL_WATTS ?= 0.0714
DROP_SDC_eba_top  = $(TOP_SDC)
DROP_TOP_LIBS     = $(TYP_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_typical.lib
DROP_TOP_WATTS    = fakeram7_256x34 0.006 fakeregfile_128x64 0.006 eba_pool $(EARLY_POOL_WATTS)
DROP_TOP_RC       = $(PLATFORM_COPY)/setRC.tcl flow/eba_top/upper_layers.tcl

early-drop-top: $(TOP_RESULTS)/3_place.def flow/scripts/early_drop.tcl scripts/bump_sources.py
	$(call early_drop,eba_top,$(TOP_RESULTS)/3_place.odb,$(DROP_TOP_LIBS),$(DROP_TOP_WATTS),$(DROP_TOP_RC),2.0,$<)

early-drop-top-bad: $(TOP_RESULTS)/3_place.def flow/scripts/early_drop.tcl scripts/bump_sources.py
	! $(MAKE) --no-print-directory early-drop-top DROP_POINTS=9 DROP_TAG=_bad

# clock tree, global and detailed routing, fill cells, final report and GDS
TOP_CTS_SCRIPTS := flow/eba_top/cts.tcl flow/eba_top/cts_repair.tcl flow/eba_top/scan_restitch.tcl \
                   flow/eba_top/clock_cells.tcl flow/scripts/scan_restitch.tcl tools/layout_top.tcl \
                   tools/layout_repair.tcl

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)
	$(call TOP_LAYOUT,do-4_1_cts do-4_cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/eba_top/grt_repair.tcl
	$(call TOP_LAYOUT,do-5_1_grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/eba_top/route_repair.tcl
	$(call TOP_LAYOUT,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb flow/eba_top/upper_layers.tcl
	$(call TOP_LAYOUT,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/6_final.odb ;

# The pool's GDS goes into the top's when the pool's flow has written it.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(call TOP_LAYOUT,do-gds)

cts-top: $(TOP_RESULTS)/4_cts.def $(TOP_REPORTS)/4_cts_clocked_timing.txt
grt-top: $(TOP_RESULTS)/5_1_grt.odb $(TOP_REPORTS)/5_1_grt_clocked_timing.txt
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_RESULTS)/6_final.def
gds-top: $(TOP_RESULTS)/6_final.gds

# pictures of the placed and the routed top, scaled down to a small file
TOP_PICTURE_LEFS := $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(call macro_lefs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool.lef

picture-top: doc/images/eba_top_place.png doc/images/eba_top_route.png

doc/images/eba_top_place.png: $(TOP_RESULTS)/3_place.def flow/scripts/save_picture.tcl
doc/images/eba_top_route.png: $(TOP_RESULTS)/6_final.def flow/scripts/save_picture.tcl

doc/images/eba_top_%.png:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TOP_PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$(TOP_REPORTS)/$*_full.png \
	  openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl > $(TOP_LOGS)/picture_$*.log 2>&1
	convert $(TOP_REPORTS)/$*_full.png -resize 1800x -colors 64 $@

# timing of a stage behind the clock tree, propagated clocks and port budgets against the tree
$(TOP_REPORTS)/%_clocked_timing.txt: $(TOP_RESULTS)/%.odb $(TOP_SDC) flow/eba_top/clocked_timing.tcl
	$(TOP_LAYOUT_LIBS) STAGE_DB=$< STAGE_SDC=$(TOP_SDC) \
	  $(call run_pnr_script,flow/eba_top/clocked_timing.tcl,$@)

# Core-clock skew across the hierarchy, the pools' registers included, at the slow and fast
# corners; on the final layout with its extracted parasitics, on earlier stages by estimate.
SKEW_STAGE ?= 6_final
SKEW_LEFS   = $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(call macro_lefs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool.lef

skew-top: $(TOP_REPORTS)/$(SKEW_STAGE)_skew_slow.txt $(TOP_REPORTS)/$(SKEW_STAGE)_skew_fast.txt

$(TOP_REPORTS)/%_skew_slow.txt: $(TOP_RESULTS)/%.def scripts/clock_skew_top.tcl
	SKEW_CORNER=slow SKEW_LIMIT_PS=100 SKEW_LEFS='$(SKEW_LEFS)' SKEW_DEF=$< SKEW_SDC=$(TOP_SDC) \
	  SKEW_LIBS='$(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_slow.lib' \
	  SKEW_SPEF=$(wildcard $(TOP_RESULTS)/$*.spef) PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(call run_pnr_script,scripts/clock_skew_top.tcl,$@.log)
	grep -v "^read\|^\[\|generated-by" $@.log > $@
	tail -2 $@

$(TOP_REPORTS)/%_skew_fast.txt: $(TOP_RESULTS)/%.def scripts/clock_skew_top.tcl
	SKEW_CORNER=fast SKEW_LIMIT_PS=100 SKEW_LEFS='$(SKEW_LEFS)' SKEW_DEF=$< SKEW_SDC=$(TOP_SDC) \
	  SKEW_LIBS='$(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS)) $(TOP_POOL_VIEWS)/eba_pool_fast.lib' \
	  SKEW_SPEF=$(wildcard $(TOP_RESULTS)/$*.spef) PLATFORM_DIR=$(PLATFORM_COPY) \
	  $(call run_pnr_script,scripts/clock_skew_top.tcl,$@.log)
	grep -v "^read\|^\[\|generated-by" $@.log > $@
	tail -2 $@
