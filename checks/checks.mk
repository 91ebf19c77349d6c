# ==============================================================
# checks.mk
# Project checks of the routed layout
# ==============================================================

CHECK_LAYOUT ?= build/fru
CHECK_DEF    ?= $(CHECK_LAYOUT)/final/fru.def
CHECK_BUILD  ?= build/checks-a

.PHONY: slvt-share slvt-share-bad

# --------------------------------------------------------------
# Threshold voltage mix
# --------------------------------------------------------------

slvt-share:
	python3 checks/vt_share.py $(CHECK_DEF)

# Each case must be rejected for its own reason: 40% SLVT (12.5% if
# fillers and taps were counted), and one R-flavour cell.
VT_BAD_CASES = vt_share_over:"SLVT share 40.00% over 35%" \
               vt_share_other_flavour:"cells of another flavour"

slvt-share-bad:
	@mkdir -p $(CHECK_BUILD)
	@for entry in $(VT_BAD_CASES); do \
	    name=$${entry%%:*}; reason=$${entry#*:}; log=$(CHECK_BUILD)/$$name.log; \
	    if python3 checks/vt_share.py tests/cases/$$name.def > $$log; then \
	        echo "slvt-share passed tests/cases/$$name.def"; exit 1; fi; \
	    grep -F "$$reason" $$log || { echo "slvt-share failed tests/cases/$$name.def for another reason"; cat $$log; exit 1; }; \
	done
	@echo "slvt-share rejected both bad layouts, as it must"
