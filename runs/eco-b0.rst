B0 hold and transition ECO
==========================

The B0 stepping is signed off with 10 ps of hold uncertainty on every clock, data transitions of at most 90 ps and
clock transitions of at most 70 ps at SS. Its ECO is a script on each level's routed A0 database and may add or
resize at most 3% of that level's instances.

Slice
-----

``flow/tlb_slice/eco_b0.tcl`` runs on ``build/tlb_slice/6_final.odb`` with its extracted SPEF read for SS and FF,
and with ``constraints/tlb_slice_b0.func.sdc``, which sources the A0 constraints and sets the hold uncertainty to 10
ps and the transition limit to 90 ps. You run it with ``make slice-b0``, which also streams the GDS, writes the
timing views and runs ``make slice-b0-check``. The check counts the data pins over 90 ps and the clock pins over 70
ps at SS and the hold endpoints with negative B0 slack, in both modes, and fails unless every count is 0. On the A0
database of the build of commit f651df9 it failed as it should::

    slice-b0-check: data_pins_over_90ps_ss 109
    slice-b0-check: clock_pins_over_70ps_ss 10
    slice-b0-check: hold_under_5ps_endpoints 1
    slice-b0-check: FAIL

The figures below are from the slice rebuilt from a clean build folder at commit 98b4bd5 (``make slice-gds
slice-abstract``), whose routed A0 database differs a little from that of f651df9: setup +10.3 ps at SS, hold +22.3
ps at SS and +9.8 ps at FF with the A0 uncertainty.

Cause
~~~~~

The clock pins over 70 ps hang on leaf nets whose wires set most of their transition.
``clknet_leaf_44_core_clk`` reaches the clock of a tag SRAM 58 um from its buffer. On the routed wires a BUFx24 in
place of the BUFx12 brings it to 73.7 ps, and no larger buffer exists. The 109 data pins sit on nets that the A0
repair left between 90 and 100.4 ps.

Fix
~~~

The leaf buffer is resized at its own origin, in its own threshold voltage, and the plain logic cell beside it
(``_41522_``) steps aside in legalization. Clock nets that the ECO touches are routed again on M5 and M6, whose
resistance is lower than M4's. Design repair then buffers the data nets to 86 ps, and a start cell that repair
makes too wide for its place is put back and held, so that no other start cell moves. Hold is repaired to 4 ps of
B0 slack at SS and FF. The detailed route takes every signal wire off and routes the slice again from the guides,
since an incremental route left 3,119 markers after its first pass and 2,048 after its second on the build of
f651df9::

    Clock buffer clkbuf_leaf_44_core_clk resized from BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L, worst load 73.7 ps on the routed wires, _41522_ step aside
    [INFO RSZ-0038] Inserted 87 buffers in 71 nets.
    [INFO RSZ-0038] Inserted 2 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    cells: 90 added, 5 resized (1 clock buffers), 0 removed, 95 of 38121 instances (0.25%)
    1 start cells moved by legalization: _41522_
    detailed route: 10079 s
    markers after the detailed route: 0

The route took 168 minutes on three threads (6,930, 1,050, 701, 12, 1, 1 and 0 markers after its passes).

Results
~~~~~~~

The A0 column is the ECO's own reading of the A0 database with the B0 constraints. The routed column is
``make slice-b0-check`` (``scripts/b0_margin.tcl``, A0 constraints, so its hold figures carry 5 ps of uncertainty,
5 ps more slack than B0's) and the sign-off run on the extracted B0 database.

==============================================  ==========================  ============================
Figure                                          A0 database, B0 limits      B0, routed and extracted
==============================================  ==========================  ============================
Setup WNS / TNS at SS                           +10.3 ps / 0                sign-off slack passes
Setup WNS at FF                                 +126.0 ps                   sign-off slack passes
Hold worst at SS, B0 uncertainty                +17.3 ps                    +16.4 ps (21.4 less 5)
Hold worst at FF, B0 uncertainty                +4.8 ps                     +4.9 ps (9.9 less 5)
Data pins over 90 ps at SS (worst)              109                         0
Clock pins over 70 ps at SS (worst)             4                           1 (73.7 ps)
Cells added / resized (3% allows 1,143)         0 / 0                       90 / 5 (0.25%)
==============================================  ==========================  ============================

``make slice-b0-check`` fails on the one clock pin::

    clock_pins_over_70ps_ss             1  worst 73.7 ps, both modes
    verdict PASS, within 3% of instances
      u_l2_bank.g_tag[3].u_tag.u_ram/clk                              73.7 ps
    slice-b0-check: FAIL

The sign-off run (``signoff run signoff/tlb_slice_b0.toml -j 3``) passed equiv, lvs, placement, grid, electrical,
parasitics, corners, slack, crossings, exceptions, clocks, constrained and sdc, and failed frozen only because its
``except`` still named the second clock buffer and cell of the earlier run, which this build did not change::

    FAIL  frozen       7 of 8 items passed, 166 s
            fail listed: 2 frozen.except names that match no change: clkbuf_leaf_5_core_clk_regs, _40223_

``except`` now names the one buffer and the one cell, and the whole run again (``-j 3 --record``) ended with SIGNOFF PASS (29 checks pass, 5 not applicable).

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The tag SRAM's clock pin at 73.7 ps. No larger driver exists, and the tree's topology is frozen. Two later
  attempts, a wider wire rule on the SRAM clock nets and the net routed again on M5 and M6, are recorded below;
  neither reached a routed database.
- The command's clock transition bar is at the typical corner, so the 70 ps at SS stands on the project's script
  alone.

Twice the width on the SRAM clock nets (failed)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the extraction of the B0 slice, the path from ``clkbuf_leaf_44_core_clk`` (BUFx24) to the tag SRAM's clock pin
is 1.15 kOhm of wire, 582 Ohm of it the M4 run into the pin, and the pin loads 25 fF (the SRAM's Liberty). Commit
a14fd8c gave the eight clock nets that reach SRAM clock pins a rule of twice the width on M4 to M7 (0.048 um on M4
and M5, 0.064 um on M6 and M7, each layer's own spacing) before the slice's full route, which halves their
resistance. ``make slice-b0-gds slice-b0-abstract`` ran it on 3 threads beside the top's rebuild. The route went
from 7,248 violations after its first pass to 1,220, 959 and 22, then stayed at 3 from about the 5th pass to the
56th of 64, and was stopped; no database of it was kept, and the 3 markers were not read. The rule was taken out
again (commit d9c835c), so the slice's B0 ECO is as before and the pin stays at 73.7 ps. What this leaves: the rule
on M5 to M7 only, with the M4 run at the default width, or a second leaf buffer for the SRAM in the A0 tree.
- Hold at TT was not read.

The clock net routed again on M5 and M6 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt, on the routed B0 slice of commit 98b4bd5's build. Reading the extracted net's wire shows why it is
slow: ``clknet_leaf_44_core_clk`` still has the A0 route, 40.5 um on M3, 53.8 um on M4, 15.3 um on M5 and 0.7 um
on M2, because the B0 ECO's full route takes off only signal wires. The run into the SRAM's pin is 32 um of M4 at
y = 177.5 um. The ECO's ``set_routing_layers -clock M5-M6`` never reached the net: the global router keeps its
clock layer range for nets that clock no register or macro, and this leaf clocks an SRAM and four clock gates.
An incremental global route of the net gave the same layers as before (M3 45.6 um, M4 61.0 um, M5 18.8 um of
guide).

``flow/tlb_slice/eco_b0_clock_guides.tcl`` (commit 6409e91, as are the two scripts below) therefore routes the chosen net alone, as a signal net on M5 and M6,
with every other net set special for that session, and writes its guides: M6 57.0 um and M5 63.3 um, with only the
pin stacks below M5. ``make slice-b0-clock-estimate`` (``eco_b0_clock_estimate.tcl``) prices the change on the
global route's estimate at SS:

.. code-block:: text

   extracted wires: 73.7 ps
   global route on M2-M6: 110.7 ps
   global route on M5-M6: 71.6 ps
   extracted transition scaled by the ratio of the estimates: 47.7 ps

The estimate reads higher than extraction, so only its ratio (0.65) is taken as a guide: the pin would be well under
70 ps on such a route. That figure is an estimate, not a routed result.

``flow/tlb_slice/eco_b0_clock.tcl`` then puts these guides on the net in the routed database, takes its wires and
the fill off and runs the detailed router, which works incrementally when other nets have wires
(run by hand with the settings that ``make slice-b0-clock-reroute`` now uses, into a scratch folder). Its first pass over the whole slice took 48
minutes on three threads (14.3 GB) and ended with 1,980 violations, nearly all outside the net: 845 metal spacing on
M1 and 1,128 on M2, with 2 cut spacing on V4, 2 shorts and 3 end-of-line keep-outs on M5. A first try with the fill
left in gave the same 1,980. The B0 ECO's own route of this database had ended with 0 markers, so the router reads
the stored wires differently from the wires it made itself; the markers were not read one by one. Its second pass
stood at 1,973 violations at 30% and was stopped, since fixing them would move wires of nets the stage is not meant
to touch and each pass costs most of an hour. The scripts stay in the repository with their own make targets, and
nothing in the B0 chain reads their result, so the pin stays at 73.7 ps.

Three attempts have now missed this pin: a BUFx24 in place, twice the width on the SRAM clock nets, and the net
routed again on M5 and M6. What is left: the M5 and M6 guides given to the net before the B0 ECO's own full route
(which takes every signal wire off, so the router routes the clock net with the rest), at the cost of another slice
B0 route of about three hours and a new B0 top on its views; or a second leaf buffer for the SRAM in the A0 tree.

The clock net's M5 and M6 guides in the ECO's own route (passes)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth attempt, on the slice rebuilt from an empty build folder (its inputs unchanged since commit 98b4bd5; the
A0 sign-off again ended ``SIGNOFF PASS`` with the same setup and hold figures, +10.3 and +9.8 ps). A stage ahead of
the ECO (``eco_b0_clock_guides.tcl``, in ``make slice-b0`` since commit 36d8775) reads the routed A0 slice with the
B0 constraints, picks every clock net with a load over 67 ps at SS, routes it alone on M5 and M6 and writes its
guides. The ECO's route from the guides then gives the net those guides in place of its A0 ones:

.. code-block:: text

   clock pin u_l2_bank.g_tag[3].u_tag.u_ram/clk at 82.8 ps on clknet_leaf_44_core_clk
   clknet_leaf_44_core_clk: guides M1 2.9 um, M2 2.9 um, M3 2.9 um, M4 3.4 um, M5 63.3 um, M6 57.0 um
   cells: 90 added, 5 resized (1 clock buffers), 0 removed, 95 of 38121 instances (0.25%)
   37 guides on M5 and M6 for 1 clock nets: clknet_leaf_44_core_clk
   detailed route: 11699 s
   markers after the detailed route: 0

The route took 195 minutes on three threads, beside the top's A0 build (10,304, 1,265, 806, 16, 1, 1 and 0 markers
after its passes). On the extracted B0 slice, ``make slice-b0-check`` passes:

.. code-block:: text

   slice-b0-check: data_pins_over_90ps_ss 0
   slice-b0-check: clock_pins_over_70ps_ss 0
   slice-b0-check: hold_under_5ps_endpoints 0
   slice-b0-check: PASS

Read by hand on the same database at SS (``get_property slew_max``), the tag SRAM's pin is at 62.2 ps (73.7 ps
before) and the worst clock pin of the slice is ``u_pending_table.active[13]`` at 64.9 ps, another leaf. The worst
hold at FF is 9.7 ps with A0's uncertainty, so +4.7 ps with B0's. The ECO's edits are those of the build before (90
cells added, 5 resized). Its sign-off run (``signoff run signoff/tlb_slice_b0.toml -j 3 --record``, 34 minutes
beside the top's build) ended ``SIGNOFF PASS`` with 29 checks passed, setup +5.4 ps, hold +4.7 ps and 95 changed
cells.

Top
---

``flow/tlb_cluster/eco_b0.tcl`` runs on the routed A0 top (``build/tlb_cluster/6_final.odb``) on the B0 slice's
views, with ``constraints/tlb_cluster_b0.func.sdc`` (the A0 constraints with 10 ps of hold uncertainty on every
clock and a 90 ps transition limit). It takes the fill out, resizes clock buffers in place, gives each data net over
85 ps one driver resized in place where it fits its row gap, buffers the nets still over with ``repair_design``
(only buffers allowed), puts delay cells at failing hold endpoints from the timing report, swaps thresholds for
setup, legalizes the new cells only and routes the whole top again from the guides. A second stage,
``eco_b0_slew.tcl``, works on the extracted route: it swaps the drivers of nets over 87 ps to SLVT and splits those
still over, and routes again only when it split a net. ``make cluster-b0`` runs both, fill, extraction, the GDS
with the B0 slice and ``make cluster-b0-check``.

It has not run on the routed A0 top yet. Its front half (up to the incremental global route, with
``CLUSTER_B0_STOP_BEFORE_ROUTE=1``, 2 threads, 197 s, 8.2 GB) ran on a copy of the extracted A0 ``5_3_swap``
database of the current build, before the A0 ECO stages, on the A0 slice's views. New and changed nets have
placement estimates there (``est::set_parasitics_src placement``), the rest their extracted wires.

==============================================  ==========================  ============================
Figure (func)                                   A0 5_3_swap, B0 limits      After the front half
==============================================  ==========================  ============================
Setup WNS / TNS at SS                           +11.5 ps / 0                +12.3 ps / 0
Hold worst at SS / FF, B0 uncertainty           +40.2 / +14.8 ps            +40.2 / +14.8 ps
Data pins over 90 ps at SS                      1,914 on 895 nets           2 on 2 nets (109.5 ps)
Clock pins over 70 ps at SS                     2 (85.4 ps)                 2
Cells added / resized (3% allows 1,622)         0 / 0                       504 / 929 (2.65%)
==============================================  ==========================  ============================

The two clock pins over 70 ps are the ``core_clk`` port and the spine's first buffer (``slice_clock_buffer_0/A``,
85.4 ps). The SDC's BUFx2 driving cell drives 68 um of wire to that buffer, and every size of the buffer in place
left it at 81.5 ps or more, so the ECO reports the net and leaves it. A buffer at the clock pin in A0, or a driving
cell that the chip's clock source really gives, are the means left. The 3% allowance counts standard cells without
fill, taps and slices (54,093 on the A0 database read).

The A0 ECO stages (``eco.tcl``, ``eco_slew.tcl``) run ``repair_design`` after ``read_spef`` without a parasitics
source. OpenROAD then falls back to wire-load models (EST-0027), of which the platform has none, and a new or
changed net reads no wire. A split net on the slice read 0.00 fF of wire this way and 6.34 fF with a source set.
This explains why the A0 ECO's new nets came out of the route slower than its estimate. The B0 stages set the
source; the A0 stages do not yet, since the change reroutes the A0 top.

The A0 stages' clock count (``report_figures`` in ``eco_procs.tcl``) sets a ``-clock_path`` transition limit that
the timer does not apply, so its "clock pins over 70 ps 0" is no measurement. ``scripts/b0_margin.tcl`` and the B0
stages measure each clock pin.

Top, routed on the A0 top
-------------------------

``make cluster-b0-gds`` on the routed A0 top of commit a905790 (``build/tlb_cluster/6_final.odb``, the build whose
sign-off is in ``cluster-closure.rst``) and the routed B0 slice's views, with the scripts of commit 272e821 for the first two passes
and the third pass of commit b4c9034. The first attempt ran beside the A0 top's sign-off run on 6 threads
and was stopped 24 minutes into its detailed route when free memory fell under 5 GB (the two together need about
40 GB); the run below is the second, on 12 threads with only the A0 flat timing beside it. Figures are at SS
unless noted, on extracted wires, with the B0 hold uncertainty of 10 ps.

=============================================  ============  ============  ============  ============
Figure                                         A0 routed     ECO, routed   Second pass,  Third pass
                                                                           routed        (no route)
=============================================  ============  ============  ============  ============
Setup WNS / TNS                                +22.9 / 0     +19.0 / 0     +14.5 / 0     +14.5 / 0
Hold worst at SS / FF                          +41.6 / +15.4 +40.3 / +14.7 +42.0 / +15.8 +42.0 / +15.8
Data pins over 90 ps (nets)                    1,422 (714)   122 (52)      59 (18)       43 (11)
Worst data pin                                 113.7 ps      128.6 ps      118.0 ps      109.8 ps
Clock pins over 70 ps                          2 (88.4 ps)   2 (89.1 ps)   2 (89.4 ps)   2 (89.4 ps)
Cells changed, of 54,284 (3% allows 1,628)     0             1,234         1,342         1,352 (2.49%)
Detailed route, 12 threads                                   61 minutes    69 minutes    none
=============================================  ============  ============  ============  ============

The ECO resized 824 drivers in place, buffered 254 nets with 403 buffers (51 more resized by ``repair_design``),
needed no hold delay cell and moved no A0 cell. The second pass swapped 68 drivers to SLVT and split 56 nets with
a BUFx6f at the middle between driver and loads; the third (``eco_b0_vt.tcl``, new) swapped 14 more. Both routes
ended with 0 violations. The final report, which reads the A0 constraints, gives setup +14.5 ps (a crossbar grant)
and hold +47.0 ps at SS and +20.8 ps at FF with 5 ps of hold uncertainty.

What is left, and why:

- 43 data pins over 90 ps on 11 nets. 31 of them are loads of one net in ``u_bank_arbiter5``
  (``net45193``, 53 loads), which the second pass split once with a BUFx6f that it had made SLVT; one buffer at
  the middle is too little for such a fanout, and the third pass can only swap thresholds. The other 10 nets have
  one or two pins each, up to about 96 ps, whose drivers are SLVT already. Every pass routes the whole top again
  from the guides, and each route moves the transitions of nets it did not change: the ECO's estimate left 3 pins
  over 90 ps and its route 122; the second pass's estimate left none and its route 59. A pass that sizes the split
  buffer by fanout (or runs ``repair_design`` on the nets left) and a route that keeps untouched wires are the means
  left.
- The ``core_clk`` port and the spine's first buffer (``slice_clock_buffer_0/A``) at 87 to 89 ps. The port net is
  9.57 fF of extracted wire (68 um) plus the BUFx12's 1.16 fF input, driven by the BUFx2 that the specification's
  limits give every input. A smaller buffer in place saves at most 0.6 fF. The A0 spine needs a buffer at the port,
  which the frozen B0 ECO may not add.

Sign-off of the B0 top
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tlb_cluster_b0.toml -j 8 --record --out build/signoff-top-b0`` on this build took 80 minutes
and ended ``SIGNOFF OPEN tlb_cluster_b0 (not signed off): 29 passed; open: electrical``. Equivalence with the routed
A0 netlist, the frozen table (0 changes in logic, ports, pins, pin order, outline, placement and clock tree, with
nothing excepted), drc, lvs, IR drop (1.37% VDD), clocks and the goals passed; ``b0_changed_cells`` read 1,352
against the goal of 1,628, the same count as the ECO's. Setup +17.7 ps at SS, hold +42.0 ps at SS and +15.8 ps at FF
(10 ps of uncertainty). The open item is the data transition, under its pending row:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2791 s
           fail slew/func/SS: 39 pins over; worst u_bank_arbiter5/_628_/A1 0.1077 ns (at most 0.09)
           fail slew/func/TT: 29 pins over; worst u_bank_arbiter5/_628_/A1 0.0969 ns (at most 0.09)
           fail slew/func/FF: 24 pins over; worst u_bank_arbiter5/_628_/A1 0.09534 ns (at most 0.09)

Sign-off counts 39 pins at SS where the project's check counts 43; the two were not reconciled pin by pin. The
clock transition at SS is not a check of the command, so the two clock pins over 70 ps show only in ``make
cluster-b0-check``.

Top, on the A0 top rebuilt with the port buffer
-----------------------------------------------

``make cluster-b0-gds CLUSTER_ROUTE_THREADS=12`` with the flow of commit a14fd8c, on the A0 top rebuilt with that
flow (the spine's buffer at the ``core_clk`` port; runs/cluster-closure.rst) and the B0 slice of commit 98b4bd5's
build with its views, as before. The second pass now swaps drivers from 82 ps within the allowance and splits a net
of more than 12 loads under one buffer per group. Figures at SS unless noted, on extracted wires, with the B0 hold
uncertainty of 10 ps, from the passes' summaries in the build's reports:

=============================================  ============  ============  ============  ============
Figure                                         A0 routed     ECO, routed   Second pass,  Third pass
                                                                           routed        (no route)
=============================================  ============  ============  ============  ============
Setup WNS / TNS                                +11.7 / 0     +14.5 / 0     +18.1 / 0     +18.1 / 0
Hold worst at SS / FF                          +40.2 / +13.7 +41.8 / +13.4 +42.5 / +14.4 +42.5 / +14.4
Data pins over 90 ps (nets)                    1,307 (689)   81 (37)       19 (10)       18 (10)
Worst data pin                                 110.8 ps      107.7 ps      102.0 ps      95.0 ps
Clock pins over 70 ps                          0             0             0             0
Cells changed, of 54,205 (3% allows 1,626)     0             1,216         1,534         1,535 (2.83%)
Detailed route, 12 threads                                   80 minutes    70 minutes    none
=============================================  ============  ============  ============  ============

The ECO resized 805 drivers in place and added 406 buffers (38 that repair widened beyond their place were put
back), needed no hold delay cell and moved no A0 cell. The second pass swapped 327 drivers to SLVT (268 of them new
changes) and split 44 nets with 50 BUFx6f, the 51-load net of ``u_bank_arbiter6`` under five; its estimate left no
pin over 90 ps. The third swapped one more driver. Both routes ended with 0 violations. The final report (A0
constraints) gives setup +18.1 ps (a crossbar request), hold +47.5 ps at SS and +19.4 ps at FF.

``make cluster-b0-check`` on the final database: ``data_pins_over_90ps_ss 18`` (worst ``place47449/A`` at 95.0 ps),
``clock_pins_over_70ps_ss 0``, ``hold_under_5ps_endpoints 0``, so it fails on the data pins alone. The port buffer
of the A0 tree has taken the ``core_clk`` port net from 87 to 89 ps to under 70 ps, so the top has no clock pin
over 70 ps.

What is left, and why: 18 data pins over 90 ps on 10 nets, up to 95.0 ps. 8 are inputs of repair buffers
(``place*``), whose drivers the third pass found SLVT already (BUFx3 to BUFx10), 6 are gate inputs in
``u_collector/g_bank[7].u_queue`` and 4 are D pins of walk-queue registers (``vpn[9]``). Again each full route from the guides moved the transitions of nets it did not
change: the ECO's estimate left 1 pin over 90 ps and its route 81, the second pass's estimate none and its route 19.
The change allowance has 91 cells left. A third route pass would need to be incremental, or to come with a margin
of about 10 ps on the estimate, which the allowance does not cover on 1,053 nets over 85 ps.

Sign-off of the B0 top on the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tlb_cluster_b0.toml -j 8 --record --out build/signoff-top-b0`` on this build (commit 6409e91,
whose goal allows 1,626 changed cells, 3% of the rebuilt A0 top's 54,205) took 90 minutes and ended ``SIGNOFF OPEN
tlb_cluster_b0 (not signed off): 29 passed; open: electrical``. Equivalence with the routed A0 netlist, the frozen
table (456 cells added, 1,079 resized, none removed or moved, nothing excepted), drc, lvs, IR drop (1.37% VDD),
clocks and the goals passed; ``b0_changed_cells`` read 1,535, the ECO's own count. Setup +20.0 ps at SS, hold
+42.5 ps at SS and +14.7 ps at FF (10 ps of uncertainty). The open item is the data transition at SS, under its
pending row; TT and FF have no pin over 90 ps now (29 and 24 on the build before):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 2631 s
           fail slew/func/SS: 11 pins over; worst place53185/A 0.09456 ns (at most 0.09), place47449/A 0.09398 ns (at most 0.09)
           fail slew/shift/SS: 11 pins over; worst place53185/A 0.09456 ns (at most 0.09), place47449/A 0.09398 ns (at most 0.09)

Sign-off counts 11 pins where the project's check counts 18; the two were not reconciled pin by pin. The slice in
this top is the B0 slice of commit 98b4bd5's build, with its clock pin at 73.7 ps.

Top, on the A0 top of the invalidation fixes
--------------------------------------------

``make cluster-b0`` on the signed-off A0 top from the RTL of commit 8149e65 (``cluster-closure.rst``) and the B0
slice of commit 36d8775, with the scripts of commit 7f5ac2f. A first start ran beside the A0 top's sign-off run and
was stopped 20 minutes into its detailed route, when free memory fell under 4 GB. The second start ran alone, on 12
threads, beside a CI trial for its first 15 minutes.

The ECO read 1,608 data pins over 90 ps on 765 nets at SS (worst 115.4 ps), none on a clock pin, and hold +47.6 ps at
SS and +17.7 ps at FF with 10 ps of uncertainty. Resizing in place left 584 pins, buffering 3 pins on 2 nets (worst
97.8 ps, estimate), with setup +21.0 ps and hold +15.4 ps at FF. It changed 1,287 of 54,912 instances (387 added,
900 resized, 2.34%; 1,647 allowed).

Its route from the guides ran 99 minutes and stopped with 21 markers (20,608, 3,561, 2,897, 435, 312, 168, 159,
123, 123, 67, 23, 21, 21), so the stage failed and kept its database as ``eco_b0_markers.odb``. Every marker lies in
one spot of about 2.3 x 2.5 um at x = 918.9 to 921.2 um, y = 37.9 to 40.4 um (9 shorts, 6 end-of-line keep-outs, 4
spacings, 2 cut spacings on V3 and V4). The cells there are the walk queue's compare logic, rows of XOR2x2, XNOR2x2,
AND4 and OR4 cells. The ECO changed only the threshold of three inverters in that spot, with no change of footprint,
so the spot is as dense as in A0, whose transition stage routed it to no marker in its ninth pass; this route
found a different order of nets there and did not clear it.

Not yet run on this top: the transition and threshold passes, the final database, ``make cluster-b0-check``, the
B0 sign-off, flat timing of the B0 netlists and ``make b0-scan-sim``. The next run should repair the spot on the
routed database, by taking off the wires of the nets with a pin in the marked area and routing again from their
guides, which ``signoff help closing`` (ASAP7 at 20,000 cells and more) gives for an ECO route that stalls, as a
step of the ECO stage before it gives up.

A trial of that repair ran on ``eco_b0_markers.odb`` outside the flow, on 3 threads beside the A0 top's functional
ECO route. The wires of the 246 nets that the markers name or that reach a cell within 1 um of them were taken off,
and ``detailed_route`` (20 passes at most) routed them among the standing wires. Its first pass went over the whole
top and ended with 2,282 markers, and its second stood at 1,219 at 90% when the trial was stopped after 75 minutes
to free memory for a sign-off run. This is the same failure as the incremental route that this top's ECO stage once
tried (1,829 markers), so the repair of ``flow/tlb_cluster/route_repair.tcl`` (``route_and_repair``), which the B0
ECO's routed passes now call, is not expected to clear such a spot. It runs only after the route from the guides
has left markers.

Top, on the A0 top of the functional ECO
----------------------------------------

``make cluster-b0`` on the signed-off A0 top of the functional ECO (``build/tlb_cluster/6_final.odb`` of the flow of
commit 7e5deaa; ``cluster-closure.rst``, section Functional ECO of the walk queue's stale mark) and the B0 slice of
commit 36d8775 with its views, alone on the machine, with the route on 12 threads. The ECO stage's figures, at SS on
the A0 top's extracted wires and placement estimates for changed nets, with the B0 hold uncertainty of 10 ps:

==============================================  ==================  ==================  ==================
Figure (func)                                   A0 top, B0 limits   Drivers resized     Buffered
==============================================  ==================  ==================  ==================
Setup WNS / TNS at SS                           +25.2 ps / 0        +25.2 ps / 0        +25.2 ps / 0
Hold worst at SS / FF                           +48.0 / +17.7 ps    +48.2 / +17.7 ps    +34.5 / +13.0 ps
Data pins over 90 ps at SS (nets)               1,632 (773)         557 (205)           2 (2), 101.0 ps
Clock pins over 70 ps at SS                     0                   0                   0
==============================================  ==================  ==================  ==================

It resized 882 drivers in place and added 382 buffers (38 that repair widened beyond their place were put back),
needed no hold delay cell, and changed 1,270 of 54,944 instances (2.31%; 1,648 allowed). Legalization moved no start
cell. The incremental global route rerouted 2,385 nets in 13 s.

The route from the guides ran 98 minutes and stopped at the flow's iteration limit of 12 with 15 markers (21,059,
3,600, 3,118, 244, 141, 110, 98, 59, 54, 54, 16, 15 and 15 after iterations 0 to 12): 6 shorts, 3 rechecks, 3
end-of-line keep-outs, 2 metal spacings and 1 end-of-line spacing, all within x = 918.9 to 920.6 um and y = 34.9 to
40.1 um. This is the spot of the walk queue's compare logic where the B0 top of the A0 top before stopped at 21
markers. The markers name the output nets of seven buffers of the A0 top, the scan enable net of 20 walk-queue
flops, and the root nets of two entry clock gates (``clknet_0_u_walk_queue/entry_clk[2]`` and ``[12]``). Four
shorts on M3 lie at the output of the root buffer of ``entry_clk[2]``, between its net and
``u_walk_queue/net50070``, whose driver is one of the ECO's threshold swaps. In the window x = 917.5 to 922.0 um,
y = 33.5 to 41.5 um the B0 ECO changed eight cells: four threshold swaps, which keep the cells' LEF geometry (the
LVT and SLVT views of a cell differ only in their implant layers), and four added BUFx4f buffers 4 to 5 um south of
the main group of markers, beside the one M4 spacing marker at y = 34.9 um.

The stage then ran its repair (``route_and_repair``): it took the wires off the 240 nets that the markers name or
that reach a cell within 1 um of them and routed them among the standing wires for up to 20 iterations. That round
ran 97 minutes (1,933 markers after its first iteration, 15 from its iteration 14 on) and ended with the same 15
markers, of the same types in the same boxes. The run was stopped in its second round, which takes off the same
nets.

Trials ran outside the flow on the marked database that the route kept (``eco_b0_markers.odb``), none to its end:

- The router's single-step mode (``detailed_route -single_step_dr``, then rows of the router's own iteration table
  by ``drt::step_dr``) did nothing with the table's DRC and near-DRC rows alone: every step returned at once, since
  the router holds no markers before an iteration has ripped up and routed everything, and it skips such steps
  without one. Started at row 17 (rip up everything, offset -3), it stopped in its first step on an assertion in
  ``FlexDR::initDR_mergeBoundaryPin``. Started with a rip-up of everything at offset 0 and the costs of row 17, its
  first step stood at 51,075 markers at 80% after 33 minutes on 12 threads and was stopped.
- A plain ``detailed_route`` on the marked database, with no wires taken off and the router's default limit of 64
  iterations, starts its table again at iteration 0, which rips up and routes every net: 544 markers after each of
  its first two iterations, 18 and 17 minutes on 8 threads. It was stopped in its third iteration to free the
  machine for the trials above.

The route that the flow had stopped at iteration 12 is thus the one to continue: the router's table goes on from
iteration 13 with higher shape and marker costs, near-marker ripup (iterations 23 and 30) and boxes of 5 and 3
gcells routed afresh (iterations 25 and 33), and ends as soon as no marker is left. The repair round above went
through iteration 20 of the table from its own start, so the rows from 21 on are the ones not yet tried on this
spot. The B0 stages (``eco_b0.tcl`` and ``eco_b0_slew.tcl``) therefore route with ``route_b0``
(``eco_b0_procs.tcl``), which runs ``route_again`` (every signal wire taken off, the whole top routed from the
guides) with its call to the router given the router's whole table (``-droute_end_iter 64``), and no longer call
the repair round. The B0 top with it has not run yet; the A0 stages are unchanged.

Not yet run on this top, so still open: the transition and threshold passes, the final database, ``make
cluster-b0-check``, the B0 sign-off, flat timing of the B0 netlists, ``make b0-scan-sim`` and ``make handoff``.
