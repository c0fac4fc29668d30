Slice clock tree, routing and final database
============================================

The slice went from its placed database to GDS with the stage scripts of commit 99600d4 and the final stage of
the commit that adds this record: ``make slice-cts``, ``slice-grt``, ``slice-route``, ``slice-final``,
``slice-gds`` and ``slice-abstract``, 8 threads each. The clock tree and the global route ran first, from the same
scripts, before those scripts were committed. Timing is at SS and FF with 5% OCV, 38 ps of setup and 5 ps of hold
uncertainty. The SRAMs have only a typical view, so every path through them is an estimate.

Results
-------

================================== ===================== ===================== ==============================
Figure                             Global route          Detailed route        Extracted (``6_final``)
================================== ===================== ===================== ==============================
setup WNS at SS                    -6.6 ps               --                    +12.4 ps, TNS 0
setup WNS at FF                    +116.3 ps             --                    +125.7 ps
hold, worst at SS                  +25.1 ps              --                    +22.6 ps
hold, worst at FF                  +8.6 ps               --                    +8.2 ps
overflow or DRC markers            0                     0 after 7 passes      --
================================== ===================== ===================== ==============================

The final database holds 37,772 cells besides 2,175 taps and the eight SRAMs: 7,409 scan flops, 359 clock gates,
12,912 buffers (3,554 of them hold buffers, 259.1 um2 or 4.1% of the cell area) and 17,086 other cells. Of those
cells, 8.3% are SLVT, 40.4% LVT and 51.3% RVT. Cells, taps and SRAMs take 57.0% of the 97.2 x 180.36 um core,
against 53.3% after placement. The four slew misses of the final report are on two nets, against 120 ps. Three pins
are on the clock's root net: the ``core_clk`` pin (127.8 ps), the root buffer's input (``clkbuf_0_core_clk/A``,
138.0 ps) and a balancing buffer near the pin (128.3 ps). The root buffer stands 92 um from the pin, and the SDC's
``BUFx2`` driver reaches it over that wire alone. The fourth is ``_37186_/A`` (139.9 ps), an inverter 67 um below
the placement buffer that drives it, whose route detours to about 100 um.

The clock tree, from ``build/tlb_slice/logs/6_clock_report.log``:

============ ======= ============= ============= =============
Sinks        Count   SS mean ps    SS skew ps    FF mean ps
============ ======= ============= ============= =============
flops        7,409   336.0         132.9         189.4
clock gates  359     258.2         106.7         145.7
SRAMs        8       268.0         92.7          154.7
============ ======= ============= ============= =============

The SRAM clock pins hang on the register tree and arrive 21 to 82 ps before the flops' mean at SS.

Detailed routing
----------------

Detailed routing took 2 h 55 min, most of it in the first three passes::

    [INFO DRT-0199]   Number of violations = 10227.     (pass 0, 39 min)
    [INFO DRT-0199]   Number of violations = 1250.      (pass 1, 65 min)
    [INFO DRT-0199]   Number of violations = 804.       (pass 2, 45 min)
    [INFO DRT-0199]   Number of violations = 11.        (pass 3, 22 min)
    [INFO DRT-0199]   Number of violations = 0.

After pass 0 the markers were mostly end-of-line keep-outs and rechecks on M2 and spacing on M3, which are pin
access in the logic between the SRAM columns. Bins of 10 x 10 um there hold 65 to 74% cells and 2,000 to 2,500
pins, against the core's 57%, while the rows along the tag column and the top edge stay under 40%. The pin density
of that column, not overflow, is what made the router slow. An earlier attempt that also wrote the router's maze
log held 15 GB at its first pass and was stopped. A wider core (see below) would thin the column out.

A timing ECO on the routed database (``make slice-eco``) was tried twice. The first attempt repaired hold to the
12 ps margin of the flow: it added 88 hold buffers and brought FF hold from +8.2 to +12.0 ps. The second also
buffered the clock pin (one ``BUFx12`` next to it, driving the old root net under the tree's rule) and ran
``repair_design`` for the slews above::

    final |     +0.1% |      11 |      70 |            57 |         0
    [INFO RSZ-0032] Inserted 350 hold buffers.
    SS setup WNS 10.3 ps, TNS 0.0 ps, hold worst 25.7 ps
    FF setup WNS 112.7 ps, TNS 0.0 ps, hold worst 12.0 ps
    433 cells are new or resized
    Rerouting 857 nets

Hold had fallen to -3.5 ps after ``repair_design``, most likely because the nets that it split have no extracted
parasitics and are timed by wire load (``EST-0027``). Hold repair then added 350 buffers where 88 had sufficed, so
a later round should repair hold before the slews or extract again in between. In both attempts the detailed route
kept the routed nets in its first passes but visited every tile, and it stood at 30% of its first pass after 12 and
15 minutes (``Completing 30% with 1113 violations``). Both attempts were stopped there. The stage stays in the flow
outside the chain, and the final database comes from the detailed route.

The final stage first failed with ``[ERROR DPL-0050] No fillers found for RVTN``: the filler placement was given the
fillers of one threshold only, and it fills beside each cell with the filler of that cell's threshold. It now gets
all three.

Views and hand-off
------------------

``make slice-gds`` streamed the GDS with the kit's cells and vias (no lost-via warning; the three fakeram cells stay
empty). ``make slice-abstract`` wrote the LEF and one Liberty file a corner, each in its own session with the
extracted parasitics. Clock to output at the smallest load and input slew:

=============== ======== ======== ========
Output          SS ps    TT ps    FF ps
=============== ======== ======== ========
``pa_valid``    431.0    320.1    256.7
``miss_valid``  407.7    297.2    234.9
=============== ======== ======== ========

The final stage took about a minute with extraction and its report two, the GDS about a minute and the three
views 40 s each.

Sign-off
--------

The first whole run (``make slice-signoff``, 8 jobs, 25 minutes) failed three checks::

    FAIL  electrical   11 of 13 items passed, 169 s
            fail slew/func/SS: 4 pins over; worst _37186_/A 0.1399 ns (at most 0.12), clkbuf_0_core_clk/A 0.138 ns (at most 0.12)
    FAIL  gatesim      0 of 20 items passed, 1226 s
            fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after: [2] ERROR csr_ack rose while core_rst_n is asserted
    ERROR record       0 of 1 items passed, 0 s

The gate-level runs failed on the top's register acknowledge from a random start, on the synthesized and final
netlists alike, so the slice's layout was not the cause. The run with ``--record`` that followed passed gatesim and
wrote ``signoff.csv``, and ended with ``SIGNOFF OPEN tlb_slice (not signed off): 26 passed; open: electrical``.
Its figures include 52.3 mW of power (47.8 mW in the SRAMs), 0.54% static IR drop against the slice's 0.75%, no
DRC marker beyond the 24,277 that stock blocks also have, 34.7 ps of clock slew and 51.4 ps of port skew. The
four slews stand in the pending list until an ECO with a detailed route can run.

Outline
-------

The outline was sized for 54% with 10% of the cell area allowed for repair and hold buffers. The tree, repair and
hold buffers took the cell area from 5,228 um2 in the scan netlist to 6,257.5 um2 (+20%), twice the allowance, and
the routed slice is at 57.0%. The outline that gives 54% with the routed cell area
(9,993 um2 of cells, taps and SRAMs) is 102.816 x 180.36 um, on the 0.432 um grid. That is not built yet.

Build at the fixed outline
--------------------------

The slice was built again from synthesis with the scripts of commit d20a881 (``make slice-abstract slice-gds``, 8
threads, 75 minutes through the detailed route and 7 minutes for the threshold swap and what follows it). Three
changes took effect:

- The repair allowance is 20%, so the core is 102.384 x 180.36 um (die 106.704 x 184.68 um). The first attempt
  stopped in repair with ``[WARNING DPL-0004] Placed in rows check failed (234)``: a tap column of the wider core
  fell inside the data SRAMs' pin-edge keep-out, and the taps counted as cells in a blockage. The keep-outs now
  leave the tap columns out.
- The global route stage repairs transitions again after hold repair. It found 34 slew violations there, on nets
  that the 430 hold buffers had loaded, and added 61 buffers.
- A threshold swap runs on the extracted routed database (``5_3_swap``) before the final stage. The three flavors
  of an ASAP7 cell have the same footprint, pins and metal in the kit's LEF, so a swap changes no wire. The first
  version ran ``repair_timing -sequence vt_swap`` on the routed database. It crashed in the router's database
  callback (``grt::GlobalRouter::addDirtyNet``, signal 11) unless an incremental global route was held open, and
  with one open it took the wires off every net of the swapped cells: sign-off's lvs then failed with ``20 of 38727
  nets open``, all on the 10 swapped cells. The stage now picks the swaps in one session and makes them through odb
  in a second, on the database as routed. The final database has the same 8 unwired nets as the routed one (the
  supplies and six unconnected SRAM outputs).

================================== ===================== ===================== ==============================
Figure                             Global route          Detailed route        Final, after the swap
================================== ===================== ===================== ==============================
setup WNS at SS                    +2.8 ps               -1.1 ps               +10.7 ps, TNS 0
setup WNS at FF                    +121.1 ps             +126.8 ps             +126.8 ps
hold, worst at SS                  +20.2 ps              +20.8 ps              +20.8 ps
hold, worst at FF                  +12.0 ps              +4.2 ps               +4.2 ps
overflow or DRC markers            0                     0 after 7 passes      --
================================== ===================== ===================== ==============================

The detailed route took 59 minutes: 10,201, 1,328, 701, 18, 1, 1 and 0 markers after its passes. The swap moved
10 cells to a faster flavor, all of them hold buffers (``BUFx2`` to SLVT), and took setup from -1.1 to +10.7 ps at
SS with hold unchanged at both corners. From ``reports/6_summary.txt``: 38,128 cells, 3,834 of them hold buffers (279.5 um2, 4.45% of the cell area), 8.4% SLVT, utilization 54.3%, and no slew,
capacitance or fanout miss. The flops' mean clock insertion at SS is 307.4 ps with 120.1 ps of skew
(``logs/6_clock_report.log``).

Hold at FF fell from +12.0 ps on the global route to +4.2 ps extracted. It stays positive, but it is under the
flow's 12 ps margin for flat timing and the B0 stepping, and only a repair with another detailed route can add
buffers.

Sign-off of the build at the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/tlb_slice.toml -j 4 --record`` on this build ended ``SIGNOFF OPEN tlb_slice (not signed off):
26 passed; open: slack``. The slews of the earlier builds are gone (worst 100.4 ps at SS), lvs and drc pass, and
the static drop is 0.49% on VDD and 0.54% on VSS. Hold in shift misses on nine scan-enable paths::

    fail hold/shift/TT: -0.006205 ns (at least 0), scan_en to u_fill_receive.bcast0_vpn[35]$_DFF_P_/SE; 9 of 23390 endpoints miss
    fail hold/shift/FF: -0.009151 ns (at least 0), scan_en to u_fill_receive.bcast0_vpn[35]$_DFF_P_/SE; 9 of 23390 endpoints miss

The shift SDC budgets ``scan_en`` against the mean clock arrival, and the gated ``bcast0`` clock of those registers
arrives 37 ps after it. The hold repairs of the flow run on the functional SDC, which holds ``scan_en`` at 0 and
gives it no input delay, so its paths were never repaired. The sign-off runs of the earlier builds passed slack in
both modes. The two items stand in the pending list, and the fix, a hold repair with the shift budget on
``scan_en``, waits for the next build of both levels.

Build with the shift budget on ``scan_en``
------------------------------------------

The slice was built again from its clock tree database with the scripts of commit f651df9 (``make slice-abstract
slice-gds``, 8 threads): the global route stage, the detailed route and all that follows. The global route's hold
repairs now give ``scan_en`` the shift mode's minimum input delay (0 ps after the mean clock arrival), which the
functional SDC leaves out. The first of them added 432 hold buffers at 463 endpoints, the second one more.

================================== ===================== ===================== ==============================
Figure                             Global route          Detailed route        Final, after the swap
================================== ===================== ===================== ==============================
setup WNS at SS                    +3.2 ps               +0.4 ps               +10.3 ps, TNS 0
setup WNS at FF                    +121.1 ps             +126.7 ps             +126.7 ps
hold, worst at SS                  +20.2 ps              +20.9 ps              +20.9 ps
hold, worst at FF                  +12.0 ps              +3.8 ps               +3.8 ps
overflow or DRC markers            0                     0 after 7 passes      --
================================== ===================== ===================== ==============================

The detailed route took 60 minutes: 10,124, 1,378, 752, 13, 1, 1 and 0 markers after its passes. The swap moved 10
cells to SLVT. From ``reports/6_summary.txt``: 38,130 cells, 3,836 of them hold buffers (279.6 um2, 4.45% of the
cell area), 8.4% SLVT, utilization 54.3%, and no slew, capacitance or fanout miss. The flops' mean clock insertion
at SS is 307.0 ps.

``signoff run signoff/tlb_slice.toml -j 4 --record`` on this build passed slack in both modes, and failed only
because the two pending rows for the shift hold had nothing left under them (``nothing fails under the pending row
... remove the row``). The rows were taken out, and the run again with ``-j 3 --record`` (26 minutes) ended::

    SIGNOFF PASS tlb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +10.5 ps at SS (``sm_req_va[7]`` into the request stage), hold +3.8 ps at FF in both modes (an
SRAM's chip enable) and +20.9 ps at SS, the worst slew 100.4 ps at SS, clock slew 59.7 ps at TT against 60 ps, port
skew 50.5 ps against 62.5 ps, static drop 0.49% on VDD and 0.54% on VSS, and 52.4 mW at TT on the workload.

The scan shift simulation of this routed netlist (``make slice-scan-sim``) passed all four chains in 29 s, and its
run with chain 2 cut (``make slice-scan-sim-broken``) failed on chain 2 alone.

Not run
-------

The scan shift simulation of the routed netlist and flat timing with the routed top are not part of this record.

Rebuild from an empty build folder
----------------------------------

The machine's build folder was empty, so the slice was rebuilt with ``make slice-gds slice-abstract`` at commit
98b4bd5 in 1 hour 33 minutes. The detailed route took 5 passes to no marker (6,816, 1,095, 753, 7 and 0 at the
end of its passes, as the router's progress lines count them), and the database differs a little from the build of
f651df9: setup +10.3 ps at
SS, hold +22.3 ps at SS and +9.8 ps at FF, 38,121 cells, 54.3% utilization, 3,844 hold buffers (4.46% of the cell
area), SLVT 8.4%. ``signoff run signoff/tlb_slice.toml -j 2 --record`` ended with SIGNOFF PASS (28 checks pass, 6
not applicable).
