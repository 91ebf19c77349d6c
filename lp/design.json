{
  "top": "fru",
  "files": ["build/lp/src/rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.64, "target_ns": 0.64},
    {"port": "clk_axi", "period_ns": 1.28, "target_ns": 1.28}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": true}],
  "bench": {
    "top": "fru_tb",
    "files": ["build/lp/src/tb/fru_ref_pkg.sv", "build/lp/src/tb/fru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=linerate,prefetch_rate", "+test=windows,parity_registers,one_engine_acks,free_pace",
                 "+test=failover,stale_flag,drain_end,scan_starve", "+test=overlap,parity_dr23,prefetch",
                 "+test=restore,parity_dr24,rehome_rate,mark_lapse", "+test=shortage,parity_walk,parity_release,parity_failed_owner",
                 "+test=errors,registers,parity_lookup", "+test=nolive,parity_nolive", "+test=reset_core,parity_scan",
                 "+test=reset_axi,parity_case5,parity_dr22", "+test=restore_race,restore_lookup,prefetch_random"]
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/src/tb/fru_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/fru/setup.tcl", "sdc": ["constraints/fru_lp_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
