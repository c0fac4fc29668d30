Integration notes
=================

You place the cluster as one hard block in the chip, once for each cluster. It connects to eight SMs, one page
walker, one fault handler and the register network. Inside it, the eight slices (``u_slice0`` to ``u_slice7``) are
instances of one hardened partition, ``tlb_slice``, and the shared logic is the top level, ``tlb_cluster``. Its ports
and registers are specified in *Interface*. This page gives what you receive and what the chip must do around the
block.

Hand-off views
--------------

The block is delivered in two revisions. A0 is the closed design. B0 is the same design after a hold and transition
ECO for a long-life server part (section A0 and B0 below). ``make handoff`` builds both revisions where they are
missing or out of date, which from a clean checkout takes several hours, and copies their views into
``build/handoff/a0`` and ``build/handoff/b0``. ``make handoff-a0`` and ``make handoff-b0`` copy one revision from what
is already built. A copy stops, and copies nothing, when an input is missing or empty or when the slice's views
were not written from its routed database. Its message names every such input.

Each revision's folder holds the files below. The names are the same in both folders.

============================================ ========================================================================
File                                         Contents
============================================ ========================================================================
``gds/tlb_cluster.gds``                      the whole block: the top with the slice's GDS as the cell ``tlb_slice``
``gds/tlb_slice.gds``                        the slice alone
``netlist/tlb_cluster.v``                    the top's routed netlist, with eight instances of ``tlb_slice``
``netlist/tlb_slice.v``                      the slice's routed netlist
``spef/tlb_cluster_{ss,tt,ff}.spef``         the top's extracted parasitics, without the slices
``spef/tlb_slice_{ss,tt,ff}.spef``           the slice's extracted parasitics
``sdc/tlb_cluster.{func,shift}.sdc``         the top's constraints, by mode
``sdc/tlb_slice.{func,shift}.sdc``           the slice's own constraints, by mode
``slice_abstract/tlb_slice.lef``             the slice's abstract
``slice_abstract/tlb_slice_{ss,tt,ff}.lib``  the slice's timing views
``MANIFEST``                                 size and SHA-256 of every file, and the commit that built them
============================================ ========================================================================

The manifest gives the commit of the checkout that ran the copy, and whether its tree had changes, which it lists.
Every build stage is stamped with a hash of its inputs, and ``make handoff`` brings each stage up to date before it
copies. The views that it copies therefore match that checkout.

ASAP7 has one set of extraction rules, so each level is extracted once. Its SS, TT and FF SPEF files are copies of
that one extraction, and the manifest shows the same checksum for all three. The corners differ only in the cell
libraries that you read with them.

The 64 SRAMs are ``fakeram`` macros, which have a LEF and a typical Liberty view but no layout. Their cells in both
GDS files are empty, and the chip's own memory layouts must be merged in their place.

The netlists leave out taps and fill. Netlists, SPEF and GDS of one folder come from one build and belong together.
The hand-off holds no abstract of ``tlb_cluster`` itself. You time the block flat from its netlists (section
Timing the block), and take its outline and pins from its GDS.

Pins
----

================================================================================= =======================================
Pins                                                                              Place
================================================================================= =======================================
``sm{i}_*``                                                                       north edge, over slice i, M5
``pa{i}_*``, ``scan_in[4i+3:4i]``, ``scan_out[4i+3:4i]``                          south edge, under slice i, M5
``core_clk``                                                                      south edge, middle of the slice row, M5
``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_*[33:32]``                     south edge, beside ``core_clk``, M5
``walk_*``, ``fault_*``, ``csr_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*[35:34]`` east edge, lower half, M4
================================================================================= =======================================

``core_clk`` and the pins beside it stand under the channel between slices 3 and 4. Pins on one edge are at least
two tracks apart. Signal pins and wires stay on M1 to M7. M8 and M9 carry only the block's power straps.

Clocks and resets
-----------------

========== ========= ========= ========================= ===============================================
Clock      ``func``  ``shift`` Enters                    Reaches
========== ========= ========= ========================= ===============================================
core_clk   1.25 ns   10 ns     middle of the south edge  slices and most of the shared logic
reg_clk    5 ns      10 ns     east edge                 register port only, asynchronous to ``core_clk``
========== ========= ========= ========================= ===============================================

Setup uncertainty is 38 ps in every mode. Hold uncertainty is 5 ps for A0 and 10 ps for B0. Both clocks are timed
with 5% on-chip variation, setup at SS and hold at SS and FF.

``core_rst_n`` and ``reg_rst_n`` are low active and may be asserted at any time, asynchronously. ``core_rst_n`` must
then stay low for the minimum time given in *Interface*, section Clocks, resets and test. Each reset is released
inside the block two cycles of its clock after the pin rises. While a domain is in reset, its ready and valid outputs
are low.

Around a ``core_clk`` reset the chip must do the following:

* Each SM restarts the requests that it had outstanding when the reset ends, since their warps are not woken.
* The walker answers or discards every walk that the cluster sent before the reset. It raises ``walk_idle`` only when
  it holds none, including responses not yet accepted. The cluster drops every response and sends no walk until it
  has seen ``walk_idle`` high.
* The register network may leave an access waiting. It is acknowledged after the reset ends.

A ``reg_clk`` reset alone abandons the register access in progress and leaves translation running. You may start a
new access in the first cycle after it ends.

Port budgets
------------

Budgets are the time outside the block, counted from the mean clock arrival at the block's port registers. Every
port meets hold with no delay outside.

=============================================== ========== ============= ==============
Ports                                           Clock      Input delay   Output delay
=============================================== ========== ============= ==============
``sm*`` (request in, ready and wake out)        core_clk   550 ps        500 ps
``pa*``                                         core_clk   625 ps        625 ps
``walk_*``, ``fault_*``                         core_clk   450 ps        450 ps
``csr_*``                                       reg_clk    2 ns          2 ns
``scan_in[34:0]``, ``scan_out[34:0]``           core_clk   625 ps        625 ps
``scan_in[35]``, ``scan_out[35]``               reg_clk    625 ps        625 ps
every port in ``shift``                         both       2.5 ns        2.5 ns
=============================================== ========== ============= ==============

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. The reset pins carry no input delay. Every path from them
is bounded to 1.25 ns instead, because they assert asynchronously and are released through the synchronizer of their
domain.

The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output. Drive no input with a
weaker cell, and load no output with more. The transition limit at the ports is 120 ps for A0 and 90 ps for B0.

The SDCs place the port delays with ``at_mean_arrival``, which they read from the sign-off tool's ``sdc.tcl`` at its
installed path. Read them in OpenROAD or OpenSTA where that tool is installed, after the netlists and the
parasitics.

Power
-----

The block has one supply, VDD and VSS. Its supply pins are its M9 straps. M8 and M9 each carry a 1.6 um strap of each
rail every 8 um. The grid expects a 16 um bump at 40 um pitch for each rail over the whole block, the two rails set
as a checkerboard, so that every bump covers two straps of its own rail. The static drop was analysed with the
bumps' feed points listed in ``flow/tlb_cluster/power_sources.toml``. If your bump map differs from that lattice,
the top's drop must be analysed again.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. Each slice is held
to 0.75% and the top to 2.25%. The top's drop is measured with ideal sources at the bumps' feed points, and the
slice's drop comes on top of it. The drop in the package and the bumps is the chip's.
The specification plans about 0.48 W for the block and about 3.3 W/mm2 over the slice row. The measured drops and
the slice's power are in the README's table of targets and results.

SMs and the walker
------------------

Each warp may have at most one request in the cluster, from its acceptance until its PA transfer or its wake pulse.
The cluster does not check this rule. A woken warp sends its request again, and must be prepared for another miss.

The walker answers each walk exactly once, in any order, echoing its tag, VPN and context. A walk that the walker
receives after an ``INVAL_CMD`` write has been acknowledged must read the updated page table. If the walker keeps a
cache of page-table entries, software clears it before that write.

Software
--------

To change a mapping, software:

#. updates the page table and makes the update visible to the walker,
#. writes ``INVAL_VPN_LO`` and ``INVAL_VPN_HI`` for a page invalidation,
#. writes ``INVAL_CMD`` with the context, scope and size,
#. reads ``STATUS`` until ``INVAL_DONE`` is set, or until ``INVAL_BUSY`` and ``INVAL_DONE`` are both clear, which a
   ``core_clk`` reset leaves after dropping every translation.

If ``INVAL_REFUSED`` is set after the write, another invalidation was running and this one did not start. Clear the
bit by writing 1 to it, wait for ``INVAL_DONE``, and write ``INVAL_CMD`` again.

The fault handler takes each record from ``fault_rec``, maps the page or ends the work that touched it, and then
requests a replay on ``fault_replay``. If ``fault_rec_overflow`` is set, some records were lost. Request a replay of
every context (scope 0) and clear ``FAULT_OVERFLOW``.

Scan
----

The block has full scan with 36 chains. Chains 4i to 4i+3 run through slice i, and their pins stand beside the PA
pins of that slice on the south edge. Chains 32 to 34 run through the shared logic on ``core_clk``, and chain 35
holds the register port's ``reg_clk`` flops. No chain mixes clocks.

To test the block:

#. Hold ``test_mode`` at 1 throughout scan test. The reset synchronizers are then bypassed, and both resets come
   straight from their pins.
#. Drive ``scan_en`` high and shift at up to 100 MHz on both clocks. In ``shift`` every port has 2.5 ns each way, and
   ``scan_en`` is timed to both clocks.
#. Drive ``scan_en`` low for the capture cycle, which runs at the functional clock.

``scan_en`` is also the test enable of every clock gate. Chain order and lengths are in the stitched netlists. The
scan flop has only an inverted output, so a chain with an odd number of flops delivers the inverse of what was
shifted in. In the netlists recorded in the run record *Scan shift simulation*, those are chain 4i+3 of every slice
and chain 32. That simulation shifts every chain but never lowers ``scan_en``, so capture has not been simulated.

Timing the block
----------------

You time the block flat from the netlists of one folder:

#. Read the kit's standard-cell Liberty of the corner and the SRAMs' Liberty (``fakeram_32x46``, ``fakeram7_256x34``
   and ``fakeram_256x64``).
#. Read ``netlist/tlb_cluster.v`` and ``netlist/tlb_slice.v`` and link ``tlb_cluster``.
#. Read ``spef/tlb_cluster_CORNER.spef``, then ``spef/tlb_slice_CORNER.spef`` once for each slice, with ``-path
   u_slice0`` to ``-path u_slice7``.
#. Derate the SRAM cells by 10% early and late (``set_timing_derate -cell_delay [get_lib_cells */fakeram*]``), as the
   slice's constraints do. The top's SDC does not name them.
#. Read ``sdc/tlb_cluster.MODE.sdc``.

``make flat-timing`` runs these steps on the project's builds for both modes at SS and FF.

The slice abstract
~~~~~~~~~~~~~~~~~~

You need the slice abstract only to time or rebuild the top hierarchically, as the project's flow and sign-off do.
The block's GDS and netlists already hold the slices.

``tlb_slice.lef`` gives the slice's outline, its signal pins on M5 (SM pins on the north edge, every other pin on
the south edge), its supply pins on the M6 straps, and obstructions over M1 to M6. The top's M7 straps land on those
M6 straps.

The Liberty views are written from the routed slice with its extracted parasitics and built clock tree, one session
for each corner. They have no driving cell on the clock and no source latency, since the top supplies both. The
timing model leaves out on-chip variation. Each input's setup and hold value therefore includes what the slice's
5% derates take from its worst path inside the slice. The slice's own SDCs in ``sdc/`` are the budgets that it was
signed off with (950 ps outside for most ports). They are the project's choice, not the block's port budgets.

The views are estimates where they rest on the SRAMs. The SRAMs have only a typical view, which the slice's sign-off
and the SS, TT and FF views all use, derated by 10%. The slice's ports are registered beside their pins, except
``rst_n`` and ``pa_ready``, which reach further into the slice, so an SRAM enters the port arcs mainly through its
load on the slice's clock tree. Every figure on a path through an SRAM, and the slice's power, is an estimate. The
static drop takes each 256-word SRAM as 4 mW and each 32x46 SRAM as 1.5 mW.

A0 and B0
---------

B0 is A0 with tighter hold and transition limits. Its ECO is a script on each level's routed A0 database, one for
the slice that serves all eight instances and one for the top. It adds buffers and resizes cells, and the level is
routed again. A cell beside a resized clock buffer may be moved aside by legalization.

=========================== ========================= ===========================================
Item                        A0                        B0
=========================== ========================= ===========================================
hold uncertainty            5 ps                      10 ps
max transition on data      120 ps                    90 ps
max transition on clocks    120 ps                    70 ps
slice in the top            A0 slice                  B0 slice, in the top's GDS and its timing
=========================== ========================= ===========================================

The two revisions have the same floorplan, outline, macros, pins, port budgets, scan chains and clock tree topology.
In B0, clock buffers are only resized in place, and at most 3% of each level's instances are added or resized. The
sign-off's equivalence check proves each B0 netlist against the routed A0 netlist of its level. The B0 SDCs read
the A0 constraints and then set the B0 hold uncertainty. In the hand-off copies the A0 text stands in place of the
line that reads it, so that the files read from any folder. Sign-off holds every pin to one transition limit, so
the B0 check of each level (``make slice-b0-check``, ``make cluster-b0-check``) counts the clock pins over 70 ps at
SS as well.

Use all the files of one folder together. The B0 top is built and timed with the B0 slice's views, and its GDS
holds the B0 slice, so a level of one revision must not be combined with the other level of the other revision.

Whether each revision and level has passed sign-off, and its measured setup, hold and transition figures, are given
in the README's table of targets and results and in the runs record of the B0 ECO.
