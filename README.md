# FRU: engine-failover replay and flow re-homing unit

The FRU sits between a 400 Gb/s port's parser (west) and the inspection-engine fabric (east) of an
inspection-appliance dispatcher. It hashes each packet's 5-tuple to one of 4,096 buckets, sends the packet to
the engine that owns the bucket at one 256-bit beat per cycle, and keeps a copy in a 64 KB retention buffer
until the engine acknowledges it. When an engine misses three heartbeats, its buckets move round-robin to live
engines, its unacknowledged packets are replayed in order to the new owners, and new packets for those buckets
wait in a hold queue until the replay has left. The block is one flat ASAP7 design, `fru`, at 1.5625 GHz
(640 ps), with 40 SRAM macros. The 320-bit chip telemetry bus crosses it south to north in exactly two cycles.

![Routed layout](doc/fru_layout.png)

The picture shows the placed layout of run `s2r` (commit 7472b55): the retention array of 32 SRAMs in the
centre, the bucket table and page links west, the descriptor and hold-queue SRAMs east, and the telemetry pin
rows and fences along the south and north edges.

## Status

The design is **not signed off**. The RTL is frozen at commit f2557f1, with the outline frozen at
295.920 x 221.940 um (65,676 um2, 61.9% starting utilization), as the specification's section 12 gives.
The layout of commit ebf9cba (flow and RTL as frozen) was judged by one whole sign-off run (`signoff-3`).
It meets setup and hold in both modes at every corner, the static IR-drop limit, the electrical limits,
coverage, mutants and every logic check. It misses the kit's DRC deck on one rule that stock blocks do not
break (M4 shapes 24 nm apart, 568 markers in the 138 windows the deck ran), which stands in
`signoff/pending`, so it is not signed off. The run's verdict was SIGNOFF FAIL: besides the DRC rule, two
rows of its pending list (setup and clocks) had nothing failing under them and were removed afterwards. The project's own checks (scan shift, four-state reset, SLVT
share, floorplan and chains, the routed-netlist proof) pass on this layout.

The design is flat, so there is no second level whose timing would have to be joined across a hierarchy;
sign-off times the whole block in one piece.

## Targets and results

Each figure names the commit and run that gave it. Runs are listed in `runs/runs.csv`, with a record of each
run that decided something (`runs/routed-closure.rst` for this layout). Sign-off figures come from the whole
sign-off run `signoff-3` of the layout of commit ebf9cba (`runs/signoff.csv`); router figures come from the
router's own extraction at the slow corner.

| Target | Requirement | Result | Commit, run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | sign-off +3.9 ps at SS in `func`; the router's extraction -2.3 ps | ebf9cba, `signoff-3`; `s2q` |
| Register clock | 1,280 ps | met | ebf9cba, `signoff-3` |
| Scan shift | 200 MHz | setup +2.1 ns, hold +21 ps at SS, +8 ps at FF | ebf9cba, `signoff-3` |
| Hold, 8 ps uncertainty | >= 0, also at FF | +21 ps at SS, +8.0 ps at FF (`func`) | ebf9cba, `signoff-3` |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% | f2557f1 and later, bench `test=workload` in `signoff-3` |
| Latency, live packet | at most 8 cycles | 7 cycles | as above |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run; all 12 runs pass on the RTL and both netlists | ebf9cba, `signoff-3` (bench, gatesim) |
| Placed cells | about 85,000 | 75,856 synthesized; 96,489 standard cells after trees, repair and routing (10,443 hold buffers), 9,914 taps | ebf9cba, `s2q` |
| SRAM macros | 40 | 40 | all runs |
| Outline | 4:3, 62% starting utilization, fixed at RTL freeze | 295.920 x 221.940 um (65,676 um2), 61.9%, frozen | 7472b55, `s2r` |
| Routing layers | M2 to M7 for signals | M2 to M7, no router violation, no overflow; sign-off routing check passes | ebf9cba, `s2q`, `signoff-3` |
| SLVT share | at most 35% of cells | 8.38% of 96,489 cells (`make slvt-share`) | ebf9cba, `s2q` |
| Static IR drop | at most 2.5% per rail | 1.63% on VDD, 1.69% on VSS at 354 mW (TT, workload) | ebf9cba, `signoff-3` |
| Scan | 32 balanced chains | 32 chains of 727 to 728 flops, one lockup latch; shift simulated through every chain (`make scan-shift`) | ebf9cba, `s2q` |
| Equivalence | netlist equal to RTL | final netlist proved against the RTL through the synthesized netlist (`make equiv-route`, 39 s); sign-off's equiv and rtl pass | ebf9cba, `s2q`, `signoff-3` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.7%; mutants 93.3% of all, 90% in control logic | ebf9cba, `signoff-3` |
| Electrical | Liberty's and the SDC's limits, port buffers | pass | ebf9cba, `signoff-3` |
| LVS, gate-level simulation | every pin on its net; bench on both netlists | pass (metal traced to the cells' pins; the kit has no LVS deck) | ebf9cba, `signoff-3` |
| DRC | no class of error beyond a stock block's | fail: M4.S.2, 568 markers in 138 of 690 windows | ebf9cba, `signoff-3` |
| Clock skew at port registers | within 5% of the period of the mean | 26.9 ps for `clk` (limit 32 ps), 2.8 ps for `clk_axi` (limit 64 ps) at SS; clock-pin slew 23.1 ps at TT (limit 60) | ebf9cba, `signoff-3` |

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the bench with coverage and mutants (`make function`), the flow at full size through detailed
routing, routed repair, GDS and hand-off views (`make gds views`), a gate that fails on routed negative slack
or router violations that `signoff/pending` does not name (`make route-gate`), sign-off's grid and macros
checks on the routed layout (`make layout-checks`), the floorplan and scan check on the placed and on the
final layout (`make check-floorplan`, `make check-floorplan-final`), the early sign-off of the placed layout
(`make early`), the proof of the final netlist against the RTL (`make equiv-route`), the scan shift through
all 32 chains (`make scan-shift`), the four-state reset check (`make reset-check`) and the SLVT share
(`make slvt-share`), and closes with a line `ci: N passed, N failed`.

`make signoff` rebuilds the layout from the committed files, runs the sign-off command and then every own
check (`make own-checks`), and fails if any fails. It runs outside CI. The target has not yet been run as
one: its parts were, the flow from a clean checkout in CI (36 minutes in all), the whole sign-off run
`signoff-3` (99 minutes) and `make own-checks` on the same layout (2 minutes).

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make gds`, `make views`, `make picture`, `make model` (the Murphi models, outside CI), and the bad-input
targets of the own checks (`make equiv-route-bad`, `make scan-shift-bad`, `make slvt-share-bad`,
`make reset-check-bad`, `make check-floorplan-fails`).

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
| `tests/cases/` | Bad inputs of the own checks |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, model results |
| `runs/` | Run table, sign-off figures and run records |
