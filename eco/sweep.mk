# Release 1.3.1: the error-capture sweep of the patched bench at any ratio of the two clocks.
# eco/tb_sweep.patch, applied after eco/tb.patch to the same copy, makes every step of the sweep
# in the run error_capture start its access where the fabric and core edges come in one order
# over the sweep's span, chosen from the two periods (run B-4).
#
#   make bench-error-capture-periods   error_capture alone at 34 core periods from 0.95 to 1.25 ns
#                                      and two seeds, the fabric clock at 2.5 ns; every run must pass
#   make bench-error-capture-mutants   the same run on a copy of the patched RTL whose rule for a
#                                      clear and an error beat in one core cycle is inverted, two
#                                      ways, at 1.0 and 1.111 ns; every run must fail in the sweep's
#                                      checks
#
# Both build the patched bench in Verilator from the files that the grade's top lists.

.PHONY: bench-error-capture-periods bench-error-capture-mutants

SWEEP_DIR     := build/eco/sweep
SWEEP_PERIODS ?= $(shell awk 'BEGIN { for (i = 95; i <= 125; i++) printf "%.2f ", i / 100 }') 0.999 1.001 1.111
SWEEP_SEEDS   ?= 1 2
SWEEP_JOBS    ?= 4

# files of the RTL and the bench, as designs/eba_top-1ghz.json lists them, the memories' models
# first; three CI streams read this list, so make ci writes it before they start, and the list is
# written whole under another name and then moved, so that no reader sees a part of it (CI-4)
SWEEP_FILES := $(SWEEP_DIR)/patched/files.f

$(SWEEP_FILES): $(ECO_RTL_STAMP) $(ECO_TB_STAMP) designs/eba_top-1ghz.json
	mkdir -p $(@D)
	$(PYTHON) -c 'import json; d = json.load(open("designs/eba_top-1ghz.json")); \
	  print("\n".join(d["files"] + d["bench"]["files"]))' | cat <(printf '%s\n' $(wildcard rtl/macros/*.sv)) - > $@.part
	mv $@.part $@

# $(1) files list, $(2) folder of the binary
define sweep_build
	mkdir -p $(2)/obj
	$(VERILATOR) $(VERILATOR_FLAGS) -CFLAGS -O0 -Mdir $(2)/obj -o ../eba_tb -f $(1) > $(2)/build.log 2>&1 \
	  || { tail -30 $(2)/build.log; exit 1; }
endef

$(SWEEP_DIR)/patched/eba_tb: $(SWEEP_FILES)
	$(call sweep_build,$<,$(@D))

# The bench of release 1.2 alone, without eco/tb_sweep.patch, for the table before the fix:
#   make bench-error-capture-periods SWEEP_BENCH=build/eco/sweep/before/eba_tb   (fails, run B-4)
$(SWEEP_DIR)/before/files.f: $(SWEEP_FILES) eco/tb.patch
	rm -rf $(@D)/tb && mkdir -p $(@D) && cp -r tb $(@D)/tb
	patch -p1 -d $(@D) --no-backup-if-mismatch -s < eco/tb.patch
	sed 's#^$(ECO_SRC)/tb/#$(@D)/tb/#' $< > $@

$(SWEEP_DIR)/before/eba_tb: $(SWEEP_DIR)/before/files.f
	$(call sweep_build,$<,$(@D))

SWEEP_BENCH ?= $(SWEEP_DIR)/patched/eba_tb

bench-error-capture-periods: $(SWEEP_BENCH)
	@rm -f $(<D)/error_capture_*.log; [ -x eco/sweep_run.sh ]
	@for period in $(SWEEP_PERIODS); do for seed in $(SWEEP_SEEDS); do echo $$period $$seed; done; done \
	  | xargs -P $(SWEEP_JOBS) -L 1 eco/sweep_run.sh $< $(<D)/error_capture \
	  | sort -n > $(<D)/periods.txt
	@cat $(<D)/periods.txt
	@runs=$$(wc -l < $(<D)/periods.txt); passed=$$(grep -c 'BENCH PASS' $(<D)/periods.txt); \
	  echo "error_capture ($<): $$passed of $$runs runs passed ($(words $(SWEEP_PERIODS)) periods, seeds $(SWEEP_SEEDS))"; \
	  [ $$runs -eq $$(( $(words $(SWEEP_PERIODS)) * $(words $(SWEEP_SEEDS)) )) ] && [ $$passed -eq $$runs ]

# The two inverted rules, in one copy of the patched RTL whose capture line picks the rule at run
# time (eco/sweep_mutant.py): +sweep_rule=1 'capture', a beat in the clear's cycle is taken only if
# nothing was held before; +sweep_rule=2 'clear-first', the clear wins and the beat is lost. Every
# run of these must end BENCH FAIL with at least one error of the sweep's own checks, and the copy
# with the design's own rule (+sweep_rule=0, 'design') must pass.
SWEEP_MUTANT_RULES   := design=0 capture=1 clear-first=2
SWEEP_MUTANT_PERIODS := 1.0 1.111
SWEEP_MUTANT_DIR     := $(SWEEP_DIR)/mutants

$(SWEEP_MUTANT_DIR)/files.f: $(SWEEP_FILES) eco/sweep_mutant.py
	$(PYTHON) eco/sweep_mutant.py --rtl $(ECO_SRC)/rtl --out $(@D)/rtl
	sed 's#^$(ECO_SRC)/rtl/#$(@D)/rtl/#' $< > $@

$(SWEEP_MUTANT_DIR)/eba_tb: $(SWEEP_MUTANT_DIR)/files.f
	$(call sweep_build,$<,$(@D))

bench-error-capture-mutants: $(SWEEP_MUTANT_DIR)/eba_tb
	@rm -f $(SWEEP_MUTANT_DIR)/*.log
	@for rule in $(SWEEP_MUTANT_RULES); do for period in $(SWEEP_MUTANT_PERIODS); do echo $${rule%=*} $${rule#*=} $$period; done; done \
	  | xargs -P $(SWEEP_JOBS) -L 1 bash -c 'echo "$$0 $$(eco/sweep_run.sh $< $(SWEEP_MUTANT_DIR)/$$0 $$2 1 +sweep_rule=$$1)"' \
	  | sort > $(SWEEP_MUTANT_DIR)/mutants.txt
	@cat $(SWEEP_MUTANT_DIR)/mutants.txt
	@runs=$$(grep -vc '^design ' $(SWEEP_MUTANT_DIR)/mutants.txt); \
	  caught=$$(grep -v '^design ' $(SWEEP_MUTANT_DIR)/mutants.txt | grep -c 'BENCH FAIL  *sweep errors [1-9]'); \
	  controls=$$(grep -c '^design .*BENCH PASS' $(SWEEP_MUTANT_DIR)/mutants.txt); \
	  echo "error_capture: the sweep failed $$caught of $$runs runs on the inverted rules; the copy with the design's rule passed $$controls of $(words $(SWEEP_MUTANT_PERIODS))"; \
	  [ $$runs -eq $$(( ($(words $(SWEEP_MUTANT_RULES)) - 1) * $(words $(SWEEP_MUTANT_PERIODS)) )) ] && [ $$caught -eq $$runs ] \
	    && [ $$controls -eq $(words $(SWEEP_MUTANT_PERIODS)) ]
