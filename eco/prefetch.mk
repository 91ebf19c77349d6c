# ==============================================================
# prefetch.mk
# Page prefetch ECO on the routed parity database
# ==============================================================
# The change lives in eco/prefetch.patch, applied after the parity
# patch to a copy of rtl/ and tb/. Its layout is a metal-only ECO on
# the parity database: the new gates are spare cells.

ECO2_DIR      := build/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_SYNTH    := $(ECO2_DIR)/synth
ECO2_PATCH    := eco/prefetch.patch
ECO2_LAYOUT   := $(ECO2_DIR)/prefetch
ECO2_FINAL    := $(ECO2_DIR)/final
ECO2_GATES    := $(ECO2_DIR)/patch

# working copy with both changes, for eco2-patch only
ECO2_WORK     ?=

# Masters that the patch may use. The register island's spares hold
# 14 NAND2, 13 NOR2, 7 AO22 and 18 inverters, enough for the whole
# patch; its 6 OA21 and 2 XOR2 are too few to offer.
ECO2_CELLS    := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L INVx2_ASAP7_75t_L

.PHONY: eco2-src eco2-synth eco2-patch eco2-gates eco-prefetch eco2-views eco2-views-check

# --------------------------------------------------------------
# Patched copy of rtl/ and tb/
# --------------------------------------------------------------

$(ECO2_SRC)/applied: $(ECO2_PATCH) $(ECO_SRC)/applied
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO2_PATCH)
	@if find $(ECO2_SRC) -name '*.rej' | grep -q .; then echo "eco2-src: rejected hunks"; exit 1; fi
	@touch $@

eco2-src: $(ECO2_SRC)/applied

# --------------------------------------------------------------
# Synthesis of the patched RTL, as the base's
# --------------------------------------------------------------

$(ECO2_SYNTH)/$(BLOCK).v: $(ECO2_SRC)/applied constraints/fru_func.sdc tools/synth.tcl
	@rm -rf $(ECO2_SYNTH)
	@mkdir -p $(ECO2_SYNTH)/rtl $(ECO2_DIR)/logs
	cp $(ECO2_SRC)/rtl/*.v $(ECO2_SYNTH)/rtl/
	$(SYNTH_CMD) $(ECO2_SYNTH) $(ENGINES) > $(ECO2_DIR)/logs/synth.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO2_DIR)/logs/synth.log

eco2-synth: $(ECO2_SYNTH)/$(BLOCK).v

# --------------------------------------------------------------
# Patch from a working copy
# --------------------------------------------------------------

# Writes eco/prefetch.patch from ECO2_WORK (a folder with the changed
# rtl/ and tb/) against the parity-patched files.
eco2-patch: $(ECO_SRC)/applied
	@test -d "$(ECO2_WORK)/rtl" -a -d "$(ECO2_WORK)/tb" || { echo "eco2-patch: ECO2_WORK must hold rtl/ and tb/"; exit 1; }
	@rm -rf $(ECO2_DIR)/diff
	@mkdir -p $(ECO2_DIR)/diff
	@ln -s $(abspath $(ECO_SRC)) $(ECO2_DIR)/diff/a
	@ln -s $(abspath $(ECO2_WORK)) $(ECO2_DIR)/diff/b
	cd $(ECO2_DIR)/diff && diff -ruN a/rtl b/rtl > rtl.diff; test $$? -le 1
	cd $(ECO2_DIR)/diff && diff -ruN a/tb b/tb > tb.diff; test $$? -le 1
	cat $(ECO2_DIR)/diff/rtl.diff $(ECO2_DIR)/diff/tb.diff | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/' > $(ECO2_PATCH)
	@grep -c "^+++ " $(ECO2_PATCH) | sed 's/^/eco2-patch: files changed: /'

# --------------------------------------------------------------
# Patch gates on the spare cells' masters
# --------------------------------------------------------------

# The check module alone is synthesized, behind a wrapper that reads
# the registers' inverted outputs, with the masters of the spares only.
$(ECO2_GATES)/patch.tcl: $(ECO2_SRC)/applied eco/page_check_eco.v eco/page_check_eco.sdc tools/synth_patch.tcl flow/eco_patch.py
	@rm -rf $(ECO2_GATES)
	@mkdir -p $(ECO2_GATES) $(ECO2_DIR)/logs
	$(PATCH_SYNTH_CMD) $(ECO2_GATES) fru_page_check_eco "$(ECO2_CELLS)" eco/page_check_eco.sdc \
	    eco/page_check_eco.v $(ECO2_SRC)/rtl/fru_page_check.v > $(ECO2_DIR)/logs/patch.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/patch.log; exit 1; }
	python3 flow/eco_patch.py $(ECO2_GATES)/patch.v > $@.new
	@mv $@.new $@
	@grep -E "ASAP7" $(ECO2_GATES)/cells.rpt

eco2-gates: $(ECO2_GATES)/patch.tcl

# --------------------------------------------------------------
# Metal-only ECO on the routed parity database
# --------------------------------------------------------------

ECO2_IN := $(FLOW_COMMON) flow/$(BLOCK)/eco_prefetch.tcl

$(ECO2_DIR)/prefetch.stamp: $(ECO2_GATES)/patch.tcl $(ECO_DIR)/parity.stamp FORCE
	$(call stamp,$@,$(ECO2_IN) $(ECO2_GATES)/patch.tcl $(ECO_DIR)/parity.stamp,)

$(ECO2_LAYOUT)/$(BLOCK).odb: $(ECO2_DIR)/prefetch.stamp | $(ECO_LAYOUT)/$(BLOCK).odb
	@mkdir -p $(ECO2_LAYOUT) $(ECO2_DIR)/logs
	$(PNR_CMD) flow/$(BLOCK)/eco_prefetch.tcl > $(ECO2_DIR)/logs/eco_prefetch.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/eco_prefetch.log; exit 1; }
	@head -12 $(ECO2_DIR)/reports/eco_prefetch.rpt
	@cat $(ECO2_DIR)/reports/eco_prefetch_summary.rpt

$(ECO2_FINAL)/$(BLOCK).gds: $(ECO2_LAYOUT)/$(BLOCK).odb flow/gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO2_FINAL)/$(BLOCK).def -rd gds=$@ > $(ECO2_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/gds.log; exit 1; }

eco-prefetch: $(ECO2_FINAL)/$(BLOCK).gds $(ECO2_SYNTH)/$(BLOCK).v

# hand-off views of the new database, as the parity database's
eco2-views: $(ECO2_LAYOUT)/$(BLOCK).odb
	$(MAKE) --no-print-directory eco-views ECO_VIEWS_DB=$(ECO2_LAYOUT)/$(BLOCK).odb ECO_VIEWS_OUT=$(ECO2_FINAL) ECO_VIEWS_WORK=$(ECO2_DIR)

eco2-views-check: eco2-views
	$(MAKE) --no-print-directory eco-views-check ECO_VIEWS_DB=$(ECO2_LAYOUT)/$(BLOCK).odb ECO_VIEWS_OUT=$(ECO2_FINAL) ECO_VIEWS_WORK=$(ECO2_DIR)

# report excerpts of the new database, from its own sign-off run
ECO2_HANDOFF_OUT  ?= doc/handoff/fru_eco2
ECO2_SIGNOFF_RUN  ?= build/signoff/fru_eco2
ECO2_SIGNOFF_NAME ?= $(ECO2_SIGNOFF_RUN)
ECO2_LAYOUT_NAME  ?= $(ECO2_DIR)

.PHONY: handoff-eco2-reports

handoff-eco2-reports:
	$(MAKE) --no-print-directory handoff-reports LAYOUT=$(ECO2_DIR) HANDOFF_DB=$(ECO2_LAYOUT)/$(BLOCK).odb \
	    HANDOFF_FINAL=$(ECO2_FINAL) OUT=$(ECO2_HANDOFF_OUT) LAYOUT_NAME="$(ECO2_LAYOUT_NAME)" \
	    SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN) SIGNOFF_NAME="$(ECO2_SIGNOFF_NAME)" \
	    HANDOFF_TARGET="make handoff-eco2-reports"

# --------------------------------------------------------------
# The change as a reader of the two DEFs finds it
# --------------------------------------------------------------

# Cells, supply nets, and each changed net's layers before and after,
# held against the stage's own list of the nets routed again. It fails
# on any changed cell or supply net and on a net that one side lists
# and the other does not.
ECO2_CHANGES = python3 flow/eco2_changes.py --before $(ECO_FINAL)/$(BLOCK).def --record $(ECO2_DIR)/reports/eco_prefetch.rpt

.PHONY: eco2-changes eco2-changes-bad

eco2-changes: $(ECO2_FINAL)/$(BLOCK).gds
	$(ECO2_CHANGES) --after $(ECO2_FINAL)/$(BLOCK).def --out $(ECO2_DIR)/reports/eco_prefetch_changes.rpt

# The check must fail on a copy of the ECO's DEF with one cell 1 nm off.
eco2-changes-bad: $(ECO2_FINAL)/$(BLOCK).gds
	@mkdir -p $(ECO2_DIR)/checks
	awk '/^COMPONENTS /{inside=1} inside && !done && /PLACED \( [0-9]+ [0-9]+ \)/ { \
	    match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	    sub(/PLACED \( [0-9]+/, "PLACED ( " (x + 1)); done=1 } {print}' \
	    $(ECO2_FINAL)/$(BLOCK).def > $(ECO2_DIR)/checks/moved_cell.def
	@if $(ECO2_CHANGES) --after $(ECO2_DIR)/checks/moved_cell.def --out $(ECO2_DIR)/checks/moved_cell.rpt \
	    > $(ECO2_DIR)/checks/moved_cell.log; then \
	    cat $(ECO2_DIR)/checks/moved_cell.log; echo "eco2-changes-bad: a moved cell passed"; exit 1; \
	else grep -E "moved|FAIL" $(ECO2_DIR)/checks/moved_cell.log; echo "eco2-changes-bad: the moved cell was rejected, as it must be"; fi

# picture of the change: the spare cells used and the changed nets' wires
.PHONY: eco2-picture
eco2-picture: $(ECO2_FINAL)/$(BLOCK).gds flow/eco2_picture.py
	@rm -f $(ECO2_FINAL)/$(BLOCK)_eco2.png
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/eco2_picture.py -rd def=$(ECO2_FINAL)/$(BLOCK).def \
	    -rd record=$(ECO2_DIR)/reports/eco_prefetch.rpt -rd png=$(ECO2_FINAL)/$(BLOCK)_eco2.png 2>&1 | grep -v "^Warning"
	@test -s $(ECO2_FINAL)/$(BLOCK)_eco2.png || { echo "eco2-picture: no picture written"; exit 1; }

# Routed timing of the parity database on the router's extraction read
# back, as the prefetch stage reads its own: the start of the ECO.
$(ECO2_DIR)/reports/start_timing.rpt: $(ECO_LAYOUT)/$(BLOCK).odb flow/route_timing.tcl
	@mkdir -p $(ECO2_DIR)/reports $(ECO2_DIR)/logs
	THREADS=$(THREADS) RT_BUILD_DIR=$(ECO_DIR) RT_STAGE=parity RT_OUT=$@ \
	    $(PNR_CMD) flow/route_timing.tcl > $(ECO2_DIR)/logs/start_timing.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/start_timing.log; exit 1; }

eco2-start-timing: $(ECO2_DIR)/reports/start_timing.rpt
	@cat $<
