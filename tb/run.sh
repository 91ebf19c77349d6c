#!/bin/bash
# ==============================================================
# run.sh
# Build the testbench and run its runs
# ==============================================================
# Usage: tb/run.sh [run ...]   (no argument: every run)
# BENCH_JOBS sets the build threads, BENCH_FLAGS adds simulator options (--no-assert)
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
rtl=${BENCH_RTL:-rtl}
models=$build/models
mkdir -p $models

# SRAM models: run-time copies with the write corrected (the kit's ORs new data into the row)
for macro in fakeram_256x64 fakeram_256x128 fakeram7_256x32; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $FLOW_HOME/platforms/asap7/verilog/$macro.v > $models/$macro.v
done

# the runs of design.json; a run may chain tests, each after both resets
runs=(workload linerate windows failover,stale_flag,drain_end,scan_starve overlap restore shortage
      errors,registers nolive reset_core reset_axi restore_race,restore_lookup)
[ $# -gt 0 ] && runs=("$@")

verilator --binary --timing -j ${BENCH_JOBS:-4} ${BENCH_FLAGS:-} --top-module fru_tb -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -Mdir $build/obj \
  $rtl/*.v $models/*.v tb/icg_model.v -f tb/bench.f > $build/build.log 2>&1 \
  || { tail -30 $build/build.log; exit 1; }

status=0
for run in "${runs[@]}"; do
  start=$(date +%s.%N)
  $build/obj/Vfru_tb +test=$run +period_ns=0.64 > $build/$run.log 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -v "^- " $build/$run.log | tail -1)
  printf '%-42s %-11s %6.1f s\n' "$run" "$verdict" "$(echo "$end - $start" | bc)"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
