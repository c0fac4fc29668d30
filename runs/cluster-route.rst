Top clock tree and routing
=========================

The top went from its placed database (``make cluster-place``, on the routed slice's views) through its clock
tree and global route with the stage scripts of commit b927595: ``make cluster-cts`` and ``make cluster-grt``, 4
threads each. Timing is at SS and FF with 5% OCV, 38 ps of setup and 5 ps of hold uncertainty, on the slice's
views, which leave out the paths inside the slices.

Clock tree
----------

The tree builder drives the top's 4,172 flops and 64 clock gates. The eight slice clock pins are taken off
``core_clk`` before it runs and get a trunk of their own along the band's top rows: 15 branch buffers and 24
repeaters, one at least every 50 um. Three delay buffers at the trunk's root then put the slices' flops within
3.8 ps of the top's flops at SS. From ``build/tlb_cluster/logs/4_clock_report.log`` (placement parasitics):

=================== ======= ============= ============= ============= =============
Sinks of core_clk   Count   SS mean ps    SS skew ps    FF mean ps    FF skew ps
=================== ======= ============= ============= ============= =============
flops               4,172   769.3         349.2         454.2         234.6
clock gates         64      679.8         173.3         403.2         96.2
slice clock pins    8       448.8         54.0          264.3         31.8
=================== ======= ============= ============= ============= =============

The slices' flops, at their pin plus the slice's own 316.8 ps, come -3.8 to -3.5 ps from the top's flops at SS
and +3.8 to +4.1 ps at FF. The skew of the top's flops is mostly two registers of the walk queue's issue arbiter
at 1,024 ps. The other flops lie between 762 and 907 ps at SS. ``reg_clk`` reaches its 77 flops at 143.7 ps with
34.2 ps of skew.

Repair after the tree took setup at SS from -302.4 to -104.9 ps and hold from -231.0 to +9.2 ps, with 3,449 hold
buffers. The worst setup path was the crossbar grant into ``u_slice6/miss_grant``.

Global route
------------

Four runs of the stage were needed. The figures are from the stage's log at each step:

=========================================================== ============ ============ ===============
Run                                                         Setup at SS  Hold         Outcome
=========================================================== ============ ============ ===============
Stock layer assignment                                      -275.3 ps    -88.1 ps     setup repair
                                                                                      stopped after
                                                                                      30 min
Resistance-aware assignment, critical tenth first           -49.1 ps     -7.0 ps      --
Same, then slew repair to 90 ps and an incremental route    -205.1 ps    --           setup repair
                                                                                      stopped
Same, hold repair on the placement estimate, then an        -266.2 ps    -88.0 ps FF  discarded
incremental route
Hold repair on the placement estimate, then the route       -58.4 ps     -8.7 ps SS,  routed
(the stage as committed)                                                  -5.3 ps FF
=========================================================== ============ ============ ===============

With the stock assignment the crossbar's long band nets stayed on M2 to M4, and a path from ``u_slice0`` to bank
7's arbiter spent 890 ps in 22 repeaters over about 700 um. ``global_route -resistance_aware
-critical_nets_percentage 10`` put those nets on M4 and M6 and took setup to -49.1 ps before any repair. Any
incremental route after a repair undid that assignment for the nets that it touched, and with them the slices'
clock trunk, which then reached the slices 136 ps later at FF and broke hold on the SM request inputs. The stage
therefore repairs hold before routing, on the placement estimate, and routes once. The hold repair also gives
``scan_en`` the shift mode's hold budget, since the functional SDC holds it at 0. It added 69 buffers, most of them
on ``scan_en``'s paths into the collector's SE pins, which had missed by 72 ps.

The route has no overflow. Setup is -58.4 ps at SS (TNS -1,126 ps), inside the -60 ps that the detailed route
accepts, and +196.9 ps at FF. No setup or slew repair runs after the tree's, so 425 pins are over 120 ps on the
global route's parasitics, the worst 192.4 ps at ``place52860/A``. They are left to the B0 transition ECO.

Detailed route
--------------

``make cluster-route`` started from that global route on 8 threads. In the first attempt, the first pass took 66
minutes and 16.2 GB, and the second stood at 70% with 18,234 markers after nearly an hour when it was stopped. The
stage now writes each pass's markers and stops after iteration 3, however many are left (commit 196c26b). Its
passes, from ``build/tlb_cluster/logs/5_2_route.log``:

========= ========== ============ ===================================================
Iteration Minutes    Markers      Most common
========= ========== ============ ===================================================
0         51         33,529       M4: eolKeepOut 7,160, shorts 4,217, spacing 2,711
1         73         10,146       M4: eolKeepOut 2,986, shorts 1,175, spacing 768
2         43         7,058        not kept (the log was lost with its machine)
3         36         491          M4: eolKeepOut 64, shorts 53, spacing 45; M3 spacing 45
========= ========== ============ ===================================================

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

The markers of iteration 1 (``reports/5_2_route_drc.rpt-1.rpt``) were sorted by place with a short script:

- 60% of them lie in the top 10 um of the band (y from 50 to 62 um), under the slices' pins and in the bank
  arbiters' boxes, which hang from the band's top edge. The densest 20 um columns are the collector and broadcast at
  x = 460 um (1,225 markers) and the east end at x = 880 to 900 um (1,546).
- 43% of the M4 markers in the band lie within 0.1 um of the centre of an M5 strap of the band's grid, where an even
  spread would put 19%.

The band's grid joins its M2 rails to the M5 straps by stacked vias at every crossing, 67,504 for each supply. Each
leaves an M4 pad of 104 x 24 nm, one track wide, every 0.54 um along each strap. Since the rails are 0.27 um apart
and the M4 tracks 48 nm, 416 of the band's 1,248 M4 tracks (33%) pass within the minimum spacing of such pads, every
1.08 um along the band. A long horizontal net on those tracks cannot pass, and the pads' line ends bring the
eolKeepOut markers. The global route counted little of this: with the pads gone (below), its M4 resource rose only
from 2,594,490 to 2,675,440 (3%). So the global route's M4 was about a third fuller than it reported, and most so
in the band's crowded top rows.

Trial: the band's grid without M4 pads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of the flow in ``build/flow-scratch-top/pdnalt`` replaced the band's M5 straps by M3 straps (0.09 um wide, a
pair every 4.32 um) joined to the rails by V2, with one via stack from M3 to each crossing M6 strap (``-max_rows 1
-max_columns 1``). M4 then holds 4,616 pads for each supply, all under the M6 straps, in place of 67,504. The
placement came out the same, and from the same stages:

=============================== ===================== =====================
Figure                          Grid as built         Trial grid
=============================== ===================== =====================
Global route overflow           0                     0
Setup at SS after global route  -58.4 ps              -75.3 ps
Hold at SS, FF                  -8.7 ps, -5.3 ps      -0.4 ps, -2.9 ps
Markers at 90% of iteration 0  28,617 (8 threads)    12,026 (4 threads)
=============================== ===================== =====================

The trial's first pass was read at 90%, where it held less than half the markers of the grid as built at the same
point. Its machine was shut down before the pass ended, and the trial grid's drop was not measured. Its setup at
global route was 17 ps worse than the committed grid's and below the -60 ps that the detailed route accepts.

Final stage and loss of the run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route wrote ``5_2_route.odb`` with 491 markers after 3 h 22 min: 53 M4 shorts, 34 on M3 and 21 on M2,
the rest spacing, end-of-line and cut markers. The RTL change of commit 37c9ff1 (the walk queue's fault count)
landed while it ran, so ``make`` would have rebuilt the top from synthesis. The final stage (fill, netlist,
parasitics, reports, GDS and the layout picture ``doc/images/cluster_routed.png``) was therefore run by hand on that
database, with the scripts of commit 196c26b. The machine was then shut down during the sign-off run that followed,
and the build folder was lost with it: the routed database, its reports and the sign-off results are gone, and only
the picture survived in the checkout. The picture shows that routed top of 196c26b, with the RTL before 37c9ff1.

Changes for the next run
~~~~~~~~~~~~~~~~~~~~~~~~

From the marker places above, the top's flow now builds the band's grid from M3 straps, as in the trial, and its
units' placement boxes hang 5.4 um (20 rows) below the band's top, so that the rows under the slices' pins are left
to the nets that enter and leave the slices. Both take effect from the next run of the top from synthesis, on the
new RTL; see ``runs/runs.csv`` for its figures.

Build on the slice at its fixed outline
---------------------------------------

The top was built again from synthesis on the routed slice's views of commit d20a881, with the stage scripts of
commit 353ed09: ``make cluster-route``, 8 threads for each stage and 12 for the detailed route. The slice's
abstract is now 106.704 x 184.68 um, so the die is 974.592 x 252.18 um (933.1 um before).

Trial on views of the slice's global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the slice routed, the top ran through its global route in ``build/scratch-top`` on views written from the
slice's global route with a propagated clock, and with the stage scripts before 353ed09. It showed what that commit
changes:

- Setup at SS was +1.0 ps after the global route, where the committed M3-strap grid had read -75.3 ps on the
  narrower die. A threshold swap of 26 cells (``repair_timing -sequence vt_swap``) took it to +8.9 ps. The swap keeps
  every footprint and pin, so it needs no incremental route, and every net kept its guides (checked on the saved
  database).
- Hold, repaired to 12 ps on the placement estimate, read -14.1 ps at SS and -6.9 ps at FF after the global route,
  on scan paths whose capture clocks the routed clock nets had delayed by up to 125 ps against their launch. The
  stage now repairs to 30 ps before routing.

Clock tree and global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement ended at -210.1 ps on the crossbar grant with ideal clocks (``logs/3_5_report.log``). After the tree and
its repair, setup was -199.2 ps at SS on the placement estimate, with 4,071 hold buffers. The slices' flops come
within 12.1 ps of the top's at SS and 2.2 ps at FF (``logs/4_clock_report.log``):

=================== ======= ============= ============= ============= =============
Sinks of core_clk   Count   SS mean ps    SS skew ps    FF mean ps    FF skew ps
=================== ======= ============= ============= ============= =============
flops               4,173   792.6         307.2         467.4         202.5
clock gates         64      701.0         152.5         414.6         84.0
slice clock pins    8       446.8         53.8          263.9         31.7
=================== ======= ============= ============= ============= =============

The global route stage added 6,264 hold buffers to the 30 ps margin, and 4 more on 3 endpoints in the shift-mode
reset repair that followed. From ``reports/5_1_grt_summary.txt`` and the stage's log:

=============================== =====================
Figure                          Global route
=============================== =====================
Overflow                        0 (13.9% of the resources in use)
Setup at SS                     -12.2 ps, TNS -29.6 ps, after 113 threshold swaps
Setup at FF                     +279.9 ps
Hold at SS, FF                  +0.8 ps, -0.1 ps
Pins over 120 ps                52, worst 148.3 ps
=============================== =====================

Detailed route and final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route on 12 threads took 57 minutes for its four passes, against 3 h 22 min for the grid with M5
straps on 8 threads, and its markers fell far faster (``logs/5_2_route.log``):

========= ========== ============ ===================================================
Iteration Minutes    Markers      Most common
========= ========== ============ ===================================================
0         17         12,730       --
1         21         2,512        --
2         11         2,241        --
3         6          100          M4: eolKeepOut 27, spacing 13, shorts 6
========= ========== ============ ===================================================

The stage stops after iteration 3, as committed, so 100 markers remain: 14 shorts, 25 spacing, 49 end-of-line, 9
cut spacing and 3 rechecks. At six minutes a pass, a few more passes would very likely clear them, and the
bound can rise with the next build.

The final stage's extracted timing (``reports/6_summary.txt``) is far from the global route's estimate:

=============================== ===================== =====================
Figure                          Global route          Extracted
=============================== ===================== =====================
Setup at SS                     -12.2 ps              -122.0 ps, TNS -7,616 ps
Setup at FF                     +279.9 ps             +316.3 ps
Hold at SS                      +0.8 ps               +4.4 ps
Hold at FF                      -0.1 ps               -11.0 ps
Pins over 120 ps                52                    217, worst 164.2 ps
=============================== ===================== =====================

By group at SS, the crossbar requests miss by 122.0 ps and the grants by 17.4 ps, while the bank responses and the
broadcast pass by 257.3 and 165.7 ps. The worst path runs from ``u_slice1/miss_vpn[28]`` through about 25 repeaters
to ``u_bank_arbiter7``. Part of the loss is the slices' clock trunk: on its routed wires it reaches the slices' flops
38.9 to 50.4 ps after the top's flops at SS (``logs/6_clock_report.log``), where the tree had balanced them to
within 12.1 ps on the estimate, so every path that starts in a slice launches late. The rest is the routed RC of
the crossbar's long nets against the global route's estimate, which this run did not separate.

Sign-off
~~~~~~~~

``signoff run signoff/tlb_cluster.toml -j 12 --record --out build/signoff-top`` ran on this build. Its checks of
function, structure, placement, power, the grid, parasitics, corners, macros, the SDC and the drop pass: gatesim
passes 22 of 22 runs, and the static drop is 0.77% on each rail against the top's 2.25% (``ir/VDD.log``). It fails:

- slack: setup at SS as above, and hold at FF by 1.5 ps on six SM request inputs of ``u_slice2``, in both modes.
  The register port's reset synchronizer, which had missed removal by 12 ps in shift, meets it by 30.0 ps at FF.
- electrical: 217 pins over 120 ps at SS, 5 at TT and 4 at FF, in both modes.
- clocks: 96 clock pins over 60 ps at TT in the bank arbiters, and the port registers' skew, 90.5 ps at SS against
  62.5 ps, from ``u_fault_buffer/occupied[1]``.
- lvs: 8 shorts, and drc: 17 markers in six rules, all from the router's 100 markers.
- crossings: 71 crossings of the register port had no entry. The configuration lists them now, and ``signoff run
  signoff/tlb_cluster.toml --only crossings`` passes its 8 items. The whole run was not repeated.

Every other failure stands in signoff/pending with its figure.

Where the routed build lost its setup
-------------------------------------

The crossbar's worst path was timed on the global route's database (``5_1_grt.odb``, estimated from the route) and
on the final one (``6_final.spef``) in one script, with the same slice views. From the slice's clock port to the
arbiter's D pin:

=============================================== ============== ==============
Part of the path                                Global route   Extracted
=============================================== ============== ==============
Launch: clock at ``u_slice1/core_clk``          463.8 ps       507.8 ps
Data: slice output to ``bank_req_vpn[28]/D``    1,053.0 ps     1,128.6 ps
Capture: clock at the arbiter's flop            763.7 ps       739.7 ps
Slack                                           +20.3 ps       -122.0 ps
=============================================== ============== ==============

Each 50 um segment of the slices' trunk carried 9.5 fF on the estimate and 12.7 to 13.8 fF extracted, and the data
nets 10 to 40% more load than estimated. The top's own tree arrived 24 ps earlier. The data path is a chain of
``BUFx2`` and ``BUFx3`` at about 160 ps per 100 um at SS, where the plan allows 70 ps. On the slew side, the worst
pin (164.2 ps) is on a 54 um net whose extracted load is 22.6 fF against about 10 fF estimated. The clock slews
come from leaves of the ungated registers' tree that spanned up to 200 um with 24 flops each: the tree builder's
clusters kept the size of 24 but not the 40 um diameter.

A threshold swap on the extracted routed database, picked by ``repair_timing -sequence vt_swap`` with an
incremental global route open and made through odb (the slice's stage), was tried on this build in a scratch
folder: 2,448 swaps took setup at SS from -122.0 to -88.2 ps (TNS -7,616 to -3,067 ps), with hold unchanged.

Changes for the next build
--------------------------

- Tree: leaves wider than 50 um are split under a clock buffer for each group of their sinks within 50 um (14
  leaves under 29 buffers in the build below), and the slices' flops are balanced to 45 ps ahead of the top's on
  the estimate, so that the routed trunks come out even.
- Repair: at placement and after the tree, setup repair sees 60 ps more setup uncertainty at the bank arbiters'
  registers and the slices' clock pins, which capture the crossbar, and design and setup repair leave out
  ``BUFx2`` and ``BUFx3`` (hold repair may use them). The threshold swap after the global route keeps the 60 ps.
- A threshold-swap stage on the extracted routed database (``5_3_swap``), shared with the slice through
  flow/vt_swap.tcl. Extraction moves to a script of its own for both routed stages.
- The detailed route may run 13 passes, and stops earlier once no marker is left.
- Design repair with 30% slew margin was tried on the old views (``build/trial-top``) and dropped: it inserted
  18,725 buffers at placement against 8,806, and setup on the estimate fell from -218 to -302 ps.

Two trials on the views of commit d20a881 ran from the stitched database through the global route, on 4 threads:

============================================ ============== ============== ============== ==============
Trial                                        Setup at SS    Requests       Grants         Hold at FF
============================================ ============== ============== ============== ==============
Build of 353ed09                             -12.2 ps       --             --             -0.1 ps
Split leaves, balance target, 60 ps extra    -35.3 ps       +14.4 ps       -35.3 ps       +12.6 ps
Same, no BUFx2 or BUFx3 in setup repair      -45.8 ps       +17.9 ps       -45.8 ps       +13.5 ps
============================================ ============== ============== ============== ==============

In both, the worst path is the grant from ``u_bank_arbiter0/miss_grant[0]`` to ``u_slice0``, through the OR of the
eight banks' grants along the band, all of it SLVT and ``BUFx12f`` already: its launching flop is clocked at
934.5 ps, late in the top's tree, whose flops spread over 335 ps at SS.

Build with these changes through the global route
-------------------------------------------------

The scripts of the commit that adds this section, by ``make cluster-gds cluster-picture`` on the slice views of
commit f651df9 (8 threads, 12 for the detailed route).
The balance ended at -36.2 ps after five delay buffers, and the global route left no overflow:

================================== =====================
Figure                             Global route
================================== =====================
Setup at SS                        -6.4 ps, TNS -6.4 ps
Setup at FF                        +263.1 ps
Hold at SS                         +13.6 ps
Hold at FF                         +14.8 ps
================================== =====================

Hold repair added 2,811 buffers after the tree and 6,699 before the global route.

The detailed route took 53 minutes on 12 threads and ended with no marker after six passes: 12,532, 2,760,
2,179, 108, 2 and 0. The swap stage picked 1,036 cells, all to SLVT. From ``reports/6_summary.txt``,
``logs/5_3_swap.log`` and ``logs/6_clock_report.log``:

=============================== ===================== ===================== =====================
Figure                          Detailed route        After the swap        Build of 353ed09
=============================== ===================== ===================== =====================
Setup at SS                     -85.1 ps, TNS -5,075  -69.7 ps, TNS -1,840  -122.0 ps, TNS -7,616
Setup at FF                     +296.2 ps             +296.2 ps             +316.3 ps
Hold at SS                      -0.0 ps               -0.0 ps               +4.4 ps
Hold at FF                      -0.2 ps               -0.2 ps               -11.0 ps
Crossbar requests at SS         --                    -42.5 ps              -122.0 ps
Crossbar grants at SS           --                    -69.7 ps              -17.4 ps
Slices' flops from the top's    --                    +9.9 to +20.3 ps      +38.9 to +50.4 ps
Data pins over 120 ps at SS     --                    217, worst 161.2 ps   217, worst 164.2 ps
=============================== ===================== ===================== =====================

The worst path is now the grant from ``u_bank_arbiter0/miss_grant[0]`` to ``u_slice0``, launched at 906.2 ps in the
top's tree, whose flops spread from 639.4 to 954.6 ps at SS. The routed trunk again moved the slices' flops about
50 ps later against the top's than the estimate had them, as the balance target assumed. ``make targets-slice
targets-top targets-channels``: the top's SLVT share is 22.1% (12,621 of 57,016 cells), the channels 9.94 to 10.37
um. ``make cluster-scan-sim`` passed all 36 chains of the routed netlist (141 s), and ``make
cluster-scan-sim-broken`` failed on chain 34 alone.

Sign-off of this build
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tlb_cluster.toml -j 12 --record --out build/signoff-top`` (72 minutes, the routing check the
longest) ended ``SIGNOFF FAIL tlb_cluster (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks;
open: electrical``. Routing, drc, lvs and clocks failed only on the pending rows of the last build, which had
nothing left under them (``nothing fails under the pending row ...: remove the row``): the router's markers, the
shorts, the DRC markers, the clock slews (worst 48.5 ps at TT against 60 ps) and the port registers' skew (60.5 ps
at SS against 62.5 ps) are gone. The drop, fed at the 864 feed points of each rail's bumps, is 1.37% on VDD and
1.36% on VSS against 2.25%. What fails:

- slack: setup at SS by 69.7 ps on 83 endpoints, the crossbar as above, and hold by 0.014 to 0.158 ps on one scan
  path of a bank arbiter at each corner, in both modes.
- electrical: 217 pins over 120 ps at SS (the worst 161.2 ps), 2 at TT and 2 at FF, in both modes.

The stale rows are taken out of signoff/pending and the remaining rows carry this build's figures. A run of
``--only slack,electrical`` with the new rows checks that they match; the whole run was not repeated.

With the new rows, ``signoff run signoff/tlb_cluster.toml --only slack,electrical -j 10 --out
build/signoff-top-slack`` ended ``SIGNOFF PARTIAL``, with both groups ``OPEN``: every failing item stands under a
row.
