# ==============================================================
# handoff.mk
# Hand-off report excerpts and view checks of a routed layout
# ==============================================================

LAYOUT          ?= build/fru
HANDOFF_DB      ?= $(LAYOUT)/eco/$(BLOCK).odb
HANDOFF_FINAL   ?= $(LAYOUT)/final
OUT             ?= doc/handoff/fru
LAYOUT_NAME     ?= $(LAYOUT)
SIGNOFF_RUN     ?= build/signoff/fru
SIGNOFF_NAME    ?= $(SIGNOFF_RUN)
HANDOFF_TARGET  ?= make handoff-reports
HANDOFF_WORK    ?= build/handoff/$(notdir $(OUT))
HANDOFF_THREADS ?= 4
HANDOFF_MACROS  := fakeram_256x64 fakeram_256x128 fakeram7_256x32

# Timing is read from a partial run (PARTIAL_RUN) only while the
# sign-off run has not written its report.
PARTIAL_RUN     ?=
PARTIAL_NAME    ?= $(PARTIAL_RUN)

# the parity ECO's database, its views and its own sign-off run
ECO_HANDOFF_OUT     ?= doc/handoff/fru_eco
ECO_SIGNOFF_RUN     ?= build/signoff/fru_eco
ECO_SIGNOFF_NAME    ?= $(ECO_SIGNOFF_RUN)
ECO_LAYOUT_NAME     ?= build/eco
ECO_PARTIAL_RUN     ?=

.PHONY: handoff-reports handoff-eco-reports views-check eco-views-check views-check-fails

# --------------------------------------------------------------
# Telemetry segment delays
# --------------------------------------------------------------

$(HANDOFF_WORK)/telemetry_ss.tsv: override THREADS = $(HANDOFF_THREADS)
$(HANDOFF_WORK)/telemetry_ss.tsv: flow/handoff_timing.tcl $(HANDOFF_DB) $(HANDOFF_FINAL)/$(BLOCK).lef
	@mkdir -p $(HANDOFF_WORK)
	THREADS=$(THREADS) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(PNR_CMD) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing.log; exit 1; }

# --------------------------------------------------------------
# Excerpts
# --------------------------------------------------------------

handoff-reports: $(HANDOFF_WORK)/telemetry_ss.tsv flow/handoff.py
	python3 flow/handoff.py reports --final $(HANDOFF_FINAL) --layout-name "$(LAYOUT_NAME)" --target "$(HANDOFF_TARGET)" \
	    --design $(BLOCK) --out $(OUT) --telemetry $< --signoff $(SIGNOFF_RUN) --signoff-name "$(SIGNOFF_NAME)" \
	    $(if $(PARTIAL_RUN),--partial $(PARTIAL_RUN) --partial-name "$(PARTIAL_NAME)") \
	    --limits signoff/$(BLOCK).limits.toml \
	    --macro-lef $(foreach macro,$(HANDOFF_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The ECO's layout folder holds its database under parity/ and its
# final DEF and views under final/.
handoff-eco-reports:
	$(MAKE) --no-print-directory handoff-reports LAYOUT=build/eco HANDOFF_DB=$(ECO_VIEWS_DB) \
	    HANDOFF_FINAL=$(ECO_VIEWS_OUT) OUT=$(ECO_HANDOFF_OUT) LAYOUT_NAME="$(ECO_LAYOUT_NAME)" \
	    SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) SIGNOFF_NAME="$(ECO_SIGNOFF_NAME)" PARTIAL_RUN=$(ECO_PARTIAL_RUN) \
	    HANDOFF_TARGET="make handoff-eco-reports"

# --------------------------------------------------------------
# View checks
# --------------------------------------------------------------

# Each corner's Liberty is held to the voltage and temperature of the
# kit's cells at that corner.
KIT_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_KIT    := ss=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                tt=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
                ff=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
# each mode's SDC: the level's functional one and the shift one
VIEWS_CHECK   = python3 flow/handoff.py views --design $(BLOCK) --corner-lib $(VIEWS_KIT) \
    --constraints func=$(FUNC_SDC) shift=constraints/fru_shift.sdc

views-check: $(BUILD)/final/$(BLOCK).lef $(BUILD)/final/$(BLOCK).gds
	$(VIEWS_CHECK) --final $(BUILD)/final

eco-views-check: $(ECO_VIEWS_OUT)/$(BLOCK).lef $(ECO_VIEWS_OUT)/$(BLOCK).gds
	$(VIEWS_CHECK) --final $(ECO_VIEWS_OUT)

# The check must fail on a set of views whose FF Liberty is the SS one.
views-check-fails: $(BUILD)/final/$(BLOCK).lef $(BUILD)/final/$(BLOCK).gds
	@rm -rf $(BUILD)/checks/swapped_views
	@mkdir -p $(BUILD)/checks/swapped_views
	for file in $(BUILD)/final/$(BLOCK).*; do ln -s $(CURDIR)/$$file $(BUILD)/checks/swapped_views/; done
	ln -sf $(CURDIR)/$(BUILD)/final/$(BLOCK).ss.lib $(BUILD)/checks/swapped_views/$(BLOCK).ff.lib
	@if $(VIEWS_CHECK) --final $(BUILD)/checks/swapped_views > $(BUILD)/checks/swapped_views.log; then \
	    cat $(BUILD)/checks/swapped_views.log; echo "views-check-fails: the SS Liberty passed as FF"; exit 1; \
	else grep "FAIL" $(BUILD)/checks/swapped_views.log; echo "views-check-fails: the SS Liberty as FF was rejected, as it must be"; fi
