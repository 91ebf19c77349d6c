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

# --------------------------------------------------------------
# M4 end-to-end spacing apart from the SRAM abstracts
# --------------------------------------------------------------

M4_SPACING = QT_QPA_PLATFORM=offscreen klayout -b -r checks/m4_macro_spacing.py -rd def=$(CHECK_DEF)

.PHONY: m4-spacing m4-spacing-bad

m4-spacing:
	$(M4_SPACING)

# two wire ends 24 nm apart beside the bucket table must fail it
m4-spacing-bad:
	@mkdir -p $(CHECK_BUILD)
	@if $(M4_SPACING) -rd bad=1 > $(CHECK_BUILD)/m4_spacing_bad.log 2>&1; then \
	    echo "m4-spacing passed a layout with two wire ends 24 nm apart"; cat $(CHECK_BUILD)/m4_spacing_bad.log; exit 1; fi
	@grep "FAIL, 2 marker edges" $(CHECK_BUILD)/m4_spacing_bad.log

# --------------------------------------------------------------
# Escaped names
# --------------------------------------------------------------

.PHONY: def-names def-names-bad

def-names:
	python3 checks/def_names.py $(CHECK_DEF)

# a cell whose bracket is escaped twice, as a renamed spare flop was
def-names-bad:
	@mkdir -p $(CHECK_BUILD)
	@if python3 checks/def_names.py tests/cases/def_names_twice.def > $(CHECK_BUILD)/def_names_bad.log 2>&1; then \
	    echo "def-names passed tests/cases/def_names_twice.def"; exit 1; fi
	@grep "escaped twice" $(CHECK_BUILD)/def_names_bad.log
