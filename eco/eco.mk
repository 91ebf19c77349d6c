# ==============================================================
# eco.mk
# Patched sources and synthesis of the parity change
# ==============================================================
# The frozen rtl/ and tb/ stay as they are. The change lives in
# eco/parity.patch, which these targets apply to a copy.

ECO_DIR   := build/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_PATCH := eco/parity.patch

# working copy with the change, for eco-patch only
ECO_WORK  ?=

.PHONY: eco-src eco-synth eco-patch

# --------------------------------------------------------------
# Patched copy of rtl/ and tb/
# --------------------------------------------------------------

# No fuzz and no backup files: a hunk that does not apply as
# written fails the target.
$(ECO_SRC)/applied: $(ECO_PATCH) $(wildcard rtl/*.v) $(wildcard tb/*)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco-src: rejected hunks"; exit 1; fi
	@touch $@

eco-src: $(ECO_SRC)/applied

# --------------------------------------------------------------
# Synthesis of the patched RTL, as the base's
# --------------------------------------------------------------

$(ECO_SYNTH)/$(BLOCK).v: $(ECO_SRC)/applied constraints/fru_func.sdc tools/synth.tcl
	@rm -rf $(ECO_SYNTH)
	@mkdir -p $(ECO_SYNTH)/rtl $(ECO_DIR)/logs
	cp $(ECO_SRC)/rtl/*.v $(ECO_SYNTH)/rtl/
	$(SYNTH_CMD) $(ECO_SYNTH) $(ENGINES) > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_DIR)/logs/synth.log

eco-synth: $(ECO_SYNTH)/$(BLOCK).v

# --------------------------------------------------------------
# Patch from a working copy
# --------------------------------------------------------------

# Writes eco/parity.patch from ECO_WORK (a folder with the changed
# rtl/ and tb/) against the frozen files. File dates are taken out
# so that the same change gives the same patch.
eco-patch:
	@test -d "$(ECO_WORK)/rtl" -a -d "$(ECO_WORK)/tb" || { echo "eco-patch: ECO_WORK must hold rtl/ and tb/"; exit 1; }
	@rm -rf $(ECO_DIR)/diff
	@mkdir -p $(ECO_DIR)/diff
	@ln -s $(CURDIR) $(ECO_DIR)/diff/a
	@ln -s $(abspath $(ECO_WORK)) $(ECO_DIR)/diff/b
	cd $(ECO_DIR)/diff && diff -ruN a/rtl b/rtl > rtl.diff; test $$? -le 1
	cd $(ECO_DIR)/diff && diff -ruN a/tb b/tb > tb.diff; test $$? -le 1
	cat $(ECO_DIR)/diff/rtl.diff $(ECO_DIR)/diff/tb.diff | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/' > $(ECO_PATCH)
	@grep -c "^+++ " $(ECO_PATCH) | sed 's/^/eco-patch: files changed: /'
