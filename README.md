# Address translation cluster

`tlb_cluster` translates the virtual addresses of eight GPU SMs into physical addresses. Each SM has its own
hardened slice (`tlb_slice`, placed eight times as `u_slice0` to `u_slice7`) with a 32-entry micro-TLB, a
19-entry pending-miss table and one bank of the shared 4-way L2 TLB of 8 x 1,024 entries. The shared logic in a
band south of the slices joins them with a crossbar for misses, broadcasts fills, faults, invalidations and replays
to every slice in one order, and talks to the page walker, the fault handler and a register port. The design is
built on ASAP7 at 800 MHz with 64 SRAMs. The slice is routed at its fixed outline and signed off (SIGNOFF PASS,
rebuilt from an empty build folder on inputs unchanged since commit 98b4bd5). The top is laid out from the RTL of commit
8149e65, in which `INVAL_CMD` scope 3 is broadcast as scope 0 and a walk in flight is marked stale only by an
invalidation that covers it, and a functional ECO brings it to the current RTL, in which a walk allocated at an
invalidation starts with a clear stale mark. The top is signed off on that build (SIGNOFF PASS, setup +26.7 ps at
SS, hold +22.8 ps at FF). In B0 the slice meets its own B0 check (the tag SRAM's clock pin at 62.2 ps) and is signed
off (SIGNOFF PASS). The B0 top is not built on this A0 top, so it is not signed off.

![Routed cluster](doc/images/cluster_routed.png)

The top as built by `make cluster-gds` from the RTL of commit 8149e65 with the functional ECO of commit bb08651 (on the
routed slice's views of the same build folder), drawn by
`make cluster-picture` from the final DEF without fill and taps. The eight slices stand in a row
under the SM pins. The bank arbiters sit below their slices, the collector and broadcast at the centre of the band,
and the walk queue, fault buffer and register port at the east end. Grey cells are repair, hold and port buffers.

![Routed slice](doc/images/slice_routed.png)

The slice as routed by `make slice-gds` (commit f651df9), drawn by `make slice-picture` from its final DEF without
fill and taps. The L2 tag SRAMs stand on the west edge and the data SRAMs on the east edge. The micro-TLB's tag CAM
and its SRAM sit in the north of the middle, and the pending-miss table runs beside and below the CAM. Synthesis
flattened the slice, so a cell that lost its unit's name is drawn in the unit of most of the cells it connects to.

## Targets and results

The table holds the specification's targets, each with the run that measured it and the commit that the figure
comes from. Runs are recorded in [runs/](runs/). Timing is at the SS corner with 5% OCV, 38 ps of setup
uncertainty, scan flops and clock gates, on extracted parasitics. The SRAMs have only a typical view, so every
figure on a path through them is an estimate. The flow's own gates at each stage are in the run records.

| Item | Target | Measured | Run | Commit |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, 6 not applicable, the outline's goals among them | `signoff run signoff/tlb_slice.toml -j 3 --record` | slice rebuilt on 98b4bd5's inputs, run at 621d409 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, 4 not applicable, the lock and the functional ECO's frozen table among the passes | `signoff run signoff/tlb_cluster.toml -j 8 --record` | top of 8149e65's RTL with the functional ECO of bb08651, run at 04d28ff |
| Setup at SS, both modes | WNS >= 0 | slice +10.3 ps at sign-off; top +26.7 ps at sign-off (`u_walk_queue/response_vpn[33]` to `u_broadcast`) | sign-off's slack check | slice 98b4bd5's inputs, top of 8149e65's RTL with the functional ECO |
| Hold at SS and FF, both modes | WNS >= 0 | slice +9.8 ps at sign-off; top +53.0 ps at SS, +22.8 ps at FF at sign-off | sign-off's slack check | as above |
| Flat timing across the slices | setup and hold >= 0 at SS and FF, both modes | passes: func at SS +24.4 ps (into the slices; +25.2 ps in the top, +32.8 ps out of the slices), hold +9.8 ps at FF inside the slices; func FF, shift SS and FF pass | `make flat-timing` | top of 8149e65's RTL with the functional ECO, run at 04d28ff |
| Setup uncertainty | 38 ps | 38 ps in every SDC | constraints/ | |
| Hold uncertainty | 5 ps (B0: 10 ps) | 5 ps in every SDC | constraints/ | |
| Max transition | 120 ps (B0: 90 ps data, 70 ps clock) | slice: none over 120 ps at sign-off; top: none over 120 ps at sign-off (worst 113.8 ps at SS); B0 slice: no data pin over 90 ps and no clock pin over 70 ps (tag SRAM clock 62.2 ps, worst clock pin 64.9 ps); B0 top: 11 data pins over 90 ps at SS at sign-off (18 in the project's check, worst 95.0 ps), no clock pin over 70 ps | sign-off's electrical check, `make slice-b0-check`, `make cluster-b0-check` | slice 98b4bd5's inputs, top of 8149e65's RTL with the functional ECO (B0 slice: 36d8775; B0 top: a14fd8c's flow on the RTL before the invalidation fixes, checked at 6409e91) |
| B0 sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF PASS with the tag SRAM clock net on M5 and M6 (setup +5.4 ps, hold +4.7 ps with 10 ps uncertainty, 95 cells changed, 29 checks pass); top (RTL before the invalidation fixes): SIGNOFF OPEN, every check passes but the data transition (11 pins over 90 ps at SS, none at TT or FF), setup +20.0 ps, hold +14.7 ps at FF, 1,535 of 54,205 cells changed (goal at most 1,626), equivalent to the A0 netlist | `signoff run signoff/tlb_slice_b0.toml -j 3 --record`, `signoff run signoff/tlb_cluster_b0.toml -j 8 --record` | slice 36d8775, top built with a14fd8c's flow and signed off at 6409e91 |
| B0 flat timing | setup and hold >= 0 at SS and FF, both modes, 10 ps hold uncertainty | passes: setup +14.8 ps at SS out of the slices, hold +4.9 ps at FF inside the slices | `make flat-timing-b0` | B0 top of a14fd8c's flow, run at e2b6be7 |
| Port budgets | SM request 550 ps, wake 500 ps, PA 625 ps, walker and fault 450 ps, register port 2 ns | as given, in the top's SDC | constraints/ | |
| VA to PA on a hit | at most 5 cycles | 3 | bench, `+test=workload` | 1bd2b19 |
| Fill broadcast to wake | at most 4 cycles | 4 (3 for warps waiting in the table, 4 for misses that meet the fill in flight), over all 11 bench runs; walker response to wake 5 | `make wake`; bench | 1bd2b19 |
| Lookups per cycle | at least 7.9 | 8.000 | bench, `+test=workload` | 1bd2b19 |
| Slice utilization | 54%, outline fixed at RTL freeze | 54.33% routed at the 102.384 x 180.36 um core, die 106.704 x 184.68 um | `make targets-slice`, sign-off's goals | slice 98b4bd5's inputs |
| Channels between slices | at most 12 um | 9.94 to 10.37 um, routed | `make targets-channels` | top of 8149e65's RTL with the functional ECO |
| SLVT share | at most 25% per level | slice 8.4% (3,189 of 38,121 cells), routed; top 18.1% (9,938 of 54,944 cells), routed | `make targets-slice`, `make targets-top` | slice 98b4bd5's inputs, top of 8149e65's RTL with the functional ECO |
| Hold buffers | under 8% of slice cell area | 4.46% (3,844 buffers, 280.2 um2) | `make targets-slice` | slice 98b4bd5's inputs |
| Static IR drop | 3% per rail, slice and top together | 1.87% VDD, 1.90% VSS (slice 0.49% and 0.54%, top 1.37% and 1.36% fed at the bumps) | both sign-off runs, `make targets-ir` | slice 98b4bd5's inputs, top of 8149e65's RTL with the functional ECO |
| SRAM power | 4 mW per 256-word SRAM, 1.5 mW per 32x46 | within the limits of signoff/tlb_slice.limits.toml at TT on the workload (estimate: typical views only); slice 52.4 mW | slice sign-off's power check | f651df9 |
| Scan shift through every chain | every chain passes, a cut chain fails | slice: 4 chains pass, a cut chain 2 fails; top: 36 chains pass, a cut chain 34 fails; later tops and both B0 netlists: every chain passes (cut chains not repeated) | `make slice-scan-sim`, `make cluster-scan-sim`, `make b0-scan-sim` | f651df9, 1bd2b19; the top of 8149e65's RTL with the functional ECO; a14fd8c's flow for the B0 top |
| Coverage | 90% lines and branches | top 100% lines, 99.6% branches; slice 100% and 100% | `signoff --only coverage` in CI | CI trial at fd2953d |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; slice 30 of 30 and 20 of 20 | `signoff --only mutants` in CI | CI trial at fd2953d |

## RTL freeze

The RTL is frozen at commit 99600d4. Later changes to rtl/ need a reason from a report, a review finding or a
failing test. Four changes have been made since, all in the shared logic:

- `FAULTS` counts a faulted walker response to a stale walk, as the register table states, after the bench's
  `+test=stale_fault` read 0 for such a response where 1 was expected. The walk queue has one more flop for it.
- `INVAL_CMD` scope 3 is broadcast as scope 0 (commit d57503f), after `+test=inval_scope3` found a scope 3 command
  that left a translation in a micro-TLB.
- A walk in flight is marked stale only by an invalidation that covers it (commits d57503f and 8149e65, review
  case S5), after `+test=inval_stream` found a walk that never completed under unrelated invalidations. Waiting L2
  hits are still marked at every invalidation (case C1). Both runs are in runs/invalidation-rules.rst.
- A walk allocated to a walk-queue entry in the cycle of an invalidation starts with a clear stale mark (commit
  035266d), after `+test=inval_alloc` found uncovered walks marked stale from their entry's previous walk.

The top's layout is built by make from the RTL of commit 8149e65, which git writes into the build folder, and stage
5_7 (flow/tlb_cluster/func_eco.tcl) brings it to the tree's RTL with an inverter and a NOR2 gate at the D pin of
each of the walk queue's 16 stale flops, and routes the top again from its guides. Sign-off proves the final netlist
against the synthesis of the tree's RTL (`make cluster-synth-eco`), and its `[frozen]` table holds the base's ports,
pins, outline, placement and clock tree. A change to the top's RTL that the stage does not make fails that proof.

The crossbar keeps one cycle each way: with the top's clock spine and the fitted
wire estimate it read +36.9 ps on requests and +47.3 ps on grants at the global route, so no register stage was
added (runs/cluster-closure.rst).

The slice's outline is fixed at a core of 102.384 x 180.36 um in a die of 106.704 x 184.68 um, which 54% gives
with 20% of the scan netlist's cell area allowed for the clock tree, repair and hold buffers (commit 94a63c7). The
routed slice is at 54.3% there, and its sign-off holds the outline as goals.

## What is open

The slice (`make slice-gds slice-abstract`, inputs unchanged since commit 98b4bd5) is signed off, and its A0 and B0
sign-off runs were repeated on the current RTL, which the top's check of its levels asks for. The top was built by
`make cluster-gds` from the RTL of commit 8149e65 and brought to the current RTL by the functional ECO of stage 5_7,
and signed off (runs/cluster-closure.rst, sections Top rebuilt from the RTL of the invalidation fixes and Functional
ECO of the walk queue's stale mark).

- The B0 top is not built on this A0 top. `make cluster-b0` on it, alone on the machine, stopped in its ECO stage:
  the route from the guides ended at the flow's limit of 12 router iterations with 15 markers in one spot of the
  walk queue's compare logic, the spot where the B0 top of the A0 top before had stopped at 21, and the marker repair
  round (`route_and_repair`, 97 minutes) ended with the same 15 markers (runs/eco-b0.rst, section Top, on the A0
  top of the functional ECO). The B0 stages now route with `route_b0`, which runs `route_again` with the router's whole iteration
  table (64 iterations, ending as soon as no marker is left), whose rows from 21 on were never reached on this spot;
  it has not run yet. So there is no B0 check, B0 sign-off, B0 flat timing or B0 scan simulation of a B0 top on the
  current RTL, and `make handoff` has not run whole on the current builds. The B0 top of the old RTL (flow of a14fd8c) was
  SIGNOFF OPEN on 11 data pins over 90 ps at SS (worst 94.6 ps, 1,535 of 54,205 cells changed), and flat timing of
  both B0 netlists passed there. That build is gone from the build folder, and the B0 rows of the table and of
  signoff/pending describe it.
- The bench's list takes at most 12 runs in sign-off, so `+test=stale_fault` runs as a step of
  `+test=inval_stream` (it still runs alone by its name). `+test=inval_edge` sweeps walker responses and an L2 hit
  across an invalidation's broadcast edge, but whether a hit that reaches the collector at that edge is marked
  stale cannot be seen at the ports: a copy of the collector that leaves it unmarked passes the bench. The
  held-hit phase needs stray walker responses, outside the walker's contract, to hold hits long enough. The message
  model has one page per context, so the 2 MiB region compare is not exercised there (*Model checking*). The review
  of the covering rule left the window at the ports unstated (case C5) and gives no progress bound for L2-hit
  pages under back-to-back invalidations (C6).
- The ECO stages' `repair_design` runs with no parasitics source, so new and changed nets read no wire
  (OpenROAD's EST-0027 fallback) and come out of the route slower than repaired. The clock pin counts of the ECO
  stages' reports set a `-clock_path` limit that the timer does not apply, so they are no measurement. Both are
  fixed in the B0 stages and not yet in A0's, since the change reroutes the A0 top.
- The ECO and transition stages route the whole top again from the guides, about an hour each on 12 threads. An
  incremental route stalled (1,829 markers) and the second route moves slack by up to 9 ps and transitions by a few
  ps on untouched nets.
- The clock spine spreads the band's flops over 109.5 ps at SS on the routed top (late arrivals, 66.5 ps at FF),
  against the aim of 60 ps. Taps 7, 0 and 4 spread most (77.1, 65.7 and 63.9 ps). Sign-off's port skew, which is
  within its limit, is 21.7 ps at SS.
- B0, slice: the ECO now gives the tag SRAM's clock net, the one leaf with a load over 67 ps at SS on the A0 wires,
  guides on M5 and M6 for its route from the guides (runs/eco-b0.rst). The route reached no marker in 195 minutes,
  and `make slice-b0-check` passes: no data pin over 90 ps, no clock pin over 70 ps (the SRAM's pin at 62.2 ps,
  73.7 ps on the build before), no hold endpoint under 5 ps. Its B0 sign-off run (`-j 3 --record`) ended
  SIGNOFF PASS: setup +5.4 ps, hold +4.7 ps, 95 cells changed. The B0 SDCs of both levels carry the 70 ps clock
  transition limit beside the 90 ps data limit. `make slice-b0-clock-reroute`, the third attempt's reroute of the
  net on a routed slice, and `make slice-b0-clock-estimate`, its estimate of the pin on both layer ranges, ran at
  commit 6409e91; they stay in the tree outside the B0 chain and nothing reads their results.
- `make handoff` ran whole on the builds of a905790 and its B0 ECO. On the current builds only `make handoff-a0` has
  run (commit 04d28ff, 18 files), since the B0 top is not built.
- The scan shift simulation never lowers `scan_en`, so capture is not simulated.
- One of the top's control mutants survives: the reset of a slice's second request register (`req1_valid` in
  `u_slice4`) held off. `make mutant-proofs` proves by k-induction that the request stage and this mutant are equal
  at every output while `rst_n` is high, after resets of at least two edges (the bench's shortest reset reaches
  the slice as four). In the first edge of a later reset the mutant's `req1_valid` can still be 1, and it reaches
  `req1_miss` inside the slice. That the slice's registers keep no trace of it is reasoned, not proved.
- The slice's ECO stage and the scan stitch scripts of the two levels repeat their session set-up and helper procs,
  and the slice's clock reroute script repeats the ECO's fill and netlist writing. Sharing them changes the slice's
  stage inputs and so its build. In the same way the top's functional ECO stage repeats the other ECO stages'
  session set-up, and its marker repair (flow/tlb_cluster/route_repair.tcl) repeats the check and save of
  `route_again`, whose file is an input of the base's stages.
- The test of the micro-TLB overlap pick assumes that free entries are filled from the lowest, which the
  specification does not state. The test of a stale L2 hit relies on the broadcast being saturated to hold the hit
  back, and its failing copy was seen to fail at one seed only.
- The fill broadcast to wake check (`make wake`) runs on RTL only.
- `make signoff` (now with B0) and `make release` have not been run from a clean checkout in one invocation; the
  steps of `make signoff` have each run through the same make targets, and `make release`'s release runs have not.

## Documents

The specification, with its floorplan and clocking, is [doc/specification.rst](doc/specification.rst). The ports,
registers and outcomes are in [doc/interface.rst](doc/interface.rst) and the slice's ports in
[doc/slice_boundary.rst](doc/slice_boundary.rst). [doc/integration.rst](doc/integration.rst) has the integration
notes, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and
[doc/model_checking.rst](doc/model_checking.rst) the protocol models and what they found.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off.
It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models (Debian package `rumur`, which `.ci/run` does not install, since `make model` is
outside CI).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the packages it needs. It runs, three at a
time, the lock check and the function checks of both levels through `signoff` (design, bench, coverage and
mutants), the four-state simulation after reset, the mutant proofs, the fill broadcast to wake check, the slice's flow through placement with its
landing checks and `signoff run --early`, and `signoff run --early` on the top's synthesized netlist with the
placed slice's views.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above, about 15 minutes |
| `make model` | the two Murphi models, about five minutes, outside CI |
| `make slice-place`, `make cluster-place` | each level through placement |
| `make slice-check`, `make cluster-check` | the floorplan, scan and channel checks of a placed level |
| `make fourstate` | the four-state simulation after reset |
| `make mutant-proofs` | the proof of the request stage's reset mutant, and its failing copy, a few seconds |
| `make slice-route`, `make slice-gds`, `make slice-abstract` | the slice's back end and its views |
| `make slice-signoff` | the slice's whole sign-off run, about 25 minutes |
| `make cluster-cts`, `make cluster-grt`, `make cluster-route`, `make cluster-eco`, `make cluster-slew`, `make cluster-vt`, `make cluster-func-eco`, `make cluster-gds` | the top's back end on the base RTL (commit 8149e65, taken from git into the build folder), about 1.5 hours to its detailed route, another hour for each of the two ECO stages' routes, on 8 and 12 threads, a few minutes for the threshold swaps, 80 minutes for the functional ECO to the tree's RTL and its route, and a few minutes for final |
| `make cluster-synth-eco` | the synthesis of the tree's RTL, which sign-off proves the routed top against (in CI) |
| `make slice-b0`, `make slice-b0-check`, `make slice-b0-signoff` | the slice's B0 ECO on its routed A0 database (about 3 hours on 3 threads), its transition and hold check, and its B0 sign-off run |
| `make cluster-b0`, `make cluster-b0-check`, `make cluster-b0-signoff` | the top's B0 ECO on its routed A0 database and the B0 slice's views (three passes; the first routes the whole top again, the second only when it splits a net, each route at least 100 minutes on 12 threads), its check and sign-off run |
| `make handoff` | the A0 and B0 hand-off views of both levels in build/handoff/, with a manifest (`handoff-a0` and `handoff-b0` copy only) |
| `make slice-scan-sim`, `make cluster-scan-sim` | the scan shift simulation through every chain of a level |
| `make flat-timing`, `make targets` | flat timing across the hierarchy and the targets that sign-off does not measure |
| `make wake` | the fill broadcast to wake latency over every bench run, with a monitor at the slices' broadcast pins (in CI) |
| `make b0-margin` | the B0 stepping's transition and hold misses of both routed levels against its 3% change limit |
| `make cluster-wire-rc` | the top's wire estimate fitted again to the current routed build (flow/tlb_cluster/wire_rc.tcl) |
| `make slice-picture`, `make cluster-picture` | the layout pictures of the routed levels |
| `make signoff` | both levels from RTL to GDS in A0 and B0, the four sign-off runs and the checks above for both revisions |
| `make release` | `make signoff`, then `signoff run --release` on the four configurations |

Each flow stage saves a database under `build/` and is stamped with a hash of its inputs, so it reruns only when
the content of what it reads has changed.
