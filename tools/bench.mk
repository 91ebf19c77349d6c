# ==============================================================
# bench.mk
# Page watch runs of the prefetch change in poppy
# ==============================================================
# The patched bench of the prefetch change with the page watch
# (tb/fru_page_watch.sv, bound into fru_pages) and the page check watch
# (tb/fru_room_watch.sv, bound into fru_ingress), which sign-off's bench
# may not read. Each run passes only on simulator exit 0 and a last
# report line of BENCH PASS.
#
#   make eco2-watch        the bench's 12 runs on the RTL of both patches
#   make eco2-watch-fault  the four page runs on the parity level's RTL of
#                          release 1.0, with the patched bench and the page
#                          watch (1.0 has no page check to watch): passes
#                          only if every one of them fails with a report
#   make eco2-watch-bad    search nodes that prefer the upper half, and a
#                          page check that admits a start at supply equal
#                          to demand, each in a copy of the fixed RTL:
#                          passes only if the page watch fails the first
#                          with "search found" and the page check watch the
#                          second with "page check gives"

ifndef SIM_CMD
include tools/tools.mk
endif

WATCH_DIR     ?= build/watch
WATCH_THREADS ?= 4
WATCH_TIMEOUT ?= 1800

# the runs of signoff/fru_eco2.toml's bench, chained tests as there
WATCH_RUNS ?= workload linerate,prefetch_rate windows,parity_registers \
	failover,stale_flag,drain_end,scan_starve overlap,parity_dr23,prefetch \
	restore,parity_dr24 shortage,parity_walk,parity_release,parity_failed_owner \
	errors,registers,parity_lookup nolive,parity_nolive reset_core,parity_scan \
	reset_axi,parity_case5,parity_dr22 restore_race,restore_lookup,prefetch_random
WATCH_FAULT_RUNS ?= shortage prefetch prefetch_rate prefetch_random

WATCH_MODELS  = fakeram_256x64 fakeram7_256x32
WATCH_TB      = fru_table_model.sv icg_model.v fru_ref_pkg.sv fru_tb.sv fru_page_watch.sv

# $(call watch_files,FOLDER,RTL_FOLDER,MORE_TB[,TB_FOLDER]): file list of one
# build, with the prefetch level's bench unless another is given
define watch_files
	@rm -rf $(1) && mkdir -p $(1)/models
	@for macro in $(WATCH_MODELS); do \
	    sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(FLOW_HOME)/platforms/asap7/verilog/$$macro.v > $(1)/models/$$macro.v \
	    || exit 1; done
	@test -n "$$(ls $(2)/*.v 2>/dev/null)" || { echo "watch: no RTL in $(2)"; exit 1; }
	@for file in $(2)/*.v $(1)/models/*.v $(addprefix $(or $(4),$(ECO2_SRC)/tb)/,$(WATCH_TB) $(3)); do \
	    test -f $$file || { echo "watch: $$file is missing"; exit 1; }; realpath $$file; done > $(1)/files.f
endef

# $(call watch_run,FOLDER,RUN): one run; writes FOLDER/RUN.log and
# FOLDER/RUN.verdict (PASS, or FAIL with the simulator's exit)
define watch_run
	timeout $(WATCH_TIMEOUT) $(SIM_CMD) sim -f $(1)/files.f --top fru_tb --timescale 1ns/1ps --seed 1 \
	    --threads $(WATCH_THREADS) --build-threads $(WATCH_THREADS) +test=$(2) +period_ns=0.64 > $(1)/$(2).log 2>&1; \
	status=$$?; verdict=$$(grep -v "^- " $(1)/$(2).log | tail -1); \
	if [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then echo PASS > $(1)/$(2).verdict; \
	else echo "FAIL exit $$status, last line: $$verdict" > $(1)/$(2).verdict; fi
endef

.PHONY: eco2-watch eco2-watch-fault eco2-watch-bad

eco2-watch: eco2-src
	$(call watch_files,$(WATCH_DIR)/fixed,$(ECO2_SRC)/rtl,fru_room_watch.sv)
	@failed=0; for run in $(WATCH_RUNS); do \
	    $(call watch_run,$(WATCH_DIR)/fixed,$$run); \
	    printf '%-56s %s\n' $$run "$$(cat $(WATCH_DIR)/fixed/$$run.verdict)"; \
	    grep -q "^PASS" $(WATCH_DIR)/fixed/$$run.verdict || { failed=1; grep "ERROR" $(WATCH_DIR)/fixed/$$run.log | head -3; }; \
	done; \
	if [ $$failed = 0 ]; then echo "eco2-watch: PASS, $(words $(WATCH_RUNS)) runs"; else echo "eco2-watch: FAIL"; exit 1; fi

eco2-watch-fault: eco2-src eco-src
	$(call watch_files,$(WATCH_DIR)/fault,$(ECO_SRC)/rtl)
	@passed=0; for run in $(WATCH_FAULT_RUNS); do \
	    $(call watch_run,$(WATCH_DIR)/fault,$$run); \
	    printf '%-20s %s\n' $$run "$$(cat $(WATCH_DIR)/fault/$$run.verdict)"; \
	    grep -v "^- " $(WATCH_DIR)/fault/$$run.log | grep "ERROR" | head -4 | sed 's/^/    /'; \
	    grep -q "^PASS" $(WATCH_DIR)/fault/$$run.verdict && passed=1; \
	    grep -q "^ERROR cycle" $(WATCH_DIR)/fault/$$run.log || { echo "    no report of the bench or watch"; passed=1; }; \
	done; \
	if [ $$passed = 0 ]; then echo "eco2-watch-fault: every page run fails on the 1.0 RTL, as it must"; \
	else echo "eco2-watch-fault: a page run passed on the 1.0 RTL"; exit 1; fi

eco2-watch-bad: eco2-src
	@rm -rf $(WATCH_DIR)/bad-rtl $(WATCH_DIR)/room-rtl
	@mkdir -p $(WATCH_DIR)/bad-rtl $(WATCH_DIR)/room-rtl
	@cp $(ECO2_SRC)/rtl/*.v $(WATCH_DIR)/bad-rtl/ && cp $(ECO2_SRC)/rtl/*.v $(WATCH_DIR)/room-rtl/
	@sed -i 's/= left_valid ? left_index : (right_index | HALF);/= right_valid ? (right_index | HALF) : left_index;/' \
	    $(WATCH_DIR)/bad-rtl/fru_find_first.v
	@sed -i 's/(supply > {2.d0, demand})/(supply >= {2'"'"'d0, demand})/' $(WATCH_DIR)/room-rtl/fru_page_check.v
	@! cmp -s $(ECO2_SRC)/rtl/fru_find_first.v $(WATCH_DIR)/bad-rtl/fru_find_first.v \
	    || { echo "eco2-watch-bad: the search node was not changed"; exit 1; }
	@! cmp -s $(ECO2_SRC)/rtl/fru_page_check.v $(WATCH_DIR)/room-rtl/fru_page_check.v \
	    || { echo "eco2-watch-bad: the page check was not changed"; exit 1; }
	$(call watch_files,$(WATCH_DIR)/bad,$(WATCH_DIR)/bad-rtl,fru_room_watch.sv)
	$(call watch_files,$(WATCH_DIR)/room,$(WATCH_DIR)/room-rtl,fru_room_watch.sv)
	@$(call watch_run,$(WATCH_DIR)/bad,workload); \
	echo "search nodes preferring the upper half, workload: $$(cat $(WATCH_DIR)/bad/workload.verdict)"; \
	grep -v "^- " $(WATCH_DIR)/bad/workload.log | grep "ERROR" | head -2; \
	$(call watch_run,$(WATCH_DIR)/room,prefetch); \
	echo "page check with supply >= demand, prefetch: $$(cat $(WATCH_DIR)/room/prefetch.verdict)"; \
	grep -v "^- " $(WATCH_DIR)/room/prefetch.log | grep "ERROR" | head -2; \
	if grep -q "^FAIL" $(WATCH_DIR)/bad/workload.verdict && grep -q "ERROR .*search found" $(WATCH_DIR)/bad/workload.log \
	    && grep -q "^FAIL" $(WATCH_DIR)/room/prefetch.verdict && grep -q "ERROR .*page check gives" $(WATCH_DIR)/room/prefetch.log; then \
	    echo "eco2-watch-bad: both changed copies were rejected by the watches, as they must be"; \
	else echo "eco2-watch-bad: a changed copy passed"; exit 1; fi
