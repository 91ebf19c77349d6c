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
and north edges. The parity and prefetch ECOs keep this floorplan; the prefetch ECO keeps every cell.

![Prefetch ECO](doc/fru_eco2_change.png)

The second picture, drawn by `make eco2-picture` from the prefetch database's DEF (1cf8e6f40a74), shows the
window of the prefetch ECO: the 14 spare cells that it used (red, with a ring so that they show) in the
register island on the right, and the 27 nets that it routed again, by layer and drawn wider than they are,
from the page and ingress registers about 100 um to the west. Cell outlines are grey and SRAMs orange.

## Status

This is release **1.1**: the commit on `main` that carries this README. Releases are named by commit; a
clean clone shows no tag, and none is claimed. Release 1.0 is commit 88cdf6a. The repository holds three
levels of one block, each with its own sign-off configuration, and all three are signed off:

| Level | Configuration | Database | Release run | Verdict |
|---|---|---|---|---|
| `fru` | `signoff/fru.toml` | base layout, RTL frozen at f2557f1, DEF 185778315b77 | `signoff-6`, commit 9bccf47 (release 1.0) | **SIGNOFF PASS**, 28 passed, 6 not applicable; every own check passed |
| `fru_eco` | `signoff/fru_eco.toml` | the base's routed database after the parity ECO (`eco/parity.patch`), DEF 3417366cd8c5 | `signoff-eco6`, commit 4d81957 (release 1.0) | **SIGNOFF PASS**, 29 passed, 5 not applicable; every figure as in `signoff-eco5` of 9bccf47 but the bench's longest run; own checks passed |
| `fru_eco2` | `signoff/fru_eco2.toml` | the parity database after the prefetch ECO (`eco/prefetch.patch`, metal-only), DEF 1cf8e6f40a74 | `signoff-eco2-1`, commit 8c99ac0 | **SIGNOFF PASS**, 29 passed, 5 not applicable; every own check passed |

Run `signoff-eco2-1` is `make -j2 signoff-eco2` on a clean clone of 8c99ac0 with an empty build folder
and an empty `HOME`. It rebuilt the base, the parity ECO and the prefetch ECO from the committed files, the
base and parity DEFs with their 1.0 digests, then ran the sign-off command with `--record` and every own
check (4,778 s in all). The `fru` and `fru_eco` levels are cited from their 1.0 runs, because their DEFs,
netlists, benches and configurations are byte for byte those of the runs (digests in `runs/eco2.rst`,
section 6). The commits after 8c99ac0 change the watch files of the patched bench, which sign-off does not
read, make targets, CI, own checks, the pending list's own row and documents; the prefetch DEF, netlist and
views rebuilt from the files of 4b7fc5b have the digests of the release run's. A whole `make -j3 signoff`
of the three levels at 4201e5a was stopped before it ended, to free the machine for the CI trial, and is
not used. The outline is 295.920 x 221.940 um (65,676 um2, 61.9% starting utilization), as the
specification's section 12 gives.

For tape-out, use `fru_eco2`. The base and parity databases are kept buildable byte for byte (the DEF
digests of release 1.0), and both carry the erratum below.

### Errata of release 1.0

- **Page prefetch fault, both 1.0 databases (`fru` and `fru_eco`).** Once every free page of one parity is
  in use, each page search returns one page and the prefetch gains one page every other cycle, while
  back-to-back 1-beat packets, which the interface accepts, take one page a cycle, and `in_ready` did not
  look at the prefetch. The prefetch count wraps, a page in use is handed out again, and wrong packets are
  replayed. The failing runs on the 1.0 RTL of both levels (bursts of 11 packets and more) are in
  `runs/eco2.rst`, section 1, and `make eco2-watch-fault` repeats them for the parity level: `shortage`
  fails at cycle 26753 (page 227 handed out with no page prefetched, then the ingress assertion at
  `rtl/fru_ingress.v:191`), `prefetch` at cycle 12556 (burst of 11), `prefetch_rate` at cycle 9426 and
  `prefetch_random` at cycle 2273. Fixed in `fru_eco2` by a page check in the ingress stage (specification
  sections 4.1 and 13, interface sections 3.1 and 13): a packet starts only while the pages that the prefetch can hand out
  outnumber those taken before it. At a shortage of one parity, back-to-back 1-beat packets then get one
  beat every second cycle (50%), mixed 1- and 2-beat packets 76 to 77%, and packets of 2 beats and more
  keep 100%; latency stays 7 cycles.

### Closed in 1.1

- The prefetch fix: written into the specification (the page search of section 4.1 and the change in
  section 13) and the interface specification (section 3.1, every reason for which `in_ready` falls, and
  section 13, what a source sees at a page shortage of one parity), reviewed before the patch (DR-27 to DR-29 in `doc/design_review.rst`), kept as
  `eco/prefetch.patch` after the parity patch, with the frozen `rtl/`, `tb/`, flow scripts and
  `eco/parity.patch` unchanged.
- The bench runs the shortage test at and beyond the fault point for each parity, and has three new tests
  (`prefetch`, `prefetch_rate`, `prefetch_random`), chained onto existing runs to stay within sign-off's
  twelve. A page watch (`tb/fru_page_watch.sv`) and a page check watch (`tb/fru_room_watch.sv`) run in the
  project's watch runs (`make eco2-watch`, in CI), since sign-off's bench may not reach inside the design.
- The metal-only ECO (`make eco-prefetch`, `runs/eco2.rst`): 14 gates of the check on 14 of the 69 free
  spare cells of the register island, 0 cells added, removed, moved or resized, 27 nets routed again on M2
  to M7, with M1 for pin access (`make eco2-changes` reads the same from the two DEFs). Three earlier layout runs missed setup by
  802.4, 623.7 and 26.4 ps, for causes given in the record.
- Sign-off of `fru_eco2` with a `[frozen]` table against the parity DEF (no exception) and goals of 0 cells
  and 0 registers added; the ECO netlist proved equal to the RTL with both patches by sign-off and by
  `make equiv-route`; views, hand-off excerpts (`doc/handoff/fru_eco2/`) and integration notes (section
  10 of `doc/integration.rst`).
- Findings of the 1.0 review: releases named by commit (this section); the Liberty views of all three
  databases carry the derates on clock-to-output and clock-tree arcs too, and views of mode `shift` are
  built (`doc/integration.rst`, section 8); the drop share is stated once, as two thirds of 2.5% of the
  0.70 V supply (11.67 mV per rail), with the macros' 306 mW explained (132 mW from the limits' figure per
  macro and 174 mW from their Liberty), in the specification (section 10), the integration notes and the
  IR excerpts; the read latency after reset is stated in the interface specification (section 8.4); and
  the parity ECO's moved cells are broken down by cause (`runs/eco.rst`, `make eco-changes`).

### Open items and weaknesses

`signoff/pending` holds one row, `routed_slack`, an own row that the route gate reads and sign-off does not
judge. None of the items below fails a sign-off check.

- **Routed slack at the router's extraction (`routed_slack`).** Read back with coupling, the router's own
  extraction gives setup at SS -5.4 ps (34.2 ps in all) on the prefetch database: -5.4 ps on the egress
  path `eg_ready` to `u_egress.out_read[4]`, which the ECO does not touch and which reads the same on the
  parity database (`make eco2-start-timing`, 31.9 ps in all), and -2.1 ps at `u_pages.free_count[9]`.
  Sign-off reads +1.0 ps worst. The base and parity stages write their summaries without reading their
  last extraction back, so their route gates judge the routed repair's timing, whose extractions have no
  coupling; the parity ECO's router figure of +4.8 ps (`e7`) is of that kind. Those flow scripts are part
  of the byte-for-byte 1.0 levels and were not changed.
- **Setup margin of the prefetch database: +1.0 ps at SS**, on `u_ingress.s1_valid` to
  `u_pages.free_count[9]`, which the check loads 50 um away (+25.0 ps there before). A metal-only ECO may
  not resize or move a cell to recover it.
- **VSS drop outside the block's share** on all three databases: 11.83 mV (`fru`) and 11.85 mV (`fru_eco`,
  `fru_eco2`) against 11.67 mV, by 0.16 and 0.18 mV, worst over the retention array at bank 5; VDD is
  inside (11.41 mV). The drop is 1.69% of the 2.5% limit, which sign-off passes; the share is the
  specification's plan for the chip's budget, and the grid was not changed in this release.
- **Mutants that only the watch runs catch.** Sign-off's draw on `fru_eco2` left five survivors (bars met:
  93.3% and 85%). Four (two search nodes, `odd_found` in `high_found`, bitmap bit 254) fail the watch runs
  but not the bench at the ports, since with the prefetch kept from running dry they only change which free
  page is taken. The fifth, `prefetch_low` stuck at 1 in the page check's supply sum, passes every run,
  the page check watch included; a proof of it against the fixed RTL ended undecided (`runs/eco2.rst`,
  section 5).
- A packet whose lookup mismatched before a failure was marked can leave ahead of its bucket's replay if
  the failing engine was its real owner (specification section 11.3); carrying the mismatch to the FIFO
  head would cost 17 flops and is not done.
- A flow at line rate to a draining bucket keeps its drain, and a pending restore, active as long as it
  lasts (specification, failover section).
- Coverage: the walk's and release's decide state has one branch that no run reaches in any level (an
  entry with good parity that names a failed engine while another engine is live, which can only occur in
  the cycle that marks the engine). A lookup or a walk that mismatches with no engine live has no test.
- The parity ECO's routed repair read one port path 8 ps better than sign-off did (`runs/eco.rst`).
- The new tests ran at `ENGINES` = 28 only (on the RTL, and on both netlists in sign-off's gate-level
  runs); `prefetch_random` needs 12 engines or more.

## Targets and results

Each figure names its run. Sign-off figures come from `runs/signoff.csv`: `fru` from `signoff-6`, `fru_eco` from `signoff-eco5` (the same in `signoff-eco6`) and `fru_eco2` from `signoff-eco2-1`. Router figures come
from the router's own extraction at SS (runs `a4`, `e7` and `p4`, `runs/runs.csv`).

| Target | Requirement | `fru` | `fru_eco` | `fru_eco2` |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | +9.1 ps at SS (TT +76.2, FF +111.5); router +9.7 ps (`a4`) | +7.4 ps at SS (TT +76.4, FF +111.3); router +4.8 ps without coupling (`e7`), -5.4 ps with it (`make eco2-start-timing`) | +1.0 ps at SS (TT +75.4, FF +111.3); router -5.4 ps (`p4`, open item) |
| Register clock | 1,280 ps | met | met | met |
| Scan shift | 200 MHz | setup +2,203.6 ps at SS, hold +1.5 ps at FF | setup +2,205.6 ps at SS, hold +1.8 ps at FF | setup +2,205.6 ps at SS, hold +1.8 ps at FF |
| Hold, 8 ps uncertainty | >= 0, also at FF | SS +11.8, TT +5.6, FF +1.5 ps (`func`) | SS +11.5, TT +6.2, FF +1.8 ps (`func`) | SS +11.3, TT +6.1, FF +1.8 ps (`func`) |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% (bench `test=workload`) | 100.00% (`test=workload`, patched RTL) | 100.00% (`test=workload`); 100.0% at a one-parity shortage for 64 to 2,048 bytes (`prefetch_rate`, `make eco2-watch`) |
| Latency, live packet | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run; 12 runs pass on the RTL and both netlists (gatesim 24 of 24) | the same on the patched RTL and both ECO netlists (gatesim 24 of 24) | the same with both patches (gatesim 24 of 24); page watch runs 12 of 12 |
| Page prefetch (erratum) | no page in use handed out, under legal traffic | fails (`runs/eco2.rst`, section 1) | fails (`make eco2-watch-fault`) | directed and random runs pass at and beyond the fault point |
| Parity change | specification section 11, DR-22 to DR-26 | not in the base | directed tests `parity_*` pass | the same |
| Placed cells | about 85,000 | 93,171 (75,816 synthesized, 6,079 hold buffers, 751 spare cells) | 95,552; the ECO added 3,336, removed 955, resized 790 and moved 1,005 cells and used 79 spare cells (`e7`) | 95,552; the ECO used 14 spare cells and added, removed, moved and resized none |
| Registers | | 23,292 | 23,356 (64 new) | 23,356 (none new) |
| SRAM macros | 40 | 40 | 40, unmoved (frozen placement check) | 40, unmoved |
| Outline, pins | 4:3, fixed at RTL freeze | 295.920 x 221.940 um, 61.9% starting utilization | same; frozen ports, pins, pin order, outline and placement pass against the base DEF | same; frozen ports, pins, pin order, outline, placement and base layers pass against the parity DEF |
| Routing layers | M2 to M7 for signals | M2 to M7, no router violation, sign-off routing check passes | the same | the same; 27 nets routed again |
| Static IR drop | at most 2.5% per rail | 1.63% on VDD (11.41 mV), 1.69% on VSS (11.83 mV) | 1.63% (11.41 mV), 1.69% (11.85 mV) | 1.63% (11.41 mV), 1.69% (11.85 mV) |
| Power | | 352.5 mW (workload, TT) | 353.6 mW (workload, TT) | 353.6 mW (workload, TT; 306.1 mW in the macros) |
| Clock skew at port registers | within 5% of the period | 14.7 ps for `clk` (limit 32), 4.8 ps for `clk_axi` (limit 64); clock slew 23.9 ps | 19.0 ps for `clk`, 9.8 ps for `clk_axi`; clock slew 30.9 ps | 18.9 ps for `clk`, 9.8 ps for `clk_axi`; clock slew 30.9 ps |
| Equivalence | netlist equal to RTL | `make equiv-route` and sign-off's equiv and rtl pass | the same, against the patched RTL | the same, against the RTL with both patches |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.7%; mutants 100% and 100% | lines 99.6%, branches 98.7%; mutants 100% and 100% | lines 99.6%, branches 98.9%; mutants 93.3% and 85% (open item) |
| LVS, electrical, parasitics | | pass | pass | pass |
| DRC | no class of error beyond a stock block's | pass, 0 judged markers | pass, 0 judged markers | pass, 0 judged markers |
| SLVT share, scan | at most 35%; 32 chains | own checks pass: 32 chains of 727 to 728 flops, SLVT 8.8% | own checks pass: 32 chains of 727 to 750 flops, SLVT 11.1% | own checks pass: 32 chains of 727 to 750 flops, SLVT 11.1% |

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs four lanes side by side. The first makes the patched sources of both changes (`make eco-src
eco2-src`) and runs the bench with coverage and mutants on the RTL (`make function`). The second runs the
flow at full size through placement, detailed routing, routed repair, GDS and hand-off views (`make place`,
`make gds views`), a gate that fails on routed negative slack or router violations that `signoff/pending`
does not name (`make route-gate`), the read-back of the views (`make views-check`), sign-off's grid and
macros checks (`make layout-checks`), the floorplan and scan check on the placed and on the final layout
(`make check-floorplan`, `make check-floorplan-final`), the proof of the final netlist against the RTL
(`make equiv-route`), the scan shift through all 32 chains (`make scan-shift`), the four-state reset check
(`make reset-check`), the SLVT share (`make slvt-share`), the M4 end-to-end spacing on the whole die (`make
m4-spacing`) and the escaped names of the layout (`make def-names`); then the parity ECO on the routed
database (`make eco-parity`), its route gate, the read-back of its views and every own check on it (`make
eco-route-gate`, `make eco-views-check`, `make eco-own-checks`); then the prefetch ECO on the parity
database (`make eco-prefetch`), its route gate, the change read from the two DEFs and its bad input (`make
eco2-route-gate`, `make eco2-changes`, `make eco2-changes-bad`), the read-back of its views and every own
check on it (`make eco2-views-check`, `make eco2-own-checks`). The third runs the early sign-off of the
saved placement (`make early-run`) and then the bench, coverage and mutants of the parity change (`make
eco-function`). The fourth runs the bench, coverage and mutants of the prefetch change (`make
eco2-function`) and the page watch runs (`make eco2-watch`, `make eco2-watch-fault`, `make
eco2-watch-bad`). It closes with a line `ci: N passed, N failed` over 31 steps. A trial of `.ci/run` on a clean clone of 5b3c077 with an empty
build folder and an empty `HOME`, alone on a 15-core machine, passed all 31 steps in 3,034 s (50.6
minutes); the longest lane was the prefetch level's bench and mutants (2,978 s). The commits after it
change documents only. An earlier trial of 905d8cb, with that lane at four jobs and beside a three-level
sign-off run, passed all 31 in 4,621 s, and one of bf5ba42 failed the prefetch level's route gate, which
the own pending row and the start figure of 4b7fc5b answer.

`make signoff` rebuilds the three levels from the committed files: the base, the parity ECO on the base's
routed database and the prefetch ECO on the parity database. It runs the whole sign-off command with
`--record` and every own check on each (`make signoff-fru`, `make signoff-eco`, `make signoff-eco2`, `make
own-checks`), and fails if any level fails. With `make -j3 signoff` the ECOs are built while the base's
sign-off runs, and the three sign-off runs overlap. It runs outside CI. Output, wall time and status of
each level are kept in `build/signoff/`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make gds`, `make views`, `make picture`, `make model` (the Murphi models, outside CI); `make eco-src`,
`make eco-synth`, `make eco-parity`, `make eco-views`, `make eco-patch` and `make eco-changes` (the parity
change); `make eco2-src`, `make eco2-synth`, `make eco-prefetch`, `make eco2-views`, `make eco2-patch`,
`make eco2-start-timing` and `make eco2-picture` (the prefetch change, `eco/README.rst`); `make
handoff-reports`, `make handoff-eco-reports` and `make handoff-eco2-reports` (the excerpts in
`doc/handoff/`); and the bad-input targets of the own checks (`make equiv-route-bad`, `make
scan-shift-bad`, `make slvt-share-bad`, `make reset-check-bad`, `make check-floorplan-fails`, `make
macro-tracks-bad`, `make m4-spacing-bad`, `make views-check-fails`, `make def-names-bad`, `make
eco2-changes-bad`, `make eco2-watch-bad`).

Required tools: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout and Verilator. `tools/` holds everything that
names these tools, and `tools/README.rst` says which tool runs each step.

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
| `eco/` | The parity and prefetch changes as patches of `rtl/` and `tb/`, their design files, the parity ECO's frozen-placement exceptions, the prefetch check's synthesis wrapper and budget, and make targets |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, hand-off excerpts of the three databases, model results, layout pictures |
| `runs/` | Run table, sign-off figures and run records (`closure.rst` for the base, `eco.rst` for the parity ECO, `eco2.rst` for the prefetch ECO) |
