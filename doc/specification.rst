Specification
=============

The address translation cluster turns the virtual addresses of eight SMs into physical addresses. Each SM has a
slice of its own, which holds a micro-TLB, a pending-miss table and one bank of the shared L2 TLB. The shared logic
in a band south of the slices joins them with a crossbar for misses, broadcasts fills to every slice, and talks to
the page walker, the fault handler and the register port. The cluster runs at 800 MHz (1.25 ns) on ASAP7 and
accepts one lookup per slice per cycle, eight per cycle in all.

The ports, the registers and the outcome of requests that meet are given in *Interface*. The links between a slice
and the shared logic are given in *Slice boundary*. This page describes how the design meets them, and how it is
placed and clocked.

============ =============== ============================================= =====================
Level        Module          Instances                                     Own cells (estimate)
============ =============== ============================================= =====================
partition    ``tlb_slice``   ``u_slice0`` to ``u_slice7``, west to east    25,000
top          ``tlb_cluster`` one                                           16,000
============ =============== ============================================= =====================

The slice is hardened once and placed eight times. The cluster holds about 216,000 cells and 64 SRAMs.

Slice
-----

======================= =====================================================================================
Unit                    Contents
======================= =====================================================================================
request stage           SM request registers at the north edge, ``sm_req_ready``, copies of the VPN that
                        split the CAM fan-out
micro-TLB tag CAM       32 entries in flops, each a VPN (37 bits), context (8), page size (2) and valid bit
micro-TLB data          one ``fakeram_32x46``, a word for each CAM entry: PPN (35 bits), page size, permissions
PA stage                page-size merge of PPN and offset, permission check, output register and skid buffer
                        at the south edge
pending-miss table      ``PMT_ENTRIES`` entries, each a VPN, context, 64-bit waiting-warp mask and state
                        (free, waiting, faulted)
L2 bank                 4 ways of 256 sets for the VPNs whose bits 2:0 equal the slice number
fill receive            broadcast registers, page match against the pending-miss table, wake OR, micro-TLB
                        install
======================= =====================================================================================

``PMT_ENTRIES`` is 19. The first synthesis counted 23,604 logic cells in the slice with 16 entries, and each
entry adds about 430 cells, so 19 entries bring the slice nearest its planned 25,000 cells. The specification accepts
any value from 8 to 24, and every unit that depends on it takes it as a parameter.

Page sizes are 4 KiB, 64 KiB and 2 MiB. The micro-TLB and the pending-miss table match a large page by masking the
low VPN bits. The L2 holds every entry at 4 KiB granularity with the page size in its data. A large page is
entered under the VPN that missed.

Hit pipeline
~~~~~~~~~~~~

==== =========================================================================
Edge Hit pipeline, request accepted at edge 0
==== =========================================================================
0    request registered at the north edge
1    CAM match vector registered
2    encoded index presented to the micro-TLB SRAM
3    PA, warp and status registered near the south edge, ``pa_valid`` high
==== =========================================================================

The pipeline never stalls between the CAM and the SRAM read. A match is always read in the next cycle, and an
entry cannot change between its compare and its read. ``sm_req_ready`` falls when the PA skid buffer has no credit
for the requests already in flight, and for one cycle of each install (below). It never waits on a miss.

Misses and the pending-miss table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss looks up the pending-miss table in the cycle after its CAM compare, on its exact VPN and context. A page that
is already waiting or faulted takes the warp into its mask and sends nothing. A new page allocates an entry, which
then sends one miss request to the crossbar. A miss that finds no free entry is dropped and its warp is woken to retry
it. A full table therefore never holds back hits.

The slice offers one miss at a time to the crossbar and holds it until the grant returns. The grant and the pause
after it (*Slice boundary*, section Miss request) allow at most one miss every third cycle, which is far above the
slice's miss rate.

A fill, fault or wake from the broadcast matches every entry of its context whose VPN equals the command's above the
low bits of its page size. A fill or wake frees the entries that it matches and wakes their warps. A fault marks the
waiting entries faulted, and their warps stay asleep. Later misses on a faulted page merge into its entry and send no
walk. A replay returns the faulted entries in its scope to waiting, and each sends its miss again. A good fill of a
faulted page wakes its warps as well.

Fill pipeline and micro-TLB install
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==== ============================================= ================================================
Edge Fill, broadcast captured at edge 0             Requests
==== ============================================= ================================================
0    command registered at the south edge
1    page-match vector registered
2    wake vector registered at the north edge       ``sm_req_ready`` low in the following cycle
3                                                   no request accepted
4    CAM tag written, fill epoch compared           requests from this edge on see the new entry
5    SRAM word written                              read slot of the request refused at edge 3
==== ============================================= ================================================

Done in one cycle, the page compare, the OR of the wake masks and the crossing from south to north would race
same-page allocation and invalidation on the longest path of the slice. Registering the match vector at edge 1
splits that work into two stages, and the wake still leaves three cycles after the broadcast.

A fill of kind FILL installs when its match at edge 1 woke at least one entry of this slice. Because the micro-TLB
SRAM is single-port, the install needs a free read slot. Requests accepted at edges 0 to 2 read the SRAM at edges 2
to 4 and see the old tag and the old word. The request that edge 3 would have accepted would read at edge 5, and that
slot is given to the install's SRAM write. Requests accepted from edge 4 on compare against the new tag and read the
new word.

A miss accepted from edge -1 to edge 2 compares in the CAM before the install and reaches the pending-miss table too
late for the fill's match. It is matched against the fill or wake held in flight, allocates nothing, merges into
nothing, and its warp is woken at edge 2 or 3, with the command's own wakes or one cycle after. This holds in every
slice, whether the fill installs there or not. A miss accepted later allocates an entry.

Before it writes, the install compares the new page with every entry of the same context, using the larger of the
two page sizes. It clears the valid bit of every entry that overlaps and writes one entry. The victim is an
overlapping entry if there is one, else an invalid entry, else the next entry in round-robin order. The CAM never
holds two entries that match one request, and a one-hot assertion on the match vector checks this.

The fill's epoch is compared with the slice's copy once, at the tag write at edge 4, and that one result also enables
the SRAM write at edge 5. An invalidation that takes effect at edge 4 is also checked against the tag being written,
and clears it when it is in scope. Either both writes happen or the entry is left invalid, and a valid tag never
points at another page's translation.

An invalidation captured at edge 0 clears the CAM entries in its scope at edge 3: every entry (scope 0), every entry
of the context (scope 1), or every entry of the context that covers the page or is covered by it (scope 2, compared
above the larger of the two sizes). Requests accepted up to edge 2 can still hit them. The slice reports
``inval_busy`` until its CAM is cleared, its bank has ended its sweep and the PAs of those requests have left the PA
stage.

L2 bank
~~~~~~~

The bank is indexed by VPN[10:3], and VPN[2:0] names the bank. Each slice holds one eighth of the L2. Each way's
tags are in a ``fakeram7_256x34`` holding VPN[36:11] (26 bits) and the context. The data of the four ways is packed
into 192 bits across three ``fakeram_256x64``, 48 bits a way: PPN, page size, permissions and 8 spare bits written
as 0. Valid bits (4 x 256) and replacement bits are flops behind clock gates.

Lookups come from the crossbar into a queue, and results leave for the collector, under the credits given in
*Slice boundary*. A lookup reads the tag and data SRAMs of its set, compares the four tags, selects the way and
registers the result with the bank's epoch at the time of the read. A hit updates the replacement bits.

A walker fill with ``bcast_l2_write`` is stored only if its epoch equals the bank's and no clear or sweep runs.
Because the data SRAMs are single-port and have no write mask, a fill reads the set in its first cycle and writes the
merged set and the victim's tag in its second. The bank takes no lookup in those two cycles, and the shared logic
never sends walker fills to one bank in consecutive cycles (an assertion in the bank checks this). The victim is the
way that already holds the page and context, else an invalid way, else the replacement choice.

An invalidation of scope 0 clears every valid bit at once. Scopes 1 and 2 sweep the 256 sets, one a cycle, and clear
each entry in scope. For a page invalidation the entry's size is read from the data, and the compare is made above
the larger of the two sizes. The bank takes no lookup during the sweep and moves its epoch to the invalidation's only
when the sweep has ended. Every result read before then carries the old epoch.

Shared logic
------------

=========================== =================================================================================
Unit                        Place in the band
=========================== =================================================================================
bank arbiters (crossbar)    bank b's arbiter and its registers below slice b
bank response collector     centre
fill arbiter and broadcast  centre
walk queue                  east end
replayable-fault buffer     east end
invalidation control        east end
register port               east end, at the ``csr_`` pins
=========================== =================================================================================

Crossbar
~~~~~~~~

Each slice drives one request bus, which runs along the band past every bank's arbiter. Bank b's arbiter takes, in
round-robin order, the slices whose ``miss_vpn[2:0]`` equals b. It holds one credit for each place in the bank's
lookup queue and grants only with a credit in hand. The grant is a register, and the slice holds its request until
the grant returns, because a refusal within one cycle would need a round trip of up to 1,600 um of wire (see Timing
budget). The lookup goes to the bank through a register, with the number of the slice that asked.

Bank response collector
~~~~~~~~~~~~~~~~~~~~~~~

Each bank's results go to the collector at the centre of the band, which has ``COLLECT_DEPTH`` places for each bank
and returns a credit as each place frees. Hits go to the fill arbiter as fills that carry the bank's epoch. Misses go
to the walk queue. Hits that are waiting when an invalidation is broadcast, or that arrive in that cycle, are marked
stale whatever its scope, because they carry their bank's old epoch. The collector counts L2 hits and misses for the registers.

Fill arbiter and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~

One command per cycle goes from a register at the centre of the band to all eight slices. When several wait, the
order is:

#. a walker response (fill, fault, or a wake for a stale walk),
#. an invalidation,
#. a replay,
#. an L2 hit (a fill, or a wake when stale).

``bcast_l2_write`` is raised only towards the bank that stores the page, and only for walker fills.

Walk queue
~~~~~~~~~~

The queue holds up to ``WALKS`` walks, and a walk's tag is its entry number. There is never more than one walk
for a page and context in flight. An L2 miss on a page and context that already has a walk is dropped, and its
pending entries wait for that walk's fill. ``walk_req`` is sent from a register and held until it is taken.
An entry's stale mark is cleared when a walk is allocated to it, even in the cycle in which an invalidation is
broadcast, because the new walk is offered to the walker only after that broadcast.

A walker response is registered at the east edge. It matches when its tag names a walk in flight with the same VPN
and context. A match frees the walk and is broadcast in the next cycle as a fill (with the top's epoch and
``bcast_l2_write`` towards its bank), as a fault, or as a wake when the walk is stale. A response that matches nothing
is dropped and counted in ``DROPPED_RESPONSES``. ``walk_rsp_ready`` is low in the cycle after each accepted response,
so walker fills reach one bank at most every second cycle.

A walk response from before a ``core_clk`` reset could otherwise match a walk issued after it and install an old
translation. After a ``core_clk`` reset the queue therefore accepts and drops every response, and issues no walk
until it has sampled ``walk_idle`` high. ``WALK_HOLD`` shows this wait.

Replayable-fault buffer
~~~~~~~~~~~~~~~~~~~~~~~

A faulted walk gives one record of page, context, access type and slice of the first miss. The buffer holds
``FAULT_RECORDS`` records. When it is full the record is dropped and the sticky overflow is set, both on
``fault_rec_overflow`` and in ``FAULT_OVERFLOW``. A stale walk that faults records nothing. A replay request is
broadcast as a replay of every faulted entry, or of those of one context.

Invalidation control
~~~~~~~~~~~~~~~~~~~~

The top's epoch of ``EPOCH_W`` bits is 0 after reset. Each invalidation increments it at the edge that loads the
broadcast register and is broadcast with the new epoch, its scope,
context, page and size. Scope 3 is decoded where the command is taken and broadcast as scope 0, while ``INVAL_CMD``
keeps the value written. Only one invalidation runs at a time. A write to ``INVAL_CMD`` during one is acknowledged,
starts nothing and sets ``INVAL_REFUSED``. A write that starts one clears ``INVAL_DONE`` and sets ``INVAL_BUSY``
before it is acknowledged, and software that polls after the acknowledge never sees the previous completion. From the
fourth cycle after the broadcast, the control sets ``INVAL_DONE`` once no slice reports ``inval_busy``.

Register port
~~~~~~~~~~~~~

The register side registers ``csr_write``, ``csr_addr`` and ``csr_wdata``, and passes ``csr_req`` through a two-stage
synchronizer into ``core_clk``. The core side performs the access and raises an acknowledge register with the read
data held, which is synchronized back to ``reg_clk`` and drives ``csr_ack`` from a register. The data crossing is
qualified, since the data registers are stable whenever the synchronized control that qualifies them is active. The
core side cancels the acknowledge of a request whose synchronized ``csr_req`` fell first. After a ``reg_clk`` reset
the register side raises no request until the core side's acknowledge is low.

Ordering rules
--------------

The broadcast is the one point at which every slice sees fills, faults, wakes, invalidations and replays in the
same order and at the same edge. The rules that make an invalidation final are these:

#. Every fill carries the epoch at which its translation was read. A walker fill carries the top's epoch at its
   broadcast, and an L2 hit carries its bank's epoch at the read.
#. Each slice and each bank keeps its own copy of the epoch from the broadcast. A slice takes the new epoch three
   edges after it captures the invalidation, when it clears its micro-TLB, and a bank when its clear or sweep has
   ended.
#. Every micro-TLB and L2 write compares the fill's epoch with the local copy in the cycle of the write. A fill that
   fails the compare wakes its warps and writes nothing.
#. Walks in flight are marked stale when an invalidation that covers them is broadcast (*Interface*, section
   Invalidation), and L2 hits waiting in the collector at every invalidation. A stale result is broadcast as a
   wake, and a stale fault records nothing. A walker fill carries the top's current epoch and passes every compare,
   so this marking alone keeps a covered one out.
#. Only one invalidation runs at a time, and it completes only when every micro-TLB is cleared, every bank has ended
   its sweep and no PA stage holds a request accepted before it.

A walk that the invalidation does not cover, and that is answered after it, is broadcast as a fill or fault with the
new epoch, and its fault is recorded. Broadcast at edge B+1 or later for an invalidation broadcast at edge B, the fill
reaches its tag write at edge B+6 or later, and every slice has taken the new epoch at edge B+4, so its epoch compare
passes. A bank drops such a fill during its clear or sweep (section L2 bank) and stores one that arrives after it. An
L2 hit that its bank read before taking the new epoch, and that reaches the collector after the invalidation is
broadcast, carries the old epoch, so it wakes its warps and installs nothing, and the next invalidation marks it
stale.

A fill is overtaken by at most one invalidation before it is either compared in a slice or marked stale at the top,
so the epoch may wrap.

The walker must answer walks that arrive after an ``INVAL_CMD`` write from the updated page table. *Integration
notes* gives the software sequence. *Model checking* describes the Murphi models of these rules, what they check and
what they leave out.

Clocks, modes and resets
------------------------

=========== ========= ============================================== =================================================
Clock       Period    Reaches                                        Notes
=========== ========= ============================================== =================================================
core_clk    1.25 ns   slices and most of the shared logic            setup at SS, hold at SS and FF, 5% OCV
reg_clk     5.0 ns    register side of the register port             asynchronous to ``core_clk``
=========== ========= ============================================== =================================================

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift``, both
clocks run at 10 ns and only ``test_mode`` is held, at 1. ``scan_en`` stays free in ``shift`` and is timed as an input
with the shift budget. Holding it at 1 would fix the test enable of every clock gate, and OpenSTA passes no clock
edge through an ICG whose enable is held at 1. The registers behind the gates would go untimed and their shift
hold paths unrepaired. Sign-off also rejects an inserted enable that keeps one value in every mode. The capture cycle
runs at the functional clock and needs no mode of its own.

Each clock domain has its own reset, ``core_rst_n`` and ``reg_rst_n``. Each is asserted asynchronously and released
through a two-stage reset synchronizer in its domain. In ``test_mode`` the synchronizer is bypassed, and the tester
drives every reset from its pin. Every other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each slice takes a synchronous ``rst_n`` from its own register in the top, and all eight are
released at the same edge.

While a domain is in reset, every ready and valid output that it drives is low. At the top's pins these outputs are
gated by the raw reset pin of their domain, and none stays high at the edge after reset is asserted. The SDC bounds
that path with a delay limit and gives the reason. ``csr_ack`` is not gated this way. A delay limit to an output
counts the port's output budget, and the register port's 2 ns budget is larger than the 1.25 ns limit on paths from
an asynchronous input, so no gated ``csr_ack`` could meet it (placed timing read -837.6 ps on that path). The
acknowledge register is cleared at the first ``reg_clk`` edge in reset instead. No access can complete on it, because
the register master is reset by the same pin.

A reset of ``core_clk`` alone drops every translation, pending miss, walk, fault record and counter, and the
register port gives no acknowledge until it ends. Warps that were waiting are not woken, and the SMs must restart
their requests. A reset of ``reg_clk`` alone abandons the register access in progress and never disturbs translation.
*Interface*, section Clocks, resets and test, gives the outcome at the pins.

Scan
----

The design has full scan. DFFHQN flops are swapped for SDFH scan flops in the netlist, and chains are stitched by
placement, four in each slice and four in the shared logic (36 in all, numbered as in *Interface*). Chains never mix
clocks, and the ``reg_clk`` flops of the register port form a chain of their own. A synchronizer's first stage must
drive nothing but its second stage. No chain ends on a first stage, where it would drive a ``scan_out`` port.
The reset synchronizers have no scan twin and stay out of the chains.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. Every
register group that loads on an enable is gated: CAM entries, pending-miss entries, L2 valid and replacement bits,
queues, counters and pipeline stages with a valid.

Memories
--------

============================== ================= ========= ========= ============== ========= ===================
Macro                          Use               Per slice Cluster   Size (um)      um2 each  Power for IR (mW)
============================== ================= ========= ========= ============== ========= ===================
``fakeram_32x46``              micro-TLB data    1         8         6.08 x 11.2    68        1.5
``fakeram7_256x34``            L2 tags, one way  4         32        8.93 x 42      375       4
``fakeram_256x64``             L2 data           3         24        16.72 x 42     702       4
============================== ================= ========= ========= ============== ========= ===================

The 64 SRAMs are single-port, with read data valid in the cycle after the read. Each sits behind a wrapper
(``sram_32x46``, ``sram_256x34``, ``sram_256x64``). Because they have only a typical view, they are timed with a
10% derate (about 240 ps from clock to output), and every figure that rests on them is an estimate. Their pins are on
one edge, on M4, and need about 50 ps of hold at every corner.

Partitions and port budgets
---------------------------

The slice and the top are signed off as separate levels, with a configuration each for A0 and for B0. The top times
each slice by its Liberty view, and a flat timing run over both netlists checks the paths across the boundary.

Every slice port is registered next to its pin. The boundary paths are register to register, and the slice's own
budgets give nearly the whole cycle to the top's wires. These slice budgets are the project's choice and are not
among the specification's limits. The top's port budgets are the specification's and are listed in *Integration
notes*, section Port budgets.

Floorplan
---------

The slices stand in one row under the north edge of the top, with plain channels of at most 12 um between them. The
shared logic is a band south of the row. A strip a few rows high above the slices holds the top's buffers for the SM
ports. The crossbar does not pass through the channels, since each slice's request bus leaves from its south edge
into the band.

Slice floorplan
~~~~~~~~~~~~~~~

The four tag SRAMs stand in a column on the west edge, mirrored so that their pins face east. The three data SRAMs
stand in a column on the east edge with their pins facing west. The middle column holds the CAM and the micro-TLB
SRAM in its north half, the pending-miss table in the middle and the L2 compare and select logic in the south. Each
SRAM has a keep-out on its pin edge with free rows for the B0 hold buffers. SM pins are on the north edge, and every
other signal pin is on the south edge, on M5. Signals use M1 to M6, and the supply pins are the M6 straps.

The first estimate is 85 x 180 um. The outline is fixed at RTL freeze from the trial synthesis, at 54% utilization
(cells, taps and SRAMs over the core).

*Area.* The eight SRAMs take 68 + 4 x 375 + 3 x 702 = 3,675 um2. Of the slice's 25,000 cells, about 6,000 are flops,
which become SDFHx1 scan flops of 0.36 um2 (2,200 um2). The other 19,000 average about 0.09 um2 (1,700 um2). With
10% for repair and hold buffers, the cells take about 4,300 um2. At 54% the core needs (3,675 + 4,300) / 0.54 =
14,800 um2, and 85 x 180 um gives 15,300.

*Trial synthesis.* The synthesized slice has 7,409 flops and about 21,700 other cells, more than the estimate above.
Its scan netlist takes 5,228 um2 of cells. With 10% for repair and hold buffers and the 3,675 um2 of SRAMs, 54%
utilization needs 17,400 um2 of core, so the core is 97.2 x 180.36 um. The placed slice is at 53.3%.

*RTL freeze.* The RTL is frozen at commit 99600d4. A later change to rtl/ needs a reason from a report, a review
finding or a failing test, named in its commit message. The first routed slice, at the trial outline, reached 57.0%,
because the clock tree, repair and 3,554 hold buffers took the cell area 20% over the scan netlist, twice the
allowance. The allowance is therefore 20%, and (5,228 x 1.2 + 3,675) / 0.54 = 18,424 um2 over 180.36 um gives a
width of 102.15 um. On the 0.432 um grid the outline is fixed at a core of 102.384 x 180.36 um, in a die of 106.704 x
184.68 um.

*Height.* The tag column stacks four 42 um SRAMs to 168 um. A gap of about 1 um between neighbours, and about 4.5 um
at each end for the core margin and the rows along the pin edges, bring the column to 180 um. At 170 um only 2 um
would have been left, with no room for a margin or a keep-out.

*Width.* 15,000 um2 over 180 um is 83 um. At 85 um the two SRAM columns (8.93 and 16.72 um) and keep-outs of about
2 um on their pin edges leave a middle column of about 50 um with a small margin at each side.

*Hold buffers.* A tag SRAM has 44 inputs besides its clock, and a data SRAM 74. At about five buffers an input, the
keep-out of a data SRAM must hold about 370 buffers (under 40 um2), which a 2 um keep-out along its 42 um pin edge
holds at half density.

Top floorplan
~~~~~~~~~~~~~

The band's height is set by its east-west wires, because the slices leave only M7, which runs north-south, above
them. The fill arbiter sits at the centre of the band, so that the broadcast reaches the farthest slice within
400 um. The walk queue, the fault buffer, the invalidation control and the register port sit at the east end.
``core_clk`` enters at the centre of the south edge and ``reg_clk`` at the east edge. SM pins are on the north edge
over their slices, PA pins on the south edge under them, and the walker, fault and register pins on the east edge.
Signals use M1 to M7. M8 and M9 carry only power.

*Width.* Eight slices and seven channels take 8 x 85 + 7 x 12 = 764 um. About 18 um at each end for the core margin
and the east pins' buffers give about 800 um. With the trial slice's abstract of 101.5 um (the core and its margin) and channels of
about 10 um, the placed top is 933.1 x 252.2 um.

*Height.* The slice row is 180 um and the band about 60 um. The top is about 240 um high, plus the strip of SM
buffers.

*Band.* At a cut just east of the fill arbiter the band carries about 1,100 east-west wires:

================================================ ======= ========== ===========
Wires                                            Buses   Bits each  Wires
================================================ ======= ========== ===========
crossbar requests and grants                     8       about 50   400
bank results from the east half                  4       about 100  400
broadcast                                        1       about 100  100
walker, fault and register links to the east end                    about 200
================================================ ======= ========== ===========

The east-west layers are M4 (48 nm pitch) and M6 (64 nm pitch), which give 20.8 + 15.6 = 36.5 tracks per um of band
height. 1,100 wires fill 30 um of tracks. The band's own logic and the power straps on M6 leave about 60% of those
tracks to the long wires. The wires then need about 50 um, and the band is planned at 60 um.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add. The slice gets 0.75%
and the top 2.25%. The top's grid runs on M8 and M9 and is fed from 16 um bumps at 40 um pitch for each rail (about
20 by 6 per rail). The drop analysis takes each bump as feed points across its 16 um on M9, not as a feed at every
strap. Inside the slice, M1 rails join M6 straps that also cross the SRAMs, and the top joins the slice at those
straps.

Each slice draws about 55 mW, of which the SRAMs take 29.5 mW (seven at 4 mW and one at 1.5 mW, the figures used for
static IR). The cluster draws about 0.48 W over 0.19 mm2, and the slice row about 3.3 W/mm2.

*Top share.* An ASAP7 grid of this kind, fed across 16 um bumps 50 um apart, drops about 1.3% at 1.6 W/mm2 (the
sign-off tool's notes, *closing*, section "asap7, at 20,000 cells and more"). At 3.3 W/mm2 that is about 2.7%, over
the 2.0% that an even split would give. The drop between feed points scales with the square of their pitch. Bumps 40
um apart give 2.7 x (40/50)^2, about 1.7%, and the top's share is set at 2.25%. The slice's grid spans only 85 um
between top straps, and its own drop is expected far below its 0.75%.

Timing budget
-------------

Every path that crosses a boundary is register to register. Repeated wire at SS costs about 70 ps for 100 um. The
long paths each get one cycle:

=============================================== ============ ===========
Path                                            Length       Wire delay
=============================================== ============ ===========
slice miss register to a bank's grant register  up to 800 um 560 ps
grant register back to the slice                up to 800 um 560 ps
broadcast register to a slice                   up to 400 um 280 ps
bank result to the collector                    up to 400 um 280 ps
walker response register to the broadcast       about 400 um 280 ps
=============================================== ============ ===========

Of the 1,250 ps cycle, 38 ps go to uncertainty and about 60 ps to the 5% derate. After 560 ps of wire, the
crossbar has about 590 ps left for clock to output, the arbiter and setup. A refusal within one cycle would need the
wire twice, about 1,420 ps with the logic. The grant is therefore registered, and the slice holds its request.

The SRAMs are read at 218 ps from clock to output in their typical view, about 240 ps with the 10% derate. The VA
fans out to 32 comparators of 45 bits beside the SRAM stack, and the VPN copies in the request stage split that load.

The hit and wake latencies are architectural. Pipelining cannot absorb them, and they are set by the stages below:

* A hit is accepted at edge 0 and its PA is valid at edge 3, 3 cycles against the limit of 5.
* A walker response accepted at edge 0 is broadcast from the centre register at edge 1, captured in the slice at
  edge 2, matched at edge 3 and woken at edge 4. The wake leaves 4 cycles after the response, against a limit of 5,
  and 3 cycles after the broadcast, against a limit of 4.

B0 ECO margins
--------------

A0 is signed off with 5 ps of hold uncertainty and a 120 ps transition limit. B0 adds the tighter figures of a
long-life server part (10 ps of hold uncertainty, 90 ps on data and 70 ps on clocks) as an ECO script on each
routed database: one slice ECO for all eight instances, and one for the top. The floorplan, macros, pins, budgets
and clock tree topology are frozen, clock buffers may only be resized in place, and at most 3% of each level's
instances may be added or resized. The ECO keeps WNS at 0 or above and TNS at 0 at SS, and the result must be
equivalent to the frozen netlist.

*Transition.* A flow that repairs only to 120 ps spaces the repeaters of the long wires 170 to 225 um apart. About
3,000 stages of the top would then lie between 90 and 120 ps, while 3% of its 20,000 to 24,000 placed instances
(repeaters and port buffers counted) is 600 to 720. A0's repair therefore aims at 90 ps on data and 70 ps on clocks,
although its SDC keeps the 120 ps limit, and B0 needs no transition repair.

*Hold.* B0's extra 5 ps of uncertainty fails every path whose A0 hold slack lies below it. A0's hold repair
therefore carries a margin, sized from the trial runs, so that the B0 hold fix stays within the 3%. The margin is
bounded by the hold-buffer limit of 8% of the slice's cell area. The B0 fix inserts buffers or delay cells at the
failing endpoints listed in the timing reports, the method of *PT tutorial: ECO timing repair*, section Flow and
scripts.

Targets
-------

================================ ==========================================================
Item                             Target (A0, then B0 where it differs)
================================ ==========================================================
setup uncertainty                38 ps
hold uncertainty                 5 ps, B0 10 ps
max transition                   120 ps, B0 90 ps on data and 70 ps on clocks
SM request input delay           550 ps
wake output delay                500 ps
PA output delay                  625 ps
walker and fault links           450 ps each way
register port                    2 ns on ``reg_clk``
VA to PA on a hit                at most 5 cycles
fill broadcast to wake           at most 4 cycles
slice utilization                54%, outline fixed at RTL freeze
plain channels between slices    at most 12 um
SLVT                             at most 25% of cells at each level
hold buffers                     under 8% of the slice's cell area
static IR                        3% per rail, 0.75% in the slice and 2.25% at the top
ECO change                       B0 at most 3% of instances added or resized at each level
================================ ==========================================================

References
----------

* *PT tutorial: ECO timing repair (theory, practice and scripts)*, section Flow and scripts, for hold repair by
  buffers or delay cells at the endpoints of a timing report.
* *Low-power design methods: power gating, part 7*, section Testability, for resets that the tester controls from the
  pins in test mode.
* The sign-off tool's notes, *closing*, section "asap7, at 20,000 cells and more", for the drop of an ASAP7 grid fed
  from bumps.
