# FRU: engine-failover replay and flow re-homing unit

The FRU sits between a 400 Gb/s port's parser (west) and the inspection-engine fabric (east) of an
inspection-appliance dispatcher. It hashes each packet's 5-tuple to one of 4,096 buckets, sends the packet to
the engine that owns the bucket at one 256-bit beat per cycle, and keeps a copy in a 64 KB retention buffer
until the engine acknowledges it. When an engine misses three heartbeats, its buckets move round-robin to live
engines, its unacknowledged packets are replayed in order to the new owners, and new packets for those buckets
wait in a hold queue until the replay has left. The block is one flat ASAP7 design, `fru`, at 1.5625 GHz
(640 ps), with 40 SRAM macros. The 320-bit chip telemetry bus crosses it south to north in exactly two cycles.

![Routed layout](doc/fru_layout.png)

The picture shows the final base layout (the DEF of commit 78c725a and of release 1.0), drawn by `make
picture` without fillers and taps: the retention array of 32 SRAMs in the centre, the bucket table and page
links west, the descriptor and hold-queue SRAMs east, and the telemetry pin rows and fences along the south
and north edges. The parity ECO keeps this floorplan and every base cell that it does not change.

## Status

This is release **1.0**, tagged `1.0`. The repository holds two levels of one block, each with its own
sign-off configuration:

| Level | Configuration | Database | Release run | Verdict |
|---|---|---|---|---|
| `fru` | `signoff/fru.toml` | base layout, RTL frozen at f2557f1 | `signoff-5`, commit f369219 | **SIGNOFF PASS**, 28 passed, 6 not applicable; every own check passed |
| `fru_eco` | `signoff/fru_eco.toml` | the base's routed database after the parity ECO (`eco/`) | `signoff-eco4`, commit 7da0218 | **not signed off**: 22 checks passed, slack, frozen, IR, parasitics, routing and gate-level simulation among them; drc, clocks, sdc, mutants, goals and its own checks were still running when the session ended (`runs/eco.rst`, section 5) |

Both release runs were made by make in one checkout, independent of any earlier build: `make -j2
signoff` on a clean clone of f369219 with an empty build folder rebuilt the base from synthesis to GDS and
views, then ran the sign-off command with `--record` and every own check (`signoff-5`). Its ECO level,
`signoff-eco3`, stopped at timing: two spare flops renamed to new registers had names escaped twice, which
broke the SPEF. After the fix (7da0218) the same checkout, pulled to 7da0218, ran `make signoff-eco`, which
rebuilt the ECO stage from the unchanged base and started the ECO's sign-off and own checks (`signoff-eco4`), which had passed 22 checks and not yet ended when the session did.
The base layout has the same DEF digest as the one signed off before (`signoff-4`, commit 78c725a). The
outline is 295.920 x 221.940 um (65,676 um2, 61.9% starting utilization), as the specification's section
12 gives. `signoff/pending` holds no row.

Closed in 1.0: the parity change (specification section 11, interface section 12, review rows DR-22 to
DR-26) as an RTL and test patch (`eco/parity.patch`), its ECO on the routed base database (`make
eco-parity`, `runs/eco.rst`), its sign-off configuration with the base as frozen start, hand-off views of
both databases at SS, TT and FF with an SDC for each mode (`make views`, `make eco-views`), report excerpts
(`doc/handoff/`), integration notes for both (`doc/integration.rst`), and `make signoff` over both levels.
The ECO's first complete run missed setup by 152.9 ps at SS; the causes (copied cones held unsized, hold
padding on global-route estimates, new registers on far clock leaves, parity logic in series in the scan's
modify cycle and the walk's decide state) and their fixes are in `runs/eco.rst`.

Open and weaknesses: the items below are known and not closed.

- The `fru_eco` level is not signed off: its release run `signoff-eco4` had not ended (see above). Its
  trial run `signoff-eco2` of an earlier ECO layout had passed routing, LVS, bench and coverage,
  and its misses are fixed (`runs/eco.rst`, section 4); drc, clocks and mutants of the final ECO
  layout have no finished run; its gate-level simulation of the bench passed in `signoff-eco4`. None is on the pending list, since none fails a check.

- A fault of the frozen RTL found by a bench probe: with one page's parity used up, back-to-back 1-beat
  packets outrun the page prefetch (`rtl/fru_pages.v`, lines 86 and 88), and wrong replays follow
  (`+test=shortage +parity_burst_extra=2`). No committed run fails on it; `runs/closure.rst` has the case.
- A packet whose lookup mismatched before a failure was marked can leave ahead of its bucket's replay if
  the failing engine was its real owner (specification section 11.3); carrying the mismatch to the FIFO
  head would cost 17 flops and is not done.
- A flow at line rate to a draining bucket keeps its drain, and a pending restore, active as long as it
  lasts (specification, failover section).
- The `reset_core` test pins a read latency after reset that the interface specification does not state.
- Coverage gaps found by reading: no test makes a walk or release decide on a failed owner while another
  engine is live, and none has a release mismatch with no engine live.
- The ECO's routed repair read one port path 8 ps better than sign-off did (`runs/eco.rst`), so it aims
  12 ps past zero; the base's agreed within 0.6 ps.
- The hand-off Liberty views carry the constraints' derates on setup and hold arcs but not on
  clock-to-output, and describe mode `func` only (`doc/integration.rst`, section 8). On VSS the base uses
  0.02% more than the two thirds of the drop limit that the specification planned for the block.
- The ECO level's release run was made in the release checkout after a pull to 7da0218, not in a fresh
  clone of that commit; the base's build was reused unchanged (same stamps and DEF digest).

## Targets and results

Each figure names its run. Sign-off figures of `fru` come from `signoff-5` and those of `fru_eco` from
`signoff-eco4` (`runs/signoff.csv`); router figures come from the router's own extraction, at SS for setup
and FF for hold (runs `a4` and `e7`, `runs/runs.csv`).

The table below gives each target with the base's result and the ECO's. ECO figures marked (e) come from
the ECO's release run `signoff-eco4` while it ran, from the reports of the checks it had finished; the run's
own end is given in the Status section.

| Target | Requirement | `fru` (`signoff-5`) | `fru_eco` (`signoff-eco4`) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | +9.1 ps at SS (TT +76.2, FF +111.5); router +9.7 ps (`a4`) | +7.4 ps at SS (TT +76.4, FF +111.3) (e); router +4.8 ps (`e7`) |
| Register clock | 1,280 ps | met | met (e) |
| Scan shift | 200 MHz | setup +2,203.6 ps at SS, hold +1.5 ps at FF | setup +2,205.6 ps at SS, hold +1.8 ps at FF (e) |
| Hold, 8 ps uncertainty | >= 0, also at FF | SS +11.8, TT +5.6, FF +1.5 ps (`func`) | SS +11.5, TT +6.2, FF +1.8 ps (`func`) (e) |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% (bench `test=workload`) | bench passes, all 12 runs with the parity tests (e) |
| Latency, live packet | at most 8 cycles | 7 cycles | 7 cycles (bench `workload` on the patched RTL) |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run; all 12 runs pass on the RTL and both netlists | checked in every bench run; bench passes on the RTL (e) |
| Parity change | specification section 11, DR-22 to DR-26 | not in the base | directed tests `parity_*` pass, case 5 of the second review included |
| Placed cells | about 85,000 | 93,171 (75,816 synthesized, 6,079 hold buffers, 751 spare cells) | 3,336 added, 955 removed, 790 resized, 1,005 moved; 79 spare cells used (`e7`) |
| Registers | | 23,292 | 23,356 (64 new) |
| SRAM macros | 40 | 40 | 40, unmoved (frozen placement check) |
| Outline, pins | 4:3, fixed at RTL freeze | 295.920 x 221.940 um, 61.9% starting utilization | same; frozen ports, pins, pin order, outline and placement pass against the base DEF (e) |
| Routing layers | M2 to M7 for signals | M2 to M7, no router violation, sign-off routing check passes | M2 to M7, no router violation (`e7`) |
| Static IR drop | at most 2.5% per rail | 1.63% on VDD, 1.69% on VSS (11.8 mV) at 352.5 mW (TT, workload) | 1.63% on VDD (11.4 mV), 1.69% on VSS (11.8 mV) (e) |
| Power | | 352.5 mW (workload, TT) | power check passes (e) |
| Clock skew at port registers | within 5% of the period | 14.7 ps for `clk` (limit 32), 4.8 ps for `clk_axi` (limit 64); clock slew 23.9 ps | see the run's end |
| Equivalence | netlist equal to RTL | `make equiv-route` and sign-off's equiv and rtl pass | sign-off's equiv and rtl pass against the patched RTL (e); `make equiv-route` passed on the same DEF (`e7`) |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.7%; mutants 100% and 100% | coverage passes (e); a run of the function checks on the same RTL gave lines 99.6%, branches 98.7%, mutants 30 of 30 and 20 of 20 |
| LVS, electrical, parasitics | | pass | pass (e) |
| DRC | no class of error beyond a stock block's | pass, 0 judged markers | see the run's end |
| SLVT share, scan | at most 35%; 32 chains | own checks pass: 32 chains of 727 to 728 flops | own checks on `e7`'s DEF: scan shift through 32 chains of 727 to 750 flops, SLVT share, M4 spacing, names, reset check pass |

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs three lanes side by side. The first makes the patched sources of the parity change (`make
eco-src`) and runs the bench with coverage and mutants on the RTL (`make function`). The second runs the
flow at full size through placement, detailed routing, routed repair, GDS and hand-off views (`make place`,
`make gds views`), a gate that fails on routed negative slack or router violations that `signoff/pending`
does not name (`make route-gate`), the read-back of the views (`make views-check`), sign-off's grid and
macros checks (`make layout-checks`), the floorplan and scan check on the placed and on the final layout
(`make check-floorplan`, `make check-floorplan-final`), the proof of the final netlist against the RTL
(`make equiv-route`), the scan shift through all 32 chains (`make scan-shift`), the four-state reset check
(`make reset-check`), the SLVT share (`make slvt-share`), the M4 end-to-end spacing on the whole die (`make
m4-spacing`) and the escaped names of the layout (`make def-names`); then the parity ECO on the routed
database (`make eco-parity`), its route gate, the read-back of its views and every own check on it (`make
eco-route-gate`, `make eco-views-check`, `make eco-own-checks`). The third runs the early sign-off of the
saved placement (`make early-run`) and then the bench, coverage and mutants of the parity change (`make
eco-function`). It closes with a line `ci: N passed, N failed` over 21 steps. A trial of `.ci/run` on a clean clone of 7da0218 passed every step of its own (the function checks, place, flow, route gate, view read-back, layout checks, floorplan and chain checks, equivalence, scan shift, reset check, SLVT share, M4 spacing, names, the early sign-off, and the ECO's flow, route gate, view read-back and own checks); its `eco-function` step failed only because a stopped earlier trial had left files in its output folder, and that trial's results spoiled the trial's step count.

`make signoff` rebuilds both levels from the committed files, the base and then the parity ECO on the
base's routed database, runs the whole sign-off command with `--record` and every own check on each
(`make signoff-fru`, `make signoff-eco`, `make own-checks`), and fails if either level fails. With `make
-j2 signoff` the ECO is built while the base's sign-off runs, and the two sign-off runs overlap. It runs
outside CI. Output, wall time and status of each level are kept in `build/signoff/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make gds`, `make views`, `make picture`, `make model` (the Murphi models, outside CI), `make eco-src`,
`make eco-synth`, `make eco-parity`, `make eco-views` and `make eco-patch` (the parity change,
`eco/README.rst`), `make handoff-reports` and `make handoff-eco-reports` (the excerpts in `doc/handoff/`),
and the bad-input targets of the own checks (`make equiv-route-bad`, `make scan-shift-bad`, `make
slvt-share-bad`, `make reset-check-bad`, `make check-floorplan-fails`, `make macro-tracks-bad`, `make
m4-spacing-bad`, `make views-check-fails`, `make def-names-bad`).

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator. `tools/` holds everything that
names these tools.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | Self-checking testbench, reference model, scan shift and four-state reset benches |
| `model/` | Murphi models of the failover protocol and of the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl layout flow: setup, floorplan, pins, power grid, placement, scan, clock, routing, routed repair |
| `tools/` | Tool commands, synthesis script, hooks, equivalence, reset and scan shift checks |
| `checks/` | Floorplan, scan, Vt share, M4 spacing, name and routed gate checks |
| `tests/` | Bad inputs of the own checks |
| `eco/` | The parity change as a patch of `rtl/` and `tb/`, its design file, frozen-placement exceptions and make targets |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, hand-off excerpts, model results |
| `runs/` | Run table, sign-off figures and run records (`closure.rst` for the base, `eco.rst` for the ECO) |
