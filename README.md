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
and north edges. The parity and prefetch ECOs keep this floorplan; the prefetch ECO keeps every cell. The
gated-clock derivative `fru_lp`, the tape-out database, keeps the floorplan, macro placement, grid and pins,
and is placed and routed anew. Its picture of release 1.3 (`doc/fru_lp_layout.png`, drawn by `make
lp-picture` from DEF 73eae0ea7cb4) shows one more fence, the egress output buffer's strip in front of the
`eg_*` pins on the east edge.

![Prefetch ECO](doc/fru_eco2_change.png)

The second picture, drawn by `make eco2-picture` from the prefetch database's DEF (1cf8e6f40a74), shows the
window of the prefetch ECO: the 14 spare cells that it used (red, with a ring so that they show) in the
register island on the right, and the 27 nets that it routed again, by layer and drawn wider than they are,
from the page and ingress registers about 100 um to the west. Cell outlines are grey and SRAMs orange.

## Status

This is release **1.3**: the commit on `main` that carries this README holds the RTL, bench, constraints
and layout settings of release 1.3, and `fru_lp` of release 1.3 is **signed off** by a whole release run of
commit c19b868 (below); the commits after it change documents, records and one comment of the layout
settings (`flow/fru/level_lp.tcl`), with which the layout, rebuilt at 8 threads, gives the same DEF
(73eae0ea7cb4). Releases are named by
commit; a clean clone shows no tag, and none is claimed. Release 1.0 is commit 88cdf6a, release 1.1 is
commit ad662b0 and release 1.2 is commit 0e53c0e. The repository holds four levels of one block, each with
its own sign-off configuration. Release 1.3 changes `fru_lp` alone (`runs/lp.rst`, section 5):

| Level | Configuration | Database | Release run | Verdict |
|---|---|---|---|---|
| `fru` | `signoff/fru.toml` | base layout, RTL frozen at f2557f1, DEF 185778315b77 | `signoff-6`, commit 9bccf47 (release 1.0) | **SIGNOFF PASS**, 28 passed, 6 not applicable; every own check passed |
| `fru_eco` | `signoff/fru_eco.toml` | the base's routed database after the parity ECO (`eco/parity.patch`), DEF 3417366cd8c5 | `signoff-eco6`, commit 4d81957 (release 1.0) | **SIGNOFF PASS**, 29 passed, 5 not applicable; every figure as in `signoff-eco5` of 9bccf47 but the bench's longest run; own checks passed |
| `fru_eco2` | `signoff/fru_eco2.toml` | the parity database after the prefetch ECO (`eco/prefetch.patch`, metal-only), DEF 1cf8e6f40a74 | `signoff-eco2-1`, commit 8c99ac0 (release 1.1) | **SIGNOFF PASS**, 29 passed, 5 not applicable; every own check passed |
| `fru_lp` | `signoff/fru_lp.toml` | the derivative with gated SRAM clocks and the release 1.3 changes: the RTL of both patches, `lp/macro_clocks.patch`, `lp/throughput.patch` and `lp/engines.patch` (`ENGINES` = 32), implemented again from synthesis at the frozen floorplan, DEF 73eae0ea7cb4 | `signoff-lp-6`, commit c19b868 | **SIGNOFF PASS**, 29 passed, 5 not applicable; every own check passed. The run before it, `signoff-lp-5` (a795863), failed coverage and the port skew of `clk`. Release 1.2's `fru_lp` (DEF d01984010e30) was signed off in `signoff-lp-3`, commit 6ce6eec |

Run `signoff-lp-6` is `make -j2 signoff SIGNOFF_LEVELS=fru_lp THREADS=8` on a clean clone of c19b868 with
an empty build folder and an empty `HOME`. It rebuilt the base, parity and prefetch databases from the
committed files, with the DEF digests of their release runs (185778315b77, 3417366cd8c5, 1cf8e6f40a74),
and the derivative with DEF 73eae0ea7cb4, and ran the sign-off command with `--record` and every own check
on `fru_lp`: 8,336 s of sign-off with a peak of 22.3 GB (beside the CI trial below for its first 90
minutes), then 179 s and 1.1 GB for the own checks; 9,564 s in all. The verdict is `SIGNOFF PASS fru_lp:
29 passed; not applicable: antenna, rebuilt, levels, faults, record`, and every own check passed. The
run before it, `signoff-lp-5` of a795863, failed two checks: coverage, on one bench run chained after
three others that picked a bucket of the engine whose window the test keeps full (mended in 87a92d8), and
the port skew of `clk`, 42.8 ps at SS against 32 ps, where seven SRAM clock gates hung on one BUFx6f of
the register tree had made its registers late. Commit c19b868 lets a feeding net take two SRAM gates at
most and sizes its buffer up to 50 ps of slew at SS; the port skew is now 24.5 ps (`runs/lp.rst`, sections
5.5 to 5.7). The earlier attempt `signoff-lp-4` (30c3e91) failed the design and coverage checks (14 bench
runs where sign-off allows 12, and a coverage build that did not compile), and three more release builds
were stopped during their layouts for faults found meanwhile (`runs/lp.rst`, section 5.4). The outline is
295.920 x 221.940 um (65,676 um2, 61.9% starting utilization), as the specification's section 12 gives.

### Which database to use

- **Tape-out: `fru_lp` of release 1.3** (DEF 73eae0ea7cb4, `signoff-lp-6`). The same ports, pin shapes,
  pin order, outline and port budgets as `fru_eco2` (sign-off's frozen check holds it to the prefetch DEF),
  the prefetch level's function with the release 1.3 changes (32 engines, the hold rule that ends, page
  freeing at one a cycle, `scan_en` timed). Release 1.2's `fru_lp` (commit 0e53c0e) carries the two
  faults that release 1.3 mends and tracks 28 engines; its views must not be mixed with these (the
  clock-to-output figures moved, `doc/integration.rst`, section 11.3).
- **Reference and fallback: `fru_eco2`.** Signed off and carrying no erratum, but with its VSS drop 0.18 mV
  outside the block's share and +1.0 ps of setup at SS (open items below).
- **Reference only: `fru` and `fru_eco`.** Kept buildable byte for byte with their 1.0 digests; both carry
  the page prefetch erratum below, and `fru` also lacks the parity change.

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
  beat every second cycle (50%), 1- and 2-beat packets in turn 75%, and packets of 2 beats and more keep
  100%. Latency stays 7 cycles.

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

### Closed in 1.2

- The gated-clock derivative `fru_lp` (specification section 14, `runs/lp.rst`): a clock gate with
  `scan_en` as test enable in front of each of 39 SRAMs, its enable the access enable that drives the
  macro's `ce_in`, the bucket table left free; planned and estimated before the RTL (206.2 mW and 6.91 mV
  by `make lp-estimate`), reviewed before the patch (DR-30 to DR-41 in `doc/design_review.rst`), kept as
  `lp/macro_clocks.patch` after both patches, with `rtl/`, `tb/` and both patches unchanged; its design file
  names the prefetch level's bench files. Implemented again from synthesis at the frozen floorplan, with the
  base's macro placement, grid, spare islands and pin shapes, 32 chains, and the gates hung on the register
  leaves beside their SRAMs' clock pins (`make lp-layout`). Goals set from the plan before the first sign-off
  run: at most 227 mW and 11.67 mV. Sign-off run `signoff-lp-3`: SIGNOFF PASS with 206.0 mW and 8.23 mV
  (VDD) and 8.21 mV (VSS), against goals of 227 mW and 11.67 mV; setup +19.5 ps at SS and hold +3.7 ps at
  FF; every own check passed.
  Hand-off views by `make lp-views`, excerpts in `doc/handoff/fru_lp/`, integration notes in section 11 of
  `doc/integration.rst`.
- Margin against the extraction gap: on the parity database's egress path, most of the 12 ps between the
  router's read-back and sign-off came from the register that the port budgets count from, which the
  constraints pick when they are read: read on stale parasitics or with two corners loaded, they count from
  another register. The remaining 3.1 ps there, and 9.7 ps on the derivative's worst output path, come from
  the router's 8 to 8.5% greater net capacitance (`make extraction-gap`, `runs/lp.rst`, section 3). The
  derivative's route gate reads its last extraction back with coupling, one corner a session, with the
  constraints read again, and passes with no own pending row (setup +17.6 ps at SS, `make lp-route-gate`).
- `make signoff` fits the machine: sign-off runs that go side by side each take a slot of
  `SIGNOFF_PEAK_GB` (30 GB, from the peak measured below), as many as fit in 90% of the memory, so a
  machine of 47 GB runs one at a time with no flag, while layouts still build side by side. Peak memory and
  wall time are measured for each level that `make signoff` runs and written to `build/signoff/` (table under "Using the
  repository").
- The README's requirement column: routing gives the requirements' M1 to M7 (M2 to M7 is the plan's
  choice, in the result columns), and the power row the block's drop share and the derivative's power goal.

### Closed in 1.3

- **A flow to a re-homed bucket no longer throttles the port.** Once every replay has left, a packet for a
  draining bucket waits at the head of the egress FIFO until the hold queue is empty and then leaves live,
  so the release and the drain end in a bounded time and a pending restore completes. The FIFO head and
  the retained packets have a state machine each, so held beats no longer take output cycles, and the
  walk and the release read the next packet while the one before is sent (specification section 5,
  rules 6 and 7; interface section 6.2). `rehome_rate` (70% of the traffic to the re-homed bucket) took
  0.483 of a beat a cycle on the 1.2 RTL and takes 1.000 now, with the drain ended and the restore
  complete. A mark for holding lapses when its drain ends, for the ordering fault that the models of the
  new rules found (DR-42, `mark_lapse`).
- **One engine's slots are freed at one a cycle.** `free_pace` frees 31 acknowledged one-page packets of
  one engine in 50 cycles (86 on the 1.2 RTL). The condition for full throughput with all traffic to one
  engine in 64-byte packets is stated from an edge the engine sees: every acknowledgment within 56 cycles
  of the packet's last beat on `eg_*` (interface section 4.3, specification section 6.2), and
  `one_engine_acks` keeps 100% at 42 to 56 cycles with heartbeat bursts.
- **32 engines**, the planned count (`lp/engines.patch`): 4 descriptor SRAMs as at 28, 84,906
  synthesized cells.
- **`scan_en` is timed** in `fru_lp`'s functional mode against its 64 ps budget
  (`constraints/fru_lp_func.sdc`): +67.6 ps of setup at SS and +32.1 ps of hold at FF, the worst of
  sign-off's timing in `signoff-lp-6` over the paths from `scan_en` to its 25,354 scan enable pins.
- **The route gate of `fru_eco2`** excuses only the setup figure of its own row and no hold miss; `make
  route-gate-bad` shows it failing beyond the row (in CI).
- **The four-state reset check** elaborates `fru` at the RTL's default, 28 in the released levels and 32 in
  `fru_lp`.
- **Port skew of `clk` in `fru_lp`: 24.5 ps at SS** (25.4 at TT, 25.9 at FF; limit 32). A feeding net of
  the register tree takes two SRAM clock gates at most, and each buffer that drives one is sized up to
  50 ps of slew at SS (`flow/fru/level_lp.tcl`; specification section 14.8). Release 1.2's layout had
  31.7 ps, and the first release run of 1.3 42.8 ps.
- **`fru_lp` of release 1.3 is signed off**: `signoff-lp-6`, SIGNOFF PASS, 29 passed, every own check
  passed, the goals met (205.2 mW against at most 227 mW, 8.39 mV against 11.67 mV).
- Documents: the nine places of the interface specification, the specification and this README that said
  something false or left a reader guessing (second register access, page start rule, live set of a
  queued scan, restore of a live engine, idle cycles inside a packet, leaving `rst_n`, write strobes,
  FAILOVER between scans, the one-parity share of 1- and 2-beat packets).

### Open items and weaknesses

`signoff/pending` holds one row, `routed_slack`, an own row of `fru_eco2` that its route gate reads and
sign-off does not judge (now for its setup figure alone); `fru_lp` has no pending row. None of the items
below fails a sign-off check of the levels that are signed off.

- **One engine at 46 to 60 cycles.** With all traffic to one engine in 64-byte packets and
  acknowledgments 46 to 60 cycles after the last beat (heartbeat bursts of 14 cycles in 64), the share is
  96.88% before and after the change: the window then holds 32 unacknowledged packets at the grant,
  counting acknowledgments still in the block's message and bitmap registers. The block meets 56 cycles,
  not the 64 that release 1.2's specification gave; the faster freeing shows in `free_pace` and in the
  gap between head and free pointer, not in this share (`runs/lp.rst`, section 5.2).
- **The release holds back the port while it runs.** The packet waiting at the FIFO head holds the
  packets behind it, so `in_ready` falls during the release, about 20 cycles a packet of 512 bytes
  (112 held packets in 2,184 cycles in a directed run of the review, not kept in the bench).
- **Review items without a bench run** (DR-43, DR-44): the ordering fault through the remap scan that a
  restore queues is covered by the failover model's proofs, not by a bench run; a storm of failures and
  restores under sink backpressure and a core reset in each new state of the egress and the walk are not
  run. The review was made on the change's first RTL, not before it.
- **The earlier levels keep release 1.2's behaviour**: the old hold rule (a flow to a draining bucket keeps
  the drain and a pending restore active as long as it lasts), one engine's slots freed one every second
  cycle, 28 engines and `scan_en` held by case analysis in both modes (interface section 14).

- **Routed slack at the router's extraction (`routed_slack`, `fru_eco2`).** Read back with coupling, the
  router's own extraction gives setup at SS -5.4 ps (34.2 ps in all) on the prefetch database: -5.4 ps on
  the egress path `eg_ready` to `u_egress.out_read[4]`, which the ECO does not touch and which reads the
  same on the parity database (`make eco2-start-timing`, 31.9 ps in all), and -2.1 ps at
  `u_pages.free_count[9]`. Sign-off reads +1.0 ps worst. The cause, found in this release, is mostly the
  port budgets' reference register, picked when the constraints are read, and then the router's greater
  capacitance (Closed in 1.2). The base and parity stages write their summaries without reading their last
  extraction back, so their route gates judge the routed repair's timing, whose extractions have no
  coupling; the parity ECO's router figure of +4.8 ps (`e7`) is of that kind. Those flow scripts are part
  of the byte-for-byte 1.0 levels and were not changed.
- **Setup margin of the prefetch database: +1.0 ps at SS**, on `u_ingress.s1_valid` to
  `u_pages.free_count[9]`, which the check loads 50 um away (+25.0 ps there before). A metal-only ECO may
  not resize or move a cell to recover it.
- **VSS drop outside the block's share** on the three released databases: 11.83 mV (`fru`) and 11.85 mV
  (`fru_eco`, `fru_eco2`) against 11.67 mV, by 0.16 and 0.18 mV, worst over the retention array at bank 5;
  VDD is inside (11.41 mV). The drop is 1.69% of the 2.5% limit, which sign-off passes; the share is the
  specification's plan for the chip's budget. The grid was not changed; `fru_lp`, on the same grid, draws
  8.21 mV on VSS.
- **Mutants that only the watch runs catch.** Sign-off's draws on `fru_eco2` and on `fru_lp` (93.3% and 85% on both,
  in `signoff-lp-3` and in `signoff-lp-6`) left the same five survivors (bars met). Four (two search nodes, `odd_found` in `high_found`, bitmap bit 254) fail the watch runs
  but not the bench at the ports, since with the prefetch kept from running dry they only change which free
  page is taken. The fifth, `prefetch_low` stuck at 1 in the page check's supply sum, passes every run,
  the page check watch included; a proof of it against the fixed RTL ended undecided (`runs/eco2.rst`,
  section 5).
- A packet whose lookup mismatched before a failure was marked can leave ahead of its bucket's replay if
  the failing engine was its real owner (specification section 11.3); carrying the mismatch to the FIFO
  head would cost 17 flops and is not done.
- Coverage: the walk's and release's decide state has one branch that no run reaches in any level (an
  entry with good parity that names a failed engine while another engine is live, which can only occur in
  the cycle that marks the engine). A lookup or a walk that mismatches with no engine live has no test.
- The parity ECO's routed repair read one port path 8 ps better than sign-off did (`runs/eco.rst`).
- **`fru_lp` of release 1.2: more hold buffers at the SRAM inputs than planned** (release 1.3's layout
  has 6,294 hold buffers, 2,359 of them padding 1,672 SRAM input pins, `make hold-ends`). The plan expected a buffer at about 60 to 370 more
  SRAM inputs, from the gate's delay of about 22 ps. `make hold-ends` counts 1,622 SRAM input pins padded
  in `fru_lp` against 1,497 in `fru_eco2` (125 more, inside the plan), but 2,824 buffers padding SRAM
  inputs against 1,658 (1,166 more), and 7,436 hold buffers in all against 6,189. `make clock-arrivals`
  (sign-off's SS extraction) gives the cause: the SRAM clocks arrive 12.8 to 90.1 ps after the registers'
  mean (mean 39.9) against 9.2 to 63.3 ps (mean 28.8), and eight retention slices, whose nearest register
  leaves are already late in `fru_eco2`, arrive 68 to 90 ps after it. Hold meets at every corner; the
  cells cost area and part of the power saved (`runs/lp.rst`, section 4.4).
- **`fru_lp` of release 1.2: port skew of `clk` 31.7 ps at SS against the limit of 32 ps**, at `u_egress.out_read[17]`,
  its thinnest margin. The port registers' trees were built anew from synthesis; the plan expected the
  prefetch level's 18.9 ps (`runs/lp.rst`, section 4.4).
- **`fru_lp`: a note of sign-off's rtl check.** The rtl check passes with the note that 12 of 73,614
  compare points in release 1.2 (12 of 78,482 in release 1.3, `signoff-lp-6`) (`u_lookup.read_bucket[*]`)
  rest on 20,000 random cycles rather than a proof; `make
  equiv-route` proves the synthesized netlist against the RTL in full (exit 0).
- **`fru_lp`: the routed netlist is proved with registers matched by behaviour.** Setup repair before
  routing rebuilt the enables of the clock gates' copies, so they no longer pair with the synthesized
  netlist by name, and a proof with registers paired ended undecided (exit 2) on 45 copies. `make
  equiv-route` on `fru_lp` matches registers by behaviour (exit 0) and rejects a copy with one gate changed;
  sign-off's equivalence check passes on both netlists.
- **`fru_lp`: a read of a gated SRAM after a cycle without access.** The kit's model makes the read data
  unknown on a clock edge without access; with the gate it keeps the last access. No logic reads macro data
  after a cycle without access, which the prefetch level's bench shows on the ungated model, but the
  derivative's own runs cannot show such a read (specification section 14.1).
- **`fru_lp`: power during failover** is estimated by hand only (about 230 mW during a replay, above the
  workload's goal of 227 mW and under 260 mW): the power check's workload has no failover (DR-35).
- **`fru_lp`: the router and sign-off differ** by up to 9.7 ps on the paths measured in release 1.2, from
  the router's 8.5% greater net capacitance (`runs/lp.rst`, section 3). On release 1.3's layout the
  router reads setup at SS 3.7 ps worse than sign-off (+20.6 against +24.3 ps, `h8` and `signoff-lp-6`);
  on the layout before it (`h7`) it read 1.3 ps better, so the route gate does not always err on the safe
  side.
- **Peak memory of the three cited levels not measured.** Their sign-off runs predate the measure and were
  not repeated in this release, since they run one at a time and take 1.5 to 2.5 hours each. The slot size
  of 30 GB is the derivative's measured 26.0 GB with a 15% margin; the cited levels have the same die,
  limits and checks and 93,171 to 95,552 placed cells against 96,243, which is a reason, not a
  measurement, to take it for them too. A whole `make signoff` of all four levels was not run in this
  release.
- **CI time: 89.7 minutes** in the trial of c19b868 (beside the release run `signoff-lp-6`), and 80.3
  minutes in the trial of 87a92d8, over the 30 minutes that the project aims at. The mutant draws of the four levels' benches set it; the lanes
  were not rebalanced.
- The bench runs at the RTL's `ENGINES`: 28 for the released levels and 32 for `fru_lp` of release 1.3;
  no other size ran in this release. `prefetch_random` needs 12 engines or more, and `mark_lapse` 15.

## Targets and results

Each figure names its run. Sign-off figures come from `runs/signoff.csv`: `fru` from `signoff-6`, `fru_eco` from `signoff-eco5` (the same in `signoff-eco6`), `fru_eco2` from `signoff-eco2-1` and `fru_lp` of release 1.2 from
`signoff-lp-3`. `fru_lp` of release 1.3 from `signoff-lp-6`. `runs/signoff.csv` holds the record of the last release run of each level (for `fru_lp`, `signoff-lp-6`). Router figures come from the router's own extraction at SS (runs `a4`, `e7`, `p4`, `l7` and `h8`,
`runs/runs.csv`); `l7`'s and `h8`'s are read back with coupling. Hold buffers of `fru_lp` are counted by `make hold-ends`.

| Target | Requirement | `fru` | `fru_eco` | `fru_eco2` | `fru_lp` 1.2 | `fru_lp` 1.3 |
|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 20 ps | setup slack >= 0 at 640 ps | +9.1 ps at SS (TT +76.2, FF +111.5); router +9.7 ps (`a4`) | +7.4 ps at SS (TT +76.4, FF +111.3); router +4.8 ps without coupling (`e7`), -5.4 ps with it (`make eco2-start-timing`) | +1.0 ps at SS (TT +75.4, FF +111.3); router -5.4 ps (`p4`, open item) | +19.5 ps at SS (TT +89.3, FF +127.2); router +17.6 ps with coupling (`l7`, `make lp-route-gate`) | +24.3 ps at SS (TT +110.4, FF +151.3); router +20.6 ps with coupling (`h8`, the same DEF) |
| Register clock | 1,280 ps | met | met | met | met | met |
| Scan shift | 200 MHz | setup +2,203.6 ps at SS, hold +1.5 ps at FF | setup +2,205.6 ps at SS, hold +1.8 ps at FF | setup +2,205.6 ps at SS, hold +1.8 ps at FF | setup +2,163.0 ps at SS, hold +3.7 ps at FF | setup +2,184.7 ps at SS, hold +3.7 ps at FF |
| Hold, 8 ps uncertainty | >= 0, also at FF | SS +11.8, TT +5.6, FF +1.5 ps (`func`) | SS +11.5, TT +6.2, FF +1.8 ps (`func`) | SS +11.3, TT +6.1, FF +1.8 ps (`func`) | SS +10.4, TT +9.6, FF +3.7 ps (`func`) | SS +3.5, TT +6.6, FF +3.7 ps (`func`) |
| Throughput | 100% sustained, 64 to 2,048 bytes | 100.00% (bench `test=workload`) | 100.00% (`test=workload`, patched RTL) | 100.00% (`test=workload`); 100.0% at a one-parity shortage for 64 to 2,048 bytes (`prefetch_rate`, `make eco2-watch`) | 100.00% (`test=workload`, RTL with the gates); page watch runs 12 of 12 (`make lp-watch`) | 100.00% (`test=workload`); a re-homed bucket with 70% of the traffic: 1.000 beat a cycle (`rehome_rate`) |
| Latency, live packet | at most 8 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| Ordering under replay | no new arrival before its bucket's last replay | checked in every bench run; 12 runs pass on the RTL and both netlists (gatesim 24 of 24) | the same on the patched RTL and both ECO netlists (gatesim 24 of 24) | the same with both patches (gatesim 24 of 24); page watch runs 12 of 12 | the same with the gates (gatesim 24 of 24; page watch runs 12 of 12) | checked in every bench run; the 12 runs pass in sign-off's bench and gate-level simulation of both netlists (gatesim 24 of 24) |
| Page prefetch (erratum) | no page in use handed out, under legal traffic | fails (`runs/eco2.rst`, section 1) | fails (`make eco2-watch-fault`) | directed and random runs pass at and beyond the fault point | the same as `fru_eco2` | the same as `fru_eco2` |
| Parity change | specification section 11, DR-22 to DR-26 | not in the base | directed tests `parity_*` pass | the same | the same | the same |
| Placed cells | about 85,000 | 93,171 (75,816 synthesized, 6,079 hold buffers, 751 spare cells) | 95,552; the ECO added 3,336, removed 955, resized 790 and moved 1,005 cells and used 79 spare cells (`e7`) | 95,552; the ECO used 14 spare cells and added, removed, moved and resized none | 96,243 (77,254 synthesized, 7,436 hold buffers, 39 SRAM clock gates) | 104,350 (84,906 synthesized, 6,294 hold buffers, 39 SRAM clock gates) |
| Registers | | 23,292 | 23,356 (64 new) | 23,356 (none new) | 23,356 | 24,979 |
| SRAM macros | 40 | 40 | 40, unmoved (frozen placement check) | 40, unmoved | 40, at the base's placement (floorplan check); 39 behind clock gates | 40, at the base's placement; 39 behind clock gates |
| Outline, pins | 4:3, fixed at RTL freeze | 295.920 x 221.940 um, 61.9% starting utilization | same; frozen ports, pins, pin order, outline and placement pass against the base DEF | same; frozen ports, pins, pin order, outline, placement and base layers pass against the parity DEF | same; frozen ports, pins, pin order and outline pass against the prefetch DEF | same; frozen ports, pins, pin order and outline pass against the prefetch DEF |
| Routing layers | M1 to M7 for signals | M2 to M7, no router violation, sign-off routing check passes | the same | the same; 27 nets routed again | M2 to M7, no router violation, sign-off routing check passes | M2 to M7, no router violation, sign-off routing check passes |
| Static IR drop | at most 2.5% per rail; share 11.67 mV | 1.63% on VDD (11.41 mV), 1.69% on VSS (11.83 mV) | 1.63% (11.41 mV), 1.69% (11.85 mV) | 1.63% (11.41 mV), 1.69% (11.85 mV) | 1.18% on VDD (8.23 mV), 1.17% on VSS (8.21 mV); both inside the share | 1.20% on VDD (8.39 mV), 1.18% on VSS (8.25 mV); both inside the share |
| Power | no figure in the requirements; the drop share of 11.67 mV per rail (specification section 10); `fru_lp`: goal at most 227 mW | 352.5 mW (workload, TT) | 353.6 mW (workload, TT) | 353.6 mW (workload, TT; 306.1 mW in the macros) | 206.0 mW (workload, TT; 159.4 mW in the macros), goal at most 227 mW met | 205.2 mW (workload, TT; 159.3 mW in the macros), goal at most 227 mW met |
| Clock skew at port registers | within 5% of the period | 14.7 ps for `clk` (limit 32), 4.8 ps for `clk_axi` (limit 64); clock slew 23.9 ps | 19.0 ps for `clk`, 9.8 ps for `clk_axi`; clock slew 30.9 ps | 18.9 ps for `clk`, 9.8 ps for `clk_axi`; clock slew 30.9 ps | 31.7 ps for `clk` (limit 32), 1.6 ps for `clk_axi`; clock slew 25.0 ps | 24.5 ps for `clk` at SS (limit 32; 25.4 at TT, 25.9 at FF), 3.6 ps for `clk_axi`; clock slew 24.0 ps |
| Equivalence | netlist equal to RTL | `make equiv-route` and sign-off's equiv and rtl pass | the same, against the patched RTL | the same, against the RTL with both patches | sign-off's equiv and rtl pass; `make equiv-route` with registers matched by behaviour | sign-off's equiv and rtl pass (rtl: 12 of 78,482 compare points by random simulation); `make equiv-route` with registers matched by behaviour |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.5%, branches 98.7%; mutants 100% and 100% | lines 99.6%, branches 98.7%; mutants 100% and 100% | lines 99.6%, branches 98.9%; mutants 93.3% and 85% (open item) | lines 99.6%, branches 98.9%; mutants 93.3% and 85% (the same five survivors) | lines 99.6%, branches 98.6%; mutants 93.3% and 85% (the same five survivors) |
| LVS, electrical, parasitics | | pass | pass | pass | pass | pass |
| DRC | no class of error beyond a stock block's | pass, 0 judged markers | pass, 0 judged markers | pass, 0 judged markers | pass, 0 judged markers | pass, 0 judged markers |
| SLVT share, scan | at most 35%; 32 chains | own checks pass: 32 chains of 727 to 728 flops, SLVT 8.8% | own checks pass: 32 chains of 727 to 750 flops, SLVT 11.1% | own checks pass: 32 chains of 727 to 750 flops, SLVT 11.1% | own checks pass: 32 chains of 729 or 730 flops, SLVT 8.8% | own checks pass: 32 chains of 780 or 781 flops (24,979 scan flops), SLVT 10.35% of 104,350 cells |
| Engines tracked | 32 planned; 8 to 40 accepted | 28 | 28 | 28 | 28 | 32 (`lp/engines.patch`) |
| Scan enable | timed with its 64 ps budget in mode `func` (specification section 8) | not timed: held by case analysis in both modes | not timed | not timed | not timed | timed: +67.6 ps setup at SS, +32.1 ps hold at FF (sign-off's timing of the paths from `scan_en`) |
| Re-homed flow | one beat a cycle once its bucket's replay has left | not run; the same hold logic as release 1.2's `fru_lp` | not run; the same | not run; the same | not met: 0.483 of a beat a cycle (`rehome_rate` on its RTL) | 1.000, drain ended and restore complete (`rehome_rate`) |
| One engine, 64-byte packets | 100% with every acknowledgment within 56 cycles of the last beat on `eg_*` (interface section 4.3) | not run | not run | not run | 100% at 56 cycles; slots freed one every second cycle (86 cycles in `free_pace`) | 100% at 56 cycles, and with heartbeat bursts at 42 to 56 (`one_engine_acks`); 50 cycles in `free_pace` |

## Using the repository

The test command, which `.ci/run` calls, is

    make ci

It runs five lanes side by side. The first makes the patched sources of all three changes (`make eco-src
eco2-src lp-src`) and runs the bench with coverage and mutants on the RTL (`make function`). The second runs the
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
eco2-watch-bad`). The fifth runs the gated-clock level: its flow through placement, routing, routed repair,
GDS and views (`make lp-layout`), its route gate on the last extraction read back with coupling and that
gate's bad input (`make lp-route-gate`, `make lp-route-gate-bad`), the bad input of the prefetch level's
own row in the route gate (`make route-gate-bad`), the read-back of its views (`make lp-views-check`), its
own bench (the prefetch bench with the release 1.3 tests) with coverage and mutants on its RTL (`make
lp-function`), the page watch runs on it (`make lp-watch`) and every own check on its layout (`make
lp-own-checks`). It closes with a line `ci: N passed, N failed` over 39 steps. A trial of `.ci/run` on a clean clone of c19b868 with an empty build folder
and an empty `HOME`, beside the release run `signoff-lp-6` throughout, passed all 39 steps in 5,381 s
(89.7 minutes); its longest lanes were the gated level's (its bench, coverage and mutants 4,044 s) and the
prefetch level's (3,945 s). The commits after c19b868 change no file that CI runs but one comment of the layout settings. A trial of
87a92d8, beside the release run `signoff-lp-5` for its first 65 minutes, passed all 39 steps in 4,815 s
(80.3 minutes).
The trial of 3d3e30f before it failed `lp-function` on the coverage run that 87a92d8 mends, and the trial
of a795863, stopped when `lp-views-check` failed on the gated level's functional SDC, led to 3d3e30f. The
trials below are of release 1.2. A trial of `.ci/run` on a clean clone of 57b7030 with an
empty build folder and an empty `HOME`, beside a sign-off run of the derivative, passed all 38 steps in
3,829 s (63.8 minutes). A trial of `.ci/run` on a clean clone of 1ba6283, whose CI files, flow
and checks are this release's, with an empty build folder and an empty `HOME`, beside the release
sign-off run `signoff-lp-3`, passed all 38 steps in 6,358 s (106 minutes); its longest lane was the gated
level's (flow 1,179 s, then bench, coverage and mutants 4,698 s). A trial of ac2ab48 alone on the machine,
as CI runs, passed all 38 steps in 5,508 s (91.8 minutes); its longest lane was again the gated level's
(bench, coverage and mutants 4,489 s), and the prefetch level's bench and mutants took 4,388 s. The trial before it, of df169ca, failed the three views checks on a name clash in
`flow/handoff.py`, which 1ba6283 fixes.

`make signoff` rebuilds the four levels from the committed files: the base, the parity ECO on the base's
routed database, the prefetch ECO on the parity database and the derivative from synthesis. It runs the
whole sign-off command with `--record` and every own check on each level named in `SIGNOFF_LEVELS` (all
four by default; `make signoff-fru`, `make signoff-eco`, `make signoff-eco2`, `make signoff-lp`), and fails
if any level fails. Sign-off runs are bounded by memory: each takes one of as many slots as fit in 90% of
the machine's memory at `SIGNOFF_PEAK_GB` each (30 GB, the largest peak measured below with a margin),
so on a machine of 47 GB they run one at a time, whatever `-j` is given, while the layouts build side by
side; `make -j2 signoff` is the command for such a machine. It runs outside CI. Output, wall time, peak
memory and status of each level are kept in `build/signoff/`. Measured so:

| Level | Run | Sign-off wall time | Sign-off peak | Own checks | Own checks peak |
|---|---|---|---|---|---|
| `fru_lp` of release 1.3 | `signoff-lp-6` | 8,336 s, the first 90 minutes beside a CI trial | 22.3 GB | 179 s | 1.1 GB |
| `fru_lp` of release 1.3, failed run | `signoff-lp-5` | 8,850 s, beside CI trials throughout | 25.4 GB | not timed | 1.1 GB |
| `fru_lp` of release 1.2 | `signoff-lp-3` | 11,765 s, the first 106 minutes beside a CI trial | 26.0 GB | 358 s | 1.0 GB |
| `fru_eco2` | `signoff-eco2-1` | not measured alone; 4,778 s for `make -j2 signoff-eco2` with the rebuild of three layouts | not measured | not measured | not measured |
| `fru`, `fru_eco` | `signoff-6`, `signoff-eco6` | not measured in this release | not measured | not measured | not measured |

The peak is the resident memory of the sign-off command and every process below it, sampled each second
(`flow/peak_memory.py`); the machine had 15 cores and 47 GB.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`,
`make gds`, `make views`, `make picture`, `make model` (the Murphi models, outside CI); `make eco-src`,
`make eco-synth`, `make eco-parity`, `make eco-views`, `make eco-patch` and `make eco-changes` (the parity
change); `make eco2-src`, `make eco2-synth`, `make eco-prefetch`, `make eco2-views`, `make eco2-patch`,
`make eco2-start-timing` and `make eco2-picture` (the prefetch change, `eco/README.rst`); `make lp-src`,
`make lp-synth`, `make lp-layout`, `make lp-views`, `make lp-picture`, `make lp-estimate` (the plan's power
and drop estimate) and `make extraction-gap` (the gated-clock level, `lp/lp.mk`); `make handoff-reports`,
`make handoff-eco-reports`, `make handoff-eco2-reports` and `make handoff-lp-reports` (the excerpts in
`doc/handoff/`); and the bad-input targets of the own checks (`make equiv-route-bad`, `make
scan-shift-bad`, `make slvt-share-bad`, `make reset-check-bad`, `make check-floorplan-fails`, `make
macro-tracks-bad`, `make m4-spacing-bad`, `make views-check-fails`, `make def-names-bad`, `make
eco2-changes-bad`, `make eco2-watch-bad`, `make lp-route-gate-bad`, `make lp-equiv-route-bad`).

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
| `lp/` | The gated-clock level: its RTL patch, design file, make targets, the SRAM access counter and the power and drop estimate of the plan |
| `eco/` | The parity and prefetch changes as patches of `rtl/` and `tb/`, their design files, the parity ECO's frozen-placement exceptions, the prefetch check's synthesis wrapper and budget, and make targets |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, design review, integration notes, hand-off excerpts of the four databases, model results, layout pictures |
| `runs/` | Run table, sign-off figures and run records (`closure.rst` for the base, `eco.rst` for the parity ECO, `eco2.rst` for the prefetch ECO, `lp.rst` for the gated-clock level) |
