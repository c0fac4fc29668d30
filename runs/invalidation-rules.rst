Invalidation scope 3 and stale walks
====================================

Two faults of the shared logic were mended together, after RTL freeze, each with a bench run that fails on the
RTL of commit fde3a6c and passes on the mended RTL. The slice's RTL did not change.

Scope 3 took only one page out of the micro-TLBs. ``cluster_csr_core`` passed ``INVAL_CMD`` bits 9:8 to the
broadcast unchanged, the slice's micro-TLB compared scope 3 as a page, and its bank cleared everything. The command
is now decoded where it is taken and broadcast as scope 0, while the register reads back as written.

Every walk in flight was marked stale at every invalidation, so a 600 ns walk under a stream of unrelated page
invalidations was woken again and again and never installed. A walk is now marked only by an invalidation that
covers it (``rtl/cluster_inval_cover.sv``): scope 0 all, scope 1 its context, scope 2 its context and its 2 MiB
region. The first version applied the same rule to L2 hits waiting at the collector. The review of the change
(*Design review*, section Covering rule for stale walks, case C1) found that such a hit carries its bank's old epoch
and fails the slices' compare in any case, and the bench found that a hit held through fifteen more invalidations
installs a removed translation once the 4-bit epoch wraps. Waiting hits are therefore marked at every invalidation
again (commit 8149e65).

Bench runs
----------

Both tests were run on the RTL of fde3a6c, with the new bench files copied in, and on the RTL of commit 8149e65.
Excerpts of the failing runs (the old RTL):

.. code-block:: text

   fail run/test=inval_scope3
   [341] ERROR inval_scope3: slice 0 woken 0 times for VPN 0094ed0395 after a scope 3 command, expected once after a micro-TLB miss
   fail run/test=inval_stream
   [533] ERROR inval_stream: no PA for VPN 0094ed0395 within 513 cycles of its request, after 1 wakes and 1 walks while 1 unrelated invalidations completed
   [2229] ERROR inval_stream: 32 wakes for 16 walks in flight at a scope 2 invalidation of the next 2 MiB region, expected 16
   bench: 120 errors

``+test=inval``, which now draws scope 3 and size 3 among its random invalidations, fails on the old RTL too (a PA
of a removed translation returned). On the RTL of the covering rule for hits (commit d57503f), ``+test=inval_stream``
failed at seeds 1 to 5 on a held L2 hit that returned a removed PA after the epoch wrapped. On 8149e65:

.. code-block:: text

   [356] inval_scope3: slice 0 woken 1 times for the page after the command
   [523] inval_stream: PA 504 cycles after the request (walk taken after 13), 1 wakes, 1 walks, 1 invalidations completed
   [13106] inval_stream: 6 L2 hits held, 2777 stray responses and 2763 replays taken, releasing
   PASS  bench        16 of 16 items passed

The sign-off bench takes at most 12 runs, so ``+test=stale_fault`` was taken off the list and its check runs as a
step of ``+test=inval_stream``. ``+test=stale_fault`` still selects it alone.

Mutants and coverage (``signoff run --only lock,design,bench,coverage,mutants``, both levels): top 30 of 30 killed
and 19 of 20 in control logic (the survivor is the known reset mutant of a slice's ``req1_valid``), slice 30 of 30
and 20 of 20; coverage passes. A mutant of the scope-2 compare stuck on for walk-queue entry 6 survived a first
version of the test, whose walks all sat in entry 0. Every trial now fills all 16 entries.

What the bench does not aim at: in the 2 MiB trials, the count of walks and wakes
(a large-page fill wakes warps across pages, so only the returned PAs are judged). The held-hit phase needs stray
walker responses, which the walker's contract does not allow, to hold hits that long, and it counts the hits it
held but cannot tell which were read inside the dangerous window. The 513-cycle bound takes 20 cycles from miss to
walker, which no document gives (13 measured).

Responses and hits at the broadcast edge
----------------------------------------

``+test=inval_edge`` (also a step of ``+test=inval_stream``) aims two held walks and an L2 hit at the edge B at
which a 2 MiB page invalidation is loaded into the broadcast register: a walk in the region, which it covers, a walk
in the region beside it, and a lookup of a remapped page of the region. A resident page of the region is requested
by SM 7 in every cycle around B, and its last hit (accepted at B+3) places B at the pins. The first trial measures B
against the ``INVAL_VPN_HI`` request, and seven more aim each result one offset further. After ``INVAL_DONE`` the
covered pages must wait for exactly one more walk and get the new PPN, and the page beside must hit without one.
A response at B-1 cannot be aimed at, because it takes the broadcast slot and moves the invalidation one edge on.
On the RTL of 8149e65, seed 1:

.. code-block:: text

   inval_edge: covered walks taken at B-5 B-4 B-3 B-2 B+0 B+1 B+2 B+3
   inval_edge: walks beside taken at B-3 B-2 B+0 B+1 B+2 B+3 B+4 B+5
   inval_edge: L2 hits due at the collector at B-28 B-3 B-2 B-1 B+0 B+1 B+2 B+3 (from the lookup's latency in the first trial)
   inval_edge: 313 accepted, 184 PAs, 129 wakes, 56 walks, 0 fault records, 0 errors

A probe bound into the bench outside the repository confirmed the edge found from the pins at seeds 1 to 7. The
phase adds about 1.5 s to the bench. Five copies of the RTL were run against it:

=================================================================  ========================  ======================
RTL copy                                                           ``+test=inval_edge``      other 11 runs
=================================================================  ========================  ======================
walk queue leaves a response accepted at B unmarked                fails (covered, B+0)      ``inval`` fails
region compare from bit 10, so the region beside is covered        fails (beside, B+0 on)    ``inval_stream`` fails
tag write not cleared by an invalidation in its cycle              fails (fills at B-1)      ``inval`` fails
a response accepted at B marked whether covered or not             fails (beside, B+0)       pass
collector leaves a hit arriving at B unmarked                      passes                    pass
=================================================================  ========================  ======================

The last copy survives. A hit read before the bank's sweep carries the old epoch and fails the slices' compare, and
a hit held longer is marked by the next invalidation, so its outcome at the pins is the same. Not judged: whether
the L2 keeps the page beside the region (no document gives the edge at which a sweep starts against a walker fill),
and an uncovered L2 hit broadcast one cycle before the invalidation. With the phase, the 12 sign-off runs took
28.3 to 31.6 s together (26.8 to 29.0 s before). ``signoff run signoff/tlb_cluster.toml --only
lock,design,bench,coverage,mutants`` passes: 100% lines, 99.63% branches, 30 of 30 mutants and 19 of 20 in control
logic (the known ``req1_valid`` survivor).

Walks allocated at the broadcast edge
-------------------------------------

A freed walk-queue entry keeps its issued bit and its last walk's page until it is allocated again. The stale
update, ``(stale & ~allocate) | (issued & covered & inval_taken)``, masked only the old mark, so a walk allocated in
the cycle in which an invalidation was taken was marked stale whenever that invalidation covered the entry's previous
walk. Such a walk is offered to the walker only after the broadcast, and the invalidation need not cover it: an
uncovered fault was broadcast as a wake and recorded nothing, and an uncovered fill installed nothing and was walked
again. The update is now ``(stale | (issued & covered & inval_taken)) & ~allocate`` (commit 035266d).

``+test=inval_alloc`` (also a step of ``+test=inval_stream``) first holds a walk of context A in every entry, all in
one 2 MiB region, and answers them. Sixteen requests of context B for unmapped pages in regions of their own are then
accepted 4 cycles apart over the 64 cycles around the edge C that first samples the ``INVAL_CMD`` request, in four
passes one cycle apart, while a scope 2 or scope 1 invalidation of context A runs. The walks are held until
``INVAL_DONE``. In passes 0 to 3 they fault, and every one must give one walk and one fault record with no wake; in
passes 4 to 7 the pages are mapped first, and every one must give one walk, one wake and a hit. B is found from the
pins as in ``+test=inval_edge``. Each invalidation carries 16 walks, not one, because a single-walk sweep of 64
offsets for both kinds would add about 20 s to the bench. On the previous walk queue (build of the bench against a
copy of the RTL of commit 2702f50), seed 1:

.. code-block:: text

   ERROR inval_alloc: pass 2, faulted walk of VPN 0094ee03de of context 5c at a scope 2 invalidation of context 21 (request accepted at C-5, walk taken at B+2, B at C+6): 1 walks, 0 fault records, 1 wakes (first at B+340), expected 1 walk, 1 record and no wake before a replay
   ERROR inval_alloc: pass 6, filled walk of VPN 0094ee8ade of context 5c at a scope 1 invalidation of context 21 (request accepted at C-5, walk taken at B+2, B at C+6): 2 walks, 2 wakes (first at B+316), retry accepted at B+347 and its PA taken at B+351, expected 1 walk, 1 wake and a hit

``+test=inval_stream`` and ``+test=inval_alloc`` each fail with 3 errors there, and the other 11 runs pass. On the
mended RTL ``signoff run signoff/tlb_cluster.toml --only design,bench`` passes all 12 runs (28.8 s together, 27.4 s
before the step), ``+test=inval_alloc`` passes at seeds 1, 2, 3, 5 and 7 and ``+test=inval_stream`` at seeds 1 to 4.
A probe bound into the bench outside the repository confirmed at seeds 1 to 6 that the walk taken at B+2 was the
one allocated at B. Coverage passes (100% lines, 99.63% branches) and mutants are 30 of 30 and 19 of 20 in control
logic (the known ``req1_valid`` survivor).

Within one run B lies at a fixed distance from C (6 or 7 cycles at the seeds tried), so each kind meets the edge in
one pass, under one scope, which the seed decides. The responses are held until ``INVAL_DONE``, so an uncovered
response near B or during the sweep is not aimed at in this step.
