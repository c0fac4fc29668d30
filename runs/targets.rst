Targets that sign-off does not measure
======================================

Four of the specification's targets have no check in sign-off: the slice's utilization at its fixed outline, the
channels between the slices, the SLVT share of each level and the hold buffers' share of the slice. The IR-drop
limit of 3% per rail is measured by sign-off only level by level, against each level's share. ``make targets`` checks
all five on the final databases and on the two sign-off runs, prints each figure with its limit and PASS or FAIL, and
fails on any miss or missing input. It runs every check before it gives its outcome, so one miss doesn't hide
another. ``make targets-slice``, ``targets-top``, ``targets-channels`` and ``targets-ir`` run one check each. Logs
go to ``build/checks/targets_*.log``.

=================== ======================================================================= ======================
Target              Measure                                                                 Limit
=================== ======================================================================= ======================
slice utilization   standard cells, taps and SRAMs over the core of the slice's             54% +- 3 points, at a
                    ``6_final.odb`` (the specification's definition, and sign-off's         core of 102.384 x
                    ``utilisation_pct``)                                                    180.36 um
utilization match   the figure above against ``utilisation_pct`` of ``build/signoff-slice`` 0.05 points apart
channels            ``scripts/check_channels.tcl`` on the top's ``6_final.odb``, the gap    12 um
                    between neighbouring slices' outlines
SLVT                instances whose master ends in ``_ASAP7_75t_SL`` over all standard      25% at each level
                    cells, with taps, fill and decaps left out. The top counts its own
                    cells only
hold buffers        area of the instances that ``repair_timing -hold`` names ``hold<N>``    under 8%
                    over the slice's standard-cell area (taps, fill and decaps left out)
static IR           for each supply net, the slice's drop plus the top's, each from the     3% per rail
                    item ``drop/NET`` of its sign-off run's ``ir`` check
=================== ======================================================================= ======================

The landing check of the placed slice holds it to the band's upper bound only, since its clock tree and hold
buffers are still to come. The check also prints
the utilization of the rows (cells and taps over the core less the SRAMs and their halos, where the rows are cut),
which the outline was not sized by. The hold buffers are found by name, and the check fails if no instance has such
a name, or if one of them is not a buffer, since the names would then no longer single them out. The IR drop is
summed from each level's worst instance, which may lie apart, so the sum is an upper bound. The check also finds
that instance in the level's ``ir/NET.voltage.csv``, and on a ground net compares its voltage with the report.
Sign-off reports the drop for each supply net, which here is one rail each, ``VDD`` and ``VSS``.

Trial run on the routed-stage databases
---------------------------------------

Before either level was routed, the database checks ran on the slice's ``5_1_grt.odb`` and on a copy of the top's
``4_cts.odb``, and the IR check on the early sign-off runs::

    make targets CHECKS_SLICE_ODB=build/tlb_slice/5_1_grt.odb CHECKS_TOP_ODB=build/checks/dry/tlb_cluster_cts.odb \
      CHECKS_SLICE_SIGNOFF=build/signoff-early-slice CHECKS_TOP_SIGNOFF=build/signoff-early-top

======================= ============================== ==============================
Target                  Slice at global route          Top after its clock tree
======================= ============================== ==============================
core                    97.200 x 180.360 um (PASS)     --
utilization             57.02% (FAIL)                  --
utilization of the rows 46.61% of 13,560.0 um2         --
SLVT                    8.3%, 3,140 of 37,772 (PASS)   12.4%, 5,607 of 45,214 (PASS)
hold buffers            4.14%, 3,554 cells of          --
                        259.1 um2 (PASS)
channels                --                             9.936 to 10.368 um (PASS)
======================= ============================== ==============================

The early sign-off runs have no ``ir`` check, so the IR check could not run and failed, as it must. The sign-off
comparison of the utilization failed for the same reason. The slice's utilization is already 3 points over the
target at global route. Its standard cells take 6,257.5 um2, 19.7% over the scan netlist's 5,228.4 um2 from which
the core was sized with 10% for repair and hold buffers. The hold buffers take 259.1 um2 of that growth, and the
rest is repair and the clock tree. The final database adds fill only, so unless the routed repair removes cells, the
slice will end near 57% at the fixed outline. All 3,554 cells named ``hold<N>`` are ``BUFx2`` (3,553 RVT and one
SLVT).

Seen to fail
------------

Each check was seen to fail once on a bad input. The databases were scratch copies in ``build/checks/bad``, made by
short OpenROAD scripts from the databases above.

=================================================== ==========================================================
Input                                               Outcome
=================================================== ==========================================================
slice copy with 12,000 cells swapped to SLVT, the   FAIL on SLVT (40.1%), core (95.040 x 180.360 um),
core narrowed by 2.16 um, and the 3,695 buffers     utilization (58.31%) and hold buffers (9.68%, 7,249 cells)
named ``place<N>`` renamed ``hold<N>``
slice copy with one ``NAND2x1`` renamed             ``ERROR: hold buffer name pattern also matches 1``
``hold999999``                                      ``NAND2x1_ASAP7_75t_R cells``
top copy with ``u_slice7`` moved 3 um east and      FAIL on SLVT (30.1%), and on the channel from ``u_slice6``
8,000 cells swapped to SLVT                         to ``u_slice7`` (13.368 um)
the top's database given as the slice               ``ERROR: ... holds tlb_cluster, not tlb_slice``
a missing database                                  ``ERROR: no readable database ...``
``ir`` items of both levels written by hand in      FAIL on ``VDD``: 0.310% + 2.810% = 3.120%. With the top at
sign-off's format                                   1.9%, the same check gave 2.210% and PASS
the early sign-off runs                             ``ERROR: ... report.json has no ir check``
=================================================== ==========================================================

Final run
---------

The slice's checks ran on its ``6_final.odb`` and on the sign-off run of it in ``build/signoff-slice``, with
``make targets-slice``::

    slice slvt_cells                   8.3% (3140 of 37772)         limit at most 25.0%                PASS
    slice core_outline                 97.200 x 180.360 um          limit 97.2 x 180.36 um             PASS
    slice utilization                  57.02%                       limit 54.0 +- 3.0%                 FAIL
    slice hold_buffer_area             4.14% (3554, 259.1 um2)      limit under 8.0%                   PASS
    slice utilization_vs_signoff       57.02% against 57.02%        limit 0.05 points apart            PASS

The final database has the cells of global route, with 230,962 fill cells added, so every figure is as in the
trial run. The utilization misses its band by 0.02 points and stands as a miss. Sign-off's ``utilisation_pct`` of
the same database is 57.019%, so the two definitions agree. The slice's own IR drop in that run is 0.493% on
``VDD`` (3.45 mV) and 0.540% on ``VSS`` (3.78 mV), both at ``u_utlb_data.u_ram.u_ram``, within its 0.75% share.

The top's checks (SLVT, channels) and the IR sum are not run yet. They need the top's ``6_final.odb`` and its
sign-off run in ``build/signoff-top``.

Both levels routed
------------------

``make targets`` ran on the slice of commit d20a881 at its fixed outline and on the top built on it, with the
sign-off runs of both in ``build/signoff-slice`` and ``build/signoff-top``, and passed every target::

    slice slvt_cells                   8.4% (3190 of 38128)         limit at most 25.0%                PASS
    slice core_outline                 102.384 x 180.360 um         limit 102.384 x 180.36 um          PASS
    slice utilization                  54.33%                       limit 54.0 +- 3.0%                 PASS
    slice hold_buffer_area             4.45% (3834, 279.5 um2)      limit under 8.0%                   PASS
    slice utilization_vs_signoff       54.33% against 54.33%        limit 0.05 points apart            PASS
    top   slvt_cells                   19.4% (10873 of 55966)       limit at most 25.0%                PASS
    ir    VDD      slice 0.492% (share 0.75%) + top 0.770% (share 2.25%) = 1.262%  limit at most 3%  PASS
    ir    VSS      slice 0.539% (share 0.75%) + top 0.768% (share 2.25%) = 1.308%  limit at most 3%  PASS

The channels between the routed slices are 9.936 to 10.368 um. The top's SLVT share rose from 14.7% at placement
to 19.4%, mostly from the threshold swaps of its repair after the tree.

Slice of commit f651df9 and top of commit 00c48a5
-------------------------------------------------

``make targets`` ran on the slice built with ``scan_en``'s shift budget in its hold repair and on the top built on
it, with the sign-off runs of both, and passed every target::

    slice slvt_cells                   8.4% (3190 of 38130)         limit at most 25.0%                PASS
    slice core_outline                 102.384 x 180.360 um         limit 102.384 x 180.36 um          PASS
    slice utilization                  54.33%                       limit 54.0 +- 3.0%                 PASS
    slice hold_buffer_area             4.45% (3836, 279.6 um2)      limit under 8.0%                   PASS
    slice utilization_vs_signoff       54.33% against 54.33%        limit 0.05 points apart            PASS
    top   slvt_cells                   22.1% (12621 of 57016)       limit at most 25.0%                PASS
    ir    VDD      slice 0.492% (share 0.75%) + top 1.373% (share 2.25%) = 1.865%  limit at most 3%  PASS
    ir    VSS      slice 0.539% (share 0.75%) + top 1.356% (share 2.25%) = 1.896%  limit at most 3%  PASS

The channels are 9.936 to 10.368 um. The top's drop is now fed at the bumps' 864 feed points a rail, where the
earlier run fed it at every M9 pin, so its share rose from 0.77% to 1.37%. The top's SLVT share rose to 22.1% with
the 1,036 cells of the threshold swap after routing.
