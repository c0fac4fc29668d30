Protocol model checking
=======================

The protocol by which fills, faults, replays and invalidations reach the slices is checked with two Murphi models
in ``model/murphi``. The message model follows the commands across the cluster: two slices, the L2 bank, the walk
queue, the page walker, the fault buffer, the register port and software. The fill-pipeline model follows one
slice edge by edge, with its CAM, SRAM words, pending-miss table and the hit and fill pipelines.

Both models give every copy of a translation a ghost age, which the hardware does not have. A copy is fresh when
it was read from the page table after the running invalidation started, old when it was read before, and dead
once that invalidation has completed. A dead copy must never reach a PA, a micro-TLB entry or an L2 entry. Epochs
are kept as their distance behind the top's epoch, so the models do not depend on the counter's value.

Running the models
------------------

Run ``make model`` from the top of the checkout. Each model is translated by rumur into a C verifier, compiled with
``cc -O2 -mcx16`` and run on two threads with a limit of 300 seconds. The target fails when a property fails, when
a cover is never reached or when the limit is hit. The full output stays in ``build/murphi/NAME.log``. The runs
below used rumur 2025.02.02 from the Debian package ``rumur``.

============== ========== ============ ======================= ======
Model          States     Rules fired  Time on two threads     Result
============== ========== ============ ======================= ======
messages       6,040,465  34,660,892   136 to 140 s            pass
fill_pipeline  1,296,363  12,471,678   83 to 86 s              pass
============== ========== ============ ======================= ======

Every protocol rule under check is a constant that you can turn off, to see the check fail. For example,
``make model MODEL_BREAK=EPOCH_COMPARE`` stops the message model after about 8,000 states with ``invariant "no
micro-TLB holds a translation removed by a completed invalidation" failed``, and make fails. ``MODEL_EPOCHS=N``
sets the number of epoch values.

====================== ============== ===================================================================
Switch                 Model          Property that fails with the rule off
====================== ============== ===================================================================
EPOCH_COMPARE          both           a micro-TLB or CAM entry holds a translation removed by an invalidation
STALE_MARKING          messages       a fill read before the last invalidation carries the current epoch
SCOPE_COVER            messages       a fill read before the last invalidation carries the current epoch
COVERED_ONLY           messages       four covers are never reached, among them a micro-TLB install of a
                                      walk that an invalidation passed
EVERY_HIT_MARKED       messages       a fill reaches the broadcast with an epoch older than the last two
WALK_IDLE_RULE         messages       a walker response from before the reset is taken for a new walk
DONE_CLEARED_AT_START  messages       software reads INVAL_DONE before its invalidation has completed
SINGLE_COMPARE         fill_pipeline  a hit returns a translation that is not its own page's
OVERLAP_CLEAR          fill_pipeline  two CAM entries cover one VPN
INSTALL_BUBBLE         fill_pipeline  an SRAM read and an SRAM write fall on one edge
HELD_FILL_MATCH        fill_pipeline  a sleeping warp is in no pending entry
MATCH_MASK             fill_pipeline  a page-match vector acts on a free pending entry
``MODEL_EPOCHS=2``     messages       a micro-TLB holds a translation removed by an invalidation
====================== ============== ===================================================================

With SCOPE_COVER off, only a scope 0 invalidation marks walks stale. With COVERED_ONLY off, every invalidation marks
every walk in flight. With EVERY_HIT_MARKED off, an invalidation marks only the waiting L2 hits that it covers.

Message model
-------------

================================ =======================================================================
Element                          Size in the model
================================ =======================================================================
slices                           2, each with one warp, one micro-TLB entry and one pending entry
L2                               one bank with one set for each page
pages and contexts               2 pages, each the only page of its context
invalidation commands            scope 0, and scope 1 or 2 for either page
page walker                      2 walks held, answered in any order
L2 results                       one on its way to the collector, one queued at the top
fault buffer                     one record and the overflow flag
epoch values                     4
================================ =======================================================================

A miss goes to the bank, which answers no lookup during its sweep. A hit travels to the collector and then waits
in the top's queue for the broadcast, with the bank's epoch at the lookup. A miss queues a walk unless one for the
page is queued or in flight. The walker reads the page table when it takes the walk, and each response is
broadcast as it is accepted, with the top's epoch at that point. The broadcast reaches every slice and the bank in
one order. A slice wakes its pending entries at once but installs later, so an invalidation can arrive between the
two. The bank drops a walker fill during its sweep, and at other times stores it at the broadcast when the fill's
epoch equals the bank's copy.

When an invalidation is broadcast, the top marks stale every L2 hit in its queue and the walks in flight that the
command covers. Scope 0 covers every walk. Scopes 1 and 2 cover the walk of the named page, because each page is the
only one of its context. A walk that the command does not cover is passed: it stays unmarked and is broadcast as
usual.

Software remaps or unmaps a page, writes an ``INVAL_CMD`` of scope 0, or of scope 1 or 2 for that page, and reads
``STATUS`` until ``INVAL_DONE``. Just before its invalidation completes it may write ``INVAL_CMD`` again, which is
refused, and it then writes the command once more. A fault handler maps every faulted page and requests a replay.
One ``core_clk`` reset can happen at any point, with walks still at the walker.

The model checks these properties:

* no PA, micro-TLB entry or L2 entry holds a translation removed by a completed invalidation,
* software never reads ``INVAL_DONE`` before its own invalidation has completed,
* a walker response from before a reset is never taken for a later walk,
* every waiting warp is in exactly one pending entry, and no wake reaches a warp that is not waiting,
* every pending entry has a way forward: an unsent miss, a walk or L2 result of its page under way, or, when
  faulted, a fault record, the overflow flag or a replay request,
* one pending entry per page in a slice, and the epoch copies of the slices and the bank lag the top's epoch by
  at most one invalidation,
* every fill that reaches the broadcast unmarked carries the current or the previous epoch, and never the current
  one when it was read before an invalidation that removes its page and has been broadcast. The fill-pipeline
  model relies on this.

Covers check that a walk in flight which an invalidation passes is installed in a micro-TLB, stored in L2 and,
when it faults, recorded.

Fill-pipeline model
-------------------

The slice is stepped one rising edge at a time, with the timing of the plan. In the table, edge 0 is the capture of
the broadcast or the acceptance of the request.

==== ================================================== ======================================================
Edge Fill broadcast                                     Request
==== ================================================== ======================================================
0    captured                                           accepted
1    page-match vector registered, and an invalidation  CAM match vector registered
     takes the new epoch and clears the CAM
2    wake vector registered, matched entries freed      SRAM read on a hit, pending-miss lookup on a miss,
     (fill, wake) or faulted (fault), replay acts       held warps woken
3    ``sm_req_ready`` was low in the cycle before, if   PA registered
     the fill installs
4    one epoch compare, CAM tag written
5    SRAM word written, and an invalidation leaves
     this stage and completes
==== ================================================== ======================================================

The top is free to send a fill of any translation at any edge: the 4 KiB page of either VPN or the 64 KiB page that
covers both. It carries the current epoch, or the previous one when it was read before the last invalidation. The
top also sends faults, wakes, replays and invalidations, one invalidation at a time. Two warps send requests
whenever ``sm_req_ready`` is high.

The model checks these properties:

* every PA is a translation of its own page and never one removed by a completed invalidation,
* no valid CAM entry leads to a removed translation, apart from the entry between its tag and its word write,
* at most one CAM entry covers any VPN,
* the SRAM is never read and written at one edge,
* every sleeping warp is in exactly one pending entry, no wake reaches a warp that is not asleep, and a busy warp
  has exactly one request in the hit pipeline,
* no page-match vector acts on a free pending entry, and one pending entry per VPN.

Rules the models settle
-----------------------

These rules were needed to make the protocol work or to model it. The specification must carry them.

1. The page-match vector registered at edge 1 leaves out every pending entry that the command one stage ahead
   frees at that same edge. The plan does not say this, and the model fails without it (counterexample 1).
2. The epoch counter needs at least 2 bits (counterexample 2). The RTL has 4.
3. A slice takes the new epoch and clears its CAM at edge 1 of the invalidation. The single compare at edge 4 then
   decides both the tag and the word write, and an invalidation taking effect at edge 4 clears the tag being
   written.
4. A miss is looked up in the pending-miss table at edge 2 of its request. A miss whose lookup falls on edges 1 to 4
   of a fill or a wake covering its VPN is held: it allocates and merges nothing, and its warp is woken at the
   lookup edge. Such a warp is woken up to two cycles after the fill's own wakes.
5. A slice finishes an invalidation when the command leaves edge 5. Every earlier fill has then installed, and
   every request that compared before the clear has left the PA register.
6. An L2 result on its way from the bank to the collector when an invalidation is broadcast is not marked stale.
   It carries the bank's old epoch, and the slices refuse to install it. The model assumes that it reaches the
   collector before the invalidation completes. This holds because the path takes a cycle or two and an
   invalidation takes at least four.
7. The bank stores no fill during its sweep, and at other times only one whose epoch equals the bank's copy. A
   walker fill carries the top's epoch at its broadcast, so only the stale marking of walks in flight keeps a
   translation that was read before an invalidation out of the micro-TLBs and L2 (counterexample 3).
8. A wake frees waiting and faulted entries alike. A fault adds a record only when no record of its page is in
   the buffer.
9. A ``core_clk`` reset during an invalidation leaves ``INVAL_BUSY`` and ``INVAL_DONE`` both low. Software must
   take this as complete, because the reset dropped every translation.
10. An invalidation marks a walk in flight stale only when its scope covers it: scope 0 (and 3) every walk, scope 1
    those of its context, and scope 2 those of its context whose VPN equals the invalidated VPN above 2 MiB. Every
    translation that the slices and banks remove must be covered (counterexample 3). A walk that the command passes
    installs, with the top's epoch at its response.
11. Every L2 hit waiting in the collector is marked at every invalidation, whatever its scope. A hit that an
    invalidation passed would keep the epoch of its lookup and fail every slice's compare anyway. It could wait in
    the collector behind a miss that the walk queue cannot take, for as long as the walker holds all 16 walks, and
    after 16 invalidations its epoch would pass the compare again (counterexample 11).

How the RTL meets these rules
-----------------------------

The slice's RTL takes some of these steps at other edges than the pipeline model, with the same effect.

* It frees the matched pending entries at edge 1, at the same edge at which it registers the match, so a command one
  stage behind compares against entries that are already free. That meets rule 1.
* It clears the CAM and takes the new epoch when the invalidation reaches edge 3, where the clear shares the overlap
  comparators with the install check. Requests accepted up to edge 2 count as older than the invalidation and must
  leave the PA port before ``inval_busy`` falls. A fill whose install meets the clear is judged by comparing the two
  pages directly.
* It wakes a request held by a passing fill at most one cycle after the fill's own wakes, which is the bound that the
  interface states.

The testbench runs listed below cover these cases on the RTL. The models were not rerun with the RTL's edges.

Counterexamples
---------------

Each trace comes from the model with the named rule turned off. The edges of the fill-pipeline traces are counted
from the first request.

**1. Two commands of one page in consecutive cycles** (``MATCH_MASK``, found in the plan as written). ::

   edge 3  a miss of warp 0 on VPN 1 allocates entry 0
   edge 6  fill of VPN 1 captured
   edge 7  a second fill of VPN 1 captured, and the first registers its match, entry 0
   edge 8  the first frees entry 0 and wakes warp 0, and the second registers its match from
           the table as it was before this edge, so it holds entry 0 too
   edge 9  the second acts on entry 0, which is free

Had a miss on another page taken entry 0 at edge 8 or 9, a wake would free it and wake warps for a page they never
asked for, and a fault would mark it faulted. A clear and an allocation at one edge lose the allocation. Bench run
to add: a walker fill of a 64 KiB page and an L2-hit fill of the same page through its other VPN in consecutive
cycles, while another warp of the slice misses on a third page.

**2. Epoch counter of one bit** (``MODEL_EPOCHS=2``). ::

   slice 1 misses page 1, and the walk fills the L2 and slice 1
   slice 0 misses page 1, and the L2 hit is on its way to the collector
   software unmaps page 1 and invalidates every page while the hit is not yet queued,
     so it is not marked stale and carries the previous epoch
   the invalidation completes, and the hit is broadcast and waits to install in slice 0
   software writes the command again after a refusal, and with one bit the slice's new
     epoch equals the hit's epoch
   the hit installs, and the micro-TLB holds a translation that was removed

Bench run to add: an L2 hit on its way to the collector as an invalidation is broadcast, broadcast after that
invalidation completes, and an invalidation of its page broadcast within two cycles after it. The page must miss
afterwards.

**3. Walks in flight not marked stale** (``STALE_MARKING``). ::

   slice 1 misses page 1 and a walk is sent
   software unmaps page 1 and invalidates every page
   the invalidation is broadcast, and the walk in flight is not marked
   the walk's response, read before the invalidation, is broadcast as a fill with the
     top's epoch, which every slice and, once the sweep has ended, the bank accept

``SCOPE_COVER`` fails in the same way when software invalidates the context of page 1. Bench run to add: a walk sent
before an invalidation of its context, and one sent before an invalidation of its page, each answered after the
broadcast. Each response must be broadcast as a wake, and a later miss on the page must walk again.

**4. No epoch compare at the install** (``EPOCH_COMPARE``). ::

   slice 1 misses page 1, and the walk's response is broadcast as a fill
   software unmaps page 1 and invalidates it, and the invalidation is broadcast before
     slice 1 installs the fill
   the install follows, and the translation survives the invalidation

In the fill-pipeline model, an L2 result read before an invalidation and captured one cycle after it installs in
the same way. Bench run to add: a fill followed in the next cycle by an invalidation of its page, and an L2 hit of
the page broadcast just after an invalidation. Neither may install.

**5. Tag write and invalidation at one edge** (``SINGLE_COMPARE``). ::

   edge 3  fill of VPN 0 captured, and warp 0's miss allocates an entry at this edge
   edge 6  invalidation captured
   edge 7  the invalidation takes effect at the fill's tag-write edge, but the fill
           compared against the epoch before the edge and writes its tag after the clear,
           and warp 0, woken at edge 5, is accepted again
   edge 8  the SRAM write compares again, now against the new epoch, and is dropped,
           while warp 0 hits the new tag
   edge 9  warp 0 reads a word that was never written, and its PA is not its page's

Bench run to add: a fill followed three cycles later by an invalidation, with a request to the fill's page
accepted at the fill's edge 4.

**6. Install of a large page over a small entry** (``OVERLAP_CLEAR``). ::

   edges 1, 2  warp 1 misses VPN 0, warp 0 misses VPN 1
   edge 4      fill of the 4 KiB page of VPN 1 captured
   edge 5      fill of the 64 KiB page covering VPN 0 and 1 captured
   edge 8      the 4 KiB tag is written to entry 0
   edge 9      the 64 KiB install looks only for an entry that matches VPN 0, finds none
               and writes entry 1, so both entries now cover VPN 1

Bench run to add: a 4 KiB and a 64 KiB translation that overlap, filled in consecutive cycles, then requests to
both VPNs.

**7. No install bubble** (``INSTALL_BUBBLE``). ::

   edges 1, 2  warps 0 and 1 miss VPN 0 and VPN 1
   edges 3, 4  fills of VPN 0 and VPN 1 captured, both to install
   edge 7      warp 0 is accepted in the slot that the second fill refuses
   edge 9      warp 0's SRAM read and the second fill's SRAM write fall on one edge

Bench run to add: installs from fills in consecutive cycles during back-to-back hits on the entries being
replaced.

**8. No match against the fill in flight** (``HELD_FILL_MATCH``). ::

   edge 1  warp 0 misses VPN 0
   edge 3  fill of VPN 0 captured, warp 0's lookup allocates entry 0, and warp 1 is
           accepted for VPN 0
   edge 4  the fill registers its match, entry 0, and warp 1 misses in the CAM
   edge 5  the fill frees entry 0 and wakes warp 0, and warp 1's lookup merges into
           entry 0 at the same edge, so warp 1 sleeps with no entry

Bench run to add: a second warp requests the page of a fill in each of the four cycles after its capture. Every
such warp must be woken.

**9. Walks sent after a reset before walk_idle** (``WALK_IDLE_RULE``). ::

   slice 0 misses page 0 and a walk is sent
   core_clk reset
   slice 0 misses page 0 again, and a walk with the same tag is sent at once
   the walker answers the walk from before the reset, and it is taken for the new one

Bench run to add: reset the core with a walk in flight, miss on the same page, and answer the old walk first.

**10. INVAL_DONE still set after a write** (``DONE_CLEARED_AT_START``). ::

   software invalidates every page, and its second write of the command is refused
     just before the invalidation completes
   software reads INVAL_REFUSED and writes the command again
   software reads STATUS at once and sees INVAL_DONE of the first invalidation

Bench run to add: write ``INVAL_CMD`` after a completed invalidation and read ``STATUS`` in the next access.
``INVAL_DONE`` must read 0.

**11. L2 hits marked only when covered** (``EVERY_HIT_MARKED``, with the assertion on epochs older than the last two
removed). ::

   slice 1 misses page 1, the walk fills the L2 and slice 1, and slice 0 misses page 1
     and hits in L2
   software unmaps page 1 and invalidates every page while the hit is on its way to
     the collector, so the hit is not marked and lags one epoch
   three invalidations of the context of page 0 pass the hit in the queue, and with
     four epoch values its epoch equals the top's again
   the hit, read before the first invalidation, is broadcast as a fill with the
     current epoch, and every slice would install it

With the assertion in place, the run stops as soon as a hit that two invalidations have passed reaches the
broadcast. With the RTL's 4-bit counter, 15 invalidations would have to pass the hit in the queue. The cluster
testbench holds L2 hits in the collector while 16 invalidations pass, with walker fills and replays taking the
broadcast slots.

What the models leave out
-------------------------

The message model was cut to finish within five minutes, and it leaves out the following:

* more than two walks, L2 results and installs under way at once, and more than one ordinary walk in flight,
* a walk tag other than the page (one walk per page is in flight, so the reuse of a tag for one page after a
  reset is kept),
* a context with two pages, so a scope 1 command and the compare above 2 MiB of a scope 2 command each reach one
  page alone, and a replay of one context,
* a refused write to ``INVAL_CMD`` at any time but just before the invalidation completes. It changes nothing but
  ``INVAL_REFUSED``, and software that reads it while its own invalidation runs goes on waiting,
* remaps after the reset, and a second reset,
* the bank's two-cycle read and write of a fill, the crossbar's grants and credits, the PA port and the clock
  crossing of the register port,
* a full pending-miss table and a merge of two warps, which need more warps than the model has.
* the time a miss waits in a bank's lookup queue after its slice has sent it: the model reads the L2 when the
  miss is sent, so a second walk of a page whose fault is broadcast while the miss waits is never reached.

The fill-pipeline model leaves out the following:

* more than two broadcast commands in the six stages at once,
* page and context invalidations (every invalidation clears the whole CAM), and a second context,
* ``pa{i}_ready`` low, so the PA buffer never holds a request back,
* a replacement policy (entry 0 is replaced when no entry is free), and a full pending-miss table.

Neither model uses rumur's liveness check, which took longer than the exploration itself. A lost wake shows up
instead as a sleeping warp that is in no pending entry, and a stuck miss as a pending entry with no way forward.
Both are checked as invariants.
Rumur's own deadlock detection is switched off in ``make model``, so a state in which no rule is enabled is not
reported by itself. Deadlock is judged only through the invariant on pending entries above.
