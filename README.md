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
sign-off configuration, and both are signed off:

| Level | Configuration | Database | Release run | Verdict |
|---|---|---|---|---|
| `fru` | `signoff/fru.toml` | base layout, RTL frozen at f2557f1 | `signoff-6`, commit 9bccf47 | **SIGNOFF PASS**, 28 passed, 6 not applicable; every own check passed |
| `fru_eco` | `signoff/fru_eco.toml` | the base's routed database after the parity ECO (`eco/`) | `signoff-eco5`, commit 9bccf47 | **SIGNOFF PASS**, 29 passed, 5 not applicable; every own check passed |
| `fru_eco` | as above, with two more parity tests in the bench | the same parity DEF | `signoff-eco6`, commit 4d81957 | **SIGNOFF PASS**, 29 passed, 5 not applicable; every figure as in `signoff-eco5` but the bench's longest run (117,292 cycles); own checks passed once the base's views were built (`runs/eco.rst`, section 5) |

`make -j2 signoff` on a clean clone of 9bccf47 with an empty build folder rebuilt the base from synthesis
to GDS and views, then the parity ECO on the base's routed database, and ran the sign-off command with
`--record` and every own check on each level (`signoff-6` and `signoff-eco5`, about 3 h 10 min in all). The two
parity tests of 4d81957 change only the patched testbench, so `make signoff-eco` on a clean clone of that
commit rebuilt the same parity DEF (`signoff-eco6`). The commits after it change make's order of stamps
and views, and documents only. The base DEF has the digest of the earlier release runs (`signoff-4` and `signoff-5`).
The outline is 295.920 x 221.940 um (65,676 um2, 61.9% starting utilization), as the specification's
section 12 gives. `signoff/pending` holds no row.

Closed in 1.0: the parity change (specification section 11, interface section 12, review rows DR-22 to
DR-26) as an RTL and test patch (`eco/parity.patch`), its ECO on the routed base database (`make
eco-parity`, `runs/eco.rst`), its sign-off configuration with the base as frozen start, hand-off views of
both databases at SS, TT and FF with an SDC for each mode (`make views`, `make eco-views`), report excerpts
of both (`doc/handoff/fru/`, `doc/handoff/fru_eco/`), integration notes for both (`doc/integration.rst`),
and `make signoff` over both levels. The ECO's first complete run missed setup by 152.9 ps at SS; the
causes (copied cones held unsized, hold padding on global-route estimates, new registers on far clock
leaves, parity logic in series in the scan's modify cycle and the walk's decide state) and their fixes are
in `runs/eco.rst`.

Open items and weaknesses: the items below are known and not closed. None fails a check, so none is on
the pending list.

- A fault of the frozen RTL found by a bench probe: with one page's parity used up, back-to-back 1-beat
  packets outrun the page prefetch (`rtl/fru_pages.v`, lines 86 and 88), and wrong replays follow
  (`+test=shortage +parity_burst_extra=2`). No committed run fails on it; `runs/closure.rst` has the case.
- A packet whose lookup mismatched before a failure was marked can leave ahead of its bucket's replay if
  the failing engine was its real owner (specification section 11.3); carrying the mismatch to the FIFO
  head would cost 17 flops and is not done.
- A flow at line rate to a draining bucket keeps its drain, and a pending restore, active as long as it
  lasts (specification, failover section).
- The `reset_core` test pins a read latency after reset that the interface specification does not state.
- Coverage: the walk's and release's decide state has one branch that no run reaches in either level (an
  entry with good parity that names a failed engine while another engine is live, which can only occur
  in the cycle that marks the engine). Two directed tests of 4d81957 (`parity_failed_owner`,
  `parity_nolive`) close the other gaps found by reading: a flipped entry that names a failed owner while
  engines are live, and a release mismatch with no engine live. A lookup or a walk that mismatches with no
  engine live has no test. A new failure that stops a walk in progress is reached once in the bench's
  runs (`overlap`), by the line coverage of both sign-off runs.
- The ECO's routed repair read one port path 8 ps better than sign-off did (`runs/eco.rst`), so it aims
  12 ps past zero; the base's agreed within 0.6 ps.
- The hand-off Liberty views carry the constraints' derates on setup and hold arcs but not on
  clock-to-output, and describe mode `func` only (`doc/integration.rst`, section 8). On VSS both databases
  use 0.02% more than the two thirds of the drop limit that the specification planned for the block.
- No whole `make signoff` ran at the tagged commit itself. The release runs are of 9bccf47 and 4d81957,
  and the later commits change make's prerequisites and documents only; the CI trial of 143b7fa ran the
  flow, the ECO and every own check of both levels.

## Targets and results

Each figure names its run. Sign-off figures of `fru` come from `signoff-6` and those of `fru_eco` from
`signoff-eco5` (`runs/signoff.csv`); both runs have the layout figures of the runs before them on the same
DEF, and `signoff-eco6` gave the same `fru_eco` figures. Router figures come from the router's own
extraction, at SS for setup and FF for hold (runs `a4` and
`e7`, `runs/runs.csv`).

| Target | Requirement | `fru` (`signoff-6`) | `fru_eco` (`signoff-eco5`) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | +9.1 ps at SS (TT +76.2, FF +111.5); router +9.7 ps (`a4`) | +7.4 ps at SS (TT +76.4, FF +111.3); router +4.8 ps (`e7`) |
| Register clock | 1,280 ps | met | met |
| Scan shift | 200 MHz | setup +2,203.6 ps at SS, hold +1.5 ps at FF | setup +2,205.6 ps at SS, hold +1.8 ps at FF |
| Hold, 8 ps uncertainty | >= 0, also at FF | SS +11.8, TT +5.6, FF +1.5 ps (`func`) | SS +11.5, TT +6.2, FF +1.8 ps (`func`) |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% (bench `test=workload`) | 100.00% (bench `test=workload`, patched RTL) |
| Latency, live packet | at most 8 cycles | 7 cycles | 7 cycles |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run; all 12 runs pass on the RTL and on both netlists (gatesim 24 of 24) | the same on the patched RTL and both ECO netlists (gatesim 24 of 24) |
| Parity change | specification section 11, DR-22 to DR-26 | not in the base | directed tests `parity_*` pass, case 5 of the second review included |
| Placed cells | about 85,000 | 93,171 (75,816 synthesized, 6,079 hold buffers, 751 spare cells) | 95,552; the ECO added 3,336, removed 955, resized 790 and moved 1,005 cells and used 79 spare cells (`e7`) |
| Registers | | 23,292 | 23,356 (64 new) |
| SRAM macros | 40 | 40 | 40, unmoved (frozen placement check) |
| Outline, pins | 4:3, fixed at RTL freeze | 295.920 x 221.940 um, 61.9% starting utilization | same; frozen ports, pins, pin order, outline and placement pass against the base DEF |
| Routing layers | M2 to M7 for signals | M2 to M7, no router violation, sign-off routing check passes | the same |
| Static IR drop | at most 2.5% per rail | 1.63% on VDD (11.4 mV), 1.69% on VSS (11.8 mV) | 1.63% on VDD (11.4 mV), 1.69% on VSS (11.8 mV) |
| Power | | 352.5 mW (workload, TT) | 353.6 mW (workload, TT) |
| Clock skew at port registers | within 5% of the period | 14.7 ps for `clk` (limit 32), 4.8 ps for `clk_axi` (limit 64); clock slew 23.9 ps | 19.0 ps for `clk`, 9.8 ps for `clk_axi`; clock slew 30.9 ps |
| Equivalence | netlist equal to RTL | `make equiv-route` and sign-off's equiv and rtl pass | the same, against the patched RTL |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.7%; mutants 100% and 100% | lines 99.6%, branches 98.7%; mutants 100% and 100% |
| LVS, electrical, parasitics | | pass | pass |
| DRC | no class of error beyond a stock block's | pass, 0 judged markers | pass, 0 judged markers |
| SLVT share, scan | at most 35%; 32 chains | own checks pass: 32 chains of 727 to 728 flops, SLVT 8.8% | own checks pass: 32 chains of 727 to 750 flops, SLVT 11.1% |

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
eco-function`). It closes with a line `ci: N passed, N failed` over 21 steps. CI of commit 9bccf47
passed all 21 steps in 3,283 s, and a trial of `.ci/run` on a clean clone of 143b7fa with an empty `HOME`
passed all 21 in about 62 minutes, beside a sign-off run.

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
