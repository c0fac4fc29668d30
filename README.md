# Address translation cluster

`tlb_cluster` translates the virtual addresses of eight GPU SMs into physical addresses. Each SM has its own
hardened slice (`tlb_slice`, placed eight times as `u_slice0` to `u_slice7`) with a 32-entry micro-TLB, a
19-entry pending-miss table and one bank of the shared 4-way L2 TLB of 8 x 1,024 entries. The shared logic in a
band south of the slices joins them with a crossbar for misses, broadcasts fills, faults, invalidations and replays
to every slice in one order, and talks to the page walker, the fault handler and a register port. The design is
built on ASAP7 at 800 MHz with 64 SRAMs. Both levels are routed, the slice at its fixed outline. The slice is signed
off (SIGNOFF PASS on the build of commit f651df9); the top is not.

![Placed cluster](doc/images/cluster_placed.png)

The top as placed by `make cluster-place` (the flow of commit 7117aa9, with the views of the placed slice): the
eight slices in one row with channels of about 10 um, and the shared band below them with the collector and
broadcast at its centre and the walker, fault and register logic at the east end. `scripts/layout_picture.py` drew
it from the placed database's DEF.

![Routed cluster](doc/images/cluster_routed.png)

The top as routed by `make cluster-gds cluster-picture` (the flow of commit 00c48a5, on the routed slice's views
of commit f651df9), drawn from the final DEF with the filler cells that cover the band and channels.

## Targets and results

Figures come from the runs named beside them, recorded in [runs/](runs/). Timing is at the SS corner with 5% OCV,
38 ps of setup uncertainty, scan flops and clock gates. The SRAMs have only a typical view, so every figure on a path
through them is an estimate. Both levels are routed and have been through a whole sign-off run.

| Item | Target | Measured | Run |
|---|---|---|---|
| Setup uncertainty | 38 ps | 38 ps in every SDC | constraints/ |
| Hold uncertainty | 5 ps | 5 ps in every SDC | constraints/ |
| Max transition, data | 120 ps (B0: 90 ps) | slice: none over, worst 100.4 ps at SS; top: 217 pins over 120 ps at SS, worst 161.2 ps, and 2 at TT and FF | sign-off runs on the builds of f651df9 and 00c48a5 |
| Port budgets | SM 550/500 ps, PA 625 ps, walker and fault 450 ps, register 2 ns | as locked, in the top's SDC | constraints/ |
| Slice setup at SS | WNS >= 0 | +10.3 ps, TNS 0, extracted, after 10 threshold swaps (sign-off: +10.5 ps) | slice build of f651df9 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, 7 not applicable | slice sign-off of f651df9 |
| Top sign-off | SIGNOFF PASS | FAIL: 23 checks pass; slack and electrical fail as listed in signoff/pending; routing, drc, lvs and clocks failed only on the last build's pending rows, taken out since | top sign-off of the build of 00c48a5 |
| Slice hold | >= 0 at SS and FF | +20.9 ps at SS and +3.8 ps at FF in both modes, extracted | slice build and sign-off of f651df9 |
| Top setup WNS at SS | >= -60 ps at placement | -205.6 ps at placement; -196.9 ps after the tree; -6.4 ps after global route; -85.1 ps routed and -69.7 ps after the threshold swap, extracted (sign-off: -69.7 ps) | top build of 00c48a5 |
| Top hold | >= 0 at SS and FF | +13.6 ps at SS, +14.8 ps at FF after global route; -0.0 ps at SS, -0.2 ps at FF extracted (sign-off: -0.014 ps at SS, -0.158 ps at FF, one scan path each) | top build of 00c48a5 |
| VA to PA on a hit | at most 5 cycles | 3 | bench, `+test=workload` |
| Lookups per cycle | at least 7.9 | 8.000 | bench, `+test=workload` |
| Walker response to wake | at most 5 cycles | 5, in the workload and over all runs | bench |
| Slice logic cells | about 25,000 | 24,862 | slice synthesis |
| Slice utilization | 54% | 54.3% routed at the 102.384 x 180.36 um core | slice build of f651df9 |
| Channels between slices | at most 12 um | 9.94 to 10.37 um, routed | `make targets` on the top's build of 00c48a5 |
| SLVT share | at most 25% per level | slice 8.4% and top 22.1%, routed | `make targets` on the builds of f651df9 and 00c48a5 |
| Hold buffers | under 8% of slice cell area | 4.45% (3,836 buffers, 279.6 um2) | slice build of f651df9 |
| Static IR drop | 0.75% slice, 2.25% top | slice 0.49% VDD, 0.54% VSS; top 1.37% VDD, 1.36% VSS fed at the bumps; sums 1.87% and 1.90% against 3% | both sign-off runs, `make targets` |
| Slice power | | 52.4 mW at TT on the workload (estimate: the SRAMs have a typical view only) | slice sign-off of f651df9 |
| Scan shift through every chain | every chain passes; a cut chain fails | slice: 4 chains pass on the routed netlist of f651df9, a cut chain 2 fails; top: 36 chains pass on the routed netlist of 00c48a5, a cut chain 34 fails | scan shift runs on both levels' builds |
| Coverage | 90% lines and branches | top 100% lines, 99.6% branches; slice 100% and 100% | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; slice 30 of 30 and 20 of 20 | `signoff --only mutants` |

## RTL freeze

The RTL is frozen at commit 99600d4. Later changes to rtl/ need a reason from a report, a review finding or a
failing test. One change has been made since: `FAULTS` now counts a faulted walker response to a stale walk, as the
register table states, after the bench's `+test=stale_fault` read 0 for such a response where 1 was expected. The
walk queue has one more flop for it.

The slice's outline is fixed at a core of 102.384 x 180.36 um in a die of 106.704 x 184.68 um, which 54% gives
with 20% of the scan netlist's cell area allowed for the clock tree, repair and hold buffers (commit 94a63c7). The
routed slice is at 54.3% there.

## What is open

- The top's sign-off. Its whole run on the build of commit 00c48a5 (`signoff run signoff/tlb_cluster.toml -j 12
  --record`) fails two checks, each item listed with its figure in signoff/pending (runs/cluster-route.rst):
  - slack: setup -69.7 ps at SS on 83 endpoints of the crossbar, the worst the grant from bank 0's arbiter to
    slice 0 through the OR of the eight banks' grants, launched late in the top's tree, whose flops spread over
    315 ps at SS. Hold misses by 0.014 to 0.158 ps on one scan path of a bank arbiter at each corner. The routed
    wires still lose 50 to 80 ps against the global route's estimate, and the threshold swap after routing won
    back 15 ps; sizing or buffering there needs a detailed route of the ECO, which has not been run.
  - electrical: 217 pins over 120 ps at SS (the worst 161.2 ps), 2 at TT and 2 at FF, on nets whose routed load is
    up to twice the placement estimate's. No repair runs on routed wires.
  Routing, drc, lvs and clocks now pass but for the last build's pending rows, which have been taken out; a run of
  `--only slack,electrical` checked the new rows, and the whole run has not been repeated with them.
- Flat timing across the hierarchy (`make flat-timing`, runs/flat-timing.rst) fails on the routed netlists: setup
  -89.4 ps at SS into the slices, 19.7 ps worse than the top alone, and hold -2.5 ps at FF into the slices in both
  modes, and hold by under 0.05 ps at SS in the top. `make targets` passes every target on the routed builds of both
  levels.
- The scan shift simulation never lowers `scan_en`, so capture is not simulated.
- One of the top's control mutants survives: the reset of a slice's second request register (`req1_valid` in
  `u_slice4`) held off. `make mutant-proofs` proves by k-induction that the request stage and this mutant are equal
  at every output while `rst_n` is high, after resets of at least two edges (the bench's shortest reset reaches
  the slice as four). In the first edge of a later reset the mutant's `req1_valid` can still be 1, and it reaches
  `req1_miss` inside the slice. That the slice's registers keep no trace of it is reasoned, not proved.
- The slice's ECO stage and the scan stitch scripts of the two levels repeat their session set-up and helper procs.
  Sharing them changes the slice's stage inputs and so its build. The threshold swap's procs are shared
  (flow/vt_swap.tcl) since commit f651df9.
- The test of the micro-TLB overlap pick assumes that free entries are filled from the lowest, which the
  specification does not state. The test of a stale L2 hit relies on the broadcast being saturated to hold the hit
  back, and its failing copy was seen to fail at one seed only.

## Documents

The specification, with its floorplan and clocking, is [doc/specification.rst](doc/specification.rst). The ports,
registers and outcomes are in [doc/interface.rst](doc/interface.rst) and the slice's ports in
[doc/slice_boundary.rst](doc/slice_boundary.rst). [doc/integration.rst](doc/integration.rst) has the integration
notes, [doc/design_review.rst](doc/design_review.rst) the review of the plan, and
[doc/model_checking.rst](doc/model_checking.rst) the protocol models and what they found.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off.
It also needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`) and rumur for the protocol models.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the packages it needs. It runs, three at a
time, the lock check and the function checks of both levels through `signoff` (design, bench, coverage and
mutants), the four-state simulation after reset, the mutant proofs, the slice's flow through placement with its
landing checks and `signoff run --early`, and `signoff run --early` on the top's synthesized netlist with the
placed slice's views.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above, about 30 minutes |
| `make model` | the two Murphi models, about five minutes, outside CI |
| `make slice-place`, `make cluster-place` | each level through placement |
| `make slice-check`, `make cluster-check` | the floorplan, scan and channel checks of a placed level |
| `make fourstate` | the four-state simulation after reset |
| `make mutant-proofs` | the proof of the request stage's reset mutant, and its failing copy, a few seconds |
| `make slice-route`, `make slice-gds`, `make slice-abstract` | the slice's back end and its views |
| `make slice-signoff` | the slice's whole sign-off run, about 25 minutes |
| `make cluster-cts`, `make cluster-grt`, `make cluster-route`, `make cluster-gds` | the top's back end, about 1.5 hours to its detailed route on 8 and 12 threads |
| `make slice-scan-sim`, `make cluster-scan-sim` | the scan shift simulation through every chain of a level |
| `make flat-timing`, `make targets` | flat timing across the hierarchy and the targets that sign-off does not measure |
| `make signoff` | both levels from RTL to GDS, both sign-off runs and the checks above |

Each flow stage saves a database under `build/` and is stamped with a hash of its inputs, so it reruns only when
the content of what it reads has changed.
