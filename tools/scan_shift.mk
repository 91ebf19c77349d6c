# ==============================================================
# scan_shift.mk
# Shift simulation through every scan chain
# ==============================================================

ifndef SIM_CMD
include tools/tools.mk
endif

SCAN_SHIFT_LAYOUT    ?= build/fru
SCAN_SHIFT_NETLIST   ?= $(SCAN_SHIFT_LAYOUT)/final/fru.v
SCAN_SHIFT_DIR       ?= build/scan_shift
SCAN_SHIFT_CHAINS    ?= 32
SCAN_SHIFT_THREADS   ?= 1
SCAN_SHIFT_TIMEOUT   ?= 900
SCAN_SHIFT_BAD_CHAIN ?= 5
# base netlist of an ECO, whose chains hold the ECO's flops on top
SCAN_SHIFT_BASE      ?=
SCAN_SHIFT_MACROS     = fakeram_256x64 fakeram_256x128 fakeram7_256x32
SCAN_SHIFT_SRAMS      = $(FLOW_HOME)/platforms/asap7/verilog

# poppy with one simulation and one build thread keeps below two cores.
SCAN_SHIFT_SIM = $(SIM_CMD) sim --top scan_shift_tb -nospecify --timescale 1ns/1ps --seed 1 \
                 --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS)

.PHONY: scan-shift scan-shift-bad

# $(call scan_shift_run,FOLDER,NETLIST)
# Writes FOLDER/exit, 0 only if the trace and the simulation pass,
# and FOLDER/sim.exit, the simulator's own exit status.
define scan_shift_run
	@mkdir -p $(1) && rm -rf $(addprefix $(1)/,exit sim.exit sim.log trace.log trace.txt chains.svh files.f models)
	@echo 1 > $(1)/exit; echo 1 > $(1)/sim.exit
	@test -f $(2) || { echo "scan-shift: FAIL, netlist $(2) is missing"; exit 1; }
	@start=$$(date +%s); \
	    python3 checks/scan_chains.py $(2) $(1) --chains $(SCAN_SHIFT_CHAINS) $(if $(SCAN_SHIFT_BASE),--base $(SCAN_SHIFT_BASE)) > $(1)/trace.log 2>&1; trace=$$?; \
	    echo "scan-shift: chain trace exit $$trace after $$(($$(date +%s) - start)) s, table in $(1)/trace.txt"; \
	    sed 's/^/  /' $(1)/trace.log; \
	    { echo $(1)/models/primitives.v; ls $(1)/models/asap7sc7p5t_*.v $(1)/models/empty_*.v; \
	      for macro in $(SCAN_SHIFT_MACROS); do echo $(SCAN_SHIFT_SRAMS)/$$macro.v; done; \
	      echo $(2); echo tb/scan_shift_tb.sv; } > $(1)/files.f 2> /dev/null; \
	    for file in $(1)/chains.svh $$(cat $(1)/files.f); do \
	        test -f $$file || { echo "scan-shift: FAIL, $$file is missing"; exit 1; }; \
	    done; \
	    [ $$(grep -c '/models/asap7sc7p5t_' $(1)/files.f) = 10 ] || { echo "scan-shift: FAIL, cell models missing"; exit 1; }; \
	    start=$$(date +%s); \
	    timeout $(SCAN_SHIFT_TIMEOUT) $(SCAN_SHIFT_SIM) -f $(1)/files.f -I $(1) > $(1)/sim.log 2>&1; status=$$?; \
	    echo $$status > $(1)/sim.exit; \
	    echo "scan-shift: simulator exit $$status after $$(($$(date +%s) - start)) s, log in $(1)/sim.log"; \
	    if [ $$status = 124 ]; then echo "scan-shift: time-out after $(SCAN_SHIFT_TIMEOUT) s"; fi; \
	    grep -vE "^warning: ce_in=" $(1)/sim.log | head -80; \
	    echo "scan-shift: $$(grep -c '^warning: ce_in=' $(1)/sim.log) SRAM model warnings on unknown or shifted enables"; \
	    passed=$$(grep -cE "^chain +[0-9]+ .* PASS$$" $(1)/sim.log); \
	    if [ $$trace = 0 ] && [ $$status = 0 ] && [ $$passed = $(SCAN_SHIFT_CHAINS) ] && grep -q "^SCAN SHIFT PASS" $(1)/sim.log; then \
	        echo "scan-shift: PASS, $$passed of $(SCAN_SHIFT_CHAINS) chains"; echo 0 > $(1)/exit; \
	    else \
	        echo "scan-shift: FAIL, $$passed of $(SCAN_SHIFT_CHAINS) chains passed, trace exit $$trace, simulator exit $$status"; \
	    fi
endef

scan-shift:
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/run,$(SCAN_SHIFT_NETLIST))
	@test "$$(cat $(SCAN_SHIFT_DIR)/run/exit)" = 0

# Bad input: a copy of the netlist in which one flop of chain
# SCAN_SHIFT_BAD_CHAIN is skipped. Passes only if the simulation
# itself fails that chain.
scan-shift-bad:
	@mkdir -p $(SCAN_SHIFT_DIR)/bad
	@python3 checks/scan_chains.py $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/bad --chains $(SCAN_SHIFT_CHAINS) \
	    --break $(SCAN_SHIFT_BAD_CHAIN) $(SCAN_SHIFT_DIR)/bad/fru.v
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/bad,$(SCAN_SHIFT_DIR)/bad/fru.v)
	@test "$$(cat $(SCAN_SHIFT_DIR)/bad/exit)" != 0 && test "$$(cat $(SCAN_SHIFT_DIR)/bad/sim.exit)" != 0 \
	    && grep -qE "^chain +$(SCAN_SHIFT_BAD_CHAIN) .*FAIL" $(SCAN_SHIFT_DIR)/bad/sim.log \
	    && echo "scan-shift-bad: the broken chain $(SCAN_SHIFT_BAD_CHAIN) was rejected"
