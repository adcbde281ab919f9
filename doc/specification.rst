Specification
=============

``stlb`` is the clustered second-level TLB of an eight-core cluster, in ASAP7
at 1.1 GHz (909 ps) at the SS corner, 0.63 V and 100 C. It caches 4 KB pages
in aligned clusters of eight, and 2 MB and 1 GB pages. The top level holds the
hub ``stlb_hub`` as flat logic and ``NUM_BANKS`` instances of the hardened
partition ``stlb_bank``. ``NUM_BANKS`` is 8 or 4, because the bank hash needs
a power of two. The ports, registers and resets seen from outside are given in
the interface document; this document gives the design behind them.

Clocks and modes
----------------

============ ============ ========== ========== ===============================
Clock        Source port  ``func``   ``shift``  Contents
============ ============ ========== ========== ===============================
``clk``      ``clk``      0.909 ns   10 ns      everything but the APB slave
``apb_pclk`` ``apb_pclk`` 5.0 ns     10 ns      APB slave and its crossing side
============ ============ ========== ========== ===============================

The clocks are asynchronous in ``func``. In ``shift``, ``scan_en`` is 1.
Clock gates are ``ICGx1_ASAP7_75t_L`` behind the wrapper ``stlb_clock_gate``,
with the test enable on ``scan_en``. The plan names the RVT gate; the LVT
twin is used so that the design takes its cells from the LVT and SLVT
libraries alone.

Reset synchronizers ``stlb_reset_sync`` use ``DFFASRHQNx1_ASAP7_75t_L`` flops
with asynchronous reset and are left out of the scan chains. Every other flop
has a synchronous reset or none. Data synchronizers are ``stlb_sync``, two
flops of the receiving clock.

Address mapping
---------------

The cluster number is VA[47:15].

=========== ======================================================================
Item        Definition
=========== ======================================================================
bank, 8     VA[17:15] xor VA[20:18] xor ... xor VA[47:45] (eleven 3-bit groups)
bank, 4     XOR of the 2-bit groups VA[16:15] to VA[46:45], with VA[47] into bit 0
set         VA[25:18]
tag         {VA[47:26], VA[17]} (23 bits)
=========== ======================================================================

The set and tag are the same for both bank counts, so one partition serves
both. The function ``bank_hash`` in ``stlb_pkg`` is the reference.

Bank interface
--------------

The bank's ports, 194 wires in total. Every input is registered at B0 and
every output is driven from a B3 register.

================== ===== ===== ==================================================
Port               Dir   Width Meaning
================== ===== ===== ==================================================
``clk``            in    1
``rst_n``          in    1     the hub's synchronized reset, registered again in the bank
``scan_en``        in    1
``scan_in``        in    2
``scan_out``       out   2
``cfg_enable``     in    1     translations may hit and be installed
``cfg_parity_en``  in    1     parity errors are checked
``req_valid``      in    1
``req_op``         in    3     operation, ``OP_*`` in ``stlb_pkg``
``req_va``         in    36
``req_asid``       in    16
``req_vmid``       in    8
``req_access``     in    4     lookup access; invalidation kind in bits 1:0
``req_tag``        in    12
``req_port``       in    3
``req_entry``      in    4     miss table entry of a replay
``rsp_valid``      out   1
``rsp_type``       out   2     ``RSP_RESP``, ``RSP_MISS`` or ``RSP_DONE``
``rsp_replay``     out   1     the result is of a replay
``rsp_entry``      out   4
``rsp_port``       out   3
``rsp_tag``        out   12
``rsp_frame``      out   32
``rsp_attr``       out   6
``rsp_page_valid`` out   8
``rsp_offsets``    out   24
``err_valid``      out   1     one report a cycle
``err_code``       out   2     ``ERR_*`` in ``stlb_pkg``
``err_way``        out   2
================== ===== ===== ==================================================

A FILL travels in two beats, ``OP_FILL0`` and then ``OP_FILL1`` in the next
cycle, each over the 83 request field bits ``{req_va, req_asid, req_vmid,
req_access, req_tag, req_port, req_entry}``, packed as ``fill_beat0_t`` and
``fill_beat1_t``. A miss returns its request in ``rsp_frame``, ``rsp_attr``,
``rsp_page_valid`` and ``rsp_offsets``, packed as ``miss_payload_t``, with
``rsp_tag`` and ``rsp_port``.

Every operation that answers a port gives ``RSP_RESP`` or ``RSP_MISS``.
INV_PAGE and FA_CLEAR give ``RSP_DONE`` at the same latency. SWEEP gives
``RSP_DONE`` when its last write is done, and so does the initialization
sweep after reset.

Bank pipeline
-------------

An operation is issued when the hub's bank request register is loaded at edge
E. The latency is the same for every operation.

===== ======= =================================================================
Edge  Stage   Work
===== ======= =================================================================
E     issue   hub request register, transport to the bank
E+1   B0      input register; SRAM address and enable driven
E+2   B1      SRAM read (data out after this edge); FA array compare
E+3   B2      tag compare of each way, parity check, requested page's valid bit and offset in each way
E+4   B3      way select, FA merge, PLRU update, result and write data registered; result at the pins
E+5   hub     result register in the hub; the SRAM write of a read-modify-write operation
===== ======= =================================================================

The read-modify-write operations are FILL (beat 1), INV_PAGE and FA_CLEAR.
One issued at E reads at E+2 and writes at E+5 (SRAM edge); FA entries
change at E+5 too. The hub issues nothing else to that bank at E+1, E+2 and
E+3: E+3 is the write's SRAM slot, and an operation issued at E+1 or E+2
would read the set before the write. The first beat of a FILL (at E-1) does
no SRAM access.

Each stage registers the following. The SRAM address and enables are driven
from B0 (or the sweep sequencer) in the read cycle and from the B3 write
registers in the write cycle, so a read and a write never share a cycle.

===== ==========================================================================
Stage Registers
===== ==========================================================================
B0    request pins (the fields behind a clock gate enabled by ``req_valid``), ``cfg_enable``, ``cfg_parity_en``
B1    one flag for each kind of operation, request fields, second FILL beat, compare rule, FA compare of VA, ASID and VMID for each entry
B2    for each way: entry valid, match, same entry, tag and data parity error, hit, requested page's offset, attributes, PA, page valid and offsets. FA hit, multiple hit and merged frame. PLRU state of the set. The payload given when no lookup hits: the request of a miss, the translation of a FILL, or zero.
B3    result and error report at the pins, SRAM write set, enables and words, FA write and clear vectors, PLRU use
===== ==========================================================================

The way compare works on the SRAM outputs directly. The SRAM output is not
registered. A FILL keeps its first beat in the B1 request fields and its FA
compare in the B1 compare registers while the second beat enters B0. The
target of a large-page FILL is chosen in B3 from the B2 match, and the valid
bits and the replacement pointer are read there. They cannot change between
the compare and B3, because the hub issues nothing that writes in between.

The PLRU state of a set is a tree: bit 0 selects the pair (1: ways 2 and 3),
bit 1 the way in ways 0 and 1, bit 2 the way in ways 2 and 3. The victim is
``{bit0, bit0 ? bit2 : bit1}``. A use sets the bits on its path to point
away from the way used. The use is registered at B3 (E+4) and written at E+5.
A read of the same set in that cycle (the victim read of a FILL at B1) takes
the pending use, so a FILL sees every use before it. A hit on an FA entry does
not change the PLRU state.

After the bank's reset the initialization sweep writes both words of every
way zero and every PLRU state zero, one set a cycle. If ``rst_n`` is first
sampled high at edge R, its ``RSP_DONE`` is at the pins after edge R+258. A SWEEP reads the tag words
of one set every second cycle, so its reads fall on one parity of cycle and
its writes on the other. Its ``RSP_DONE`` is at the pins after edge E+515. The FA entries that match the kind are
cleared by every set operation of the sweep.

Operations:

- LOOKUP and REPLAY: compare the four ways of the set and the FA array. A way
  hits if its entry is valid, tag, VMID and (ASID or global) match, the
  requested page is valid, its tag word passes parity and its data word
  passes parity, and the access is not a store to an entry with dirty clear.
  An FA entry hits by the same rule at its page size. Exactly one hit gives
  ``RSP_RESP`` and updates the PLRU state; none gives ``RSP_MISS`` with the
  request. Two or more hits give ``RSP_MISS`` and an ``ERR_MULTI_HIT``
  report. With ``cfg_enable`` low every lookup misses.
- FILL, 4 KB, with install set: reads the set. It writes the way whose entry
  has the same virtual cluster, ASID, VMID, physical cluster, attributes,
  dirty and global; else the lowest invalid way; else the lowest way with a
  parity error; else the PLRU victim. In the same write, every other way of
  the same virtual cluster and VMID, whose ASID is the same or where either
  entry is global, loses the new entry's pages; a way left with no page is
  written invalid.
  The written way becomes most recently used.
- FILL, 2 MB or 1 GB, with install set: compares the FA array and overwrites
  the lowest entry that overlaps the new page (VMID, ASID as above, VA
  compared above the larger of the two page sizes) and clears the other
  overlapping entries; else it writes the lowest invalid entry, else the entry
  at the replacement pointer, which then advances. The pointer is 0 after
  reset.
- FILL with install clear writes nothing. Every FILL gives ``RSP_RESP``: the
  fault response when fault is set, else the translation from the beats.
- INV_PAGE: reads the set; every way that matches VA cluster, VMID and (ASID
  or global) loses the page, and is written invalid if no page is left. FA
  entries that cover VA under the same rule are cleared.
- FA_CLEAR: clears FA entries that cover VA under the INV_PAGE rule.
- SWEEP: the bank walks its 256 sets, at most four cycles a set, while the
  hub sends it nothing, and clears every matching entry (kind in
  ``req_access[1:0]``), FA entries included. It then gives ``RSP_DONE``.
- Parity: the tag word is checked on every valid way, the data word only on a
  way whose tag matches. A way with an error does not hit and is reported
  (``err_valid``, code and way, at B3). A read-modify-write that reads a way
  with an error writes it invalid.
- A 4 KB FILL with inject set writes its new tag word (inject_data clear) or
  data word (set) with every parity bit inverted.

Further rules of the bank, where the operations above leave a choice:

- Results. ``rsp_tag`` and ``rsp_port`` are the request's, the first beat's
  for a FILL, the SWEEP's for its ``RSP_DONE``, and zero for the
  initialization sweep. ``rsp_entry`` is ``req_entry`` for LOOKUP and REPLAY
  and zero otherwise. ``rsp_replay`` is 1 only for REPLAY. ``RSP_DONE`` has a
  zero payload.
- FILL install. A FILL installs when install is set, fault is clear, the size
  is not ``SIZE_FAULT`` and ``cfg_enable`` is high. The response of a large
  page is formed like an FA hit: PA[43:21] (``pa_cluster[28:6]``) with
  VA[20:12], or PA[43:30] (``pa_cluster[28:15]``) with VA[29:12],
  ``page_valid`` 8'hFF and offset j equal to j. The second beat's page valid
  and offsets are not used for a large page. A large-page FILL with inject
  set has taken the INJECT arm in the hub, and writes no word with inverted
  parity.
- Clearing duplicates. Both FILL rules also take in entries of another ASID
  where either entry is global, and the large-page rule entries of another
  size. A global entry beside a private one of the same page, or a 2 MB entry
  inside a 1 GB one, would otherwise multi-hit on every later lookup, and every
  refill would leave the pair in place.
- SWEEP kinds. ASID: valid entries of the ASID and VMID that are not global.
  VMID: valid entries of the VMID. All (and page, which the hub does not
  send): every valid entry.
- Parity. The data word is checked on a way whose tag matches under the
  operation's rule: the lookup rule for LOOKUP, REPLAY and INV_PAGE, the
  duplicate rule above for a FILL. A SWEEP reads the tag words only. A way
  whose tag word fails is reported as a tag error only. Every way with an
  error in a SWEEP, an INV_PAGE or an installing 4 KB FILL is written
  invalid, unless the FILL writes its new entry there.
- Error report. One report for each operation that reads: the lowest way with
  a parity error (``ERR_TAG_PARITY`` or ``ERR_DATA_PARITY``), else a multiple
  hit (``ERR_MULTI_HIT``) with ``err_way`` the lowest way that hit, or 0 when
  only FA entries hit. The report is at the pins in the same cycle as the
  result, or alone for a SWEEP set. Of the FILLs, only one that installs a
  4 KB cluster can report. A FILL that installs nothing, or installs a 2 MB or
  1 GB page, reports nothing.
- Besides the FILL's target, a read-modify-write writes only a way that
  loses a page or has an error. No other way is written.
- Writing a way invalid writes its tag word zero and leaves its data word.
- ``cfg_enable`` and ``cfg_parity_en`` are registered at B0 and used by the
  later stages without further alignment.

SRAM words
~~~~~~~~~~

Each way has a tag SRAM and a data SRAM, ``fakeram_256x64`` behind the
wrapper ``stlb_sram``.

========= ==================================================================
Word      Fields
========= ==================================================================
tag       entry valid, tag (23), ASID (16), VMID (8), global, attributes (6), dirty, 8 parity bits
data      PA[43:15] (29), page valid (8), offsets (8 x 3), 3 parity bits
========= ==================================================================

Parity is even over groups of the word: tag parity bit i covers payload bits
7i+6:7i, data parity bit i covers payload bits 21i+20:21i. An all-zero word
is an invalid entry with good parity. After reset the bank writes both words
of every way of every set to zero before its first ``RSP_DONE``.

The bits of the two words:

===== ============================== ===== ==============================
Tag   Field                          Data  Field
===== ============================== ===== ==============================
0     entry valid                    7:0   page valid, bit j for page j
23:1  tag {VA[47:26], VA[17]}        31:8  offsets, page j in 3j+10:3j+8
39:24 ASID                           60:32 PA[43:15]
47:40 VMID                           63:61 parity, bit 61+i over 21i+20:21i (group 2 over 60:42)
48    global
54:49 attributes
55    dirty
63:56 parity, bit 56+i over 7i+6:7i
===== ============================== ===== ==============================

The FA array holds 16 entries in flops: valid, size (2 MB or 1 GB), VA[47:21],
ASID, VMID, global, attributes, dirty and PA[43:21]. The PLRU state is a
three-bit tree for each of the 256 sets.

Hub
---

A lookup's path, with no contention:

===== ===================================================== ======================
Edge  Register                                              Place
===== ===================================================== ======================
A     port stage: request accepted                          channel under the core
A+1   ingress queue                                         hub
A+2   bank grant                                            hub
A+3   port accept; bank request register (issue)            hub
A+4   B0                                                    bank
A+5   SRAM read                                             bank
A+6   B2                                                    bank
A+7   B3                                                    bank
A+8   result register                                       hub
A+9   response selected for its port                        hub
A+10  response register, ``rsp_valid`` at the pin           channel under the core
===== ===================================================== ======================

Port stage
~~~~~~~~~~

Each port has a stage ``stlb_port_stage`` in the channel under its core's
pins. It registers the request, holds a credit for each free ingress queue
entry and drives ``core<i>_req_ready`` from a register while a credit is
free, gated by the synchronized reset. It registers the response at the pins.

Ingress queue
~~~~~~~~~~~~~

Six entries for each port, each with its bank index computed on entry. Every
bank arbiter sees, for each port, that port's oldest entry for the bank,
whether it is the port's oldest entry of all, and whether the port holds
another entry for the bank (Hub decisions, Issue).

Issue arbiter
~~~~~~~~~~~~~

Two cycles. In the first, each bank arbiter picks one source and registers a
grant (A+2). Priority on a bank: the reserved write slot of a
read-modify-write (nothing is granted), then the second beat of a FILL, then
a FILL, then invalidation operations, then replays of waiting misses, then
port requests. Among port requests, one that is its port's oldest entry wins
over one that is not, and round robin decides within each class. A port
request is granted only while the bank's retry queue has a free entry for
every lookup in flight to that bank. In the second cycle each port accepts
one of its grants (A+3). Each port has one issue token a cycle, shared by all
banks: at most one operation that answers port p is issued in a cycle, so
port p receives at most one result a cycle. A FILL or replay for port p takes
the token first. A grant that its port does not accept is lost, and the bank
is idle in that slot. Nothing is granted to a bank during its SWEEP or its
initialization sweep, nor between an invalidation operation's issue and its
write.

Response return
~~~~~~~~~~~~~~~

A result of type ``RSP_RESP`` is routed to the port in ``rsp_port``. By the
issue token, at most one bank answers a port in a cycle, so no arbitration is
needed.

Miss unit
~~~~~~~~~

The miss table has 16 entries, indexed by ``walk_id``. An entry is free,
walking (its walk queued or sent), or waiting on a walking entry. Each bank
has a retry queue of eight entries. Every miss of a port lookup enters its
bank's retry queue. In a cycle with no replay result, the miss unit takes the
oldest miss of one bank, in round robin over non-empty queues, when the table
has a free entry. It then compares the miss with every walking entry (cluster
VA[47:15], ASID, VMID): on a match the entry waits on that walk, else it is a
new walking entry and its id joins the walk queue. The walk queue sends ids to
the walker in order on ``walk_*``.

A replay is a lookup of a waiting entry, issued once its walk's FILL has been
issued. A replay that hits frees its entry. A replay that misses keeps its
entry and is compared again, as above, in the cycle its result returns.
The miss unit has a single replay candidate register, which reloads only
after its grant. A bank is therefore not granted the same replay in two
consecutive cycles, and replays issue at most one every three cycles. Replay
results bypass the retry queues.

The retry queue needs a free entry for every port lookup in flight to its
bank. With grants at A+2 and results at A+8, eight entries keep one lookup a
cycle flowing; six would stall the bank one cycle in four.

Fill unit
~~~~~~~~~

Takes one line at a time when the entry named by ``fill_id`` is walking and
its walk was sent; else the line is accepted and dropped. It forms the entry
by the fill rule of the interface document and issues one FILL (two beats) to
the bank of the walk's VA, with install clear when the entry is marked not to
install, when ``cfg_enable`` is low or on a fault. The FILL's result is the
response to the requester. At its issue the walking entry is freed and its
waiters become ready to replay. ``fill_ready`` is high while the line buffer
is empty.

Invalidate unit
~~~~~~~~~~~~~~~

Takes one invalidation. At the transfer every allocated miss table entry is
marked not to install. It then issues INV_PAGE to the hashed bank and FA_CLEAR
to every other bank (page kind), or SWEEP to every bank (other kinds), each
as a read-modify-write. It waits for ``RSP_DONE`` from every bank, for every
marked walking entry to be freed, and then eight cycles, so that every
result issued before its last write and every marked walk's response has
left the pins. It then pulses ``inv_done`` and raises ``inv_ready``.

A lookup issued to a bank between an invalidation operation's issue and its
write would read the old set and could answer after ``inv_done``; the
arbiter therefore grants nothing to that bank in those cycles.

Control and parity log
~~~~~~~~~~~~~~~~~~~~~~

The APB3 slave holds CTRL and INJECT in ``apb_pclk``. The CTRL bits cross to
``clk`` through ``stlb_sync``. INJECT's arm crosses by a four-phase handshake
(Hub decisions, Control crossings), whose acknowledge rises when a FILL has
used the arm. Bank reports are counted in ``clk``, the
first one after a reset or clear is held (Interface, Control registers), and
both are copied to ``apb_pclk`` by a toggle handshake that repeats continuously, so a
reset of either side alone loses nothing after release.

Hub decisions
~~~~~~~~~~~~~

The RTL settles the points below, which the description above leaves open.

Issue. The port stage computes the bank index from the request pins and
registers it with the request. Besides the oldest entry for each bank, the
ingress queue registers, for each bank, whether the port holds at least two
entries for that bank, and which bank its second oldest entry is for. The
queue registers still show an entry in the cycle after its grant. A bank's
arbiter therefore holds back the port that it granted in the previous cycle
only when that port holds a single entry for the bank, which the grant may
be taking. A port with another entry for the bank competes, because at most
one entry leaves a port in a cycle. A port's accept takes its oldest entry
for the bank, so lookups of one port to one bank keep their order. A port
whose oldest entry was granted offers its second oldest entry as its oldest.
A bank thus takes one lookup a cycle, also when one port sends every lookup
to it. A bank grants a port an entry that is not the port's oldest only if
the port's oldest entry is not the sole oldest entry at a bank that takes a
lookup in that cycle, because the port would accept that grant instead. A
port accepts the grant of its oldest entry, else that of the lowest bank. A
bank's round robin moves only when its grant is accepted.

Retry room. A lookup holds room in its bank's retry queue from its issue
until its result is a hit, or until its miss leaves the retry queue. A port
request is granted while the room left is larger than the number of lookups
in the bank's grant and request registers. A miss leaves its retry queue for
a single staging register, where it waits for a free table entry.

Miss table. A replay that misses is compared with the walking entries in the
cycle after its result returns. A miss that matches an entry whose FILL issues
in the same cycle becomes ready to replay at once. The replay candidate is the
lowest ready entry. The not-to-install mark of an entry is cleared when it
starts a new walk, because that walk begins after the invalidation. The
install bit of a FILL is decided as its first beat issues.

Large pages. The second FILL beat of a 2 MB page carries PA[43:21] and
VA[20:15] in ``pa_cluster``, and that of a 1 GB page PA[43:30] and VA[29:15].
``page_valid`` is all ones and offset j is j, so both beats read as the 4 KB
cluster that holds the requested page.

Control crossings. INJECT's arm crosses as a request level that ``clk``
acknowledges by a level (a four-phase handshake), and ERR_CLEAR crosses the
same way, because a pair of toggles loses its phase when one side alone is
reset. A write to INJECT while an injection is pending is ignored, and so is a
write to ERR_CLEAR that completes too soon after the last one that acted
(Interface, Control registers). An arm that a FILL used just before ``rst_n``
and whose acknowledge had not yet reached ``apb_pclk`` arms once more after
the reset. ERR_FIRST keeps the lowest bank when several banks
report in the cycle that it captures, and from version 1.1 it captures only
while its valid bit is clear. ``apb_pslverr`` is high for every address other than the
six register addresses. Read data is registered in each cycle of a transfer
until ``apb_pready`` is high, so a setup phase held in reset reads correctly.
