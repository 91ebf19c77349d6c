# FRU: engine-failover replay and flow re-homing unit

The FRU sits between a 400 Gb/s port's parser (west) and the inspection-engine fabric (east) of an
inspection-appliance dispatcher. It hashes each packet's 5-tuple to one of 4,096 buckets, sends the packet to
the engine that owns the bucket at one 256-bit beat per cycle, and keeps a copy in a 64 KB retention buffer
until the engine acknowledges it. When an engine misses three heartbeats, its buckets move round-robin to live
engines, its unacknowledged packets are replayed in order to the new owners, and new packets for those buckets
wait in a hold queue until the replay has left. The block is one flat ASAP7 design, `fru`, at 1.5625 GHz
(640 ps), with 40 SRAM macros. The 320-bit chip telemetry bus crosses it south to north in exactly two cycles.

![Placed layout](doc/fru_placed.png)

The picture shows the placed layout of run `place-7`: the retention array of 32 SRAMs in the centre, the
bucket table and page links west, the descriptor and hold-queue SRAMs east, and the telemetry pin rows and
fences along the south and north edges.

## Status

The design is **not signed off**, and the RTL is not frozen. The RTL, the testbench, both protocol models,
the constraints and the flow through detailed routing, GDS and hand-off views are in place at full size
(`ENGINES` = 28, 40 macros). Placed timing is within the trial target, but the first whole sign-off run
found routed setup short by 59.7 ps at the egress FIFO's clock-gate enables, small hold misses at the
retention SRAMs and slew misses at hold buffers. Open items stand in `signoff/pending` and in the
table below.

## Targets and results

Each figure names the commit and run that gave it. Runs are listed in `runs/runs.csv`, with a record of each
run that decided something. Router figures come from the router's own extraction at the slow corner, not
from sign-off.

| Target | Requirement | Result | Commit, run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | placed -8.1 ps (trial target -32 ps); routed, sign-off -59.7 ps (107 endpoints) | 0a0f7fe `place-7`; 042398c `route-4`, `runs/signoff-first.rst` |
| Register clock | 1,280 ps | met after routing | 042398c `route-4`, `runs/signoff-first.rst` |
| Hold, 8 ps uncertainty | >= 0, also at FF | sign-off -0.2 ps at SS, -6.1 ps at FF (retention SRAM data inputs) | 042398c `route-4`, `runs/signoff-first.rst` |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% | f926bdb, CI run of `make function`, bench `test=workload` |
| Latency, live packet | at most 8 cycles | 7 cycles | f926bdb, CI run of `make function`, bench `test=workload` |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run | f926bdb, all 12 runs pass |
| Placed cells | about 85,000 | 83,353 (101,864 after clock trees, hold repair and routing) | `place-7`, `route-4` |
| SRAM macros | 40 | 40 | all runs |
| Outline | 4:3, 62% starting utilization | 295.92 x 221.94 um, 61.9% (not frozen) | `place-7` |
| Routing layers | M2 to M7 for signals | M2 to M7, 0 router violations, no overflow | `route-4` |
| SLVT share | at most 35% of cells | not yet measured | |
| Static IR drop | at most 2.5% per rail | not measured: the first run could not count unconnected spare cells (fixed since) | `runs/signoff-first.rst` |
| Scan | 32 balanced chains | 32 chains stitched in layout; shift not yet simulated | `place-7` |
| Equivalence | netlist equal to RTL | synthesized netlist proved against the RTL (CI); routed netlist equal to the synthesized one (sign-off); the project's routed-against-RTL proof inconclusive | `runs/equivalence.rst`, `runs/signoff-first.rst` |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass; mutants 90% of all, 80% in control logic | coverage: `runs/signoff-first.rst`; mutants: f926bdb, CI run of `make function` |
| LVS | every pin on its net | pass (metal traced to the cells' pins; the kit has no LVS deck) | `runs/signoff-first.rst` |
| Routing, gate-level simulation | clean routing; bench on both netlists | pass | `runs/signoff-first.rst` |
| DRC | no error beyond a stock block's | not yet judged | |

The design is flat, so there is no second level whose timing would have to be joined across a hierarchy.

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs the bench and mutants (`make function`), the flow through detailed routing and GDS
(`make route gds`), a gate that fails on routed negative slack or router violations that `signoff/pending`
does not name (`make route-gate`), the floorplan and scan check (`make check-floorplan`), the early sign-off
of the placed layout (`make early`) and the proof of the synthesized netlist against the RTL (`make equiv`),
and closes with a line `ci: N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds`,
`make views`, `make picture`, `make model` (the Murphi models, outside CI), `make reset-check` (four-state
reset check), `make equiv-route` (proof of the routed netlist, inconclusive so far).

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator. `tools/` holds everything that
names these tools.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | Self-checking testbench and reference model |
| `model/` | Murphi models of the failover protocol and of the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl layout flow: setup, floorplan, pins, power grid, placement, clock, routing |
| `tools/` | Tool commands, synthesis script, equivalence and reset checks |
| `checks/` | Floorplan and scan target check |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, model results |
| `runs/` | Run table and run records |
