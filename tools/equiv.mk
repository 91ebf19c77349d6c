# ==============================================================
# equiv.mk
# Equivalence of the netlist and the four-state reset check
# ==============================================================

EQUIV_NETLIST ?= build/fru/synth/fru.v
EQUIV_BUDGET  ?= 3600
EQUIV_THREADS ?= 4
EQUIV_SCAN_OUT = scan_out

ASAP7_LIB      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VERILOG  = $(FLOW_HOME)/platforms/asap7/verilog
EQUIV_MACROS   = fakeram_256x64 fakeram_256x128 fakeram7_256x32
EQUIV_CELLS    = $(foreach vt,LVT SLVT,\
                   $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQUIV_LIBS     = $(EQUIV_CELLS) $(foreach macro,$(EQUIV_MACROS),$(ASAP7_LIB)/$(macro).lib)

.PHONY: equiv equiv-bad reset-check reset-check-bad

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------

# eqcheck refuses paths through the build link and inputs in its
# working folder, so it runs in the resolved folder with in/ below.
# $(call equiv_run,FOLDER,NETLIST,CHANGE)
define equiv_run
	@test -f $(2) || { echo "equiv: netlist $(2) is missing"; exit 1; }
	@rm -rf $(addprefix $(1)/,in exit job.yaml ref.log eqcheck.out eqcheck.log report.json)
	@mkdir -p $(1)/in
	@echo "equiv: reference from rtl/ (ENGINES=$(if $(ENGINES),$(ENGINES),RTL default))"
	@gatesyn ref --top fru $(if $(ENGINES),-G ENGINES=$(ENGINES)) --threads $(EQUIV_THREADS) \
	    $(addprefix --lib ,$(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(EQUIV_CELLS))) \
	    $(foreach macro,$(EQUIV_MACROS),--lib $(ASAP7_LIB)/$(macro).lib) \
	    --remove-port $(EQUIV_SCAN_OUT) --findings $(1)/in/findings.txt \
	    -o $(1)/in/ref.v $(sort $(wildcard rtl/*.v)) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; echo "equiv: FAIL, no reference"; exit 1; }
	@python3 tools/equiv/remove_ports.py $(2) $(1)/in/net.v fru $(EQUIV_SCAN_OUT)
	$(3)
	@sed -e 's|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/equiv/fru.yaml > $(1)/job.yaml
	@echo "equiv: $(2) against rtl/ in $$(cd $(1) && pwd -P)"
	@real=$$(cd $(1) && pwd -P); start=$$(date +%s); \
	    ( cd $$real && $(EQUIV_CMD) --config job.yaml ) > $(1)/eqcheck.out 2>&1; status=$$?; \
	    echo "equiv: eqcheck exit $$status after $$(($$(date +%s) - start)) s"; \
	    grep -E "Verdict|suspect" $(1)/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'; \
	    echo $$status > $(1)/exit; \
	    case $$status in \
	        0) echo "equiv: PASS" ;; \
	        1) echo "equiv: FAIL, not equivalent" ;; \
	        2) echo "equiv: FAIL, no answer (an undecided proof is no pass)" ;; \
	        *) echo "equiv: FAIL, the job, a library or a design was refused, or the tool could not run" ;; \
	    esac
endef

equiv: $(EQUIV_NETLIST)
	$(call equiv_run,build/equiv,$(EQUIV_NETLIST),)
	@test "$$(cat build/equiv/exit)" = 0

# Bad input: one inverter at the in_ready port becomes a buffer.
# Passes only if the check rejects the copy.
EQUIV_BAD_GATE ?= "INVx1_ASAP7_75t_*" "BUFx2_ASAP7_75t_*" drives:in_ready
equiv-bad:
	$(call equiv_run,build/equiv/bad,$(EQUIV_NETLIST),python3 tools/equiv/change_gate.py build/equiv/bad/in/net.v build/equiv/bad/in/net.v $(EQUIV_BAD_GATE))
	@test "$$(cat build/equiv/bad/exit)" != 0 && echo "equiv-bad: the changed netlist was rejected"

# --------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------

RESET_CHECK_SEED ?= 1

# $(call reset_run,FOLDER,RTL_FILES)
define reset_run
	@mkdir -p $(1) && rm -f $(1)/exit $(1)/sim.log
	@for file in $(2) $(foreach macro,$(EQUIV_MACROS),$(ASAP7_VERILOG)/$(macro).v) tb/icg_model.v tb/fru_reset_x_tb.sv; do \
	    test -f $$file || { echo "reset-check: $$file is missing"; exit 1; }; echo $$file; done > $(1)/files.f
	@start=$$(date +%s); \
	    $(SIM_CMD) sim -f $(1)/files.f --top fru_reset_x_tb --seed $(RESET_CHECK_SEED) --threads 1 --build-threads 1 \
	        > $(1)/sim.log 2>&1; status=$$?; \
	    echo "reset-check: simulator exit $$status after $$(($$(date +%s) - start)) s"; \
	    grep -E "ERROR|resets released|cycles checked|unknown in|^read " $(1)/sim.log | head -40; \
	    if [ $$status = 0 ] && grep -q "^RESET X PASS" $(1)/sim.log; then \
	        echo "reset-check: PASS"; echo 0 > $(1)/exit; \
	    else \
	        echo "reset-check: FAIL"; echo 1 > $(1)/exit; \
	    fi
endef

RESET_CHECK_RTL ?= rtl
RESET_CHECK_DIR ?= build/reset_check

reset-check:
	@test -n "$(wildcard $(RESET_CHECK_RTL)/*.v)" || { echo "reset-check: no RTL in $(RESET_CHECK_RTL)"; exit 1; }
	$(call reset_run,$(RESET_CHECK_DIR),$(sort $(wildcard $(RESET_CHECK_RTL)/*.v)))
	@test "$$(cat $(RESET_CHECK_DIR)/exit)" = 0

# Bad input: the write address flag (aw_full) in a copy of the
# registers loses its reset. Passes only if the check fails and
# names axi_awready, which that flag holds unknown.
reset-check-bad:
	@mkdir -p build/reset_check/bad/rtl
	@python3 tools/equiv/drop_reset.py rtl/fru_regs.v build/reset_check/bad/rtl/fru_regs.v aw_full
	$(call reset_run,build/reset_check/bad,$(filter-out rtl/fru_regs.v,$(sort $(wildcard rtl/*.v))) build/reset_check/bad/rtl/fru_regs.v)
	@test "$$(cat build/reset_check/bad/exit)" != 0 && grep -q "axi_awready is x" build/reset_check/bad/sim.log \
	    && echo "reset-check-bad: the copy without the reset was rejected"
