# ==============================================================
# handoff.mk
# Hand-off report excerpts of a routed layout
# ==============================================================

LAYOUT          ?= build/fru
OUT             ?= doc/handoff/fru
LAYOUT_NAME     ?= $(LAYOUT)
SIGNOFF_RUN     ?= build/signoff/fru
SIGNOFF_NAME    ?= $(SIGNOFF_RUN)
HANDOFF_WORK    ?= build/handoff/$(notdir $(OUT))
HANDOFF_THREADS ?= 4
HANDOFF_MACROS  := fakeram_256x64 fakeram_256x128 fakeram7_256x32

# Timing is read from a partial run (PARTIAL_RUN) only while the
# sign-off run has not written its report.
PARTIAL_RUN     ?=
PARTIAL_NAME    ?= $(PARTIAL_RUN)

.PHONY: handoff-reports

# --------------------------------------------------------------
# Telemetry segment delays
# --------------------------------------------------------------

$(HANDOFF_WORK)/telemetry_ss.tsv: override THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/telemetry_ss.tsv: flow/handoff_timing.tcl $(LAYOUT)/eco/$(BLOCK).odb $(LAYOUT)/final/$(BLOCK).lef
	@mkdir -p $(HANDOFF_WORK)
	THREADS=$(THREADS) HANDOFF_LAYOUT=$(LAYOUT) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(PNR_CMD) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing.log; exit 1; }

# --------------------------------------------------------------
# Excerpts
# --------------------------------------------------------------

handoff-reports: $(HANDOFF_WORK)/telemetry_ss.tsv flow/handoff.py
	python3 flow/handoff.py --layout $(LAYOUT) --layout-name "$(LAYOUT_NAME)" --design $(BLOCK) --out $(OUT) \
	    --telemetry $< --signoff $(SIGNOFF_RUN) --signoff-name "$(SIGNOFF_NAME)" \
	    $(if $(PARTIAL_RUN),--partial $(PARTIAL_RUN) --partial-name "$(PARTIAL_NAME)") \
	    --limits signoff/$(BLOCK).limits.toml \
	    --macro-lef $(foreach macro,$(HANDOFF_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
