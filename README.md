# FRU: engine-failover replay and flow re-homing unit

The FRU sits between a 400 Gb/s port's parser (west) and the inspection-engine fabric (east) of an
inspection-appliance dispatcher. It hashes each packet's 5-tuple to one of 4,096 buckets, sends the packet to
the engine that owns the bucket at one 256-bit beat per cycle, and keeps a copy in a 64 KB retention buffer
until the engine acknowledges it. When an engine misses three heartbeats, its buckets move round-robin to live
engines, its unacknowledged packets are replayed in order to the new owners, and new packets for those buckets
wait in a hold queue until the replay has left. The block is one flat ASAP7 design, `fru`, at 1.5625 GHz
(640 ps), with 40 SRAM macros. The 320-bit chip telemetry bus crosses it south to north in exactly two cycles.

![Routed layout](doc/fru_layout.png)

The picture shows the final layout of commit 78c725a (run `signoff-4`), drawn by `make picture` without
fillers and taps: the retention array of 32 SRAMs in the centre, the bucket table and page links west, the
descriptor and hold-queue SRAMs east, and the telemetry pin rows and fences along the south and north edges.

## Status

The base design is **signed off**: one `make signoff` on a clean clone of commit 78c725a, with an empty build
folder, rebuilt the layout from synthesis to GDS and views, ran the whole sign-off command and every own
check, and ended with SIGNOFF PASS at level `fru` (run `signoff-4`, 79 minutes; `runs/closure.rst`). The
RTL is frozen at commit f2557f1, and the outline at 295.920 x 221.940 um (65,676 um2, 61.9% starting
utilization), as the specification's section 12 gives. `signoff/pending` holds no row.

Closed since the first whole run (`signoff-3`): DRC rule M4.S.2, whose markers measured the kit SRAMs' own
pins against their own supply stripes because the GDS drew the SRAM abstracts (the cells now stay empty and
sign-off takes them from their LEF); setup on the router's extraction (ingress clock gates copied); and hold
buffers, down from 10,443 to 6,079 once hold repair pads only the ends that miss.

Open: the parity change is written as a patch with its specification and directed tests (`eco/`), and its
ECO stage on the routed database reaches a clean route but misses setup by 152.9 ps at SS, so the ECO level
`fru_eco` is not signed off and has no sign-off run. Four mutants of the base RTL survive, within the bars
(93.3% and 90%). Hold at FF is met by 1.5 ps, the thinnest margin of the run.

The design is flat, so there is no second level whose timing would have to be joined across a hierarchy;
sign-off times the whole block in one piece.

## Targets and results

Each figure names the commit and run that gave it. Runs are listed in `runs/runs.csv`, with a record of each
run that decided something (`runs/closure.rst` for this layout). Sign-off figures come from run `signoff-4`
of commit 78c725a (`runs/signoff.csv`); router figures come from the router's own extraction, at SS for
setup and FF for hold.

| Target | Requirement | Result | Commit, run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | sign-off +9.1 ps at SS in `func`; the router's extraction +9.7 ps | 78c725a, `signoff-4`; `a4` |
| Register clock | 1,280 ps | met | 78c725a, `signoff-4` |
| Scan shift | 200 MHz | setup +2.2 ns, hold +11.8 ps at SS, +1.5 ps at FF | 78c725a, `signoff-4` |
| Hold, 8 ps uncertainty | >= 0, also at FF | +11.8 ps at SS, +5.6 ps at TT, +1.5 ps at FF (`func`); router +5.1 ps | 78c725a, `signoff-4`; `a4` |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% | f2557f1 and later, bench `test=workload` in `signoff-4` |
| Latency, live packet | at most 8 cycles | 7 cycles | as above |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run; all 12 runs pass on the RTL and both netlists | 78c725a, `signoff-4` (bench, gatesim) |
| Placed cells | about 85,000 | 75,816 synthesized; 93,171 placed after trees, repair and routing (6,079 hold buffers, 751 spare cells) | 78c725a, `signoff-4` |
| SRAM macros | 40 | 40 | all runs |
| Outline | 4:3, 62% starting utilization, fixed at RTL freeze | 295.920 x 221.940 um (65,676 um2), 61.9%, frozen; goal `die_area_um2` met | 78c725a, `signoff-4` |
| Routing layers | M2 to M7 for signals | M2 to M7, no router violation, no overflow; sign-off routing check passes | 78c725a, `a4`, `signoff-4` |
| SLVT share | at most 35% of cells | `make slvt-share` passes | 78c725a, `signoff-4` (own checks) |
| Static IR drop | at most 2.5% per rail | 1.63% on VDD, 1.69% on VSS at 353 mW (TT, workload) | 78c725a, `signoff-4` |
| Scan | 32 balanced chains | 32 chains of 727 to 728 flops, one lockup latch; shift simulated through every chain (`make scan-shift`) | 78c725a, `signoff-4` (own checks) |
| Equivalence | netlist equal to RTL | final netlist proved against the RTL through the synthesized netlist (`make equiv-route`); sign-off's equiv and rtl pass | 78c725a, `signoff-4` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.7%; mutants 93.3% of all, 90% in control logic | 78c725a, `signoff-4` |
| Electrical | Liberty's and the SDC's limits, port buffers | pass | 78c725a, `signoff-4` |
| LVS, gate-level simulation | every pin on its net; bench on both netlists | pass (metal traced to the cells' pins; the kit has no LVS deck) | 78c725a, `signoff-4` |
| DRC | no class of error beyond a stock block's | pass, 0 markers judged in 138 of 690 windows; `make m4-spacing` finds no M4 end-to-end marker with a shape of the design on the whole die | 78c725a, `signoff-4` |
| Clock skew at port registers | within 5% of the period of the mean | 14.7 ps for `clk` (limit 32 ps), 4.8 ps for `clk_axi` (limit 64 ps) at SS; clock-pin slew 23.9 ps at TT (limit 60) | 78c725a, `signoff-4` |

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs three lanes side by side: the bench with coverage and mutants (`make function`); the flow at full
size through placement, detailed routing, routed repair, GDS and hand-off views (`make place`, `make gds
views`) followed by a gate that fails on routed negative slack or router violations that `signoff/pending`
does not name (`make route-gate`), sign-off's grid and macros checks (`make layout-checks`), the floorplan
and scan check on the placed and on the final layout (`make check-floorplan`, `make check-floorplan-final`),
the proof of the final netlist against the RTL (`make equiv-route`), the scan shift through all 32 chains
(`make scan-shift`), the four-state reset check (`make reset-check`), the SLVT share (`make slvt-share`) and
the M4 end-to-end spacing on the whole die (`make m4-spacing`); and the early sign-off of the saved placement
(`make early-run`). It closes with a line `ci: N passed, N failed`. A clean clone of 78c725a passed all 13
steps in 13 minutes 42 seconds.

`make signoff` rebuilds the layout from the committed files, runs the whole sign-off command with `--record`
and then every own check (`make own-checks`), and fails if any fails. It runs outside CI. On a clean clone of
78c725a it took 79 minutes 36 seconds and gave SIGNOFF PASS with every own check passed (`signoff-4`).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make gds`, `make views`, `make picture`, `make model` (the Murphi models, outside CI), `make eco-src` and
`make eco-synth` (the parity change, `eco/README.rst`), and the bad-input targets of the own checks
(`make equiv-route-bad`, `make scan-shift-bad`, `make slvt-share-bad`, `make reset-check-bad`,
`make check-floorplan-fails`, `make macro-tracks-bad`, `make m4-spacing-bad`).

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
| `checks/` | Floorplan, scan, Vt share and routed gate checks |
| `tests/` | Bad inputs of the own checks |
| `eco/` | The parity change as a patch of `rtl/` and `tb/`, and its make targets |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, model results |
| `runs/` | Run table, sign-off figures and run records |
