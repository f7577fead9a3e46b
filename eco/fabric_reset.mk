# Release 1.4: register accesses right after a fabric reset (run B-5).
#
#   make bench-fabric-reset-before   the patched bench's runs resets and reg_resets on a copy of the
#                                    RTL of release 1.3.1, which takes eco/rtl.patch alone and not
#                                    eco/rtl_fabric_reset.patch; both runs must fail, each on a
#                                    check of an access right after a fabric reset
#
# The same runs on the patched RTL are items of the bench of eba_top-eco and eba_top-1ghz in
# sign-off, and of make bench-eco.

.PHONY: bench-fabric-reset-before

FABRIC_RESET_DIR    := build/eco/fabric_reset
FABRIC_RESET_BEFORE := $(FABRIC_RESET_DIR)/before
FABRIC_RESET_RUNS   := resets reg_resets

# the checks of an access right after a fabric reset, as the bench prints their errors
FABRIC_RESET_CHECKS := ERROR bench: \(release_accesses: \|read of ID in the first fabric cycle after the reset\|reg_resets: access to 0x[0-9a-f]* after a fabric reset ignored\)

$(FABRIC_RESET_BEFORE)/rtl/.patched: eco/rtl.patch $(shell find rtl -type f)
	rm -rf $(@D) && mkdir -p $(FABRIC_RESET_BEFORE) && cp -r rtl $(@D)
	patch -p1 -d $(FABRIC_RESET_BEFORE) --no-backup-if-mismatch -s < eco/rtl.patch
	touch $@

$(FABRIC_RESET_BEFORE)/files.f: $(FABRIC_RESET_BEFORE)/rtl/.patched $(SWEEP_FILES)
	sed 's#^$(ECO_SRC)/rtl/#$(FABRIC_RESET_BEFORE)/rtl/#' $(SWEEP_FILES) > $@

$(FABRIC_RESET_BEFORE)/eba_tb: $(FABRIC_RESET_BEFORE)/files.f
	$(call sweep_build,$<,$(@D))

bench-fabric-reset-before: $(FABRIC_RESET_BEFORE)/eba_tb
	@failed=0; \
	for run in $(FABRIC_RESET_RUNS); do \
	  log=$(FABRIC_RESET_BEFORE)/$$run.log; \
	  $< +test=$$run +seed=1 +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -m1 -o 'BENCH PASS\|BENCH FAIL' $$log || echo 'no verdict'); \
	  checks=$$(grep -c '$(FABRIC_RESET_CHECKS)' $$log); \
	  echo "$$run on the RTL before the mend: $$verdict, $$checks errors of the checks after a fabric reset; first: $$(grep -m1 '$(FABRIC_RESET_CHECKS)' $$log | cut -c1-150)"; \
	  if [ "$$verdict" = "BENCH FAIL" ] && [ $$checks -gt 0 ]; then failed=$$((failed + 1)); fi; \
	done; \
	echo "bench-fabric-reset-before: $$failed of $(words $(FABRIC_RESET_RUNS)) runs fail as they must"; \
	[ $$failed -eq $(words $(FABRIC_RESET_RUNS)) ]
