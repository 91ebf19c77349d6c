# ==============================================================
# flow.mk
# Stage targets of the FRU layout flow
# ==============================================================
# Each stage reruns when the content of its inputs changes: a stage's
# stamp holds a hash of its scripts, settings and the stamp of the
# stage before, and is rewritten only when that hash changes.

include tools/tools.mk

# ENGINES empty: the RTL's default
ENGINES      ?=
BLOCK        := fru
BUILD        := build/$(BLOCK)
# RTL that synthesis reads; a derivative level gives its patched copy
RTL_DIR      := rtl
# the layout scripts take their build folder from here
export FLOW_BUILD := $(BUILD)
# a DEF whose pin shapes a derivative level copies, in place of placing
# its pins anew
PIN_SOURCE   :=
export FLOW_PIN_SOURCE := $(PIN_SOURCE)
# functional constraints of the layout stages; a derivative level may
# give its own
FUNC_SDC     := constraints/fru_func.sdc
export FLOW_FUNC_SDC := $(FUNC_SDC)
KLAYOUT      ?= klayout

FLOW_COMMON  := flow/common.tcl flow/$(BLOCK)/setup.tcl tools/tools.mk $(wildcard flow/$(BLOCK)/level_$(notdir $(BUILD)).tcl)
SYNTH_IN     := $(sort $(wildcard $(RTL_DIR)/*.v)) constraints/fru_func.sdc tools/synth.tcl
FLOORPLAN_IN := $(FLOW_COMMON) flow/scan.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/macro_tracks.tcl flow/$(BLOCK)/pins.tcl flow/$(BLOCK)/pdn.tcl $(FUNC_SDC) \
                $(if $(PIN_SOURCE),flow/$(BLOCK)/pins_copy.tcl $(PIN_SOURCE))
PLACE_IN     := $(FLOW_COMMON) flow/scan.tcl flow/$(BLOCK)/place.tcl
CTS_IN       := $(FLOW_COMMON) flow/scan.tcl flow/$(BLOCK)/cts.tcl $(HOLD_REPAIR)
ROUTE_IN     := $(FLOW_COMMON) flow/scan.tcl flow/$(BLOCK)/route.tcl $(HOLD_REPAIR)
ECO_IN       := $(FLOW_COMMON) flow/$(BLOCK)/eco.tcl $(ROUTED_REPAIR)
GDS_IN       := flow/gds.py
VIEWS_IN     := $(FLOW_COMMON) flow/$(BLOCK)/views.tcl flow/$(BLOCK)/views_sdc.tcl $(FUNC_SDC) constraints/fru_shift.sdc \
                flow/handoff.py

.PHONY: macro-tracks-bad synth floorplan place cts route eco gds views eco-views equiv-route equiv-route-bad picture check-floorplan check-floorplan-fails count-cells FORCE

# --------------------------------------------------------------
# Stamps
# --------------------------------------------------------------

# $(call stamp,FILE,INPUTS,WORDS): hash of the inputs' names and
# contents and of the words, written only if it differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do echo "$$file"; cat "$$file"; done; echo "$(3)"; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(SYNTH_IN),ENGINES=$(ENGINES))

$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp FORCE
	$(call stamp,$@,$(FLOORPLAN_IN) $(BUILD)/synth.stamp,)

$(BUILD)/place.stamp: $(BUILD)/floorplan.stamp FORCE
	$(call stamp,$@,$(PLACE_IN) $(BUILD)/floorplan.stamp,)

$(BUILD)/cts.stamp: $(BUILD)/place.stamp FORCE
	$(call stamp,$@,$(CTS_IN) $(BUILD)/place.stamp,)

$(BUILD)/route.stamp: $(BUILD)/cts.stamp FORCE
	$(call stamp,$@,$(ROUTE_IN) $(BUILD)/cts.stamp,)

$(BUILD)/eco.stamp: $(BUILD)/route.stamp FORCE
	$(call stamp,$@,$(ECO_IN) $(BUILD)/route.stamp,)

$(BUILD)/gds.stamp: $(BUILD)/eco.stamp FORCE
	$(call stamp,$@,$(GDS_IN) $(BUILD)/eco.stamp,)

$(BUILD)/views.stamp: $(BUILD)/eco.stamp FORCE
	$(call stamp,$@,$(VIEWS_IN) $(BUILD)/eco.stamp,)

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth.stamp
	@rm -rf $(BUILD)/synth/rtl
	@mkdir -p $(BUILD)/synth/rtl $(BUILD)/logs
	cp $(RTL_DIR)/*.v $(BUILD)/synth/rtl/
	$(SYNTH_CMD) $(BUILD)/synth $(ENGINES) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/logs/synth.log

$(BUILD)/floorplan/$(BLOCK).odb: $(BUILD)/floorplan.stamp $(BUILD)/synth/$(BLOCK).v
	@mkdir -p $(BUILD)/floorplan $(BUILD)/logs
	$(PNR_CMD) flow/$(BLOCK)/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan):" $(BUILD)/logs/floorplan.log

$(BUILD)/place/$(BLOCK).odb: $(BUILD)/place.stamp $(BUILD)/floorplan/$(BLOCK).odb
	@mkdir -p $(BUILD)/place $(BUILD)/logs
	$(PNR_CMD) flow/$(BLOCK)/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }
	@cat $(BUILD)/reports/place_summary.rpt

$(BUILD)/cts/$(BLOCK).odb: $(BUILD)/cts.stamp $(BUILD)/place/$(BLOCK).odb
	@mkdir -p $(BUILD)/cts $(BUILD)/logs
	$(PNR_CMD) flow/$(BLOCK)/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }
	@grep -E "^cts:" $(BUILD)/logs/cts.log; cat $(BUILD)/reports/cts_summary.rpt

$(BUILD)/route/$(BLOCK).odb: $(BUILD)/route.stamp $(BUILD)/cts/$(BLOCK).odb
	@mkdir -p $(BUILD)/route $(BUILD)/final $(BUILD)/logs
	$(PNR_CMD) flow/$(BLOCK)/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }
	@cat $(BUILD)/reports/route_summary.rpt

$(BUILD)/eco/$(BLOCK).odb: $(BUILD)/eco.stamp $(BUILD)/route/$(BLOCK).odb
	@mkdir -p $(BUILD)/eco $(BUILD)/final $(BUILD)/logs
	$(PNR_CMD) flow/$(BLOCK)/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -20 $(BUILD)/logs/eco.log; exit 1; }
	@cat $(BUILD)/reports/eco_summary.rpt

$(BUILD)/final/$(BLOCK).gds: $(BUILD)/gds.stamp $(BUILD)/eco/$(BLOCK).odb
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/final/$(BLOCK).def -rd gds=$@ > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

# hand-off views: LEF, netlist and SPEF at each corner, Liberty of each
# mode at each corner, SDC of each mode
VIEW_CORNERS := ss tt ff
VIEW_MODES   := func shift

# $(call write_views,DATABASE,FOLDER,WORK): a session for each corner
# and mode, the functional one first since it writes the corner's SPEF,
# then one for each mode's SDC, which reads the corners' SPEF. The
# timing-model writer leaves the derates off the clock-to-output and
# clock tree arcs, so handoff.py scales these after each session and
# holds them to the session's derated arrivals.
define write_views
	@mkdir -p $(2) $(3)/logs
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    log=$(3)/logs/views_$${corner}_$$mode.log; \
	    THREADS=$(THREADS) VIEW_DB=$(1) VIEW_OUT=$(2) VIEW_WORK=$(3) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	        $(PNR_CMD) flow/$(BLOCK)/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    library=$(2)/$(BLOCK).$$mode.$$corner.lib; test $$mode = func && library=$(2)/$(BLOCK).$$corner.lib; \
	    constraints=$(FUNC_SDC); test $$mode = func || constraints=constraints/fru_$$mode.sdc; \
	    python3 flow/handoff.py derate --liberty $$library --constraints $$constraints \
	        --arrivals $(3)/views/$(BLOCK).$$mode.$$corner.arrivals || exit 1; \
	done; done
	for mode in $(VIEW_MODES); do \
	    THREADS=$(THREADS) VIEW_DB=$(1) VIEW_OUT=$(2) VIEW_WORK=$(3) VIEW_MODE=$$mode \
	        $(PNR_CMD) flow/$(BLOCK)/views_sdc.tcl > $(3)/logs/views_$$mode.log 2>&1 || { tail -20 $(3)/logs/views_$$mode.log; exit 1; }; \
	done
endef

$(BUILD)/final/$(BLOCK).lef: $(BUILD)/views.stamp $(BUILD)/eco/$(BLOCK).odb
	$(call write_views,$(BUILD)/eco/$(BLOCK).odb,$(BUILD)/final,$(BUILD))

# The parity ECO's database is taken as its make rule leaves it.
ECO_VIEWS_DB   ?= build/eco/parity/$(BLOCK).odb
ECO_VIEWS_OUT  ?= build/eco/final
ECO_VIEWS_WORK ?= build/eco

$(ECO_VIEWS_WORK)/views.stamp: FORCE
	$(call stamp,$@,$(VIEWS_IN),)

$(ECO_VIEWS_OUT)/$(BLOCK).lef: $(ECO_VIEWS_WORK)/views.stamp $(ECO_VIEWS_DB)
	$(call write_views,$(ECO_VIEWS_DB),$(ECO_VIEWS_OUT),$(ECO_VIEWS_WORK))

# The macro pin check must stop on a macro moved off the M4 tracks.
macro-tracks-bad: $(BUILD)/floorplan/$(BLOCK).odb
	@mkdir -p $(BUILD)/checks
	@if $(PNR_CMD) tests/macro_tracks_bad.tcl > $(BUILD)/checks/macro_tracks_bad.log 2>&1; then \
	    echo "macro-tracks-bad: a macro off the tracks was not stopped"; exit 1; fi
	@grep "lies off the M4 tracks" $(BUILD)/checks/macro_tracks_bad.log

synth:     $(BUILD)/synth/$(BLOCK).v
floorplan: $(BUILD)/floorplan/$(BLOCK).odb
place:     $(BUILD)/place/$(BLOCK).odb
cts:       $(BUILD)/cts/$(BLOCK).odb
route:     $(BUILD)/route/$(BLOCK).odb
eco:       $(BUILD)/eco/$(BLOCK).odb
gds:       $(BUILD)/final/$(BLOCK).gds
views:     $(BUILD)/final/$(BLOCK).lef
eco-views: $(ECO_VIEWS_OUT)/$(BLOCK).lef

# Routed netlist against the RTL that synthesis read, in two proofs
# through the synthesized netlist. The bad input is a copy with one
# gate changed, and passes only if the proof finds a difference.
EQUIV_ROUTE_NETLIST  ?= $(BUILD)/final/$(BLOCK).v
EQUIV_ROUTE_SYNTH    ?= $(BUILD)/synth/$(BLOCK).v
EQUIV_ROUTE_RTL      ?= $(BUILD)/synth/rtl
EQUIV_ROUTE_DIR      ?= build/equiv-r
EQUIV_ROUTE_BAD_GATE ?= AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L 1000
EQUIV_ROUTE_ARGS      = $(EQUIV_ROUTE_NETLIST) $(EQUIV_ROUTE_SYNTH) $(EQUIV_ROUTE_RTL)

$(BUILD)/final/$(BLOCK).v: $(BUILD)/final/$(BLOCK).lef

equiv-route: $(EQUIV_ROUTE_NETLIST) $(EQUIV_ROUTE_SYNTH)
	$(EQUIV_RUN) $(EQUIV_ROUTE_ARGS) $(EQUIV_ROUTE_DIR) $(ENGINES)

# With copied clock gates, a changed copy ends as a difference (exit 1)
# or as no answer with the differing points listed (exit 2); either
# rejects it, and only a pass (exit 0) or a refused job fails here.
equiv-route-bad: $(EQUIV_ROUTE_NETLIST) $(EQUIV_ROUTE_SYNTH)
	$(EQUIV_RUN) --change-gate $(EQUIV_ROUTE_BAD_GATE) $(EQUIV_ROUTE_ARGS) $(EQUIV_ROUTE_DIR)/bad $(ENGINES); \
	    status=$$?; test $$status = 1 -o $$status = 2 && echo "equiv-route-bad: the changed netlist was rejected (exit $$status)"

# --------------------------------------------------------------
# Picture and checks
# --------------------------------------------------------------

# picture of the final layout, the one that sign-off judges
$(BUILD)/final/$(BLOCK).png: $(BUILD)/eco/$(BLOCK).odb flow/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/picture.py -rd def=$(BUILD)/final/$(BLOCK).def -rd png=$@

picture: $(BUILD)/final/$(BLOCK).png
	cp $< doc/fru_layout.png

FLOORPLAN_CHECK = python3 checks/floorplan_check.py flow/$(BLOCK)/setup.tcl $(BUILD)/floorplan/$(BLOCK).def

check-floorplan: $(BUILD)/place/$(BLOCK).odb
	$(FLOORPLAN_CHECK) $(BUILD)/place/$(BLOCK).def --chains

# The check must fail on a layout with one macro turned to R180.
check-floorplan-fails: $(BUILD)/place/$(BLOCK).odb
	@mkdir -p $(BUILD)/checks
	sed -E '0,/(fakeram[^;]*FIXED \( [0-9]+ [0-9]+ \)) (N|FN) ;/s//\1 S ;/' \
	    $(BUILD)/place/$(BLOCK).def > $(BUILD)/checks/turned_macro.def
	@if $(FLOORPLAN_CHECK) $(BUILD)/checks/turned_macro.def > $(BUILD)/checks/turned_macro.log; then \
	    echo "floorplan check passed a turned macro"; exit 1; \
	else grep FAIL $(BUILD)/checks/turned_macro.log; echo "floorplan check failed on the turned macro, as it must"; fi

# Cell counts at other sizes, without touching the main build
count-cells:
	@for n in $(COUNT_ENGINES); do \
	    mkdir -p $(BUILD)/count/$$n/rtl; cp rtl/*.v $(BUILD)/count/$$n/rtl/; \
	    $(SYNTH_CMD) $(BUILD)/count/$$n $$n > $(BUILD)/count/$$n/synth.log 2>&1 || exit 1; \
	    echo "ENGINES=$$n $$(grep -E '^(cells|registers|area)' $(BUILD)/count/$$n/synth.log | tr '\n' ' ')"; \
	done
