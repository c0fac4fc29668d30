Interface
=========

The cluster has one SM port and one PA port for each of its eight slices, a link to the page walker, a link to the
fault handler, a register port and the clock, reset and test pins. Every port except the register port is
synchronous to ``core_clk``. The register port is synchronous to ``reg_clk``. In the tables, ``i`` is the SM and
slice number, 0 to 7, and the direction is seen from the cluster.

Every valid/ready link transfers on a rising edge of its clock at which both ``valid`` and ``ready`` are high. A
sender keeps ``valid`` and its payload unchanged until the transfer. The cluster never makes its ``valid`` wait for
your ``ready``, and you must not make yours wait for the cluster's.

Field formats
-------------

============== ====== ===========================================================================================
Field          Bits   Meaning
============== ====== ===========================================================================================
VA             49     virtual address; bits 11:0 are the page offset and bits 48:12 the VPN
VPN            37     virtual page number at 4 KiB granularity
PPN            35     physical page number at 4 KiB granularity; for a large page the low bits are ignored
PA             47     physical address
ctx            8      address-space context
warp           6      warp number within the SM
type           2      access type: 0 read, 1 write, 2 atomic, 3 handled as atomic
size           2      page size: 0 is 4 KiB, 1 is 64 KiB, 2 is 2 MiB; 3 is never returned by the walker
perm           3      bit 0 read allowed, bit 1 write allowed, bit 2 atomic allowed
status         2      0 success, 1 read denied, 2 write denied, 3 atomic denied
============== ====== ===========================================================================================

A translation of size S covers every VPN that equals its own VPN above the low bits of S (none for 4 KiB, 4 for
64 KiB, 9 for 2 MiB). The PA of a hit is the PPN above those bits, followed by the VA below them and the 12-bit
offset: ``{PPN[34:0], VA[11:0]}`` for 4 KiB, ``{PPN[34:4], VA[15:0]}`` for 64 KiB and ``{PPN[34:9], VA[20:0]}`` for
2 MiB.

A read needs perm bit 0, a write needs bit 1, and an atomic (type 2 or 3) needs bits 1 and 2. A denied access still
returns a PA, with the status that names the denied type, and causes no fault record.

SM port
-------

================= ==== ====== ==================================================================
Port              Dir  Bits   Description
================= ==== ====== ==================================================================
sm{i}_req_valid   in   1      request valid
sm{i}_req_ready   out  1      request accepted when high with valid
sm{i}_req_va      in   49     virtual address
sm{i}_req_ctx     in   8      context
sm{i}_req_warp    in   6      warp
sm{i}_req_type    in   2      access type
sm{i}_wake        out  64     one-cycle pulse for each woken warp
================= ==== ====== ==================================================================

Each accepted request is looked up in the slice's micro-TLB. On a hit, the slice returns the PA on its PA port. On
a miss, it returns nothing on the PA port: the warp is put to sleep, and a later pulse on its bit of
``sm{i}_wake`` tells the SM to send the request again. A woken request usually hits, but the SM must be prepared for
another miss and another wake.

A warp must have at most one request in the cluster at a time: from acceptance until either its PA transfer or its
wake pulse. The cluster does not check this rule.

``sm{i}_req_ready`` is a registered output. It is low during reset, in the one cycle of each micro-TLB install
(below), and while the PA buffer has no room for the requests in flight. It never waits on a miss, so a full
pending-miss table never stops hits.

A wake pulse has several causes. A fill of the warp's page wakes every warp waiting on it in every slice. A miss
that finds the slice's pending-miss table full is dropped and its warp is woken at most five cycles after
acceptance. A miss
that reaches the table while a fill of its page is passing through the slice is woken as if it had waited for that
fill. A stale fill (section Invalidation) wakes its warps without installing anything, so their retry misses again
and fetches the new translation.

PA port
-------

================= ==== ====== ==================================================================
Port              Dir  Bits   Description
================= ==== ====== ==================================================================
pa{i}_valid       out  1      result valid
pa{i}_ready       in   1      result taken when high with valid
pa{i}_addr        out  47     physical address
pa{i}_warp        out  6      warp of the request
pa{i}_status      out  2      success or the denied access type
================= ==== ====== ==================================================================

``pa{i}_addr``, ``pa{i}_warp`` and ``pa{i}_status`` are meaningful only while ``pa{i}_valid`` is high, and can be
unknown after reset until the first result. The same holds for the payload of every other valid/ready link and for
``csr_rdata`` while ``csr_ack`` is low.

A hit is returned three cycles after its request is accepted when the PA buffer is empty: a request accepted at
edge 0 is valid on the PA port from edge 3 on. After ``pa{i}_ready`` has been low, older results drain first, and a
hit can take longer until the buffer is empty again. Results leave each slice in the order in which their requests were
accepted. The bound of the specification is five cycles.

Page walker
-----------

================= ==== ====== ==================================================================
Port              Dir  Bits   Description
================= ==== ====== ==================================================================
walk_req_valid    out  1      walk request valid
walk_req_ready    in   1      walk request accepted
walk_req_tag      out  4      walk tag
walk_req_vpn      out  37     VPN to translate
walk_req_ctx      out  8      context
walk_rsp_valid    in   1      walk response valid
walk_rsp_ready    out  1      walk response accepted
walk_rsp_tag      in   4      tag of the request
walk_rsp_vpn      in   37     VPN of the request
walk_rsp_ctx      in   8      context of the request
walk_rsp_ppn      in   35     PPN of the page
walk_rsp_size     in   2      page size
walk_rsp_perm     in   3      permissions
walk_rsp_fault    in   1      no valid mapping: the walk faulted
walk_idle         in   1      the walker holds no walk of this cluster
================= ==== ====== ==================================================================

The cluster sends one walk for each page and context at a time, with a tag that no other walk in flight has. At
most 16 walks are in flight. The walker answers each walk exactly once, in any order, and echoes its tag, VPN and
context. With ``walk_rsp_fault`` set, the PPN, size and permissions are ignored, and the fault applies to the walk's
own VPN. A walk offered after an ``INVAL_CMD`` write must be answered from the updated page table. A response whose
tag, VPN and context match no walk in flight is accepted, dropped and counted in
``DROPPED_RESPONSES``.

``walk_rsp_ready`` is low in the cycle after each accepted response, so the cluster takes at most one response
every second cycle. Each accepted response is broadcast to the slices in the next cycle and wakes its warps four
cycles after it was accepted.

``walk_idle`` must be high only when the walker holds no walk that this cluster sent, including responses not yet
accepted. After a ``core_clk`` reset the cluster accepts and drops every response, and sends no walk until it has
seen ``walk_idle`` high. The ``WALK_HOLD`` status bit shows this wait.

Fault handler
-------------

==================== ==== ====== ===============================================================
Port                 Dir  Bits   Description
==================== ==== ====== ===============================================================
fault_rec_valid      out  1      fault record valid
fault_rec_ready      in   1      fault record taken
fault_rec_vpn        out  37     faulted VPN
fault_rec_ctx        out  8      context
fault_rec_type       out  2      access type of the first miss on the page
fault_rec_slice      out  3      slice of the first miss on the page
fault_rec_overflow   out  1      sticky: a record was lost because the buffer was full
fault_replay_valid   in   1      replay request
fault_replay_ready   out  1      replay request accepted
fault_replay_scope   in   1      0 replays every faulted miss, 1 those of one context
fault_replay_ctx     in   8      context for scope 1
==================== ==== ====== ===============================================================

A walk that faults is broadcast as a fault. Every waiting entry of its page and context in every slice becomes
faulted and its warps stay asleep. Later misses on that page merge into the faulted entry and send no walk. The
fault buffer queues one record for the faulted page. It holds 8 records. When it is full, the record is dropped,
``fault_rec_overflow`` and the ``FAULT_OVERFLOW`` status bit are set, and they stay set until software clears the
status bit.

After handling faults, you request a replay. The cluster broadcasts it, and every faulted entry in its scope goes
back to waiting and sends its miss again. A translation fill of a faulted page also wakes its warps.

Register port
-------------

============= ==== ====== ==========================================================================
Port          Dir  Bits   Description
============= ==== ====== ==========================================================================
csr_req       in   1      access request, four-phase
csr_ack       out  1      acknowledge
csr_write     in   1      1 for a write
csr_addr      in   4      word address
csr_wdata     in   32     write data
csr_rdata     out  32     read data, valid while csr_ack is high
============= ==== ====== ==========================================================================

You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and keep them stable until
``csr_ack`` rises. You then lower ``csr_req``, and the cluster lowers ``csr_ack``. The next access may start once
``csr_ack`` is low. An access takes about six ``reg_clk`` cycles and four ``core_clk`` cycles.

Registers
---------

====== ================== ====== ============== =======================================================================
Addr   Name               Access Reset          Contents
====== ================== ====== ============== =======================================================================
0      STATUS             R/W1C  0, WALK_HOLD 1 status bits, below
1      INVAL_VPN_LO       RW     0              VPN[31:0] of a page invalidation
2      INVAL_VPN_HI       RW     0              bits 4:0 hold VPN[36:32]
3      INVAL_CMD          RW     0              a write starts an invalidation: bits 7:0 context, 9:8 scope, 11:10 size
4      L2_HITS            R      0              L2 lookups that hit
5      L2_MISSES          R      0              L2 lookups that missed
6      WALKS              R      0              walks sent
7      FAULTS             R      0              faulted walk responses, stale walks included
8      DROPPED_RESPONSES  R      0              walker responses that matched no walk in flight
====== ================== ====== ============== =======================================================================

Reads of other addresses return 0, and writes to them and to the counters have no effect. Bits that the tables do
not name read as 0, and writes to them are ignored. A ``core_clk`` reset returns every register to its reset value,
and a ``reg_clk`` reset changes none. Counters wrap at 2^32.
``FAULTS`` counts every accepted walker response that reports a fault and matches a walk in flight, whether the
walk is stale or not. A response that matches no walk counts only in ``DROPPED_RESPONSES``.

STATUS bits:

=== ================ ===== ============================================================================
Bit Name             Write Meaning
=== ================ ===== ============================================================================
0   INVAL_BUSY       none  an invalidation is in progress
1   INVAL_DONE       none  the last invalidation has completed
2   INVAL_REFUSED    W1C   a write to INVAL_CMD arrived while an invalidation was in progress
3   FAULT_OVERFLOW   W1C   a fault record was lost
4   WALK_HOLD        none  walks are held, set by a ``core_clk`` reset and cleared once ``walk_idle`` has been
                           seen high
=== ================ ===== ============================================================================

Invalidation
------------

A write to ``INVAL_CMD`` starts an invalidation of scope 0 (every translation), 1 (every translation of the
context) or 2 (the page given by ``INVAL_VPN_HI``, ``INVAL_VPN_LO``, the context and the size). A page invalidation
removes every translation of that context that covers any VPN of the given page, whatever the translation's own
size. For a 64 KiB or 2 MiB page, the page is the one that contains ``INVAL_VPN``, and the VPN bits below that size
(bits 3:0 and 8:0) are ignored. An invalidation may remove more than it must, such as L2 entries of a 4 KiB page
that differ from ``INVAL_VPN`` only in VPN[2:0], so later accesses to them miss and walk again. It never leaves a
translation that it covers. Scope 3 is handled as scope 0 (``INVAL_CMD`` still reads back 3), and size 3 as 4 KiB.
The write is acknowledged at once. It clears ``INVAL_DONE`` and sets ``INVAL_BUSY`` before the acknowledge.
``INVAL_DONE`` is set and ``INVAL_BUSY`` cleared when every micro-TLB has removed the translations, every L2 bank has
ended its sweep, and no PA buffer holds a request accepted before the invalidation. After ``INVAL_DONE``, no PA of a
removed translation is returned, and no later request can hit it.

Software must not rely on a translation staying cached. A fill into the same L2 set or micro-TLB can replace it at
any time, and the next access then misses and walks again.

A ``core_clk`` reset leaves both ``INVAL_BUSY`` and ``INVAL_DONE`` at 0. The reset has dropped every translation, so
an invalidation in progress at the reset needs no repeat.

Only one invalidation runs at a time. A write to ``INVAL_CMD`` while one is in progress is acknowledged, starts
nothing, leaves ``INVAL_CMD``, ``INVAL_BUSY`` and ``INVAL_DONE`` as they are, and sets ``INVAL_REFUSED``. You then
wait for ``INVAL_DONE`` and write the command again.

A walk in flight when the invalidation is broadcast is marked stale if the invalidation covers it. Scope 0 covers
every walk, scope 1 those of its context, and scope 2 those of its context whose VPN[36:9] equals that of
``INVAL_VPN``, whatever the invalidation's size, because a walk's page size is known only from its response. A walk is
in flight from the cycle it is offered to the walker until its response is accepted, and a response accepted in the
cycle before the broadcast is marked too. A walk that the invalidation does not cover completes as usual, and its
fault is recorded. Every L2 hit that waits to be broadcast is marked stale, whatever the scope, because it carries the
epoch of its read. A stale result wakes its warps and installs nothing, and a stale fault records nothing. An L2 bank answers no lookup during its
sweep (256 cycles for scopes 1 and 2, one cycle for scope 0).

Requests that meet
------------------

============================================ =============================================================================
Case                                         Outcome
============================================ =============================================================================
two SMs miss on one page                     each slice keeps its own pending entry; one walk; one fill wakes both
two warps of one SM miss on one page         the second merges into the first's entry and sends nothing
miss while a fill of its page passes         a miss accepted from one cycle before to two cycles after its slice captures the
                                             fill (edge R+2 for a walker response accepted at edge R) allocates no entry;
                                             the warp is woken with the fill's own wakes or one cycle after
install while hits read the micro-TLB        requests accepted up to two cycles after the fill arrives see the old entry; the
                                             next cycle accepts nothing; later requests see the new one
install of a page that overlaps entries      every overlapping entry of that context is removed and one entry written
fill and invalidation one cycle apart        a fill that the invalidation covers installs nothing that survives it; another
                                             walker fill installs as usual
misses to one bank from eight slices         round-robin between slices; each slice has one miss in the crossbar at a time
walker fills to one L2 bank                  at most one every second cycle
invalidation and a PA-port stall             completion waits until every older PA has been taken
============================================ =============================================================================

Clocks, resets and test
-----------------------

============= ==== ==================================================================================
Port          Dir  Description
============= ==== ==================================================================================
core_clk      in   translation clock, 800 MHz
reg_clk       in   register port clock, 200 MHz, asynchronous to core_clk
core_rst_n    in   reset of the core_clk domain, low active, asserted asynchronously
reg_rst_n     in   reset of the reg_clk domain, low active, asserted asynchronously
scan_en       in   scan shift enable; 0 in functional operation
test_mode     in   1 in scan test: resets come from the pins; 0 in functional operation
scan_in       in   36 scan chain inputs: bits 4i to 4i+3 for slice i, bits 32 to 35 for the shared logic
scan_out      out  36 scan chain outputs, numbered as scan_in
============= ==== ==================================================================================

Each reset is released synchronously in its own domain, two cycles after its pin rises. ``core_rst_n`` must stay low
for at least two ``reg_clk`` periods (10 ns, eight ``core_clk`` cycles). While a domain is in reset, every ready and
valid output that it drives is low, and goes low as soon as the reset pin falls, so no transfer completes at the edge
after reset is asserted. ``csr_ack`` is an acknowledge, not a ready or valid, and comes from a
register. It is cleared at the first ``reg_clk`` edge after ``reg_rst_n`` falls, so it may still be high when that
edge samples it. That acknowledge belongs to the abandoned access and must be ignored, as the register master is in
reset too.

A reset of ``core_clk`` alone drops every translation, pending miss, walk, fault record and counter. The L2 banks are
emptied too, so every page misses in the L2 after the reset and is walked again. Waiting warps
are not woken, so the SMs must restart their outstanding requests when the reset ends. ``sm{i}_wake`` can still pulse
at the first two edges after ``core_rst_n`` falls. Ignore it while ``core_rst_n`` is low. The register port does not
acknowledge until the reset ends, and then completes the access in progress. The walker must answer or discard the
walks already sent, and report ``walk_idle`` once none is left.

A reset of ``reg_clk`` alone abandons the register access in progress and never disturbs translation. It takes
effect when ``reg_rst_n`` is low at one rising edge of ``reg_clk`` or more. ``csr_ack`` is low from the next edge, even
if ``csr_req`` stays high, and a request that is still high once the reset has ended is answered as a new access. After it, the
register port starts no new access until the core side has finished the abandoned one. An access that starts in
the first cycle after the reset ends completes normally.
