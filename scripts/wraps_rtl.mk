# Wraps RTL check

.PHONY: wraps-rtl-check wraps-rtl-fault

# Egress gates of the patched netlist against the patched RTL
wraps-rtl-check:
	scripts/wraps_rtl_check.sh

# The same check on a netlist with one egress gate broken; passes only when the check fails
wraps-rtl-fault:
	@if WRAPS_RTL_FAULT=1 WRAPS_RTL_WORK=build/wraps/rtl_fault scripts/wraps_rtl_check.sh; then \
	  echo "wraps-rtl-fault: FAIL the broken netlist passed"; exit 1; \
	else \
	  echo "wraps-rtl-fault: PASS the broken netlist fails the check"; \
	fi
