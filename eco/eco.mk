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

# --------------------------------------------------------------
# Parity ECO on the routed base database
# --------------------------------------------------------------

ECO_LAYOUT    := $(ECO_DIR)/parity
ECO_FINAL     := $(ECO_DIR)/final
ECO_CONE_REPAIR   := tools/hooks/eco_cone_repair.tcl
ECO_ROUTED_REPAIR := tools/hooks/eco_routed_repair.tcl
export ECO_CONE_REPAIR ECO_ROUTED_REPAIR
ECO_PARITY_IN := $(FLOW_COMMON) flow/$(BLOCK)/eco_parity.tcl flow/eco_cones.py $(ECO_CONE_REPAIR) $(ECO_ROUTED_REPAIR)

.PHONY: eco-parity eco-frozen-except eco-changes

# The base's stamp must exist before this one reads it, or a clean
# build records a stamp without it and the next make redoes the ECO.
$(ECO_DIR)/parity.stamp: $(ECO_SRC)/applied $(BUILD)/eco.stamp FORCE
	$(call stamp,$@,$(ECO_PARITY_IN) $(ECO_SRC)/applied $(BUILD)/eco.stamp,)

# The base's routed database is built first if it is missing. A change
# of the base changes its stamp, which is part of the ECO's.
$(ECO_LAYOUT)/$(BLOCK).odb: $(ECO_DIR)/parity.stamp $(ECO_SYNTH)/$(BLOCK).v | $(BUILD)/eco/$(BLOCK).odb
	@mkdir -p $(ECO_LAYOUT) $(ECO_DIR)/logs
	$(PNR_CMD) flow/$(BLOCK)/eco_parity.tcl > $(ECO_DIR)/logs/eco_parity.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_parity.log; exit 1; }
	@cat $(ECO_DIR)/reports/eco_parity.rpt $(ECO_DIR)/reports/eco_parity_summary.rpt

$(ECO_FINAL)/$(BLOCK).gds: $(ECO_LAYOUT)/$(BLOCK).odb flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO_FINAL)/$(BLOCK).def -rd gds=$@ > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

eco-parity: $(ECO_FINAL)/$(BLOCK).gds

# base cells that the ECO removed or moved, for the frozen placement
eco-frozen-except: $(ECO_LAYOUT)/$(BLOCK).odb
	cp $(ECO_DIR)/reports/eco_parity_frozen.toml eco/frozen_except.toml

# Base cells that the ECO moved, removed or renamed, by cause, from the
# layouts already built. Nothing is built here, so a stale layout is read
# as it stands.
ECO_CHANGES_LEF := $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 \
                     fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

eco-changes:
	python3 flow/eco_changes.py --base $(BUILD)/final/$(BLOCK).def --eco $(ECO_FINAL)/$(BLOCK).def \
	    --patch $(ECO_LAYOUT)/cones.tcl --record $(ECO_DIR)/reports/eco_parity.rpt \
	    --except eco/frozen_except.toml --lef $(ECO_CHANGES_LEF)
