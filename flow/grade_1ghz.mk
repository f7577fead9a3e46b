# Release 1.3: the 1 GHz speed grade of both levels, on the frozen RTL of 1.1 (pool) and the
# patched RTL of 1.2 (top), the outlines and pin orders of 1.2.
#
# The grade reuses the frozen rules of the Makefile and flow/eba_top/top.mk: each grade target
# runs them in a make of its own whose command line points the level's folders, settings,
# constraints and views at the grade's. The released designs keep their folders and rules.
#
#   make final-pool-1ghz views-pool-1ghz   the grade's pool to GDS, and its views for the top
#   make final-top-1ghz gds-top-1ghz       the grade's top on those views
#   make place-pool-1ghz place-top-1ghz    both levels through placement (run F-1)

GRADE := 1ghz

GRADE_POOL_DIR := build/eba_pool-$(GRADE)
GRADE_TOP_DIR  := build/eba_top-$(GRADE)

# Thresholds. Synthesis maps to LVT and RVT at both levels, as in 1.1. The top's setup repair may
# also take SLVT, cell by cell on the paths that need it, and the own check holds each level to 25%
# of its cells. The pool meets 1.0 ns without SLVT, and the SLVT cells that its repair took for
# margin alone cost it 185 hold buffers (runs F-1, C-1).
GRADE_POOL_VT ?= LVT RVT
GRADE_TOP_VT  ?= LVT RVT SLVT
GRADE_SYNTH_DONT_USE = $(SYNTH_DONT_USE) *_ASAP7_75t_SL

# The grade's pool: same RTL as 1.1, the grade's constraints and settings, 1.1's pin places
GRADE_POOL_PATHS = POOL_DIR=$(GRADE_POOL_DIR) \
  POOL_CONFIG=flow/eba_pool-$(GRADE)/config.mk POOL_SDC=constraints/eba_pool-$(GRADE).sdc \
  POOL_SHIFT_SDC=constraints/eba_pool-$(GRADE)_shift.sdc \
  POOL_FLOORPLAN_SCRIPTS='$(POOL_FLOORPLAN_SCRIPTS) flow/eba_pool-$(GRADE)/pins.tcl flow/eba_pool-$(GRADE)/pin_places.txt'
GRADE_POOL_VARS = FLOW_VT='$(GRADE_POOL_VT)' SYNTH_DONT_USE='$(GRADE_SYNTH_DONT_USE)' $(GRADE_POOL_PATHS)

# The grade's top: the patched RTL of release 1.2 as make applies it, the grade's constraints
# and settings, and the grade's pool views
GRADE_TOP_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/eba_top-$(GRADE).json"))["files"]))')
GRADE_TOP_VARS = FLOW_VT='$(GRADE_TOP_VT)' SYNTH_DONT_USE='$(GRADE_SYNTH_DONT_USE)' $(GRADE_POOL_PATHS) \
  TOP_DIR=$(GRADE_TOP_DIR) TOP_CONFIG=flow/eba_top-$(GRADE)/config.mk TOP_SDC=constraints/eba_top-$(GRADE).sdc \
  TOP_SHIFT_SDC=constraints/eba_top-$(GRADE)_shift.sdc TOP_FILES='$(GRADE_TOP_FILES)' \
  POOL_HANDOFF=$(GRADE_POOL_DIR)/views TOP_POOL_VIEWS=$(GRADE_TOP_POOL_VIEWS)
GRADE_TOP_POOL_VIEWS = $(GRADE_TOP_DIR)/pool_handoff

GRADE_MAKE = $(MAKE) --no-print-directory

.PHONY: synth-pool-$(GRADE) place-pool-$(GRADE) timing-pool-$(GRADE) cts-pool-$(GRADE) grt-pool-$(GRADE) \
        final-pool-$(GRADE) views-pool-$(GRADE) pool-handoff-top-$(GRADE) synth-top-$(GRADE) \
        place-top-$(GRADE) timing-top-$(GRADE) cts-top-$(GRADE) grt-top-$(GRADE) final-top-$(GRADE) \
        gds-top-$(GRADE) grade-$(GRADE)

synth-pool-$(GRADE) place-pool-$(GRADE) timing-pool-$(GRADE) cts-pool-$(GRADE) grt-pool-$(GRADE) \
final-pool-$(GRADE) views-pool-$(GRADE):
	$(GRADE_MAKE) $(GRADE_POOL_VARS) $(@:-$(GRADE)=)

# The top's copy of the grade's pool views, taken again only when the pool's views have changed,
# since a new copy lays the top out anew
.PHONY: pool-views-agree
pool-views-agree:
	@$(HANDOFF_POOL_VIEWS_AGREE)

pool-handoff-top-$(GRADE):
	$(GRADE_MAKE) $(GRADE_TOP_VARS) pool-views-agree || $(GRADE_MAKE) $(GRADE_TOP_VARS) pool-handoff-top

synth-top-$(GRADE) place-top-$(GRADE) timing-top-$(GRADE) cts-top-$(GRADE) grt-top-$(GRADE) \
final-top-$(GRADE) gds-top-$(GRADE): eco-sources
	$(GRADE_MAKE) $(GRADE_TOP_VARS) $(@:-$(GRADE)=)

# Both levels to GDS, the pool first since the top reads its views; then the top's hold stage
# (flow/hold_stage.mk, release 1.4, run C-7), whose layout the grade's top is judged and handed off
# on: the grade's sign-off configuration names the layout before it, and make gives the run
# -D layout= with the stage's.
GRADE_HOLD_RESULTS := $(GRADE_TOP_DIR)/orfs/results/asap7/eba_top/hold
GRADE_HOLD_REPORTS := $(GRADE_TOP_DIR)/orfs/reports/asap7/eba_top/hold
GRADE_HOLD_LOGS    := $(GRADE_TOP_DIR)/orfs/logs/asap7/eba_top/hold
GRADE_TOP_LAYOUT   := -D layout=$(GRADE_HOLD_RESULTS)/6_final

.PHONY: hold-top-$(GRADE)
hold-top-$(GRADE): eco-sources
	$(GRADE_MAKE) $(GRADE_TOP_VARS) hold-top

grade-$(GRADE):
	$(GRADE_MAKE) final-pool-$(GRADE) views-pool-$(GRADE)
	$(GRADE_MAKE) pool-handoff-top-$(GRADE)
	$(GRADE_MAKE) final-top-$(GRADE) gds-top-$(GRADE)
	$(GRADE_MAKE) hold-top-$(GRADE)

# Sign-off of the grade's two configurations. The top's run reads the pool's run for its levels
# and power, so the pool goes first and alone.
.PHONY: signoff-$(GRADE) own-checks-$(GRADE) handoff-$(GRADE) early-pool-$(GRADE) early-top-$(GRADE)

GRADE_SIGNOFF_POOL := build/signoff/eba_pool-$(GRADE)
GRADE_SIGNOFF_TOP  := build/signoff/eba_top-$(GRADE)

signoff-$(GRADE): eco-sources
	@status=0; \
	signoff run signoff/eba_pool-$(GRADE).toml || status=1; \
	signoff run signoff/eba_top-$(GRADE).toml $(GRADE_TOP_LAYOUT) || status=1; \
	exit $$status

# The project's own checks on the grade: the same checks as on release 1.1's layouts, on the
# grade's layouts, sign-off netlists and extraction, against the grade's constraints (flat timing
# and skew at 1.0 ns).
GRADE_OWN_VARS = $(GRADE_TOP_VARS) OWN_DIR=build/own_checks/$(GRADE)$(if $(filter 1,$(OWN_PLACED)),_placed) \
  'OWN_HOLD_NAME_PATTERN=$(OWN_HOLD_NAME_PATTERN_1GHZ)' 'OWN_HOLD_LOG_PATTERN=$(OWN_HOLD_LOG_PATTERN_1GHZ)'
ifneq ($(OWN_PLACED),1)
# the top after its hold stage, whose log joins the flow's for the hold buffer check
GRADE_OWN_VARS += OWN_TOP_NETLIST=$(GRADE_HOLD_RESULTS)/6_final.v OWN_TOP_DEF=$(GRADE_HOLD_RESULTS)/6_final.def \
  TOP_REPORTS=$(GRADE_HOLD_REPORTS) TOP_LOGS=$(GRADE_TOP_DIR)/hold_logs
GRADE_OWN_VARS += OWN_SIGNOFF_NETLISTS='$(GRADE_SIGNOFF_POOL)/layout/final.v $(GRADE_SIGNOFF_TOP)/layout/final.v' \
  OWN_FLAT_POOL=$(GRADE_SIGNOFF_POOL)/layout/final.v OWN_FLAT_TOP=$(GRADE_SIGNOFF_TOP)/layout/final.v \
  OWN_FLAT_POOL_SPEF=$(GRADE_SIGNOFF_POOL)/parasitics/CORNER.spef \
  OWN_FLAT_TOP_SPEF=$(GRADE_SIGNOFF_TOP)/parasitics/CORNER.spef
endif

own-checks-$(GRADE): eco-sources
	rm -rf $(GRADE_TOP_DIR)/hold_logs && mkdir -p $(GRADE_TOP_DIR)/hold_logs
	ln -s $(abspath $(wildcard $(GRADE_TOP_DIR)/orfs/logs/asap7/eba_top/base/*.log) $(GRADE_HOLD_LOGS)/6_0_hold.log) \
	  $(GRADE_TOP_DIR)/hold_logs/
	$(GRADE_MAKE) $(GRADE_OWN_VARS) own-checks

# Hand-off views of the grade, in a folder of their own beside those of release 1.2
GRADE_HANDOFF_DIR := build/handoff/$(GRADE)

# With HANDOFF_AS_BUILT=1 the layouts and the pool's views are taken as they stand, as for 1.2.
GRADE_POOL_RESULTS := $(GRADE_POOL_DIR)/orfs/results/asap7/eba_pool/base
GRADE_TOP_RESULTS  := $(GRADE_HOLD_RESULTS)
GRADE_HANDOFF_BUILT := $(addprefix $(GRADE_POOL_DIR)/views/eba_pool,.lef .v .sdc .def .gds _pins.txt \
                         $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef)) \
                       $(GRADE_POOL_RESULTS)/6_final.def $(GRADE_POOL_RESULTS)/6_final.gds \
                       $(addprefix $(GRADE_TOP_RESULTS)/6_final,.odb .def .gds)

handoff-$(GRADE): eco-sources
	$(GRADE_MAKE) $(GRADE_TOP_VARS) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_TOP_RESULTS=$(GRADE_TOP_RESULTS) \
	  handoff-views $(if $(HANDOFF_AS_BUILT),HANDOFF_AS_BUILT=1 $(addprefix -o ,$(GRADE_HANDOFF_BUILT)))

# Early sign-off runs of the grade's placed levels, for CI. The top's early run reads the pool's
# first views, taken from the grade's pool after its clock tree.
early-pool-$(GRADE): eco-sources
	$(GRADE_MAKE) $(GRADE_POOL_VARS) place-pool
	signoff run signoff/eba_pool-$(GRADE).toml --early $(GRADE_POOL_DIR)/orfs/results/asap7/eba_pool/base/3_place.def \
	  --out build/signoff_early/eba_pool-$(GRADE)

# The pool's pin places of release 1.1, which the grade's pool keeps, from 1.1's routed pool
.PHONY: pin-places-pool-$(GRADE)
pin-places-pool-$(GRADE): $(POOL_RESULTS)/6_final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< $(GRADE_POOL_DIR)/pin_places.txt
	{ echo "# Pin places of eba_pool in the routed layout of release 1.1, written by scripts/pin_order.py"; \
	  echo "# (make pin-places-pool-$(GRADE)); the grade's pool places its pins here."; \
	  cat $(GRADE_POOL_DIR)/pin_places.txt; } > flow/eba_pool-$(GRADE)/pin_places.txt

# The top's early run lays the top out through placement in a folder of its own, on the first views
# of the grade's pool taken after its clock tree, and points the run's pool views at them.
GRADE_EARLY_TOP_DIR := build/ci/eba_top-$(GRADE)

early-top-$(GRADE): GRADE_TOP_DIR := $(GRADE_EARLY_TOP_DIR)
early-top-$(GRADE): GRADE_TOP_POOL_VIEWS := $(GRADE_EARLY_TOP_DIR)/pool_abstract
early-top-$(GRADE): eco-sources
	$(GRADE_MAKE) $(GRADE_TOP_VARS) pool-views-top
	$(GRADE_MAKE) $(GRADE_TOP_VARS) place-top
	signoff run signoff/eba_top-$(GRADE).toml --early $(GRADE_EARLY_TOP_DIR)/orfs/results/asap7/eba_top/base/3_place.def \
	  -D pool_views=$(GRADE_EARLY_TOP_DIR)/pool_abstract --out build/signoff_early/eba_top-$(GRADE)

# The pool's read path at 1.0 ns, for the rebanking note
.PHONY: read-path-pool-$(GRADE)
read-path-pool-$(GRADE):
	$(GRADE_MAKE) $(GRADE_POOL_VARS) REPORTS_DIR=build/reports/$(GRADE) read-path-pool

# The top's path classes at 1.0 ns, for the run records
.PHONY: path-classes-top-$(GRADE)
path-classes-top-$(GRADE): eco-sources
	$(GRADE_MAKE) $(GRADE_TOP_VARS) REPORTS_DIR=build/reports/$(GRADE) path-classes-top

# the grade's own scripts among the stages' prerequisites
$(GRADE_TOP_DIR)/orfs/results/asap7/eba_top/base/4_cts.odb: flow/eba_top-$(GRADE)/cts_repair.tcl
$(GRADE_POOL_RESULTS)/2_floorplan.odb: flow/eba_pool-$(GRADE)/pins.tcl flow/eba_pool-$(GRADE)/pin_places.txt

# picture of the grade's routed top, scaled down to a small file
.PHONY: picture-top-$(GRADE)
picture-top-$(GRADE): doc/images/eba_top-$(GRADE)_route.png

GRADE_PICTURE_LEFS = $(TECH_LEF_FILE) $(CELL_LEF_FILES) $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                     $(call macro_lefs,$(TOP_MACROS)) $(GRADE_TOP_DIR)/pool_handoff/eba_pool.lef

doc/images/eba_top-$(GRADE)_route.png: $(GRADE_HOLD_RESULTS)/6_final.def flow/scripts/save_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(GRADE_PICTURE_LEFS)' PICTURE_DEF=$< \
	  PICTURE_PNG=$(GRADE_TOP_DIR)/route_full.png openroad -no_init -no_splash -exit flow/scripts/save_picture.tcl \
	  > $(GRADE_TOP_DIR)/picture.log 2>&1
	convert $(GRADE_TOP_DIR)/route_full.png -resize 1800x -colors 64 $@
