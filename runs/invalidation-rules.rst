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

What the bench does not aim at: a walker response accepted in the cycle before the invalidation's broadcast, a hit
that arrives at the collector in the broadcast's cycle, and, in the 2 MiB trials, the count of walks and wakes
(a large-page fill wakes warps across pages, so only the returned PAs are judged). The held-hit phase needs stray
walker responses, which the walker's contract does not allow, to hold hits that long, and it counts the hits it
held but cannot tell which were read inside the dangerous window. The 513-cycle bound takes 20 cycles from miss to
walker, which no document gives (13 measured).
