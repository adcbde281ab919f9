Interface
=========

The block ``stlb`` translates virtual pages for eight cores. Each core port
sends lookups and receives one response for each lookup. Misses leave on the
walk request port, the walker's lines come back on the fill port, and
invalidations enter on the invalidate port. An APB3 slave on its own clock
holds the enables and the parity-error log. All ports except the APB group
are synchronous to ``clk``, sampled and driven at its rising edge.

Ports
-----

Core port ``i`` (0 to 7), request. Valid/ready: a request is transferred in
every cycle in which ``core<i>_req_valid`` and ``core<i>_req_ready`` are both
high. The core must hold valid and the fields until the transfer.

=========================== ===== ===== =====================================
Port                        Dir   Width Meaning
=========================== ===== ===== =====================================
``core<i>_req_valid``       in    1     request offered
``core<i>_req_ready``       out   1     request accepted when valid is high
``core<i>_req_va``          in    36    VA[47:12]
``core<i>_req_asid``        in    16    address space identifier
``core<i>_req_vmid``        in    8     virtual machine identifier
``core<i>_req_access``      in    4     bit 0 load, 1 store, 2 instruction fetch, 3 user privilege
``core<i>_req_tag``         in    12    returned unchanged in the response
=========================== ===== ===== =====================================

Core port ``i``, response. Valid only: the core accepts a response in every
cycle in which ``core<i>_rsp_valid`` is high.

=========================== ===== ===== =====================================
Port                        Dir   Width Meaning
=========================== ===== ===== =====================================
``core<i>_rsp_valid``       out   1     response present
``core<i>_rsp_tag``         out   12    tag of the request
``core<i>_rsp_frame``       out   32    PA[43:12] of the requested page
``core<i>_rsp_attr``        out   6     bit 0 read, 1 write, 2 execute, 3 user, 5:4 memory type
``core<i>_rsp_page_valid``  out   8     valid mask of the eight pages of the cluster
``core<i>_rsp_offsets``     out   24    frame offset PA[14:12] of page j in bits 3j+2:3j, any value for a page outside ``page_valid``, except in a fault response
=========================== ===== ===== =====================================

Walk request, valid/ready, driven from registers. The block holds
``walk_valid`` and the fields until the transfer.

=========================== ===== ===== =====================================
Port                        Dir   Width Meaning
=========================== ===== ===== =====================================
``walk_valid``              out   1     walk requested
``walk_ready``              in    1     walker accepts
``walk_va``                 out   36    VA[47:12] of the page that missed
``walk_asid``               out   16
``walk_vmid``               out   8
``walk_access``             out   4     access of the request that missed
``walk_id``                 out   4     miss table entry, returned on ``fill_id``
=========================== ===== ===== =====================================

Fill, valid/ready. ``fill_ready`` is high while the fill unit can take a line.

=========================== ===== ===== =====================================
Port                        Dir   Width Meaning
=========================== ===== ===== =====================================
``fill_valid``              in    1     line offered
``fill_ready``              out   1     line accepted when valid is high
``fill_id``                 in    4     ``walk_id`` of the walk
``fill_size``               in    2     0: 4 KB leaf, 1: 2 MB leaf, 2: 1 GB leaf, 3: failed walk
``fill_line``               in    512   aligned 64-byte line, descriptor j in bits 64j+63:64j
=========================== ===== ===== =====================================

Invalidate, valid/ready, one invalidation at a time.

=========================== ===== ===== =====================================
Port                        Dir   Width Meaning
=========================== ===== ===== =====================================
``inv_valid``               in    1     invalidation offered
``inv_ready``               out   1     accepted when valid is high
``inv_kind``                in    2     0: page, 1: ASID, 2: VMID, 3: all
``inv_va``                  in    36    VA[47:12], page kind only
``inv_asid``                in    16    page and ASID kinds
``inv_vmid``                in    8     page, ASID and VMID kinds
``inv_done``                out   1     one-cycle pulse when the accepted invalidation has taken effect
=========================== ===== ===== =====================================

APB3 slave, on ``apb_pclk``: ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``.

Clock, reset and scan: ``clk``, ``rst_n`` (active low, asynchronous
assertion), ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``. In functional
mode ``scan_en`` must be 0.

Descriptors
-----------

A leaf descriptor is 64 bits. Bits not listed are ignored.

===== =========================================================
Bits  Field
===== =========================================================
0     valid
6:1   attributes, in the order of ``rsp_attr``
7     dirty
8     global
43:12 PA[43:12]; a 2 MB leaf uses PA[43:21], a 1 GB leaf PA[43:30]
===== =========================================================

The walker returns the aligned line that holds the leaf. The requested
descriptor has index VA[14:12] for a 4 KB leaf, VA[23:21] for a 2 MB leaf and
VA[32:30] for a 1 GB leaf.

Lookup
------

A lookup hits when a stored translation covers VA, VMID matches, ASID matches
or the translation is global, the requested page is valid in it, and the
access is not a store to a translation whose dirty bit is clear. A hit
response gives:

- 4 KB cluster: ``frame`` is the cluster base PA[43:15] with the requested
  page's offset, ``page_valid`` and ``offsets`` are those of the stored
  cluster.
- 2 MB or 1 GB page: ``frame`` is the page base with VA[20:12] or VA[29:12],
  ``page_valid`` is 8'hFF and offset j is j.

``attr`` is the stored attributes in both cases.

A lookup that does not hit is a miss. A miss on a cluster (VA[47:15], ASID,
VMID) whose walk is pending waits for that walk. Otherwise a walk is
requested. The walker's line then fills the block and answers the request.
Every request receives exactly one response. Responses of one port can
return in another order than their requests; ``rsp_tag`` identifies them.

A response whose ``page_valid`` does not include the requested page is a
translation fault. A fault response has ``page_valid``, ``frame``, ``attr``
and ``offsets`` all zero.

With no contention, a hit response is valid 10 cycles after the request
transfer (the transfer at edge A, ``rsp_valid`` high after edge A+10).
The block serves one lookup per bank per cycle. On hits spread over the
banks it serves at least 7,900 lookups per 1,000 cycles with eight banks and
3,950 with four.

Fill
----

The fill unit takes a line for walk ``fill_id``. A fill whose ``fill_id``
holds no walk is accepted and dropped.

- ``fill_size`` 3, or a requested descriptor whose valid bit is clear, gives a
  fault response. Nothing is installed.
- 4 KB: descriptor j joins the cluster when its own valid bit is set, its
  PA[43:15] equals the requested descriptor's, and its attributes, dirty and
  global bits equal the requested descriptor's. The cluster is installed, and
  the response carries it.
- 2 MB and 1 GB: the requested descriptor is installed as a large page, and
  the response carries it. The other descriptors of the line are not used.

A walk is marked not to install when an invalidation is accepted while it is
outstanding. Such a walk still answers its requester from the line, and
writes nothing. Requests that waited on a walk are looked up again once its
fill has been issued. One that misses again requests a new walk.

Invalidation
------------

=========== ============================================================
Kind        Removes
=========== ============================================================
page        the page VA from translations with VMID and (ASID or global)
ASID        every translation of ASID and VMID that is not global
VMID        every translation of VMID
all         every translation
=========== ============================================================

A page invalidation also removes any 2 MB or 1 GB page that covers VA under
the same rule. ``inv_ready`` is low from the transfer and rises in the same
cycle as ``inv_done``. With nothing else in progress, ``inv_done`` is high
after edge T+18 for the page kind and after edge T+529 for the other kinds,
T being the transfer edge.
After ``inv_done``, no response leaves the block that carries a translation
removed by the invalidation, and no walk that was outstanding at the transfer
installs anything.

Where requests meet
-------------------

=============================================== =====================================================
Case                                            Outcome
=============================================== =====================================================
Two ports look up one page in one cycle         Both are answered. Each can hit, or miss and wait on one walk. Order free.
Miss while a walk of the same cluster pends     The miss waits. It is looked up again after the fill.
Fill against an invalidation                    A walk outstanding at the invalidation's transfer answers and installs nothing. A walk whose fill is accepted at the transfer edge counts as outstanding.
Lookup against a FILL of the same set           A lookup issued before the FILL's write sees the old set and can miss again. One issued after sees the new entry.
Full miss table                                 Misses park in their bank's retry queue. Lookups to that bank stop when its queue could overflow, and ``req_ready`` falls when the ingress queue is full.
Invalidation against a lookup in flight         For every kind, a lookup transferred no later than the invalidation can return the old translation, before ``inv_done`` only.
Two fills for one cluster                       The second overwrites the first way that matches it. No duplicate way remains.
=============================================== =====================================================

Control registers
-----------------

The APB3 slave answers in the access phase with ``apb_pready`` high, except
while ``apb_presetn`` or its synchronized copy is low, when ``apb_pready`` is
low. ``apb_pslverr`` is high for an address outside the map. Registers are 32
bits, at word addresses.

======= ========= ====== ==========================================================
Offset  Name      Access Fields
======= ========= ====== ==========================================================
0x000   ID        RO     31:16 0x5354, 15:8 0x4C, 7:0 number of banks
0x004   CTRL      RW     0 enable (reset 1), 1 parity check enable (reset 1)
0x008   INJECT    RW     0 arm, 1 word (0 tag, 1 data)
0x00C   ERR_COUNT RO     15:0 parity and multiple-hit errors reported, saturating
0x010   ERR_FIRST RO     31 valid, 6:4 bank, 3:2 way, 1:0 code (1 tag, 2 data, 3 multiple hit)
0x014   ERR_CLEAR WO     0: writing 1 clears ERR_COUNT and ERR_FIRST
======= ========= ====== ==========================================================

Bits not listed read 0. Writes to them and to RO registers are ignored, and
ERR_CLEAR reads 0.

The next installing FILL takes the INJECT arm. A 4 KB FILL that takes it
writes one word with inverted parity, and a 2 MB or 1 GB FILL writes none.
INJECT bit 0 reads 1 until a FILL has taken the arm.

With enable at 0, every lookup misses and fills install nothing, but each
request is still answered. Lookups still check parity and report errors
while parity check enable is 1. Enable changes take effect within 10 ``clk``
cycles after the APB write completes. The report of a lookup transferred at
edge A with no contention reaches the error log in the cycle after edge A+8.
ERR_COUNT and ERR_FIRST are copied from ``clk`` to ``apb_pclk``
continuously, and show a report within 10 ``apb_pclk`` cycles after it
reaches the log.

From version 1.1, ERR_FIRST holds the first report after ``rst_n`` or after
a clear, until the next clear. Version 1.0 held the latest report at the
same offset, under the name ERR_LAST. ERR_COUNT counts every report, and
saturates. When several banks report in the cycle that is captured, the
lowest bank is kept. While valid is 0 the other fields keep the values of
the report held before the clear.

A write to ERR_CLEAR that completes within 5 ``apb_pclk`` cycles of the last
one that acted is ignored, and one that completes 6 or more cycles later
acts. A clear takes effect in ``clk`` in one cycle, when the ERR_CLEAR
request leaves its two-flop synchronizer, two or three ``clk`` edges after
the APB write completes. A report that reaches the log in that cycle is
discarded: it is neither counted nor captured, as in version 1.0. A report
in an earlier cycle is counted and captured, and is then cleared. A report in
a later cycle is counted and, as the first one after the clear, captured.

Resets
------

``rst_n`` resets the ``clk`` domain and ``apb_presetn`` the ``apb_pclk``
domain. Each is asserted asynchronously and released through a synchronizer
of its own domain. Every ready output (``core<i>_req_ready``, ``fill_ready``,
``inv_ready``, ``apb_pready``) is low while its reset pin is low, from the
moment of assertion.

=============== ============== =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
Reset           Minimum length Effect
=============== ============== =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
``rst_n``       8 ``clk``      Clears every request, walk, fill and invalidation in flight. Other outputs keep their values until the first ``clk`` edge after assertion. From that edge ``core<i>_rsp_valid``, ``walk_valid`` and ``inv_done`` stay low until the ready outputs rise. After release each bank writes every entry invalid, and the ready outputs rise after edge R+265, R being the first ``clk`` edge that samples ``rst_n`` high. The walker must be reset by the same ``rst_n``. Control register values are kept, and the error log in ``clk`` is set to zero (ERR_COUNT and every ERR_FIRST field).
``apb_presetn`` 4 ``apb_pclk`` Returns the control registers to their reset values, which reach ``clk`` within 4 ``clk`` cycles after release, and cancels an INJECT arm that no FILL has taken. Traffic on ``clk`` continues. ERR_COUNT and ERR_FIRST are copied again after release.
both            the longer     As both.
=============== ============== =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

An access in the first cycle after a reset's release is handled normally
once the ready output is high. A transfer of a crossing cut by a reset of one
side is repeated by the continuous copy, so no value is lost after release.
