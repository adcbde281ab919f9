Model checking
==============

The hub's message protocol and the bank's read-modify-write pipeline are
checked as two Murphi models with rumur, at the smallest size at which
requests collide. Both models follow the Specification (Hub, Bank pipeline)
and the Interface (Where requests meet). ``make model`` generates each
checker, compiles it with ``cc -O2 -mcx16``, runs it on two threads with a
limit of five minutes and fails when a model fails or times out. It runs
outside CI and needs the Debian package ``rumur``.

Message protocol
----------------

``model/murphi/stlb_protocol.m`` holds the hub and the banks as one
synchronous machine, advanced one clock cycle by the rule ``cycle``. The
cores, the walker, the page table and the invalidation requester act between
cycles in any order. Every message is a record in a register or queue (core
request, bank operation, bank result, miss, walk request, line, replay,
invalidation operation, ``RSP_DONE``, response), and a message that its
receiver does not expect in its present state stops the check with an error.

================================= =========================================================
Part                              Model
================================= =========================================================
Core ports                        2, with two requests outstanding at most on port 0 and one on port 1
Banks                             2, with cluster q hashed to bank q
Bank                              one set entry and one FA entry. An operation reads and writes in its issue cycle, and its result reaches the hub in the next.
Issue arbiter                     FILL, invalidation operations, one replay a cycle, port lookups, with one issue token for each port a cycle
Miss table                        2 entries: free, walking, waiting, ready to replay, replaying
Retry queue                       1 entry for each bank, with the credit rule of the contract
Walker                            takes walks in order, reads the page table as it takes a walk, answers in any order
Fill unit                         one line buffer, and a FILL that frees the entry and wakes its waiters at issue
Invalidate unit                   page kind (INV_PAGE and FA_CLEAR) and the all kind (SWEEP), with marks, ``RSP_DONE`` from every bank, marked walks freed, drain
Page table                        two clusters of one page each. Page 1 maps to frame 0 or 1, or one 2 MB leaf maps both.
================================= =========================================================

The page table changes only while no invalidation is in progress and once
every earlier change has been covered by an invalidation, which is the order
in which an operating system changes and then invalidates. A translation that
leaves the page table is stale until an invalidation that covers it is
accepted, and removed at that invalidation's ``inv_done``.

Checked in every reachable state:

- no stuttering deadlock, and from every state the system can reach a state
  with no request outstanding and one with the invalidate unit idle (rumur
  liveness).
- every response answers an outstanding request of its port, once.
- no port receives two responses in one cycle.
- no response carries a translation removed by an invalidation whose
  ``inv_done`` has been given.
- no walk outstanding at an invalidation's transfer installs anything.
- no retry queue overflows.

Left out: the port stage and ingress queue timing (a request is visible to
the arbiters in the cycle after it is offered), round robin (every choice
within a class is by fixed order, which the liveness check does not need),
the two FILL beats, SWEEP's length, the ASID and VMID kinds (one ASID and
one VMID, so they equal the all kind), faults, ``cfg_enable``, parity, and
reset. Each page is alone in its cluster, so a line installs one page.

Bank pipeline
-------------

``model/murphi/stlb_bank_rmw.m`` holds one set of a bank, edge by edge, with
the stages of the Specification (Bank pipeline): issue at E, B0, SRAM read
at E+2, B2, B3, and the SRAM and FA write of a read-modify-write at E+5. The
hub offers LOOKUP, FILL0 and FILL1 in consecutive cycles, INV_PAGE and
FA_CLEAR. It issues nothing at E+1 to E+3 after FILL1, and nothing at E+1 to
E+4 after an invalidation operation. No other stall and no bypass exists.

================================= =========================================================
Part                              Model
================================= =========================================================
Set                               1 set of 2 ways, tag and data word of a way as one entry
Way entry                         valid, virtual cluster (2), key (physical cluster, attributes, dirty and global, 2 values), page valid (2 pages), parity state
FA array                          2 entries of one 2 MB page, replacement pointer
PLRU                              one bit, set by a hit and by a FILL's write
Parity                            an error appears in the tag or data word of one valid way at any time
================================= =========================================================

Checked in every reachable state:

- no read-modify-write writes from a read that an earlier write has made
  stale (no lost update).
- the SRAM never reads and writes at one edge.
- valid ways of one virtual cluster hold disjoint pages, and no two valid
  ways hold the same virtual cluster and key.
- at most one FA entry holds the large page.
- a lookup that reads after an INV_PAGE's write never hits the removed page
  or a removed large page, until a FILL writes it again.
- every way that a read-modify-write reads with a parity error is written
  invalid, except the way that a FILL writes with its new entry.
- FILL1 follows FILL0 in the next cycle.

Left out: the second set of the SRAM, ways 3 and 4, ASID and VMID (one
each), SWEEP, FILL with install clear, the parity injection of a FILL, the
ERR reports, and the B3 timing of the PLRU update (the model updates PLRU at
the lookup's read). A lookup leaves the model after its read, because nothing
later depends on it.

Results
-------

Figures from ``model/murphi/run.sh`` (``make model``), two threads.

================= ============== ================ ========== ============ ===========
Model             States         Rules fired      Time       Memory       Result
================= ============== ================ ========== ============ ===========
stlb_protocol     3,278,437      9,464,719        63 s       221 MB       no error
stlb_bank_rmw     4,331,214      28,406,646       100 s      281 MB       no error
================= ============== ================ ========== ============ ===========

The protocol model's time includes the liveness check, about half of it.

The first versions did not finish within five minutes. The protocol model
with two requests for each port, round robin pointers and a free page table
had passed 59 million states, and it was cut down to three requests, fixed
order and the page table above. The bank model with a free victim way gave
7.1 million states in 199 s, and the PLRU bit replaced it.

The models found no fault in the contract. Each rule below was broken in a
copy of a model (``model/murphi/run.sh mutants``, copies under
``build/murphi/mutants``), and the checker gave a counterexample for every
copy. Each becomes a directed test of the testbench.

========================= =============================================== ========================================= ===========================
Copy                      Rule broken                                     Checker report                            Testbench case
========================= =============================================== ========================================= ===========================
credit_check_removed      lookups granted with the retry queue full       retry queue overflow                      miss_storm_retry_full
walks_not_marked          no mark at an invalidation's transfer           walk outstanding at the transfer installs inv_against_walk
done_before_marked_walks  ``inv_done`` before marked walks are freed      removed translation after ``inv_done``    inv_done_after_marked_fill
done_without_drain        ``inv_done`` without the drain                  removed translation after ``inv_done``    inv_done_drain
fa_clear_ignored          FA_CLEAR clears nothing                         removed translation after ``inv_done``    inv_page_large_other_bank
issue_token_ignored       port lookups ignore the issue token             two responses to one port in one cycle    fill_and_lookup_one_port
parked_miss_above_fill    parked misses reissued above FILL (R1)          deadlock                                  miss_table_full_fill
rmw_not_blocked           nothing blocked after FILL1                     SRAM read and write at one edge           fill_then_lookup_same_set
write_slot_not_reserved   only E+1 and E+2 blocked after FILL1            SRAM read and write at one edge           fill_then_lookup_e3
invalidation_not_blocked  nothing blocked after an invalidation operation SRAM read and write at one edge           inv_page_then_lookup
two_port_sram_not_blocked no blocking, SRAM read and write in one cycle   write from a stale read                   fill_then_inv_page
stale_write_unchecked     as above, invalidations unblocked too           lookup hits the removed page              inv_page_then_lookup_refill
parity_way_kept           RMW keeps a way with a parity error             way written back with its error           parity_rmw_invalidates
fill_keeps_other_pages    FILL leaves the new pages in other ways         disjoint pages invariant                  fill_two_physical_clusters
========================= =============================================== ========================================= ===========================

R1 is the deadlock of the design review, a full miss table starving a FILL.

Testbench cases, from the shortened counterexamples:

- miss_storm_retry_full: three misses to one bank while the miss table is
  full and a replay result blocks the miss unit. No retry queue overflows, and
  every request is answered.
- inv_against_walk: a walk is sent, the page table changes, a page
  invalidation is accepted, and the line arrives. The FILL installs nothing,
  and a new lookup walks again.
- inv_done_after_marked_fill: a walk reads a 4 KB leaf, the table changes to
  a 2 MB leaf, a page invalidation is accepted, and the line arrives after
  the banks' ``RSP_DONE``. Its response must leave before ``inv_done``.
- inv_done_drain: as the last case, with the line arriving in the cycle in
  which the last ``RSP_DONE`` arrives. No response with the old leaf leaves
  after ``inv_done``.
- inv_page_large_other_bank: a 2 MB page installed in the FA arrays of two
  banks, the table changed, a page invalidation of a page of the other bank,
  a lookup in the first bank after ``inv_done`` must not hit the old page.
- fill_and_lookup_one_port: a FILL for port 0 to one bank and a lookup of
  port 0 to the other bank offered in one cycle. Port 0 gets one response a
  cycle.
- miss_table_full_fill: two misses on one cluster fill the table, a third
  miss parks, and the line arrives. The FILL issues and all three are
  answered.
- fill_then_lookup_same_set, fill_then_lookup_e3: a lookup to the set of a
  FILL offered at every cycle from E+1 to E+4. Nothing issues before E+4.
- inv_page_then_lookup: INV_PAGE, then a lookup of the same page offered at
  every cycle after it. The lookup issues at E+5 and misses.
- fill_then_inv_page, inv_page_then_lookup_refill: FILL of page 1, INV_PAGE
  of page 1 offered in the next cycle, then a lookup of page 1. The lookup
  misses.
- parity_rmw_invalidates: a tag-word error injected into a way, then an
  INV_PAGE of another page of the set. The way is written invalid.
- fill_two_physical_clusters: FILLs of two physical clusters for one virtual
  cluster. The ways hold disjoint pages.

Rules decided
-------------

The contract leaves these open. The models check the design with each of
them.

- A mark not to install stays with its miss table entry until the entry is
  freed. A marked waiter whose replay misses walks again without install, and
  the invalidation waits for that walk too.
- A request that walks is answered by its own FILL, never by a replay. This
  keeps progress when a lookup finds a 4 KB and a 2 MB translation of one
  page and is answered as a miss: only waiters replay, and each waiter that
  misses again walks for itself.
- The drain before ``inv_done`` must be at least the issue-to-pin latency of
  a result (seven cycles from issue at A+3 to ``rsp_valid`` at A+10). The
  eight cycles of the contract meet it.
- A read-modify-write writes every way in which it finds a parity error. A
  FILL writes its chosen way with the new entry and fresh parity, and every
  other such way invalid. A large-page FILL and FA_CLEAR also read the set,
  and write its error ways invalid.
- Data-word parity of a read-modify-write is checked against the VA cluster
  of the operation. A data-word error in a way of another cluster stays until
  an operation of that cluster reads it.
- A read-modify-write writes only the ways that it changes, so an error that
  appears in another way after the read is not overwritten.

Two rules of the contract are stronger than the models need. A copy with
only walking entries marked (waiting entries left unmarked) passed the
protocol model, because a waiter that walks again starts its walk after the
transfer. A copy that blocks only E+1 to E+3 after an invalidation operation
(not E+4) passed the bank model, because an operation issued at E+4 reads at
E+6, after the write. Both rules are kept.
