Design review
=============

Before design work, the plan was checked against the block's requirements by working concrete cases through it: pin
counts and areas against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Every fault found is listed below with its failing case, its severity, the fix now in the
*Specification* (or the reason for none) and what covers it. A later change to the architecture gets the same review.

In the last column, a name in the form ``+test=NAME`` is a run of the top-level testbench. The Murphi models are
``model/murphi/messages.m`` (the messages between slices, banks and the shared logic) and
``model/murphi/fill_pipeline.m`` (the slice's fill pipeline, cycle by cycle).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill installs while hits accepted just before it still read the single-port micro-TLB SRAM, and a
       registered ready cannot refuse a slot in time. A hit reads a half-written entry.
     - serious
     - The registered match lowers ``sm_req_ready`` for the cycle after edge 2. The tag is written at edge 4 and the
       SRAM word at edge 5, the slot of the refused request.
     - ``+test=install_race``, Murphi ``fill_pipeline.m``
   * - R2
     - A request for a page whose fill is between match and install merges into an entry already woken (lost wake),
       or allocates again and leaves two matching CAM entries.
     - serious
     - The fill is held in flight and matched against such requests, which allocate nothing and are woken in the
       next cycle. An install rewrites the entry that already matches.
     - CAM one-hot assertion in the slice, ``+test=install_race``, Murphi ``fill_pipeline.m``
   * - R3
     - Two walker fills to one bank in consecutive cycles need two read-modify-writes of a data SRAM without a
       write mask. The second writes its tag without its data.
     - serious
     - Walker fills reach one bank at most every second cycle (``walk_rsp_ready`` low after each response).
     - assertion in the bank (no L2 writes in consecutive cycles), ``+test=crossbar``
   * - R4
     - A fill broadcast one cycle before an invalidation of its page installs after the slice has cleared its CAM,
       and survives the invalidation.
     - serious
     - Each slice and bank keeps an epoch copy from the broadcast, and every write compares the fill's epoch with it
       in the cycle of the write.
     - ``+test=inval``, Murphi ``messages.m``
   * - R5
     - During a context sweep, a lookup to a set not yet swept hits an old entry, is stamped with the new epoch and
       installs a stale translation.
     - serious
     - An L2 read takes its bank's epoch, which moves only when the bank's clear or sweep has ended.
     - ``+test=inval`` (misses during a context invalidation), Murphi ``messages.m``
   * - R6
     - Eight slices miss to one bank. Refusing seven within one cycle needs about 1,420 ps out and back over 800 um.
     - serious
     - The grant is a register, and a slice holds its request until the grant returns.
     - placed crossbar timing at SS, ``+test=crossbar``
   * - R7
     - A full pending-miss table would lower ``sm_req_ready`` and stop hits to resident pages.
     - minor
     - A miss that finds no free entry is dropped and its warp woken to retry.
     - ``+test=backpressure`` (full table while hits continue, throughput checked)
   * - R8
     - With ``scan_en`` held at 1 in ``shift``, every clock gate's test enable is fixed and OpenSTA passes no edge.
       Gated registers then get no shift timing or hold repair.
     - serious
     - ``shift`` holds only ``test_mode``. ``scan_en`` is free and timed with the shift budget.
     - ``shift`` sign-off at both levels, scan shift simulation
   * - R9
     - A request matched entry k and waits on ``pa_ready`` before its SRAM read while k is replaced or invalidated.
       It returns another page's PPN.
     - serious
     - No stall between CAM and SRAM read, ``sm_req_ready`` from PA buffer credits, and invalidation completion
       waits for older requests to leave the PA buffer.
     - ``+test=backpressure`` (``pa_ready`` low across an install and an invalidation, whose completion waits for
       the older results)
   * - R10
     - A walk from before a ``core_clk`` reset is answered late and taken as the answer to a new walk.
     - serious
     - Walks carry a tag, responses echo tag, VPN and context, and an unmatched response is dropped and counted. The
       walker's duties are in *Integration notes*.
     - ``+test=core_reset`` (walks answered after the reset)
   * - R11
     - An invalidation write waits for a sweep, ``reg_rst_n`` pulses, and the next access receives the old
       acknowledge.
     - serious
     - Writes are acknowledged at once and completion is a status bit. The core side cancels the acknowledge of a
       withdrawn request, and after its reset the register side waits until the core side is idle.
     - ``+test=reg_reset`` (reset in mid-access, access in the first cycle after)
   * - R12
     - Registered ready outputs stay high for an edge after reset is asserted, and a transfer completes into logic
       in reset.
     - minor
     - Ready and valid outputs at the top's pins are gated by the raw reset pin, as a bounded path with its reason.
       ``csr_ack`` is cleared by its register at the first ``reg_clk`` edge in reset instead, since its 2 ns output
       budget leaves no room under the 1.25 ns bound.
     - ``+test=core_reset``, ``+test=reg_reset`` (no transfer at the edge after reset asserts)
   * - R13
     - At 3.3 W/mm2 with bumps 50 um apart, the top drops about 2.7%, over a 2.0% share.
     - serious
     - Bumps at 40 um pitch for each rail, fed across each 16 um bump (about 1.7%), and the share moved to 0.75% in
       the slice and 2.25% at the top.
     - power grid with bump feed points, ``ir`` at both levels and the sum of the two
   * - R14
     - A0 repaired only to 120 ps leaves about 3,000 long-wire stages above 90 ps, against 600 to 720 changes allowed
       to the B0 ECO at the top.
     - serious
     - A0 repairs to 90 ps on data and 70 ps on clocks, its hold margin is sized from the trial runs, and repeaters
       and port buffers count in the instance totals. A0 is still signed off at its own limits.
     - repair targets of 90 and 70 ps in the flow, ECO run record with added and resized instances per level
   * - R15
     - Four 42 um SRAMs stack to 168 um in a 170 um slice, which leaves no core margin or keep-out.
     - minor
     - The slice is planned at about 85 x 180 um.
     - floorplan check in CI
   * - R16
     - Repeaters and about 1,800 port buffers bring the placed top to about 24,000 instances, above its estimate.
     - minor
     - None. The estimate counts synthesized logic cells, as the sign-off size check does. The buffers count in the
       ECO's 3% and in the top's area.
     - cell counts at synthesis and at placement

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An invalidation of another page lands between an install's tag write and its SRAM write. The slice's epoch
       moves, the SRAM write is skipped, and the new tag stays valid over the old page's translation.
     - serious
     - The epoch is compared once, at the tag write, and that result also enables the SRAM write. An invalidation
       that takes effect at the tag write also checks the tag being written.
     - ``+test=inval`` (invalidation swept over the cycles around a fill), Murphi ``fill_pipeline.m``
   * - S2
     - A 2 MiB install over two resident 4 KiB entries rewrites only one of them. Two entries then match, and the
       encoded index reads a third page.
     - serious
     - The install compares with the larger of the two sizes, clears every overlapping entry of the context and
       writes one.
     - CAM one-hot assertion in the slice, ``+test=miss_merge`` (2 MiB over two 4 KiB entries), Murphi
       ``fill_pipeline.m``
   * - S3
     - A walk response from before a ``core_clk`` reset has the same tag, page and context as a walk after it, and
       installs a translation that was remapped in between.
     - serious
     - Input ``walk_idle``. After a ``core_clk`` reset, responses are dropped and no walk is issued until
       ``walk_idle`` has been seen high.
     - ``+test=core_reset``, Murphi ``messages.m``
   * - S4
     - A second ``INVAL_CMD`` write during an invalidation has no defined outcome.
     - serious
     - One invalidation at a time. A write during one is acknowledged, starts nothing and sets ``INVAL_REFUSED``.
       ``INVAL_DONE`` is cleared before the acknowledge of a write that starts one.
     - ``+test=inval``, ``+test=csr``, Murphi ``messages.m``
   * - S5
     - A walk of context A's page P takes 600 ns while software invalidates pages of context B one after another,
       each in about 385 cycles. Every walk of P is in flight at one of them and is marked stale, so its response is
       broadcast as a wake and the warp walks again. Under a steady stream of such invalidations the warp never
       gets its PA.
     - serious
     - A walk in flight is marked stale only by an invalidation that covers it: scope 0 every walk, scope 1 those
       of its context, and scope 2 those of its context in the 2 MiB region of the page, since a walk's size is
       known only from its response. Any other walk is broadcast as a fill or fault with the top's epoch. Waiting
       L2 hits are still marked at every invalidation (C1).
     - ``+test=inval_stream``, Murphi ``messages.m``

Crossbar register stages
------------------------

After the top's sign-off run on the build of the flow of commit 1bd2b19 missed setup at SS by 43.0 ps on the
crossbar's requests, a register stage each way for every slice was proposed, below the slice in the band, with each
bank arbiter skipping a granted slice for four edges. The change was reviewed as the plan was, against the
requirements, the *Specification* sections Crossbar and Timing budget as changed, *Slice boundary* (section Miss
request), the RTL of the change and the message model. These cases were worked cycle by cycle without a fault: a
four-edge mask is exactly enough (with three, the old miss is granted again), two slices to one bank, consecutive
misses to two banks, credits running out, a ``core_clk`` reset with a miss or a grant in a stage, the stage's clock
gate under ``scan_en``, a sweep with misses in the stages, and the hit and wake latencies, which do not pass through
the crossbar. The stage was not made, because of X1. X2 and X4 concern only the staged RTL. X3 holds for the design
as it stands, since a miss can wait in a bank's queue as it could in a stage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A stage below its slice leaves the long leg as it was: from the stage to a bank arbiter's registers is still
       up to 800 um of band (about 560 ps). Only the slice's own part of the old path moves to the short leg, about
       40 ps, against the 43.0 ps miss, and a stage clocked from a band tap that arrives 60 to 65 ps after its
       slice gives that back on the slice 0 to bank 7 path.
     - serious
     - Not made. The crossbar stays a single cycle each way and its requests are closed in the layout (the runs
       record *Closing the top*). A stage that helps would sit at the band's centre, where no leg exceeds about
       400 um, but it sends every request bus to the centre and back, about 200 more east-west wires there than
       the band was sized for.
     - the top's sign-off run (setup at SS on the crossbar requests)
   * - X2
     - The slice's bench elaborates the whole cluster, so a change of the cluster's RTL or of *Slice boundary*
       changes inputs that the slice's sign-off judged.
     - moderate
     - For the staged RTL only: run the slice's sign-off again on the changed commit.
     - not applicable, the stage was not made
   * - X3
     - The message model's rule "bank lookup" marks a pending entry sent, reads the L2 and queues its walk in one
       step. In the design a miss can wait in the bank's lookup queue after the slice has sent it. Slices 1 and 0
       miss on the unmapped page P while walk W of P is in flight. Slice 0 sends P a few cycles before W's fault
       is broadcast, and the fault marks slice 0's entry faulted. Slice 0's lookup then misses in the L2 after W
       has ended and starts a second walk of P, which faults and is recorded a second time.
     - minor
     - Split the rule into a send and an L2 read with a queue place between them, and allow a walk of a faulted
       page only from a miss sent before the fault. Until then the window is listed among what the message model
       leaves out (*Model checking*).
     - not covered. ``+test=faults`` accepts a second faulted walk of a page but does not aim at the window.
   * - X4
     - The staged RTL's flop count in the specification left out the arbiters' wider grant masks (128 flops).
     - minor
     - For the staged RTL only.
     - not applicable, the stage was not made

Covering rule for stale walks
-----------------------------

Case S5 changed the rule for stale results: a walk in flight, and at first a waiting L2 hit too, is marked stale
only by an invalidation that covers it. The change was reviewed as the plan was, against the requirements and
*Interface*, *Specification* and *Slice boundary* as changed. These cases were worked without a fault: an uncovered
walk answered two cycles before to one cycle after the broadcast, fills during a bank's sweep, hits read between the
broadcast and the bank's capture of it, covered 64 KiB and 2 MiB pages, walks that return a large page, faults of
covered and uncovered walks, replays, back-to-back invalidations of different scopes, the epoch's wrap and a
``core_clk`` reset during an invalidation. For hits the rule was withdrawn, because of C1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A hit waiting at the collector when an invalidation of another context is broadcast at edge B carries its
       bank's old epoch. Not marked, it is broadcast as a fill, refuses its slice's next request and reaches its
       tag write at B+6 or later, after the slices took the new epoch at B+4, so it installs nothing and its
       victim entry is left invalid. Held across fifteen more such invalidations, its epoch matches again.
     - moderate
     - Waiting and arriving hits are marked stale at every invalidation, as before. Only walks follow the covering
       rule.
     - ``+test=inval_stream`` (hits held through invalidations), Murphi ``messages.m``
   * - C2
     - *Interface*, Requests that meet, said that a fill one cycle from an invalidation installs nothing that
       survives it. An uncovered walker fill accepted at B installs, and a request after ``INVAL_DONE`` hits it.
     - moderate
     - The row names the covered fill and says that another walker fill installs as usual.
     - ``+test=inval_stream``
   * - C3
     - The edge at which the top's epoch is incremented, and its value after reset, were not given. Incremented at
       the ``INVAL_CMD`` write, an uncovered fill broadcast before the invalidation would fail its compare.
     - minor
     - *Specification*, Invalidation control: 0 after reset, incremented at the edge that loads the invalidation
       into the broadcast register.
     - ``+test=inval_stream``, ``+test=core_reset``
   * - C4
     - Ordering rule 1 and ``bcast_epoch`` said that a fill carries the epoch at which it was read. A walker fill
       carries the top's epoch at its broadcast and passes every compare.
     - minor
     - Both restated. Rule 4 says that stale marking alone keeps a covered walker fill out.
     - Murphi ``messages.m``
   * - C5
     - Whether a response accepted in the cycle before the broadcast edge is marked, and whether a walk offered
       but not yet taken by the walker is in flight, were not given. *Interface* did not say that the walker
       answers a walk offered after an ``INVAL_CMD`` write from the updated page table.
     - moderate
     - *Interface*, Invalidation, gives both, and Page walker the walker's duty. No window at the ports (between
       ``csr_req`` and ``csr_ack``) is given for a response that meets the invalidation.
     - ``+test=inval_edge`` (also a step of ``+test=inval_stream``) sweeps covered responses from B-4 to B+3, uncovered
       ones from B-2 to B+5 and L2 hits from B-3 to B+3. A hit's stale mark is not visible at the ports.
   * - C6
     - No document states that a warp gets its PA while unrelated invalidations go on. An L2 hit is served only
       when its bank reads it after the sweep and it is broadcast before the next invalidation.
     - minor
     - None beyond S5 for walks. Software can start the next invalidation a few cycles after ``INVAL_DONE``, so an
       L2-hit page can miss for as long as back-to-back invalidations go on.
     - not covered
   * - C7
     - Completion waits for the PAs of requests accepted before the invalidation, while requests accepted up to
       two edges after the slice captures it can still hit; no document gives the edge at which a sweep starts
       against a fill's two SRAM cycles.
     - minor
     - *Specification*, Fill pipeline, gives the edges for the micro-TLB; the sweep's start is not given.
     - ``+test=inval``
