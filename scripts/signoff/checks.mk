# The project's own sign-off checks: the targets that the sign-off command does not measure.
# Included by the Makefile after the levels' flows; their tool command lines are in tools/.
#
#   make own-checks                   every check, on the final layouts and sign-off's extraction
#   make own-checks OWN_PLACED=1      the same on the placed layouts, timed without parasitics
#   make own-check-NAME               one check; own-check-NAME-bad runs it on a broken input

ifndef OWN_CHECKS_MK
OWN_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

include tools/own_checks.mk

# Each check runs in a make of its own, which reads the Makefile and this file.
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(OWN_CHECKS_MK)

OWN_DIR := build/own_checks
OWN_BAD := $(OWN_DIR)/bad

OWN_CHECKS := no-256x64 utilization channels slvt-share hold-buffers flat-timing four-state-reset \
              scan-shift-pool scan-shift-top scan-inputs memory-landings pin-order

.PHONY: own-checks own-checks-bad $(addprefix own-check-,$(OWN_CHECKS)) $(addsuffix -bad,$(addprefix own-check-,$(OWN_CHECKS)))

# layout files of each level
OWN_STAGE            ?= 6_final
OWN_NETLIST_STAGES   ?= 3_place 6_final
OWN_SIGNOFF_NETLISTS ?= build/signoff/eba_pool/layout/final.v build/signoff/eba_top/layout/final.v
OWN_FLAT_POOL        ?= build/signoff/eba_pool/layout/final.v
OWN_FLAT_TOP         ?= build/signoff/eba_top/layout/final.v
OWN_FLAT_POOL_SPEF   ?= build/signoff/eba_pool/parasitics/CORNER.spef
OWN_FLAT_TOP_SPEF    ?= build/signoff/eba_top/parasitics/CORNER.spef

# Before routing: the placed layouts, and flat timing without parasitics.
ifeq ($(OWN_PLACED),1)
OWN_STAGE            := 3_place
OWN_NETLIST_STAGES   := 3_place
OWN_SIGNOFF_NETLISTS :=
OWN_FLAT_POOL        := $(POOL_RESULTS)/3_place.v
OWN_FLAT_TOP         := $(TOP_RESULTS)/3_place.v
OWN_FLAT_POOL_SPEF   :=
OWN_FLAT_TOP_SPEF    :=
# The core scan inputs' only loads, for their false path in the functional mode
OWN_SCAN_INPUTS = SCANIN_POOL_MASTER=eba_pool SCANIN_ENABLE=scan_en SCANIN_POOL_PORTS='scan_in[0] scan_in[1]' \
                  SCANIN_TOP_PORTS='$(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)])'

own-check-scan-inputs:
	@$(call own_report,scan_inputs,$(OWN_SCAN_INPUTS) SCANIN_POOL_NETLIST=$(OWN_POOL_NETLIST) \
	  SCANIN_TOP_NETLIST=$(OWN_TOP_NETLIST) $(PYTHON) scripts/signoff/scan_inputs.py)

# The broken input: the pool's netlist with the data and scan inputs of every scan flop swapped.
own-check-scan-inputs-bad:
	mkdir -p $(OWN_BAD)
	sed -e 's/\.SI(/.SCAN_DATA(/' -e 's/\.D(/.SI(/' -e 's/\.SCAN_DATA(/.D(/' $(OWN_POOL_NETLIST) > $(OWN_BAD)/eba_pool_swapped.v
	@$(call own_refused,scan_inputs,$(OWN_SCAN_INPUTS) SCANIN_POOL_NETLIST=$(OWN_BAD)/eba_pool_swapped.v \
	  SCANIN_TOP_NETLIST=$(OWN_TOP_NETLIST) $(PYTHON) scripts/signoff/scan_inputs.py)

endif

OWN_POOL_NETLIST := $(POOL_RESULTS)/$(OWN_STAGE).v
OWN_TOP_NETLIST  := $(TOP_RESULTS)/$(OWN_STAGE).v
OWN_POOL_DEF     := $(POOL_RESULTS)/$(OWN_STAGE).def
OWN_TOP_DEF      := $(TOP_RESULTS)/$(OWN_STAGE).def
OWN_ALL_LEFS     := $(sort $(POOL_CHECK_LEFS) $(TOP_LEFS))
OWN_MACRO_MODELS := $(wildcard rtl/macros/*.sv)

# every check, each run to its end; any that failed fails the whole
own-checks:
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(OWN_MAKE) own-check-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each check on its broken input, which it must refuse.
own-checks-bad:
	@mkdir -p $(OWN_BAD)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check on a broken input"; \
	  if $(OWN_MAKE) own-check-$$check-bad; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks refusing broken inputs: $$passed did, $$failed did not"; \
	test $$failed -eq 0

# A check's lines go to its report too; a broken input must make it fail.
# $(1) report name, $(2) command
own_report = mkdir -p $(OWN_DIR) && $(2) 2>&1 | grep "^ok \|^FAIL \|^      \|passed, .* failed" | tee $(OWN_DIR)/$(1).txt; \
  status=$${PIPESTATUS[0]}; tail -1 $(OWN_DIR)/$(1).txt | grep -q " passed, 0 failed$$" && test $$status -eq 0
own_refused = mkdir -p $(OWN_BAD) && ! { $(2) 2>&1 | grep "^ok \|^FAIL \|^      \|passed, .* failed" | tee $(OWN_BAD)/$(1).txt; \
  status=$${PIPESTATUS[0]}; tail -1 $(OWN_BAD)/$(1).txt | grep -q " passed, 0 failed$$" && test $$status -eq 0; }

# pin order of both levels against the tables that the hand-off carries
own-check-pin-order: $(OWN_POOL_DEF) $(OWN_TOP_DEF)
	@$(call own_report,pin_order,$(PYTHON) scripts/check_pin_order.py $(OWN_POOL_DEF) flow/eba_pool/pin_order.csv \
	  && $(PYTHON) scripts/check_pin_order.py $(OWN_TOP_DEF) flow/eba_top/pin_order.csv)

# The broken input: the pool's layout with the first two pins of its north edge swapped.
own-check-pin-order-bad: $(OWN_POOL_DEF)
	mkdir -p $(OWN_BAD)
	$(PYTHON) scripts/swap_def_pins.py $(OWN_POOL_DEF) $(OWN_BAD)/eba_pool_pins_swapped.def \
	  $$(awk -F, '$$1 == "north" && ($$2 == "0" || $$2 == "1") { print $$3 }' flow/eba_pool/pin_order.csv)
	@$(call own_refused,pin_order,$(PYTHON) scripts/check_pin_order.py $(OWN_BAD)/eba_pool_pins_swapped.def \
	  flow/eba_pool/pin_order.csv)

# withdrawn 256x64 shape
OWN_NETLISTS = $(POOL_SYNTH) $(POOL_RESULTS)/1_2_yosys.v $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v \
               $(foreach stage,$(OWN_NETLIST_STAGES),$(POOL_RESULTS)/$(stage).v $(TOP_RESULTS)/$(stage).v) \
               $(OWN_SIGNOFF_NETLISTS)
OWN_LIBS     = $(sort $(POOL_LIBS) $(TOP_LIBS) $(call macro_libs,$(POOL_MACROS) $(TOP_MACROS)) \
                 $(FAST_CELL_LIBS) $(TOP_POOL_VIEWS)/eba_pool_fast.lib)

# The stages' netlists come with their DEFs, which make writes from the databases if need be.
OWN_STAGE_DEFS = $(foreach stage,$(OWN_NETLIST_STAGES),$(POOL_RESULTS)/$(stage).def $(TOP_RESULTS)/$(stage).def)

own-check-no-256x64: $(OWN_STAGE_DEFS)
	@$(call own_report,no_256x64,NO256_NETLISTS='$(OWN_NETLISTS)' NO256_LEFS='$(OWN_ALL_LEFS)' NO256_LIBS='$(OWN_LIBS)' \
	  $(PYTHON) scripts/signoff/no_256x64.py)

# The broken input: a copy of the pool's netlist with one memory of the withdrawn shape, and
# the kit's own lists, which still hold it.
own-check-no-256x64-bad:
	mkdir -p $(OWN_BAD)
	$(PYTHON) tests/cases/break_layout.py withdrawn $(POOL_SYNTH) $(OWN_BAD)/eba_pool_withdrawn.v
	@$(call own_refused,no_256x64,NO256_NETLISTS='$(OWN_BAD)/eba_pool_withdrawn.v' \
	  NO256_LEFS='$(wildcard $(KIT_PLATFORM_DIR)/lef/fakeram*.lef)' NO256_LIBS='$(wildcard $(KIT_PLATFORM_DIR)/lib/NLDM/fakeram*.lib)' \
	  $(PYTHON) scripts/signoff/no_256x64.py)

# Pool utilization is the floorplan's figure: the placed cells, taps and
# macros before the clock tree and repair add their buffers.
own-check-utilization: $(POOL_RESULTS)/3_place.def
	@$(call own_report,utilization,CHECK_LEFS='$(POOL_CHECK_LEFS)' CHECK_DEF=$(POOL_RESULTS)/3_place.def \
	  $(OWN_OPENROAD) scripts/signoff/utilization.tcl)

own-check-utilization-bad:
	mkdir -p $(OWN_BAD)
	$(PYTHON) tests/cases/break_layout.py rows $(OWN_POOL_DEF) $(OWN_BAD)/eba_pool_half_rows.def
	@$(call own_refused,utilization,CHECK_LEFS='$(POOL_CHECK_LEFS)' CHECK_DEF=$(OWN_BAD)/eba_pool_half_rows.def \
	  $(OWN_OPENROAD) scripts/signoff/utilization.tcl)

# channels between the pools
own-check-channels: $(OWN_TOP_DEF)
	@$(call own_report,channels,CHECK_LEFS='$(TOP_LEFS)' CHECK_DEF=$(OWN_TOP_DEF) CHECK_POOL_MASTER=eba_pool \
	  $(OWN_OPENROAD) scripts/signoff/channels.tcl)

own-check-channels-bad:
	mkdir -p $(OWN_BAD)
	$(PYTHON) tests/cases/break_layout.py channels $(OWN_TOP_DEF) $(OWN_BAD)/eba_top_channels.def
	@$(call own_refused,channels,CHECK_LEFS='$(TOP_LEFS)' CHECK_DEF=$(OWN_BAD)/eba_top_channels.def CHECK_POOL_MASTER=eba_pool \
	  $(OWN_OPENROAD) scripts/signoff/channels.tcl)

# SLVT share
own-check-slvt-share:
	@$(call own_report,slvt_share,SLVT_NETLISTS='pool=$(OWN_POOL_NETLIST) top=$(OWN_TOP_NETLIST)' \
	  $(PYTHON) scripts/signoff/slvt_share.py)

own-check-slvt-share-bad:
	mkdir -p $(OWN_BAD)
	$(PYTHON) tests/cases/break_layout.py slvt $(OWN_POOL_NETLIST) $(OWN_BAD)/eba_pool_slvt.v
	@$(call own_refused,slvt_share,SLVT_NETLISTS='pool=$(OWN_BAD)/eba_pool_slvt.v top=$(OWN_TOP_NETLIST)' \
	  $(PYTHON) scripts/signoff/slvt_share.py)

# hold buffers
# The specification allows 10% at each level; release 1.1 holds the pool to 3%, and release 1.2 the
# top too.
OWN_HOLD = HOLD_NAME_PATTERN='$(OWN_HOLD_NAME_PATTERN)' HOLD_LOG_PATTERN='$(OWN_HOLD_LOG_PATTERN)' \
           HOLD_LEFS='$(OWN_ALL_LEFS)' HOLD_LOG_DIRS='pool=$(POOL_LOGS) top=$(TOP_LOGS)' HOLD_LIMITS='pool=3 top=3'

own-check-hold-buffers:
	@$(call own_report,hold_buffers,$(OWN_HOLD) HOLD_NETLISTS='pool=$(OWN_POOL_NETLIST) top=$(OWN_TOP_NETLIST)' \
	  $(PYTHON) scripts/signoff/hold_buffers.py)

own-check-hold-buffers-bad:
	mkdir -p $(OWN_BAD)
	$(PYTHON) tests/cases/break_layout.py hold $(OWN_TOP_NETLIST) $(OWN_BAD)/$(OWN_STAGE).v
	@$(call own_refused,hold_buffers,$(OWN_HOLD) HOLD_NETLISTS='top=$(OWN_BAD)/$(OWN_STAGE).v' \
	  $(PYTHON) scripts/signoff/hold_buffers.py)

# flat timing of both levels: each mode at the slow and fast corners
OWN_ALL_MACRO_LIBS := $(call macro_libs,$(POOL_MACROS) $(TOP_MACROS))
OWN_FLAT = FLAT_WORK=$(OWN_DIR) FLAT_STA='$(OWN_STA)' FLAT_SCRIPT=scripts/signoff/flat_timing.tcl FLAT_JOBS=2 \
           FLAT_CORNERS='SS FF' FLAT_SETUP_CORNER=SS FLAT_LIBS_SS='$(SLOW_CELL_LIBS) $(OWN_ALL_MACRO_LIBS)' \
           FLAT_LIBS_FF='$(FAST_CELL_LIBS) $(OWN_ALL_MACRO_LIBS)' FLAT_TOP=eba_top FLAT_POOL_MASTER=eba_pool \
           FLAT_TYPICAL_ONLY='$(POOL_MACROS)' FLAT_CLOCK=core_clk FLAT_POOL_NETLIST=$(OWN_FLAT_POOL) \
           FLAT_TOP_NETLIST=$(OWN_FLAT_TOP) FLAT_POOL_SPEF='$(OWN_FLAT_POOL_SPEF)' FLAT_TOP_SPEF='$(OWN_FLAT_TOP_SPEF)'

own-check-flat-timing:
	@$(call own_report,flat_timing,$(OWN_FLAT) FLAT_MODES='func=$(TOP_SDC) shift=$(TOP_SHIFT_SDC)' \
	  $(PYTHON) scripts/signoff/flat_timing.py)

# The broken input: the functional constraints with the core clock at 300 ps.
own-check-flat-timing-bad:
	mkdir -p $(OWN_BAD)
	@$(call own_refused,flat_timing,$(OWN_FLAT) FLAT_WORK=$(OWN_BAD) FLAT_CORNERS=SS \
	  FLAT_MODES='func=tests/cases/eba_top_fast_clock.sdc' $(PYTHON) scripts/signoff/flat_timing.py)

# four-state reset of the RTL top with idle inputs
OWN_RESET_FILES := $(OWN_MACRO_MODELS) $(TOP_FILES) tb/cells/ICGx1_ASAP7_75t_R.sv tests/reset_idle_tb.sv

own-check-four-state-reset:
	@$(call own_report,four_state_reset,$(OWN_RESET_SIM) $(OWN_RESET_FILES))

# The broken input: the notice unit with its valid register left out of the reset.
own-check-four-state-reset-bad:
	@$(call own_refused,four_state_reset,$(OWN_RESET_SIM) \
	  $(subst rtl/eba_notice.sv,tests/cases/eba_notice_no_valid_reset.sv,$(OWN_RESET_FILES)))

# scan shift through every chain of each level
OWN_SCAN_CELLS := $(OWN_DIR)/scan/cells.v
OWN_SCAN = SCAN_WORK=$(OWN_DIR)/scan SCAN_SIM='$(OWN_SCAN_SIM)' SCAN_CELLS=$(OWN_SCAN_CELLS) \
           SCAN_BENCH=tests/scan_shift_tb.sv SCAN_MODELS='$(OWN_MACRO_MODELS)' \
           SCAN_POOL_CHAINS=$(POOL_RESULTS)/scan_chains.txt SCAN_TOP_CHAINS=$(TOP_REPORTS)/scan_chains.txt

$(OWN_SCAN_CELLS): scripts/signoff/scan_cells.py
	mkdir -p $(@D)
	$(PYTHON) $< $(KIT_PLATFORM_DIR)/verilog/stdcell $@

own-check-scan-shift-pool: $(OWN_SCAN_CELLS)
	@$(call own_report,scan_shift_pool,$(OWN_SCAN) SCAN_LEVEL=pool SCAN_NETLISTS='$(OWN_POOL_NETLIST)' \
	  $(PYTHON) scripts/signoff/scan_shift.py)

own-check-scan-shift-top: $(OWN_SCAN_CELLS)
	@$(call own_report,scan_shift_top,$(OWN_SCAN) SCAN_LEVEL=top SCAN_NETLISTS='$(OWN_POOL_NETLIST) $(OWN_TOP_NETLIST)' \
	  $(PYTHON) scripts/signoff/scan_shift.py)

# The broken inputs: copies with the scan input of one flop cut, 700th in the netlist.
own-check-scan-shift-pool-bad: $(OWN_SCAN_CELLS)
	@$(call own_refused,scan_shift_pool,$(OWN_SCAN) SCAN_WORK=$(OWN_BAD) SCAN_CUT=700 SCAN_LEVEL=pool \
	  SCAN_NETLISTS='$(OWN_POOL_NETLIST)' $(PYTHON) scripts/signoff/scan_shift.py)

own-check-scan-shift-top-bad: $(OWN_SCAN_CELLS)
	@$(call own_refused,scan_shift_top,$(OWN_SCAN) SCAN_WORK=$(OWN_BAD) SCAN_CUT=700 SCAN_LEVEL=top \
	  SCAN_NETLISTS='$(OWN_POOL_NETLIST) $(OWN_TOP_NETLIST)' $(PYTHON) scripts/signoff/scan_shift.py)

# The core scan inputs' only loads, for their false path in the functional mode
OWN_SCAN_INPUTS = SCANIN_POOL_MASTER=eba_pool SCANIN_ENABLE=scan_en SCANIN_POOL_PORTS='scan_in[0] scan_in[1]' \
                  SCANIN_TOP_PORTS='$(foreach chain,0 1 2 3 4 5 6 7,scan_in[$(chain)])'

own-check-scan-inputs:
	@$(call own_report,scan_inputs,$(OWN_SCAN_INPUTS) SCANIN_POOL_NETLIST=$(OWN_POOL_NETLIST) \
	  SCANIN_TOP_NETLIST=$(OWN_TOP_NETLIST) $(PYTHON) scripts/signoff/scan_inputs.py)

# The broken input: the pool's netlist with the data and scan inputs of every scan flop swapped.
own-check-scan-inputs-bad:
	mkdir -p $(OWN_BAD)
	sed -e 's/\.SI(/.SCAN_DATA(/' -e 's/\.D(/.SI(/' -e 's/\.SCAN_DATA(/.D(/' $(OWN_POOL_NETLIST) > $(OWN_BAD)/eba_pool_swapped.v
	@$(call own_refused,scan_inputs,$(OWN_SCAN_INPUTS) SCANIN_POOL_NETLIST=$(OWN_BAD)/eba_pool_swapped.v \
	  SCANIN_TOP_NETLIST=$(OWN_TOP_NETLIST) $(PYTHON) scripts/signoff/scan_inputs.py)

# The pool's supply via landings on its memories' bars, which the top's sign-off run sees without
# the bars
OWN_LANDINGS = LANDINGS_MASTERS='$(POOL_MACROS)' LANDINGS_LEFS='$(call macro_lefs,$(POOL_MACROS))'

own-check-memory-landings:
	@$(call own_report,memory_landings,$(OWN_LANDINGS) LANDINGS_DEF=$(OWN_POOL_DEF) \
	  $(PYTHON) scripts/signoff/memory_landings.py)

# The broken input: a copy of the pool's DEF with every fifth of those vias moved off its bar.
own-check-memory-landings-bad:
	mkdir -p $(OWN_BAD)
	$(PYTHON) tests/cases/break_layout.py landings $(OWN_POOL_DEF) $(OWN_BAD)/eba_pool_landings.def
	@$(call own_refused,memory_landings,$(OWN_LANDINGS) LANDINGS_DEF=$(OWN_BAD)/eba_pool_landings.def \
	  $(PYTHON) scripts/signoff/memory_landings.py)

endif
