# Team tools and their command lines. The Makefile reaches them only through
# the variables and macros below: synthesis, place and route, equivalence.

SYNTHESIS_EXE   := gatesyn
PNR_EXE         := $(shell command -v laypnr)
EQUIVALENCE_EXE := eqcheck

# Synthesis of one level
# $(1) top, $(2) RTL files, $(3) SDC, $(4) Liberty files (macros last), $(5) LEF files, $(6) output folder
define run_synthesis
	rm -rf $(6) && mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_LIBS='$(4)' SYNTH_LEFS='$(5)' \
	SYNTH_OUT_DIR='$(6)' SYNTH_THREADS='$(THREADS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(SYNTHESIS_EXE) --run-record $(6)/run.json tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -30 $(6)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(6)/synth.log || true
endef

# Reference for the equivalence check, with the scan outputs taken off
# $(1) top, $(2) RTL files, $(3) Liberty files, $(4) output file
define write_reference
	mkdir -p $(dir $(4))
	$(SYNTHESIS_EXE) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	  --ignore-assertions --findings $(4).findings -o $(4) $(2) > $(4).log 2>&1 \
	  || { tail -30 $(4).log; exit 1; }
endef

# The layout flow, stage by stage, with laypnr as the flow's OPENROAD_EXE
# $(1) design config, $(2) work folder, $(3) stage targets
define run_layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(2) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(3)
endef

# Clock tree options, for the flow's CTS_ARGS. The tool's tree builder spends
# skew on timing unless -max_skew bounds it, and -max_slew sets the slew that
# its leaves aim at.
# $(1) skew limit, $(2) slew aim at the register clock pins, in the level's time unit
layout_tree_args = 'CTS_ARGS=-max_skew $(1) -max_slew $(2)'

# A laypnr session on a saved database, inside a shell line of a recipe: $(PNR_SCRIPT) SCRIPT > LOG
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# The same as a recipe line
# $(1) script, $(2) log, further settings in the environment
define run_pnr_script
	$(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# Equivalence of a layout netlist with the RTL
# It refuses paths through links, so it runs in the folder's real path.
# $(1) job folder (inputs one folder below), $(2) job file
define run_equivalence
	cd "$$(realpath $(1))" && { $(EQUIVALENCE_EXE) --config $(2) > eqcheck.log 2>&1; status=$$?; \
	  tail -3 eqcheck.log; exit $$status; }
endef

# files the equivalence step reads beside the netlists
EQUIVALENCE_INPUTS := tools/eqcheck_job.yaml tools/strip_ports.py

# Job file of the equivalence check, from the template beside this file
# $(1) top, $(2) Liberty files, $(3) clocks, $(4) job file
define write_equivalence_job
	sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(foreach clock,$(3),'$(clock)',)|" \
	  -e "s|@LIBS@|$(foreach lib,$(2),'$(realpath $(lib))',)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck_job.yaml | sed -e "s|,\]|]|g" > $(4)
endef

# The netlist without the scan outputs, which the reference lacks
# $(1) netlist, $(2) copy
define strip_scan_outputs
	$(PYTHON) tools/strip_ports.py $(1) $(2) scan_out
endef
