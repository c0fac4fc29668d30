Closing the top: clock spine, fitted wires, views and the crossbar
==================================================================

The routed top of commit 00c48a5 missed setup at SS by 69.7 ps on the crossbar, hold by up to 0.158 ps on one scan
path, 217 data pins over 120 ps, and flat timing by 89.4 ps into the slices. This record follows the changes made
against each cause, in the order they were found, and the build that took them all.

Clock spine
-----------

The tree builder had clocked the band's flops from 639 to 955 ps at SS (315 ps) along the 975 um band. The grant
of bank 0's arbiter left its flop at 906 ps, while the arbiters' request registers were clocked near 740 ps, and the
hold repair added 9,510 buffers. ``flow/tlb_cluster/cts.tcl`` now builds the distribution from the floorplan:

- A spine from the clock pin along the band's top rows, halving the row of slices down to one buffer under each
  slice's clock pin, with a repeater every 50 um (the slices' trunk of the earlier builds).
- A tap beside each slice's buffer, on the same net, for the band logic of that slice's column: every flop and clock
  gate of the band goes to the column whose slice centre is nearest. Under the tap, one root drives the column's
  ungated flops and one its clock gates, and the tree builder builds only those roots, every clock gate's output
  and ``reg_clk`` (``clock_tree_synthesis -clk_nets``), so that the spine stays as built.
- Balance, on the placement estimate at SS: in each column the clock gates' flops against the ungated flops, then
  the column's band flops against its slice's flops (the slice's pin arrival plus its own insertion delay), each
  by BUFx12 delay buffers ahead of whichever side is early, within 12 ps (half a buffer). The slices and the band
  share the spine, so its routed wires move both alike and the target is an offset of zero.

``flow/tlb_cluster/clock_report.tcl`` reports each tap's flops: their late arrivals at SS and FF, the spread, and the
arrival at the slice's flops. A first trial on the placed database of commit 00c48a5 (``build/trial-clk``) placed
84 delay buffers: the small columns needed 10 each and the centre and east columns 5 to 6. The trial on the fitted
estimate and the new views (``build/trial-new``, below) gave after the tree:

==== ======= ========== ========== ========== ========== ============
Tap  Flops   Min ps     Mean ps    Max ps     Skew ps    Slice ps
==== ======= ========== ========== ========== ========== ============
0    79      858.8      869.0      875.3      16.5       848.2
1    79      873.4      878.4      883.0      9.6        848.9
2    79      858.9      869.5      876.5      17.6       848.4
3    896     856.5      864.6      873.1      16.5       849.0
4    973     868.9      879.2      886.4      17.5       848.2
5    79      860.0      869.0      873.8      13.8       848.9
6    81      861.1      868.0      873.4      12.3       848.2
7    1907    849.3      868.3      897.8      48.5       848.7
==== ======= ========== ========== ========== ========== ============

Late arrivals at SS on the placement estimate. The band's flops spread over 48.5 ps, all of it in tap 7, the east
end with 40 clock gates. The balance matches the mean of early and late arrivals, so the slices' late arrival reads
about 20 ps before the band's. Hold repair still added 2,621 buffers after the tree and 6,572 before the global
route, 9,193 in all against 9,510: most of them sit on scan paths, repaired to a 30 ps margin with ``scan_en``
free, and on the inputs of the slices, whose hold checks grew by the derates (``flat-timing.rst``).

Wire estimate fitted to extraction
----------------------------------

``scripts/fit_wire_rc.tcl`` measured every routed net of ``5_2_route.odb`` of the build of 00c48a5 (59,191 signal
and 708 clock nets) and fitted per-layer values to ``5_2_route.spef``. Extracted resistance is linear in length and
vias, and the fit reproduces it within 0.1%. Capacitance scatters more: on signal nets over 30 um the fit is off by
-12% to +22% (10th to 90th percentile). The generated flow/tlb_cluster/wire_rc.tcl holds the signal fit:

============ ======================== ========================= ==================================
Layer        Platform R, C            Fitted R, C               Routed signal length
============ ======================== ========================= ==================================
M2           0.0462, 0.185            0.0297, 0.155             203,523 um
M3           0.0363, 0.154            0.0313, 0.138             135,445 um
M4           0.0203, 0.189            0.0180, 0.214             377,568 um
M5           0.0193, 0.172            0.0190, 0.136             75,451 um
M6           0.0119, 0.176            0.0119, 0.248             206,490 um
M7           0.0125, 0.147            0.0125, 0.139             4,970 um
Placement    0.0462, 0.185 (M2)       0.0273, 0.226 signal      14,280 nets over 30 um Steiner
Placement    0.0193, 0.172 (M5)       0.0244, 0.204 clock       195 nets over 30 um Steiner
============ ======================== ========================= ==================================

R is in kohm/um and C in fF/um, the Liberty's units (the SPEF's V1 resistors read 17.2 ohm, the platform's
1.72E-02). The fitted vias are 17.4 to 17.8 ohm (V1 to V3), 12.2 ohm (V4, V5) and 8.6 ohm (V6). On the 14,475 nets
over 30 um, extracted wire C over the placement estimate was 1.226 in total with the stock values (median 1.257)
and 1.000 with the fit (median 1.025, 10th to 90th percentile 0.635 to 1.266).

``scripts/compare_estimate.tcl`` timed the 50 worst crossbar endpoints at SS on extraction (-85.1 to -59.4 ps, 47
of them in ``u_bank_arbiter7``) on ``5_1_grt.odb``, whose netlist equals ``5_2_route``'s (74,816 instances):

=============================== ============== ============== ============== ==============
Estimate minus extracted slack  Route, stock   Route, fit     Place, stock   Place, fit
=============================== ============== ============== ============== ==============
Mean over the 50 endpoints      +118.8 ps      +86.3 ps       +43.8 ps       +57.3 ps
Largest                         +158.3 ps      +120.8 ps      -138.7 ps      +93.0 ps
Design WNS (extracted -85.1)    -6.4 ps        -84.2 ps       -208.4 ps      -136.8 ps
=============================== ============== ============== ============== ==============

The fit closes a quarter of the global route's gap. On the worst endpoint (``bank_req_vpn[35]`` of arbiter 7) the
fitted route estimate still has the data path 45.6 ps short, and it clocks the capture flop 74.9 ps late (2,068.9
against 1,994.0 ps) because the top's tree nets read about twice their extracted load (``clkbuf_1_1_1_core_clk``
12.5 against 6.2 fF). One value per layer can't serve both the signal fit and the clock nets, whose M6 and M7 fit
to 0.226 and 0.090 fF/um. Why the tree's global routes carry that much more load was not checked. The runs were
``openroad -no_init -threads 2 -exit scripts/fit_wire_rc.tcl`` and ``scripts/compare_estimate.tcl`` with
``COMPARE_SESSION=extracted``, then ``estimated``. The fit stops on a missing SPEF and on the slice's SPEF (``59105
routed nets are not in the SPEF``).

``flow/tlb_cluster/open.tcl`` sources the generated values after the platform's, and ``make cluster-wire-rc``
writes them again from the current routed build.

Slices' latency before the tree
-------------------------------

Placement and its repair run with ideal clocks. The flow gave each slice's clock pin the negative of the slice's
own insertion delay (332.5 ps at SS), so that the slice's flops would be clocked with the top's. The timer already
does this with a timing model's clock tree paths: an ideal clock reaches a view's clock-to-output arcs less its
``max_clock_tree_path`` and its checks less its ``min_clock_tree_path`` (206.9 ps), shown as ``macro clock tree
delay``. The latency counted the insertion a second time. On the placed trial database (``report_checks`` through
``u_slice1/miss_vpn[1]`` and to ``u_slice6/miss_grant``):

================================== ================= =================
Slices' clock pins                 Request           Grant
================================== ================= =================
-332.5 ps (builds until 9176154)   +201.7 ps         -200.7 ps
-125.6 ps early, 0 late (now)      -130.8 ps         +6.2 ps
================================== ================= =================

Every earlier placement repair therefore worked on requests that read 332 ps too well and grants 207 ps too badly,
which is the placement's -205.6 ps of the build of 00c48a5. The pins now get only the difference between the two
tree paths as early latency, so that a check at a flop clocked late inside the slice doesn't read too well. After
placement repair the crossbar read +36.4 ps on requests and +6.2 ps on grants with this fix (``build/trial-fix``),
and +59.8 and +52.4 ps in the build below, whose global placement had it too.

The crossbar at the global route
--------------------------------

With the spine and the fitted estimate, both trials were timed at the global route on the estimate of the route
(``estimate_parasitics -global_routing``, SS, worst path through the slices' miss pins and to their grant and
lookup pins):

=========================================== ============== ============== ==============
Trial                                        Requests       Grants         Worst at SS
=========================================== ============== ============== ==============
Settings of 00c48a5 (cluster-route.rst)      +17.9 ps       -45.8 ps       -45.8 ps
``build/trial-new``, latency counted twice   +39.7 ps       +42.6 ps       -34.3 ps
``build/trial-fix``, latency fixed           +24.6 ps       +42.0 ps       -27.8 ps
=========================================== ============== ============== ==============

Both directions are above 20 ps, so the crossbar keeps its single cycle each way and the RTL stays as frozen. A
register stage on each slice's request and grant path, with the arbiter masking a granted slice for four edges, was
written and passed the bench (all 11 tests, coverage and mutants), but it was not landed. With no placement region,
the request stage would sit beside its slice, since only its input wire pulls it, and its long leg would still
cross the band, so it would have bought about 40 ps on requests for 392 flops and a slower miss rate. The estimate
of the route was 45.6 ps short of extraction on the worst data path of the last build (above), which the repair's
60 ps of extra uncertainty on the crossbar's capture pins covers.

The worst path of both trials is the broadcast's clock gate enable, from the walk queue's response registers at the
east end to ``u_broadcast/u_broadcast_gate/u_icg/ENA`` at the centre (-38.5 ps after the tree's repair, -27.8 ps
at the global route in ``build/trial-fix``). The gate's clock pin is clocked 200 ps ahead of its 94 flops, and
those flops' own paths keep +212 ps. The tree stage now gives a gate whose enable still misses after setup repair
delay buffers ahead of its clock pin, as many as its flops' paths can give up.

Build with these changes
------------------------

``make cluster-route`` and ``make cluster-gds`` with the flow of commit 1bd2b19, on the routed slice of commit
f651df9 and its views as ``flow/tlb_slice/views.tcl`` of commit 453371b writes them; 8 threads, 12 for both detailed
routes. Synthesis to the tree's start took 7 minutes, the tree 10, the global route 15. The tree stage delayed six
clock gates by 13 buffers in all; the broadcast's gate got one, as far as its flops' paths allowed (+46 ps with the
band's paths tightened), and four bank arbiters' lookup gates, which capture the crossbar's requests, got two to
four.

================================== ============== ============== ============== ==============
Figure                             Global route   Routed         After the ECO  Build of
                                                  (extracted)    (final)        00c48a5
================================== ============== ============== ============== ==============
Setup at SS                        +10.7 ps       -13.1 ps       -43.9 ps       -69.7 ps
Setup TNS at SS                    0              -13.1 ps       -164.6 ps      -1,840 ps
Crossbar requests at SS            +36.9 ps       -13.1 ps       -43.9 ps       -42.5 ps
Crossbar grants at SS              +47.3 ps       +21.3 ps       +24.1 ps       -69.7 ps
Hold at SS                         +47.4 ps       +45.5 ps       +43.5 ps       -0.0 ps
Hold at FF                         +20.6 ps       +14.9 ps       +16.0 ps       -0.2 ps
Data pins over 120 ps at SS        20 (estimate)  52, worst 142  23, worst 171  217, worst 161
Data pins over 90 ps at SS         --             1,602          --             2,586
Band's flops, spread at SS         51.6 (tree)    117.2 ps       111.3 ps       315 ps
================================== ============== ============== ============== ==============

Routed and after the ECO, the columns are the flow's own reports on the extracted SPEF (``5_2_route.spef`` with
``reports/5_4_eco_summary.txt``, and ``reports/6_summary.txt``); the spread is ``clock_report.tcl``'s late arrivals.
The detailed route took 59 minutes to no marker in seven passes (9,352, 1,980, 2,009, 115, 2, 2, 0). The threshold
swap after it found two cells and moved nothing. Before the ECO, the failing request is the longest of the crossbar, from
``u_slice0/miss_valid`` at the west end to bank 7's round robin (``after_last[7]``) at the east end, and two hold
buffers of the arbiter's own feedback sit on it (46 ps). After the ECO the worst is the other end of the band, from
``u_slice7``'s miss register to bank 0's lookup register (``bank_req_vpn[4]``).

The spine did not hold its skew on the routed clock nets: the taps whose flops needed ten delay buffers (0, 1 and
6) arrive 60 to 65 ps after their slices, and tap 7 (1,909 flops, 40 clock gates) spreads over 112 ps. The delay
buffers of a chain stand at one place in the estimate and are legalized apart, so their wires are missing from the
balance, and the clock nets' fitted values were off by 26% on average. Balancing on the global route's estimate, or
with the chains placed as they will be legalized, is the next step.

Hold buffers: the hold repairs after the tree and before the global route inserted 3,104 and 6,788 buffers (9,892,
against 9,510 in the build of 00c48a5). Of the 9,189 buffers named ``hold*`` in ``5_1_grt.odb``, the chains end at
4,124 scan inputs, 342 flop data pins, 427 slice inputs, 12 scan enables and 1,369 logic inputs. The scan paths take
most of them, repaired to the global route's 30 ps margin with ``scan_en`` free, so the better tree did not lower
the count.

Post-route ECO
--------------

``flow/tlb_cluster/eco.tcl`` (stage ``5_4_eco``) reads ``5_3_swap.odb`` and its routed parasitics, repairs data
transitions to 90 ps with ``repair_design``, sizes for setup with ``repair_timing -sequence sizeup,vt_swap``, repairs
hold at both corners in both modes to 8 ps with delay cells at the endpoints that ``repair_timing -hold`` leaves,
legalizes only the new and resized cells, takes the wires off every net whose pins changed or moved, and routes them
again (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``, which it runs again
after taking the wires off a net that stops it with DRT-1231). It stops on a missing input (seen once with no SPEF)
and on any marker left. On this build it inserted 1,147 buffers and resized 272 cells (1.98% of 71,825 instances)
for 847 slew misses, and sizing took setup from -10.3 to +11.6 ps on the estimate of the new nets. The route took
52.5 minutes on 12 threads to no marker in twelve passes (13,382, 1,198, 960, 104, 65, 20, 19, 13, 7, 3, 3, 0).

The ECO made timing worse. The router went over every tile again, as in the trial on the build of 00c48a5 (37
minutes a pass on 4 threads), and the incremental global route re-assigned the layers of the nets it touched, which
the global route stage had put on M4 to M6 by their resistance: setup went from -13.1 to -43.9 ps, and 23 pins over
120 ps remain, some of them new. As it stands the stage repairs the hold and most slews but costs the crossbar 30
ps; it needs an incremental route that keeps the layer assignment and the untouched wires, or a repair that moves
no cell (threshold swaps and in-place sizing).

Sign-off of this build
----------------------

``signoff run signoff/tlb_cluster.toml -j 10 --record --out build/signoff-top`` (76 minutes) ended ``SIGNOFF FAIL
tlb_cluster (not signed off): 26 passed; failed: slack, levels; open: electrical``. Routing, drc, lvs, clocks (the
clock slews and the port registers' skew), the grid and the drop (0.28% on VDD and 0.30% on VSS at the bumps) pass.

- slack: setup at SS by 43.0 ps on 9 endpoints (TNS -156.4 ps), the five reported all crossbar requests into the
  arbiters of banks 0 and 7. Hold passes at every corner in both modes, so the six hold rows of the last build had
  nothing under them and are taken out.
- electrical: 22 pins over 120 ps at SS (worst ``u_bank_arbiter3/_694_/A2`` at 170.4 ps), 7 at TT, 4 at FF.
- levels: ``no run of its own has judged this GDS`` for the slice. ``make cluster-gds`` streamed the slice's GDS
  again from its DEF at 07:09, after the slice's sign-off run had judged the stream before it.

signoff/pending carries this run's figures for slack and electrical. No run has checked the new rows.
``make targets-top targets-channels targets-ir``: SLVT 16.2% (8,960 of 55,172 cells), channels 9.94 to 10.37 um, IR
sums 0.77% (VDD) and 0.84% (VSS) against 3%, all pass.

Crossbar register stage, reviewed and not made
----------------------------------------------

After the sign-off run above, the register stage each way (written earlier and kept out of main) was put to a
fresh review against the requirements and the changed part of the specification. The review found it serious that
a stage below its slice leaves the 800 um leg from the stage to the far arbiter as it was, so that it buys only the
slice's own part of the path (about 40 ps) while the band taps that clock it arrive up to 65 ps after the slices.
The stage was not made. The review's cases and findings are in *Design review*, section Crossbar register stages,
and its finding on the message model (a miss that waits in a bank's queue while its page's fault is broadcast) is
listed among what the model leaves out.

ECO on the routed wires
-----------------------

Three causes of the ECO's loss were found on the build of the flow of 1bd2b19:

- The incremental global route put the nets it touched back on the low layers. ``global_route -end_incremental``
  now takes ``-resistance_aware``, as the global route stage does.
- Hold buffers from the repair before routing (30 ps margin) stood on the failing requests: two on the worst one
  (46 ps), three at ``u_slice7/miss_vpn[4]`` (99 ps) on the worst after the ECO. The ECO now removes each hold
  buffer on a path within its setup margin while the hold slack through it, less its delay, keeps the ECO's 8 ps at
  both corners. Removing a buffer inside the incremental route stopped with ``GRT-0703``, so removal comes before it,
  and each merged net gets a load reconnected after the route opens, which makes the route take it.
- Repair to the B0 stepping's 90 ps put 1,111 buffers on 847 nets, many of them crossbar requests, whose new wires
  read too well on the estimate: the trial's ECO read +11.7 ps and its extraction -22.1 ps. The A0 ECO now repairs
  data pins to 110 ps and leaves 90 ps to the B0 ECO. The routed database had 1,602 data pins over 90 ps, 2.2% of its
  instances, within the B0 ECO's 3%. Paths within 50 ps of failing (the 34 ps lost plus margin) are treated as
  failing, and a threshold swap is tried before sizing.

The trial (``build/eco-trial``, the ECO of commit b0e5f70 with the removal moved ahead of the route, on
``5_3_swap.odb`` of the flow of 1bd2b19, 12 threads) took 10 hold buffers off, inserted 1,111 cells, resized 271,
rerouted 2,225 nets and routed to no marker in 50 minutes. Its final report (flow's extraction):

=================================== ================ ================ ================
Figure                              Routed           ECO of 1bd2b19   ECO trial
=================================== ================ ================ ================
Setup at SS                         -13.1 ps         -43.9 ps         -22.1 ps
Setup TNS at SS                     -13.1 ps         -164.6 ps        -64.7 ps
Crossbar requests / grants at SS    -13.1 / +21.3    -43.9 / +24.1    -22.1 / +19.7
Hold at SS / FF                     +45.5 / +14.9    +43.5 / +16.0    +45.2 / +15.7
Data pins over 120 ps at SS         52               23               6 (worst 130.3)
=================================== ================ ================ ================

The worst path after the trial runs from ``u_slice7/miss_vpn[4]`` through three hold buffers and several ECO
buffers of the 90 ps repair to ``u_bank_arbiter0/bank_req_vpn[4]``. That reading led to the 110 ps target and the
50 ps margin above.

Build of the flow of commit b0e5f70
-----------------------------------

The top was built again from synthesis with the tree stage legalizing before it measures its taps and the wire
values refitted to the extraction of the routed build of 1bd2b19 (clock resistance 18% higher, the layers within a
few percent). Synthesis gave the same netlist. On the tree's estimate the band's flops spread 95.4 ps at SS (112.0
ps in the build of 1bd2b19) and 58.1 ps at FF. Hold repair inserted 3,645 buffers after the tree and 6,750 before
the global route (10,395). The global route read +10.2 ps at SS with no overflow, and the detailed route took 53
minutes to no marker (11,615, 2,102, 1,724, 98, 12, 8, 8, 0).

On its extraction the routed top meets setup: +12.8 ps at SS with no failing endpoint, hold +52.9 ps at SS and
+20.6 ps at FF, 71 data pins over 120 ps and 1,750 over 90 ps at SS, no clock pin over 70 ps
(``reports/5_4_eco_summary.txt``, before).

The ECO of commit 6854dbf on it took 23 hold buffers off paths within 50 ps, inserted 147 cells, resized 37, swapped
39 thresholds (0.31% of 72,177 instances) and left 7 pins over 120 ps and setup at +15.2 ps on its estimate, with
379 nets to route again. The route did not finish: it stopped twice with ``DRT-1231`` on scan enable pins of
untouched flops (``u_bank_arbiter6/bank_req_vpn[20]``, then a collector queue flop), and the third attempt, after
taking those nets' wires off, stalled at 1,829 markers for its last passes. The stage stopped on the markers, as it
is written to, and kept ``5_4_eco_markers.odb``. No final database or sign-off run of this build exists.

The wide taps were not the legalization's doing. The taps whose mean arrives 36 to 64 ps after their slices (0, 1, 6
and 7) are those whose bank lookup gate took 1 to 3 delay buffers for its late enable, which delays that gate's
flops on purpose. The paragraph on the spine above reads the cause wrongly.

The ECO's route is taken up in the next section.

ECO routed from the guides, and the transition stage
----------------------------------------------------

The ECO's detailed route now takes every signal wire off and routes the whole top again from the guides, as the
route stage does. The changed nets get their guides from the incremental global route, the others keep theirs. On
the routed database of the build of b0e5f70 the ECO made the same changes as before (0.31% of 72,177 instances,
379 nets rerouted), and the route took 58 minutes on 12 threads to no marker (13,663, 2,409, 1,899, 95, 6, 5, 5, 0
after its passes). The run used the steps of commit 103c9c5 before they were moved into
``flow/tlb_cluster/eco_procs.tcl``. A run of the moved script up to the route, on the same database, wrote the same
summary.

Extracted, the result met setup and hold but left 7 data pins over 120 ps at SS, up to 148.3 ps
(``place58421/A``), all on two-load nets of 66 to 87 um. Two were on a net that the ECO's design repair had made
and that its placement estimate read under 110 ps. The others were on nets buffered before the route, two of them
(``net64294``) among the 7 pins that the ECO's repair could not mend even on its estimate. The sign-off run of that build
(``build/signoff-top-eco1``) passed setup and failed only on these transitions: 6 pins at SS, 4 at TT and 2 at FF.

A second stage, ``5_5_slew`` (``flow/tlb_cluster/eco_slew.tcl``), now runs on the extracted ECO database. It
splits every data net with a pin over 110 ps at SS with a BUFx6f at the middle between its driver and its loads,
legalizes only the new buffers, and routes the whole top again from the guides. On that build it split 38 nets (49
pins, 0.05% of the instances), and the route took 63 minutes to no marker (14,917, 2,440, 1,946, 80, 0).

================================ ============== ============== ============== ==============
Figure (extracted, SS unless     Routed         ECO, routed    Slew stage,    Sign-off of
noted)                                          from guides    routed         the slew stage
================================ ============== ============== ============== ==============
Setup WNS                        +12.8 ps       +19.2 ps       +10.1 ps       +13.0 ps
Hold worst at SS / FF            +52.9 / +20.6  +52.1 / +20.3  +52.1 / +19.2  +51.9 / +18.9
Data pins over 120 ps            71             7              1              1 (123.2 ps)
Data pins over 90 ps             1,750          1,490          1,393
Clock pins over 70 ps            0              0              0
================================ ============== ============== ============== ==============

The worst path after the slew stage is a grant from ``u_bank_arbiter7`` into ``u_slice6``, launched at 849 ps
behind the five delay buffers of tap 7. No split buffer stands on it, so the 9 ps it lost come from the second
route. The one pin left over 120 ps, ``u_broadcast/place45903/A`` at 123.3 ps, was under 110 ps before the stage,
and the second route pushed it over. Splitting from a lower figure (about 100 ps, some 250 nets) leaves more room
for the route's scatter.

The sign-off run of the slew stage's build (``-j 12 --record``) was killed by the kernel when the machine ran out
of memory after 35 minutes, while a clean-clone CI trial and the slice's B0 ECO ran beside it. Of its 23 checks
that had finished, electrical failed on the one pin at SS in both modes and on its stale TT and FF pending rows,
slack passed but for its stale pending row, and the rest passed (lvs, grid, placement, macros, power among them).
drc, ir, clocks, constrained, exceptions, sdc, routing, levels and goals did not run on this build. The one pin's
driver, a BUFx3 in LVT, reads 113.7 ps in SLVT on the same wires, and a threshold swap needs no new route. The next
build splits from about 100 ps and swaps the drivers of what the route leaves over 120 ps.

Rebuild from an empty build folder, with the threshold-swap stage
-----------------------------------------------------------------

The machine's build folder was empty, so both levels were rebuilt from the committed files: the slice with ``make
slice-gds slice-abstract`` (1 hour 33 minutes) and the top with ``make cluster-gds`` at commit a905790 (3 hours 38
minutes). The slice's route differed a little from the build of f651df9 (``slice-route.rst``), so the slice's
views and every top stage differ too. The
top's flow is that of b0e5f70 with the ECO and transition stages of 103c9c5, and one new stage.

The new stage, ``5_6_vt`` (``flow/tlb_cluster/eco_vt.tcl``), runs on the extracted transition stage and changes no
wire. It swaps to SLVT the driver of every data pin over 110 ps at SS, because on the last build the transition
stage's route had pushed one pin to 123.3 ps whose driver reads 113.7 ps in SLVT on the same wires. It also holds
every top path into a slice pin to 12 ps plus 0.4 ps for each ps of transition at that pin, by swapping the cells
on its worst path to SLVT, because flat timing read paths into the slices about 10 ps worse than the top does. Part
of that gap was traced on the routed slice: the views' input checks are scalars that ``write_timing_model`` measures
at an ideal input transition, and ``miss_grant`` loses 15.1 ps of setup slack at 40 ps and 26.3 ps at 80 ps (SS,
derated). The grant pins of this build carry only about 11 to 17 ps, so most of the gap is still not explained.

================================ ============== ============== ============== ==============
Figure (extracted, SS unless     Routed         ECO, routed    Slew stage,    Swap stage and
noted)                                          from guides    routed         final
================================ ============== ============== ============== ==============
Setup WNS                        +11.5 ps       +25.5 ps       +22.8 ps       +22.8 ps
Hold worst at SS / FF            +45.2 / +19.8  +45.0 / +19.4  +46.6 / +20.4  +46.6 / +20.4
Data pins over 120 ps            96             11             0              0
Data pins over 90 ps             1,914          1,441          1,422          1,419
Detailed route (12 threads)      51 minutes     58 minutes     65 minutes     none
Markers after the first pass     8,755          10,719         12,333
Markers after the route          0              0              0
================================ ============== ============== ============== ==============

The ECO inserted 179 cells, resized 26, swapped 71 and removed 22 hold buffers (0.38% of 71,893 instances), the
transition stage split 34 nets (47 pins), and the swap stage swapped 6 drivers and found no slice path under its
margin. The routed top's paths are a crossbar request at +22.8 ps and a grant at +24.3 ps. The clock pin counts in
these reports are not measurements: ``report_figures`` sets a ``-clock_path`` limit that the timer does not apply
(``eco-b0.rst``). The top's sign-off has not been run on this build.

Sign-off of the rebuilt top
---------------------------

``signoff run signoff/tlb_cluster.toml -j 8 --record --out build/signoff-top`` on the build of commit a905790 took
73 minutes alone on the machine, beside the first minutes of the top's B0 ECO (whose detailed route was stopped
when memory ran short). Every check that judges the design passed; the run ended ``SIGNOFF FAIL`` only because the
two pending rows of the old build's transition miss found nothing to hold:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 2439 s
           fail pending/slew/func/SS: nothing fails under the pending row tlb_cluster:electrical:slew/func/SS: remove the row
   PASS  slack        39 of 39 items passed, 2439 s
   PASS  drc          3 of 3 items passed, 3785 s
   PASS  ir           2 of 2 items passed, 3989 s
   PASS  routing      6 of 6 items passed, 4354 s
   SIGNOFF FAIL tlb_cluster (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

================================ ==================================================================
Figure (sign-off)                Value
================================ ==================================================================
Setup at SS, func                +25.0 ps, ``u_slice0/miss_vpn[4]`` to ``u_bank_arbiter7/bank_req_vpn[4]``
Hold at SS / TT / FF             +46.6 / +30.7 / +20.4 ps (both modes)
Worst data transition            112.3 ps at SS (``place59851/A``), 0 pins over 120 ps in any corner or mode
Clock slew at TT                 28.9 ps, 0 of 4,250 pins over 60 ps
Port skew of core_clk, func      47.9 ps at SS, 35.3 at TT, 28.6 at FF (at most 62.5)
Static IR drop                   1.37% VDD, 1.36% VSS (at most 2.25%)
Power at TT                      424.0 mW
================================ ==================================================================

The two rows were taken out of ``signoff/pending``, and the same command ran again on the same build, alone on
the machine for its first 52 minutes and beside the top's clock tree and global route and the slice's B0 route after
that (78 minutes in all). It ended ``SIGNOFF PASS``, and its 16 recorded figures in ``runs/signoff.csv`` came out
equal to those of the first run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3342 s
   PASS  slack        39 of 39 items passed, 3342 s
   PASS  drc          3 of 3 items passed, 4690 s
   PASS  routing      6 of 6 items passed, 4698 s
   SIGNOFF PASS tlb_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

So the A0 top of the build of commit a905790 is signed off. It was not made by one ``make signoff`` from an empty
build folder: the slice, the top and the sign-off run came from separate make targets over two sessions, on build
folders kept between them.

Top rebuilt with a buffer at the clock port
-------------------------------------------

The B0 check read the ``core_clk`` port and the spine's first buffer at 87 to 89 ps at SS on the top of commit
a905790: the BUFx2 that the limits give every input drove the whole 68 um from the pin to that buffer, and the
frozen B0 ECO may not add a clock buffer. ``flow/tlb_cluster/cts.tcl`` of commit a14fd8c puts a clock buffer
(``core_clk_port_buffer``) in the row nearest to the pin, at (481.88, 1.08) um, ahead of the spine. ``make
cluster-gds`` rebuilt the top from the clock tree on (the stages before it kept their content stamps), with the
detailed routes on 12 threads; from the clock tree to the GDS it took 4 hours 34 minutes, beside the top's A0
sign-off run and the slice's B0 route.

=========================================  ======================  ======================
Figure (flow's own reports, worst hold      a905790                 a14fd8c, port buffer
of SS and FF)
=========================================  ======================  ======================
Global route: overflow, setup at SS        not recorded            0, +20.3 ps
Detailed route: setup at SS, hold          +11.5 ps, +19.8 ps      +13.2 ps, +19.4 ps
Final: setup at SS, hold                   +22.8 ps, +20.4 ps      +11.7 ps, +18.7 ps
Band skew at SS, routed (clock report)     not read here           121.4 ps
=========================================  ======================  ======================

The final report's crossbar lines: requests +25.6 ps and grants +34.4 ps at SS. The band's skew at SS is 121.4
ps, against the 60 ps aim; taps 0, 1 and 7 spread most (66.5, 66.3 and 88.1 ps). ``make cluster-b0-check`` with
``CLUSTER_B0_CHECK_ODB`` and ``CLUSTER_B0_CHECK_SPEF`` set to this build's A0 ``6_final`` counted no clock pin over
70 ps at SS (the top of a905790 had 2, at 87 to 89 ps), 1,307 data pins over 90 ps (worst 110.8 ps; A0 repairs to
120 ps) and no hold endpoint under 5 ps. No sign-off run of this build was made, so the A0 figures of the README
stay those of a905790.

A sign-off run of this build (``signoff run signoff/tlb_cluster.toml -j 8 --record --out build/signoff-top``) was
started twice. The first was stopped by a memory guard beside the B0 top's detailed route (the two together need
more than the machine's 47 GB). The second failed its gds checks: ``gds/wires: 762934 wires, vias or pins of the
database are missing from the GDS`` and ``gds/cells: 18759 cells differ between the GDS and the database``. The
build folder's ``6_final.gds`` was still the one of a905790's build: the run that rebuilt the top wrote the final
database, DEF and reports but not the GDS, and its log was not kept. That run was stopped, and ``make cluster-gds``
then wrote the GDS from this build's DEF. This build still has no sign-off run.

Top rebuilt from the RTL of the invalidation fixes
--------------------------------------------------

The machine's build folder was empty, so the slice was rebuilt with ``make slice-gds slice-abstract`` (its inputs
unchanged since commit 98b4bd5; sign-off ``SIGNOFF PASS`` again, setup +10.3 ps and hold +9.8 ps, as before), and
the top with ``make cluster-gds`` from the RTL of commit 8149e65 (INVAL_CMD scope 3 sent as scope 0, walks marked
stale only by a covering invalidation; ``invalidation-rules.rst``), with the flow of a14fd8c. The top's synthesis
gave 18,610 cells (81,813 um2 with the slices' area), and placement 44,223 cells of 6,214 um2 (18.9% SLVT). Synthesis
to the end of placement took 10 minutes, the tree 11 and the global route 20. The detailed route took 73 minutes on
12 threads (11,804, 2,435, 1,942, 50, 9, 7, 7 and 0 markers), beside the slice's B0 ECO.

=========================================  ======================  ======================
Figure (flow's own reports, worst hold      a14fd8c, port buffer    8149e65, this build
of SS and FF)                               (RTL before the fixes)
=========================================  ======================  ======================
Placement: crossbar requests, grants       not recorded            +60.8 ps, +64.6 ps
Tree (placement estimate): setup, hold     not recorded            -11.5 ps, +5.7 ps
Global route: overflow, setup at SS        0, +20.3 ps             0, setup met, hold +23.1 ps
Detailed route: setup at SS, hold          +13.2 ps, +19.4 ps      +8.0 ps, +22.6 ps
Threshold swap: setup at SS                not recorded            +14.5 ps
ECO, routed: setup at SS, hold             not recorded            +16.0 ps, +22.6 ps
ECO, routed: data pins over 120 ps at SS   not recorded            13
Transition stage, routed: setup, hold      not recorded            +21.0 ps, +22.7 ps
Final: data pins over 120 ps at SS         not recorded            0
=========================================  ======================  ======================

The ECO inserted 175 cells, resized 51, swapped 39 and removed 6 (0.37% of 72,489 instances), and its route from the
guides took 81 minutes to no marker (14,376, 2,808, 2,302, 231, 61, 17, 8, 8, 0). A first run of the transition
stage was stopped during its route to land. ``make cluster-gds`` then ran it again from the saved ECO database: it
split 54 nets (89 pins over 110 ps) with 54 BUFx6f, and its route from the guides took 95 minutes on 12 threads to no
marker (16,149, 3,184, 2,447, 151, 71, 50, 56, 20, 20, 0). The threshold swap moved 12 drivers to SLVT and found no
path into the slices under its margin. The final database has 54,912 cells (18.0% SLVT, ``make targets-top``), and
the final report gives setup +21.0 ps at SS (a crossbar request at +37.7 ps, a grant at +52.6 ps) and hold +22.7 ps
at FF. Its clock report spreads the band's flops over 109.5 ps at SS in late arrivals (66.5 ps at FF), against the
60 ps aim, with taps 7, 0 and 4 the widest (77.1, 65.7 and 63.9 ps), and puts the slices' flops 6.9 to 10.9 ps
after the top's.

``signoff run signoff/tlb_cluster.toml -j 8 --record --out build/signoff-top`` ran on this build from a clean
checkout of commit 04fcc79 (whose ``build`` link led to the same build folder), so that the bench under change in
the working tree stayed out of it. The top's B0 ECO ran beside it for 20 minutes and was stopped when free memory
fell under 4 GB. The run took 86 minutes and ended ``SIGNOFF PASS`` (28 checks pass; the lock has no reference in
such a checkout and was compared separately, ``--only lock``, PASS):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2703 s
   PASS  slack        39 of 39 items passed, 2703 s
   PASS  clocks       16 of 16 items passed, 3805 s
   PASS  routing      6 of 6 items passed, 4685 s
   PASS  drc          3 of 3 items passed, 5178 s
   SIGNOFF PASS tlb_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

================================ ==================================================================
Figure (sign-off)                Value
================================ ==================================================================
Setup at SS, func                +22.4 ps, ``u_walk_queue/response_vpn[33]`` to ``u_broadcast/bcast_l2_write[3]``
Hold at SS / TT / FF             +52.7 / +34.9 / +22.9 ps (both modes; FF: ``u_slice0/miss_type[0]`` into
                                 ``u_bank_arbiter0``)
Worst data transition            113.1 ps at SS (``place58521/A``), 0 pins over 120 ps in any corner or mode
Clock slew at TT                 31.1 ps, 0 of 4,250 pins over 60 ps
Port skew of core_clk, func      21.7 ps at SS, 14.6 at TT, 11.8 at FF (at most 62.5)
Static IR drop                   1.37% VDD, 1.36% VSS (at most 2.25%); with the slice's, 1.87% and 1.90%
                                 (``make targets-ir``, at most 3%)
Power at TT                      424.0 mW
Cell area, synthesis cells       7,142.6 um2, 18,602
================================ ==================================================================

``make cluster-picture`` redrew ``doc/images/cluster_routed.png`` from this build. ``make targets-channels``
passes (9.94 to 10.37 um), and ``make cluster-scan-sim`` shifts through all 36 chains (SCAN PASS, 153 s).

``make flat-timing`` (both netlists flat, each with its own parasitics) passes in both modes at SS and FF: setup
+21.0 ps at SS in the top (+34.9 ps out of the slices, +27.9 ps into them) and hold +9.8 ps at FF inside the
slices. ``signoff run signoff/tlb_cluster.toml --only gatesim`` on this build, with the bench of commit 961e7df
(``+test=inval_edge`` inside ``+test=inval_stream``), passes 24 of 24 runs on the synthesized and the final netlist.

Functional ECO of the walk queue's stale mark
---------------------------------------------

The walk queue of commit 035266d clears an entry's stale mark when a walk is allocated to it, also in the cycle of
an invalidation (``runs/invalidation-rules.rst``, section Walks allocated at the broadcast edge). The top was not
laid out again. ``make`` builds the base from the RTL of commit 8149e65, which git writes into the build folder,
and stage 5_7 (``flow/tlb_cluster/func_eco.tcl``) applies the change to the routed base before fill. The base
stages' stamps did not change, so ``make cluster-gds`` ran only the new stage and final on the signed-off build.

Each of the 16 stale flops (``SDFHx1``, D in true polarity) keeps its next-state logic, and its D pin now takes that
value AND NOT ``allocate[i]``: an ``INVx1`` on the old D net and a ``NOR2x1`` (both SLVT) with the entry's clock-gate
enable, which the RTL drives with ``allocate[i]`` (entries 9 and 11 through the enable's hold buffer). Only the 32
new cells were legalized (largest move 1.2 um), and no start cell moved. On the base's parasitics with estimates for
the new nets, the worst setup slack through the new cells was +73.2 ps at SS and hold +41.4 ps at FF, and the top's
figures did not move (setup +21.0 ps, hold +22.7 ps at FF). Before routing, ``signoff --only equiv,rtl`` on the
unrouted database passed against the synthesis of the tree's RTL (``1_synth_eco.v``) and against the RTL, and on the
base failed both at exactly the 16 stale registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 44 s
           fail registers: 16 of 4250 registers' next states differ from the synthesised netlist: u_walk_queue.stale[0], ...
   FAIL  rtl          5 of 6 items passed, 52 s

The stage then routed the whole top again from its guides, as the other ECO stages do (64 nets changed): 77 minutes
on 12 threads to no marker (16,433, 2,920, 2,523, 137, 85, 56, 6, 1, 1, 0). The final report gives setup +25.2 ps at
SS (crossbar requests +35.7 ps, grants +50.4 ps) and hold +22.6 ps at FF. The clock report spreads the band's flops
over 109.7 ps at SS and 65.2 ps at FF. The final database has 54,944 cells, 18.1% SLVT (``make targets-top``, 9,938
cells), ``make targets-channels`` passes (9.94 to 10.37 um), ``make cluster-scan-sim`` shifts through all 36 chains
(SCAN PASS, 158 s), and ``make cluster-picture`` redrew ``doc/images/cluster_routed.png``. A first ``make
cluster-gds`` did not stream the GDS again, because its rule named only the DEF, which has no recipe of its own;
the rule now names the database too.

``signoff run signoff/tlb_cluster.toml -j 8 --record --out build/signoff-top`` took 71 minutes and passed 29 checks
but failed ``levels``: the slice's sign-off report listed ``rtl/cluster_walk_queue.sv`` among its inputs, which had
changed since. The slice's layout and RTL did not change, and its sign-off was run again on the current tree.

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail tlb_slice: build/signoff-slice/report.json says PASS, but changed since: rtl/cluster_walk_queue.sv
   SIGNOFF FAIL tlb_cluster (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

================================ ==================================================================
Figure (sign-off, first run)     Value
================================ ==================================================================
Setup at SS, func                +26.7 ps, ``u_walk_queue/response_vpn[33]`` to ``u_broadcast/bcast_l2_write[3]``
Hold at SS / TT / FF             +53.0 / +35.4 / +22.8 ps (both modes; FF: ``u_slice0/miss_vpn[7]`` into
                                 ``u_bank_arbiter0``)
Worst data transition            113.8 ps at SS (``u_walk_queue/_6696_/A``), 0 pins over 120 ps in any corner or mode
Clock slew at TT                 31.3 ps, 0 of 4,250 pins over 60 ps
Port skew of core_clk, func      21.1 ps at SS, 14.1 at TT, 11.3 at FF (at most 62.5)
Static IR drop                   1.37% VDD, 1.36% VSS (at most 2.25%)
Power at TT                      424.0 mW
Frozen against 5_6_vt            32 cells added, none removed, resized or moved; ports, pins, outline, clock tree kept
Cell area, synthesis cells       7,144.7 um2, 18,648
================================ ==================================================================

``signoff run signoff/tlb_slice.toml -j 6 --record`` on the current tree ended ``SIGNOFF PASS`` (28 checks, setup
+10.3 ps, hold +9.8 ps, as before), and so did ``signoff run signoff/tlb_slice_b0.toml -j 4 --record`` (29 checks,
setup +5.4 ps, hold +4.7 ps, 95 cells changed), whose report the B0 top's check of its levels reads.

The top's sign-off was then run again on the same build (``signoff run signoff/tlb_cluster.toml -j 8 --record --out
build/signoff-top`` at commit 04d28ff, 78 minutes). It ended ``SIGNOFF PASS`` with the figures of the first run
above (power 424.1 mW, IR 1.37% and 1.36%):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 215 s
   PASS  slack        39 of 39 items passed, 2834 s
   PASS  drc          3 of 3 items passed, 3723 s
   PASS  ir           2 of 2 items passed, 3922 s
   SIGNOFF PASS tlb_cluster: 30 passed; not applicable: antenna, rebuilt, faults, record

``make targets-ir`` passes with the slice's drop (1.87% VDD, 1.90% VSS, at most 3%), and ``make handoff-a0`` copied
the 18 A0 files again.
``make flat-timing`` passes in both modes at SS and FF: setup +24.4 ps at SS into the slices (+25.2 ps in the top,
+32.8 ps out of the slices) and hold +9.8 ps at FF inside the slices.
