# Hand-off views of both levels, and the pin-order checks

.PHONY: handoff handoff-views check-pin-order-pool check-pin-order-top \
        check-pin-order-pool-refuses check-pin-order-top-refuses

HANDOFF_DIR     := build/handoff

# The top's layout that the hand-off carries: release 1.2's ECO'd top (eco/eco.mk)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

HANDOFF_FILES := $(foreach level,eba_pool eba_top,$(addprefix $(HANDOFF_DIR)/$(level), \
                   .gds .lef .v _pin_order.csv $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# The memories' views have no layout.
HANDOFF_EMPTY_CELLS := fake.*
KLAYOUT_PYTHON      ?= $(or $(PYTHON_EXE),$(PYTHON))

# Whether the top was laid out with the pool views that go into the hand-off
HANDOFF_POOL_VIEWS_AGREE = ( scratch=$$(mktemp) && tclsh flow/eba_top/pool_lef.tcl $(POOL_VIEWS)/eba_pool.lef $$scratch > /dev/null 2>&1 \
  && cmp -s $$scratch $(TOP_HANDOFF_VIEWS)/eba_pool.lef $(foreach corner,$(HANDOFF_CORNERS), \
  && cmp -s $(POOL_VIEWS)/eba_pool_$(corner).lib $(TOP_HANDOFF_VIEWS)/eba_pool_$(corner).lib); status=$$?; rm -f $$scratch; exit $$status )

# With HANDOFF_AS_BUILT=1 the views are written from the layouts and the pool's views as they
# stand, and make does not ask whether these are older than their sources. A fresh checkout gives
# every source a newer time than a build folder's layouts, even when those are current.
HANDOFF_BUILT := $(POOL_VIEW_FILES) $(POOL_RESULTS)/6_final.def $(POOL_RESULTS)/6_final.gds \
                 $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.def $(HANDOFF_TOP_RESULTS)/6_final.gds

# The layouts come first, in the order that make signoff takes them. The top's view of the pool
# is chosen when a make starts, so the top's steps run in a make of their own that names the
# pool's hand-off views, and those are taken again when the pool's views have changed.
handoff:
ifeq ($(HANDOFF_AS_BUILT),)
	$(MAKE) --no-print-directory final-pool views-pool
	$(HANDOFF_POOL_VIEWS_AGREE) || $(MAKE) --no-print-directory pool-handoff-top
	$(MAKE) --no-print-directory final-top gds-top TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
	$(MAKE) --no-print-directory eco TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-views TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS)
	$(MAKE) --no-print-directory grade-1ghz
	$(MAKE) --no-print-directory handoff-1ghz
else
	@$(HANDOFF_POOL_VIEWS_AGREE) || { echo "handoff: the top was laid out with other pool views than $(POOL_VIEWS)"; exit 1; }
	$(MAKE) --no-print-directory handoff-views TOP_POOL_VIEWS=$(TOP_HANDOFF_VIEWS) $(addprefix -o ,$(HANDOFF_BUILT))
	$(MAKE) --no-print-directory handoff-1ghz HANDOFF_AS_BUILT=1
endif

handoff-views: $(HANDOFF_FILES)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) eba_pool=$(POOL_RESULTS) eba_top=$(HANDOFF_TOP_RESULTS) \
	  $(if $(HANDOFF_AS_BUILT),--as-built)

# pool: netlist, Liberty and SPEF as views-pool wrote them
HANDOFF_POOL_COPIES := $(addprefix $(HANDOFF_DIR)/eba_pool,.v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF_POOL_COPIES): $(HANDOFF_DIR)/%: $(POOL_VIEWS)/%
	mkdir -p $(@D) && cp $< $@

# The abstract as the top reads it, with its obstructions cut back to the block.
$(HANDOFF_DIR)/eba_pool.lef: $(POOL_VIEWS)/eba_pool.lef flow/eba_top/pool_lef.tcl
	mkdir -p $(@D) && tclsh flow/eba_top/pool_lef.tcl $< $@

$(HANDOFF_DIR)/eba_pool.gds: $(POOL_VIEWS)/eba_pool.gds scripts/merge_block_gds.py
	mkdir -p $(@D) && $(KLAYOUT_PYTHON) scripts/merge_block_gds.py $< $@ --allow-empty '$(HANDOFF_EMPTY_CELLS)'

# top: layout with the pools' layouts in it, and the final netlist
$(HANDOFF_DIR)/eba_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/eba_pool.gds scripts/merge_block_gds.py
	mkdir -p $(@D) && $(KLAYOUT_PYTHON) scripts/merge_block_gds.py $< $@ \
	  --block eba_pool=$(HANDOFF_DIR)/eba_pool.gds --allow-empty '$(HANDOFF_EMPTY_CELLS)'

$(HANDOFF_DIR)/eba_top.v: $(HANDOFF_TOP_RESULTS)/6_final.def
	mkdir -p $(@D) && cp $(HANDOFF_TOP_RESULTS)/6_final.v $@

# Top Liberty and SPEF at each corner, each in a session of its own with the pool's Liberty of
# that corner, and the abstract with the slow corner. Each session works in a folder of its own,
# where write_views.tcl leaves its copy of the constraints. The flow's setting that frees
# scan_en must not reach these sessions, or the functional views would time the scan enable.
HANDOFF_TOP_LIBS_slow    = $(SLOW_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))
HANDOFF_TOP_LIBS_typical = $(TYP_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))
HANDOFF_TOP_LIBS_fast    = $(FAST_CELL_LIBS) $(call macro_libs,$(TOP_MACROS))

$(HANDOFF_DIR)/eba_top_%.lib $(HANDOFF_DIR)/eba_top_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/eba_pool_%.lib \
                                                            $(TOP_SDC) flow/scripts/write_views.tcl
	rm -rf $(HANDOFF_WORK)/eba_top_$* && mkdir -p $(HANDOFF_WORK)/eba_top_$*
	env -u TOP_SCAN_EN_FREE VIEW_DESIGN=eba_top VIEW_CORNER=$* VIEW_LIBS='$(HANDOFF_TOP_LIBS_$*) $(HANDOFF_DIR)/eba_pool_$*.lib' \
	  VIEW_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) VIEW_RULES=$(PLATFORM_COPY)/rcx_patterns.rules \
	  VIEW_DIR=$(HANDOFF_WORK)/eba_top_$* $(call run_pnr_script,flow/scripts/write_views.tcl,$(HANDOFF_WORK)/eba_top_$*.log)
	mv $(HANDOFF_WORK)/eba_top_$*/eba_top_$*.lib $(HANDOFF_WORK)/eba_top_$*/eba_top_$*.spef $(HANDOFF_DIR)/
	if [ -e $(HANDOFF_WORK)/eba_top_$*/eba_top.lef ]; then mv $(HANDOFF_WORK)/eba_top_$*/eba_top.lef $(HANDOFF_DIR)/; fi

$(HANDOFF_DIR)/eba_top.lef: $(HANDOFF_DIR)/eba_top_slow.lib ;

# Constraints of each mode as read on the final layout, with every port budget's reference
# register resolved at the slow corner
HANDOFF_SDC_eba_pool_func  := $(POOL_SDC)
HANDOFF_SDC_eba_pool_shift := $(POOL_SHIFT_SDC)
HANDOFF_SDC_eba_top_func   := $(TOP_SDC)
HANDOFF_SDC_eba_top_shift  := $(TOP_SHIFT_SDC)

$(HANDOFF_DIR)/eba_pool_%.sdc: $(POOL_RESULTS)/6_final.def $(HANDOFF_DIR)/eba_pool_slow.spef $(POOL_SDC) $(POOL_SHIFT_SDC) \
                               flow/scripts/write_mode_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	SDC_LIBS='$(POOL_CORNER_LIBS_slow)' SDC_DB=$(POOL_RESULTS)/6_final.odb SDC_SPEF=$(HANDOFF_DIR)/eba_pool_slow.spef \
	  SDC_SOURCE=$(HANDOFF_SDC_eba_pool_$*) SDC_OUT=$@ \
	  $(call run_pnr_script,flow/scripts/write_mode_sdc.tcl,$(HANDOFF_WORK)/eba_pool_$*_sdc.log)

$(HANDOFF_DIR)/eba_top_%.sdc: $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_DIR)/eba_top_slow.spef $(HANDOFF_DIR)/eba_pool_slow.lib \
                              $(TOP_SDC) $(TOP_SHIFT_SDC) flow/scripts/write_mode_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	env -u TOP_SCAN_EN_FREE SDC_LIBS='$(HANDOFF_TOP_LIBS_slow) $(HANDOFF_DIR)/eba_pool_slow.lib' SDC_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	  SDC_SPEF=$(HANDOFF_DIR)/eba_top_slow.spef SDC_SOURCE=$(HANDOFF_SDC_eba_top_$*) SDC_OUT=$@ \
	  $(call run_pnr_script,flow/scripts/write_mode_sdc.tcl,$(HANDOFF_WORK)/eba_top_$*_sdc.log)

# Pin order of each level: the committed table, once the final layout is seen to keep it
$(HANDOFF_DIR)/eba_pool_pin_order.csv: flow/eba_pool/pin_order.csv $(POOL_RESULTS)/6_final.def scripts/check_pin_order.py
	$(PYTHON) scripts/check_pin_order.py $(POOL_RESULTS)/6_final.def $<
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/eba_top_pin_order.csv: flow/eba_top/pin_order.csv $(HANDOFF_TOP_RESULTS)/6_final.def scripts/check_pin_order.py
	$(PYTHON) scripts/check_pin_order.py $(HANDOFF_TOP_RESULTS)/6_final.def $<
	mkdir -p $(@D) && cp $< $@

# pin-order checks of the final layouts
check-pin-order-pool: $(POOL_RESULTS)/6_final.def
	$(PYTHON) scripts/check_pin_order.py $< flow/eba_pool/pin_order.csv

check-pin-order-top: $(TOP_RESULTS)/6_final.def
	$(PYTHON) scripts/check_pin_order.py $< flow/eba_top/pin_order.csv

# The same check on a copy of the layout with the first two pins of the north edge swapped, which
# it must refuse, naming both pins.
# $(1) DEF, $(2) pin-order table
define pin_order_refuses
	@set -f && scratch=$$(mktemp -d) && trap 'rm -rf $$scratch' EXIT && \
	pins=$$(awk -F, -v ORS=' ' '$$1 == "north" && ($$2 == "0" || $$2 == "1") { print $$3 }' $(2)) && pins=$$(echo $$pins) && \
	$(PYTHON) scripts/swap_def_pins.py $(1) $$scratch/swapped.def $$pins && \
	if $(PYTHON) scripts/check_pin_order.py $$scratch/swapped.def $(2) > $$scratch/check.txt; then \
	  cat $$scratch/check.txt; echo "FAIL  the pin-order check passed a layout with $$pins swapped"; exit 1; fi; \
	cat $$scratch/check.txt; \
	for pin in $$pins; do grep -qF "FAIL  order    $$pin: " $$scratch/check.txt \
	  || { echo "FAIL  the pin-order check did not name $$pin"; exit 1; }; done; \
	echo "ok    the pin-order check refused the layout with $$pins swapped"
endef

check-pin-order-pool-refuses: $(POOL_RESULTS)/6_final.def
	$(call pin_order_refuses,$<,flow/eba_pool/pin_order.csv)

check-pin-order-top-refuses: $(TOP_RESULTS)/6_final.def
	$(call pin_order_refuses,$<,flow/eba_top/pin_order.csv)
