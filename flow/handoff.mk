# Hand-off views of both levels, and the pin-order checks

.PHONY: check-pin-order-pool check-pin-order-top check-pin-order-pool-refuses check-pin-order-top-refuses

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
