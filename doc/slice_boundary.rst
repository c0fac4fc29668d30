Slice boundary
==============

The slice ``tlb_slice`` is hardened once and placed eight times. It has the SM and PA ports of its SM without the
number, and four links to the shared logic: the miss request to the crossbar, the L2 bank lookup from the
crossbar, the bank result to the collector, and the fill broadcast. Every slice input except ``rst_n`` and ``pa_ready`` is registered next to
its pin, and every slice output comes straight from a register, so the wires between the slices and the shared band
get nearly the whole cycle. The reset fans out to every flop of the slice, and ``pa_ready`` moves the PA buffer's
pointers in the cycle of its transfer, so these two inputs keep less of the cycle for the top (500 ps and 800 ps of
input delay, against 950 ps for the rest). All slice ports are synchronous to ``core_clk``.

In the descriptions, an edge is a rising edge of ``core_clk``, and a pulse is high for exactly one cycle.

Clock, reset and scan
---------------------

============== ==== ==== ==========================================================================
Port           Dir  Bits Description
============== ==== ==== ==========================================================================
core_clk       in   1    clock
rst_n          in   1    synchronous reset, low active, released in the same cycle in all slices
scan_en        in   1    scan shift enable, also the test enable of every clock gate
scan_in        in   4    scan chain inputs
scan_out       out  4    scan chain outputs
inval_busy     out  1    an invalidation is still draining in this slice
============== ==== ==== ==========================================================================

Miss request
------------

============== ==== ==== ==========================================================================
Port           Dir  Bits Description
============== ==== ==== ==========================================================================
miss_valid     out  1    a miss waits for the crossbar
miss_vpn       out  37   VPN
miss_ctx       out  8    context
miss_type      out  2    access type of the miss
miss_grant     in   1    pulse: the bank of miss_vpn[2:0] has taken the miss
============== ==== ==== ==========================================================================

The slice holds ``miss_valid`` and the fields until it sees ``miss_grant``. The grant register in the shared logic
rises at edge g. The slice registers it at edge g+1 and presents its next miss, or lowers ``miss_valid``, from edge
g+2 on. The crossbar ignores the slice's request at edges g+1 and g+2, so a slice sends at most one miss every
third cycle.

Bank lookup
-----------

================ ==== ==== ==========================================================================
Port             Dir  Bits Description
================ ==== ==== ==========================================================================
bank_req_valid   in   1    a lookup for this slice's L2 bank
bank_req_vpn     in   37   VPN; bits 2:0 equal the slice number
bank_req_ctx     in   8    context
bank_req_type    in   2    access type, returned with the result
bank_req_slice   in   3    requesting slice, returned with the result
bank_req_credit  out  1    pulse: a lookup has left the bank's queue
================ ==== ==== ==========================================================================

The bank has a queue of four lookups (``BANK_QUEUE_DEPTH``). The crossbar holds one credit for each queue place,
sends a lookup only with a credit in hand, and gets the credit back with each ``bank_req_credit`` pulse. The
bank takes a lookup from its queue only with a result credit in hand (below), and never during an L2 fill or a
sweep.

Bank result
-----------

================ ==== ==== ==========================================================================
Port             Dir  Bits Description
================ ==== ==== ==========================================================================
bank_rsp_valid   out  1    pulse: a lookup result
bank_rsp_hit     out  1    the L2 holds the page; the translation fields are valid
bank_rsp_vpn     out  37   VPN of the lookup
bank_rsp_ctx     out  8    context of the lookup
bank_rsp_type    out  2    access type of the lookup
bank_rsp_slice   out  3    slice of the lookup
bank_rsp_ppn     out  35   PPN
bank_rsp_size    out  2    page size
bank_rsp_perm    out  3    permissions
bank_rsp_epoch   out  4    the bank's epoch when its SRAMs were read
bank_rsp_credit  in   1    pulse: the collector has freed a place for this bank
================ ==== ==== ==========================================================================

The collector has two places for each bank (``COLLECT_DEPTH``). The bank starts with two result credits, spends one
for each lookup that it takes from its queue, and regains one with each ``bank_rsp_credit`` pulse.

Fill broadcast
--------------

================ ==== ==== ==========================================================================
Port             Dir  Bits Description
================ ==== ==== ==========================================================================
bcast_valid      in   1    pulse: one command for every slice
bcast_kind       in   3    0 fill, 1 fault, 2 wake, 3 invalidation, 4 replay
bcast_vpn        in   37   VPN of a fill, fault or wake; page of an invalidation
bcast_ctx        in   8    context
bcast_size       in   2    page size of a fill, or of the stale fill that a wake replaces; 0 for a fault and for the
                           wake of a stale fault; size of a page invalidation
bcast_ppn        in   35   PPN of a fill
bcast_perm       in   3    permissions of a fill
bcast_epoch      in   4    the epoch of a fill (the top's at the broadcast for a walker fill, the bank's at the read
                           for an L2 hit); the new epoch of an invalidation
bcast_l2_write   in   1    a fill from the walker for this slice's bank, which stores it
bcast_scope      in   2    invalidation: 0 all, 1 context, 2 page; replay: 0 all, 1 context
================ ==== ==== ==========================================================================

Every slice receives the same command at the same edge. Only ``bcast_l2_write`` differs between slices: the shared
logic raises it only towards the slice whose number equals ``bcast_vpn[2:0]``. The commands act as follows.

============ ====================================================================================================
Kind         Action in each slice
============ ====================================================================================================
fill         Waiting and faulted pending entries of the page are woken and freed. A fill whose epoch equals the
             slice's epoch copy installs the translation in the micro-TLB when it woke an entry of this slice. With
             ``bcast_l2_write``, the bank stores the translation if the fill's epoch equals the bank's epoch.
fault        Waiting entries of the page become faulted. Their warps stay asleep.
wake         Waiting and faulted entries of the page are woken and freed. Nothing is written.
invalidation The slice's epoch copy takes ``bcast_epoch`` and the micro-TLB removes the translations in scope, both
             at edge B+4 (below). The bank clears all valid bits (scope 0) or sweeps its 256 sets (scopes 1 and
             2), and takes the new epoch when it has finished. ``inval_busy`` is high until the micro-TLB, the bank
             and the PA buffer have finished.
replay       Faulted entries in scope go back to waiting and send their misses again.
============ ====================================================================================================

For an invalidation broadcast from the shared logic's register at edge B, the slice registers the command at edge
B+1 and raises ``inval_busy`` at edge B+3 at the latest. The shared logic reads ``inval_busy`` from edge B+4 on. The
slice's epoch copy and its bank's epoch are 0 after reset.

A pending entry matches a fill, fault or wake when its context equals ``bcast_ctx`` and its VPN equals
``bcast_vpn`` above the low bits of ``bcast_size``.

The shared logic sends at most one command with ``bcast_l2_write`` to a bank in any two consecutive cycles.
