Verification
============

The top-level testbench ``stlb_tb`` drives the eight core ports, a walker, the
invalidate port and an APB3 master, and checks every response against a
reference model of the page tables. Both are written from the specification
and the interface document alone.

Testbench
---------

================================ ===========================================================
File                             Contents
================================ ===========================================================
``model/stlb_ref.sv``            package ``stlb_ref_pkg``: page tables with their history, walk log, invalidation log, response legality, fill rule, parity log
``tb/stlb_tb.sv``                bench top: clocks, resets, core port drivers, scoreboard, tests
``tb/stlb_walker.sv``            walker on ``walk_*`` and ``fill_*``, reset by ``rst_n``
``tb/stlb_apb_master.sv``        APB3 master on ``apb_pclk``
================================ ===========================================================

``clk`` runs at ``+period_ns`` (0.909 ns) and ``apb_pclk`` at 5.0 ns, started
1.371 ns off the ``clk`` grid so that the two clocks pass through every phase.
Inputs change just after the falling edge of their clock and outputs are
sampled 50 ps before the rising edge, so a transfer is counted exactly when
the design takes it.

The page tables are kept per VMID and ASID as the history of each leaf slot,
with the time of every change. A 2 MB or 1 GB region stays a leaf or a table
for the whole run, so only the leaf descriptor of a page changes. The one
exception is the multiple-hit case, where a 4 KB table becomes a 2 MB leaf
that maps the same frames. Its 4 KB leaves leave the table at that time, and a
response is then checked against the 2 MB leaf. A global
descriptor is written to every ASID of its VMID, because any ASID can hit the
entry that another ASID installed. The walker reads the tables when it accepts
a walk, sets the dirty bit of a writable leaf on a store, and returns the line
after a random delay, out of order unless a test asks otherwise. It can hold
``walk_ready`` low, and hold back all its fills or those of one cluster.

A response is legal when it matches one version of the page's leaf that was
in the table at some time before the response and that no invalidation
removed, that is, no invalidation that covers it was done by then after being
transferred once the version had left the table. For a 4 KB cluster every
other page set in ``page_valid`` must match a legal version with the frame
``{frame[31:3], offset}``, the same attributes and the same dirty and global
bits as the requested page. A large page must answer ``page_valid`` 8'hFF and
offset j equal to j. A fault must be all zero and follow a walk of the page,
after the request, that gave a fault. A store answered by a clean translation
must follow a walk of the page. Responses of fills in the directed cases are
compared exactly with the fill rule applied to the walker's line.
``rst_n`` counts as an invalidation of everything.

Where the specification leaves a choice, the model reads it as follows:

- The walker sets the dirty bit of a writable leaf when a store walks it, as a walker that manages dirty bits does. A store to a clean leaf that is not writable walks every time.
- Every bank operation that reads a set reports each error that it finds: a lookup and the FILL that follows it both report a bad tag word, and INV_PAGE reports once. FA_CLEAR reads no SRAM and reports nothing.
- The way in ERR_LAST is not predicted, because the specification does not say which invalid way a FILL takes.
- A response in the cycle of ``inv_done`` counts as after it.
- Offsets of pages that are not set in ``page_valid`` are not checked, nor are response fields while ``rsp_valid`` is low.
- Two ASIDs that miss together on one global page leave no duplicate that hits, as the interface document asks for two fills of one cluster.
- Which invalid way a FILL takes is not specified, so the PLRU check keeps every placement and every starting tree of a set that explains the hits and misses seen so far, and fails when none is left.
- The edge at which a bank operation issues is not visible at the ports. The directed timing cases take it from the specification's pipeline (a FILL's response leaves 7 edges after its second beat issues, as a lookup's does) and from the hold-off that an INV_PAGE gives a hit in its bank, both measured once in the run with the hub otherwise idle, and check afterwards that every offset was met.

Checks in every run:

- every response matches exactly one outstanding request of its port by tag, and every request is answered by the end of the run;
- no ``core<i>_req_ready``, ``fill_ready`` or ``inv_ready`` is high while ``rst_n`` is low, and no ``apb_pready`` while ``apb_presetn`` is low, checked at every sample and 10 ps after assertion;
- ``apb_pslverr`` is high exactly for addresses outside the register map;
- ``inv_ready`` stays low from the transfer until ``inv_done``, and ``inv_done`` only follows a transfer;
- ``walk_valid`` and the walk fields hold until ``walk_ready``, and a ``walk_id`` is not reused before its fill;
- control outputs are never unknown after reset;
- ERR_COUNT is 0 at the end of runs without injection;
- a watchdog ends the run after a fixed number of cycles.

Runs
----

Each run is one plusargs entry. The sign-off command adds
``+period_ns=0.909``. A run passes when its last line is ``BENCH PASS``.

====================================== ======================================================================= ==========================================
Plusargs                               Covers                                                                  Pass criterion
====================================== ======================================================================= ==========================================
``+test=workload``                     Warm-up, then one lookup a cycle on every port, the k-th of port p to   all checks, ``lookups_per_kcycle`` and
                                       bank (p + k) mod the bank count, all hits, counted over 1,000 cycles;   ``lookups_per_kcycle_own_bank`` at least
                                       the same with random banks; the same with port p on bank p alone, for   7,900 with eight banks and 3,950 with
                                       every port below the bank count; bursts of 3 and then 6 hits from an    four, every burst hit within 11 cycles
                                       idle port to an idle bank; a lone hit on every port and bank. Prints    of its transfer, ``hit_latency_max`` at
                                       the four figures.                                                       most 11
``+test=fills``                        PLRU of every set of banks 0 and 1; every FA entry of every bank,       all checks, exact fill responses and
                                       private and global, looked up from two ASIDs; whole cluster, mixed      page_valid of the later hits, walk counts
                                       dirty with a store to a clean page, mixed global across two ASIDs, a    of the coalesced misses, ERR_COUNT 0,
                                       global cluster and a global 2 MB page missed by two ASIDs together,     lookups after a FILL answered at E+11, one
                                       fragmented cluster and INV_PAGE with a remap, a page moved between      in FILL1's cycle on its port delayed,
                                       physical clusters, invalid requested and neighbour descriptors, 2 MB    others in 10 cycles
                                       and 1 GB leaves, failed walk, load then store to a clean 2 MB page, two
                                       clusters of one 2 MB page missing together in one bank, eight coalesced
                                       misses, a replay and a fill for one port back to back, a fill with a
                                       dead ``fill_id``; lookups timed against a FILL.
``+test=storm``                        PLRU of every set of banks 2 and 3; a full miss table with misses       all checks, no walk accepted and no miss
                                       parked, then beyond one bank's retry queue; 160 misses on distinct      answered while held, ports held off, 15
                                       clusters with ``walk_ready`` held low for 1,500 cycles, then released   walks while the table is full, every hit
                                       with random delays; then shared clusters; then each port in turn        to an idle bank answered within 12 cycles
                                       alternating hits between a bank that the seven other ports keep busy    of its transfer
                                       and each other bank.
``+test=invalidate``                   Directed first: INV_PAGE hold-off, lookups and FILLs timed against      all checks, hold-off of 14 down to 10
                                       INV_PAGE, an invalidation operation held by a FILL in each bank, once   cycles, ``inv_done`` 3 edges later behind
                                       after a miss and once right after the bank's previous ``RSP_DONE``,     a held bank, marked responses before
                                       marked walks with the line at 60 edges and around the last              ``inv_done``, swept entries exactly by
                                       ``RSP_DONE``, a 2 MB page in two banks, each sweep kind in every bank.  kind
                                       Then random traffic on ports 0 to 5; 48 invalidations of every kind
                                       after a page table change, with lookups of the changed page at the
                                       transfer edge, one cycle later and after ``inv_done``; a walk held
                                       outstanding at the transfer for each kind, and a 2 MB walk against
                                       INV_PAGE of another page of the same 2 MB page, each looked up again
                                       after.
``+test=parity``                       PLRU of every set of banks 4 and 5; INJECT on the tag word and the data all checks, ERR_COUNT and ERR_LAST equal
                                       word, then lookup, INV_PAGE and FILL over the bad word, INV_PAGE of     to the prediction after every step
                                       another cluster of the set, a FILL of another cluster of the same set,
                                       the parity check switched off and on, a multiple hit in every bank
                                       (below), ERR_CLEAR, a bad data word in every way of every bank.
``+test=control``                      PLRU of every set of banks 6 and 7; CTRL enable and parity enable       all checks, every lookup with enable 0
                                       changed in mid-traffic, ID, CTRL and INJECT read back, writes to ID,    walked, nothing installed with enable 0
                                       addresses outside the map; a fill with enable 0 and an entry held
                                       through enable 0.
``+test=resets``                       Both resets at their minimum lengths from power-up; ``rst_n`` alone in  all checks, CTRL kept through ``rst_n``
                                       mid-traffic with walks outstanding, then a fill with a dead id;         and reset by ``apb_presetn``, error log
                                       ``apb_presetn`` alone in mid-traffic; both together at minimum length;  cleared by ``rst_n`` and copied again
                                       ``apb_presetn`` at twelve and ``rst_n`` at ten offsets across the CTRL  after ``apb_presetn``
                                       crossing and the ERR_COUNT copy. Requests and APB accesses wait through
                                       each reset and go in the first cycle after it.
``+test=random +seed=1``               Random traffic, invalidations, walker stalls, held fills, parity enable all checks
``+test=random +seed=2``               changes and bursts on one cluster for 15,000 cycles (``+cycles=N``).
``+test=random +seed=3``
``+test=invalidate +seed=2``           As ``+test=invalidate`` and ``+test=resets``, with other traffic and    as there
``+test=resets +seed=2``               other reset phases.
====================================== ======================================================================= ==========================================

Every run starts with both resets asserted together. The resets run holds
them for their minimum lengths (8 ``clk`` and 4 ``apb_pclk`` cycles), the
others for longer, and in every run the first APB access meets the first
rising edge of ``apb_pclk`` after release. The same runs go through the
simulator, where a random start state of the design can be given.

Model-checking counterexamples
------------------------------

Every counterexample of the Murphi models (Model checking, Results) is a
directed case of the bench. Its name is printed in the failure message of
each of its checks. The timing cases offer the lookup or the invalidation at
the ports at the edge that would issue it at each offset after the bank
operation. With the hub otherwise idle, a line transferred at edge F issues
FILL1 at F+5 and answers at F+12, and an invalidation transferred at T issues
INV_PAGE at T+3. Both are measured in the run.

=========================== ============================ ======================================================================
Model case                  Run                          Bench case
=========================== ============================ ======================================================================
miss_storm_retry_full       ``+test=storm``              15 walks and a waiter fill the table with every line held, 24 misses
                                                         to the waiter's bank from two ports, then the lines; the waiter's
                                                         replay misses again among the parked misses. Every request is
                                                         answered and the ports are held off.
inv_against_walk            ``+test=invalidate``         walk outstanding at a page invalidation (the stale walk case, page
                                                         kind); a lookup after ``inv_done`` walks again
inv_done_after_marked_fill  ``+test=invalidate``         walk outstanding at INV_PAGE, line 60 edges after the transfer. Its
                                                         response leaves before ``inv_done``, and the page walks again. The
                                                         walk keeps its 4 KB leaf, because this run never changes a
                                                         region's level.
inv_done_drain              ``+test=invalidate``         as above with the line at every edge from T+5 to T+11, around the
                                                         last ``RSP_DONE`` at T+8
inv_page_large_other_bank   ``+test=invalidate``         2 MB page installed in two banks, changed, INV_PAGE of a page of the
                                                         second bank; the first bank's page walks again
fill_and_lookup_one_port    ``+test=fills``              lookup of port 0 to another bank offered for E-1, E and E+1 of a
                                                         FILL1 for port 0; only the one for E is delayed
miss_table_full_fill        ``+test=storm``              15 walks and a waiter fill the table, three misses park in the
                                                         waiter's bank; 15 walks until the lines arrive, then 18, all answered
fill_then_lookup_same_set   ``+test=fills``              lookup of the filled cluster offered for E+1, E+2 and E+4 of FILL1;
                                                         each hits and answers at E+11
fill_then_lookup_e3         ``+test=fills``              as above, offered for E+3
inv_page_then_lookup        ``+test=invalidate``         lookup of a changed page offered for E+1 to E+4 of its INV_PAGE;
                                                         each misses and is answered by its walk
fill_then_inv_page          ``+test=invalidate``         INV_PAGE of page 1 offered for E+1 of the FILL1 of page 1; page 1
                                                         walks after ``inv_done``
inv_page_then_lookup_refill ``+test=invalidate``         as above, offered for E+2, E+3 and E+4
parity_rmw_invalidates      ``+test=parity``             bad tag word in one way, INV_PAGE of another cluster of the set; one
                                                         report, then the bad way's cluster walks with no further report
fill_two_physical_clusters  ``+test=fills``              fragmented cluster, and a page moved to the second physical cluster
                                                         whose FILL takes it from the first way (hits with 8'hF0 and 8'h0F)
=========================== ============================ ======================================================================

The invalidation cases run in both ``+test=invalidate`` runs. The offsets at
which an invalidation is transferred before FILL0 issues (E+1 and E+2 of
fill_then_inv_page) mark the walk instead, so that FILL installs nothing.
The later offsets install and meet INV_PAGE in the bank.

Each bank operation that can hold an INV_PAGE or a lookup is checked by its
effect at the ports: a hit in the INV_PAGE's bank offered for E to E+4 takes
14, 13, 12, 11 and 10 cycles, and a FILL in one bank that holds its
invalidation operation three cycles behind the other banks moves
``inv_done`` three edges later, in every bank.

Mutants
-------

The sign-off mutant draw is answered by the directed cases below, each in
every bank, because most drawn mutants sit in one set, one FA entry or one
way of one bank.

- PLRU: each set of every bank starts empty, takes four fills, then eight
  rounds of a hit on each resident cluster in random order and a miss on the
  fifth cluster of the set. The sixteen sets of a group run together.
- FA array: sixteen 2 MB and 1 GB pages in each bank, hit from their own
  ASID, and from another ASID that must walk (private) or hit (global), with
  a 4 KB cluster of the bank hit beside them.
- Sweep kinds: in each bank a cluster of the target ASID, of another ASID,
  a global one and one of another VMID; after each kind the removed ones must
  walk and the others must hit.
- Parity: a bad data word in each way of each bank, each found by a lookup.
- ``inv_done``: each bank in turn has its invalidation operation held three
  cycles by a FILL, once after a miss in the bank and once right after the
  previous invalidation's ``RSP_DONE``.
- Multiple hit: in each bank a 4 KB cluster and a 2 MB page over it, hit by
  one lookup.
- INV_PAGE of one page of eight clusters in each bank, four in each of two
  sets, whose data parity group 1 is even in one set and odd in the other.
  The rest of each cluster must then hit a load and a store, so that the
  rewritten data word of every way is read back.
- Stores to every FA entry of every bank. Each entry is clean in one of the
  two rounds, where the store walks and its FILL must overwrite the entry in
  place, and dirty in the other, where the store hits.

A check was seen to fail on a bad input in each case: the mutated design of
the sign-off run with each caught mutant below, and two edits of a copy of
the arbiter, a write slot of two cycles (the lookups at E+3 after INV_PAGE
and after FILL1 then hit stale data or miss) and the issue token ignored
(responses lost).

Survivors that no test at the ports can catch:

============================================= ==============================================================
Mutant                                        Reason
============================================= ==============================================================
``stlb_fill_unit``: the beat registers load   The beats are loaded in every other state too, from sources
in every state but BUILD                      that hold from CHECK until the second beat is granted. The
                                              first beat is read only in the cycle after its grant request,
                                              by when it has been loaded again, so the issued beats are the
                                              same.
``stlb_bank_plru``: the clear ignored in the  A PLRU bit is read only when all four ways of the set are
enable of bit 1                               valid. That takes a FILL into each way since the sweep, and
                                              those fills rewrite all three bits, so the value that the
                                              initialization left is never read.
``stlb_ingress_queue``: slot 1 of an          The one-hot of an arriving entry is read only by an accept,
arriving entry's one-hot lost                 which comes two cycles after the arrival at the earliest. By
                                              then it has been formed again from the stored entries.
``stlb_bank``: the B2 clock gate always       The B2 registers then also load in cycles without an
enabled                                       operation. The result fields at the pins change only while
                                              ``rsp_valid`` is low, where the specification gives them no
                                              value.
``stlb_bank_result``: way 0 taken to hold     The way is then rewritten by a FILL that brings page 1 even
page 1 when a FILL clears pages               when it does not hold page 1. Its pages less the new ones are
                                              the same as before, so the same words are written.
``stlb_bank_fa``: FA entry 12 left out of the The multiple-hit term then misses pairs with entry 12, which
multiple-hit term                             needs two matching FA entries. The large-page FILL clears
                                              every overlapping entry, so no run gives two.
============================================= ==============================================================

Two more survivors of the release's sign-off run are observable at the
ports, and each now has a directed case. Sign-off allows the bench at most
twelve runs, so both cases sit in existing runs. Each was checked on a copy
of the one RTL file with the mutant, built as the sign-off builds the bench.

``multi_hit`` stuck at 0 in the single-hit term of one bank is caught by the
multiple-hit case of ``+test=parity``. Two entries that match one lookup
arise only when a region's page table changes level while a translation of
it is held, because the fill rules clear duplicates within the ways and
within the FA array. In every bank the case fills a 4 KB cluster, turns its
region's table into a 2 MB leaf over the same frames, installs the 2 MB page
through a page of the region outside the cluster, and then looks up a page
of the cluster, which must walk and log one multiple-hit report. With the
mutant that lookup gives ``RSP_RESP`` with a zero payload, so its port
receives a fault response that no walk gave, and the run fails there. The
multiple-hit report is still made, because it takes the unmutated term, so
the error log alone would not show the mutant.

``bank_done`` of bank 1 taken from the result type alone, so that the
invalidate unit counts bank 1 done whenever its last result was
``RSP_DONE``, is caught by the second held-invalidation case of
``+test=invalidate``. Every bank gives its ``RSP_DONE`` at the same latency,
and the eight cycles of drain cover the three cycles by which a FILL can
hold one bank's operation. An early count therefore shows at the ports only
as an early ``inv_done``, and only when the held bank's last result is an
``RSP_DONE``. In the first held case that result is the miss that started
the FILL's walk. The second case runs two held invalidations in a row, with
the miss of the second FILL issued between the first one's transfer and its
operation. With the mutant, the second invalidation of bank 1 gives
``inv_done`` 18 edges after its transfer instead of 21, and both
``+test=invalidate`` runs fail there.

Each case was first written as a run of its own, and there the mutant
failed it with the mutant placed in each of the eight banks in turn. A
sign-off run with those two runs added failed its design check
(``bench/runs: 14 runs (at most 12)``), so the cases were folded into the
existing runs and rerun on the mutants as drawn (bank 6 and bank 1). On the
design every run passes, and the nine runs without the new cases print the
same as before.

Figures of the sign-off command (``--only lock,design,bench,coverage,mutants``):

====================== ============== ============== ============== ==============
Level                  Mutants, all   Control        Lines          Branches
====================== ============== ============== ============== ==============
top, before            23 of 30       7 of 20        99.8 %         98.6 %
top, after             28 of 30       17 of 20       99.8 %         99.2 %
top, two new cases     29 of 30       18 of 20       99.8 %         99.2 %
bank, earlier run      9 of 30        2 of 20        93.1 %         85.9 %
bank, after            26 of 30       20 of 20       100 %          100 %
top, one commit        29 of 30       18 of 20       99.8 %         99.2 %
bank, one commit       27 of 30       20 of 20       100 %          100 %
top, release 1.1       29 of 30       18 of 20       99.8 %         99.2 %
====================== ============== ============== ============== ==============

The row of the two new cases comes from the top's whole run of commit
7498b5c (Closure runs, One commit, after the release), where they were runs
of their own, and was the same with them folded into the parity and
invalidate runs (commit f425fd5, the command above). The bars are 26 of 30, 14 of 20 and 90 %. The bank's earlier figures come
from an older bench. The store refill of every FA entry was added after the
last sign-off run. Run by hand on that run's mutated bank, it also catches
the mutant that drops entry 1 from the lowest-match subtraction, so the
bench now catches 27 of those 30.

The two rows "one commit" come from the whole runs of ``make signoff`` in a
clean clone of commit 888b406 (Closure runs, One commit: make signoff and
release of 888b406), with the cases folded in. The top's survivors there
are 27, 98 and 109 and the bank's 6, 16 and 29, each with its reason in the
table above.

Release 1.1
-----------

The testbench and the reference model of release 1.1 are the patch
``eco/tb.patch``, which make applies to copies under the build folder; the
1.0 files stay as they are. The model's error log keeps the first report
after a reset or clear and counts every report, and reports of one cycle
are given to it lowest bank first. Every earlier error-log check of the
``parity`` and ``resets`` runs therefore checks the new rule too. Three cases
are added to the ``parity`` run, so the bench keeps its twelve runs:

============================= ==========================================================================
Case                          Checks
============================= ==========================================================================
first report kept             After ERR_CLEAR, an INV_PAGE over a bad tag word in a high bank, then one
                              over a bad data word in a low bank: ERR_COUNT 1 and then 2, ERR_FIRST
                              stays on the high bank and the tag code.
reports of one cycle          Lookups transferred at one edge to at least two banks, each over a bad
                              tag word, a bad data word or a multiple hit, the lowest bank on the
                              highest port: the count of all reports, the lowest bank and its code kept.
reports around a clear        Fourteen steps, each with a report held before the clear, then two
                              multiple hits on consecutive edges (a high bank, then a low one) at
                              offsets of -11 to +2 edges from the end of the ERR_CLEAR write. Earlier
                              steps read count 0 and not valid, exactly one step reads count 1 with the
                              low bank (the first report lost in the clear's cycle, the second kept),
                              and every later step count 2 with the high bank.
============================= ==========================================================================

The patched bench was run through sign-off's bench check on the patched RTL
(all twelve runs pass, 24.9 s in all) and on the 1.0 RTL, where it fails. The
first failing line of the parity run there was::

  BENCH FAIL: lookup over a bad data word: ERR_FIRST bank 4, expected 3 (cycle 40235, time 36573871)

With the error limit raised, each new case failed on its own on the 1.0 RTL
(``second report after ERR_CLEAR: ERR_FIRST bank 2, expected 5``,
``reports of one cycle from bank 3 up: ERR_FIRST bank 7, expected 3``,
``ERR_CLEAR with lookups at edges -5 and -4 from the write: ERR_FIRST bank 2,
expected 5``). Four hand-made mutants of the error log (the clear held until
its handshake ends, the highest bank kept, a report in the clear's cycle
counted, the valid condition dropped) were each caught by the parity run.
The sign-off mutant draw of the patched design caught 29 of 30 and 18 of 20,
both in a run of its own and in the ECO's whole run of ``make signoff``
(record Release 1.1: the error log's ECO, row "top, release 1.1" above).
Its survivors are 27, 98 and 109, those of 1.0, with the reasons above. The
draw holds one mutant of the error log, which is caught.

Not tested at the ports: a report just before the clear's cycle (counted,
then cleared) and one in that cycle (lost) read the same afterwards, so the
bench finds the clear's cycle as the one step of the sweep that loses the
first report and keeps the second. That step fell at offset -6. The way
field of ERR_FIRST, saturation and a second ERR_CLEAR during a clear are
checked as in 1.0. The new cases run in the ``parity`` run alone, with the
banks drawn from its seed.

Release 1.2
-----------

In release 1.1 a bank never granted the port that it had granted in the
previous cycle, so a port's lookups to one bank ran at half rate and its hits
queued behind each other. Release 1.2 lets such a port compete again when it
holds another entry for that bank. The testbench changes of release 1.2 are
the patch ``eco/tb_1_2.patch``, which make applies after ``eco/tb.patch`` and
the two RTL patches. The reference model is unchanged. The patch adds two
cases to the ``workload`` run, so the bench keeps its twelve runs:

============================= ==========================================================================
Case                          Checks
============================= ==========================================================================
ports on banks of their own   Port p offers a hit to bank p in every cycle, for every port below the
                              bank count, counted over 1,000 cycles after 300 of warm-up like the other
                              windows. ``lookups_per_kcycle_own_bank`` is at least 7,900 with eight
                              banks and 3,950 with four, and no hit of this traffic takes more than 11
                              cycles.
bursts                        With the block idle, ports 0, 2, 5 and 7 each offer 3 and then 6 hits to
                              bank 3p modulo the bank count, in consecutive cycles. The lookups of a
                              burst must be transferred on consecutive edges, and every hit must be
                              answered within 11 cycles of its transfer.
============================= ==========================================================================

``hit_latency_max`` now covers the hits of both cases as well as the spread
and the lone hits. The bound on ``lookups_per_kcycle`` follows the bank count
in the same way as the new one. With four banks the spread puts two ports on
each bank, so its hits wait for each other and are left out of
``hit_latency_max``. The bursts are three and six long because the first two
hits of a burst are answered within 11 cycles on the 1.1 RTL too.

The bench reads the bank count from the ID register. Its instance of ``stlb``
passes no parameter in the default build, because the gate-level netlist has
none. Defining ``STLB_TB_NUM_BANKS`` passes its value as ``NUM_BANKS``. The
four-bank bench was built and run from a copy of the sources with the four
patches applied, as make builds them, with::

  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module stlb_tb \
    +define+STLB_TB_NUM_BANKS=4 rtl/stlb_pkg.sv $(ls rtl/*.sv | grep -v pkg) \
    tb/models/fakeram_256x64.sv tb/models/asap7_cells.sv model/stlb_ref.sv \
    tb/stlb_walker.sv tb/stlb_apb_master.sv tb/stlb_tb.sv
  obj_dir/Vstlb_tb +test=workload +period_ns=0.909

The simulator was given the same files and ``+define+STLB_TB_NUM_BANKS=4``.

The patched bench was run in the simulator on the 1.1 RTL and on the patched
RTL, with eight and with four banks:

=============================== ============ ============ ============ ============
Figure                          1.1, 8 banks 1.2, 8 banks 1.1, 4 banks 1.2, 4 banks
=============================== ============ ============ ============ ============
``lookups_per_kcycle``          8000         8000         4000         4000
``lookups_per_kcycle_random``   5801         5886         3597         3620
``lookups_per_kcycle_own_bank`` 4000         8000         2000         4000
``hit_latency_max``             17           10           17           10
``cycles``                      5571         5532         5070         5037
Last line                       11 errors    BENCH PASS   11 errors    BENCH PASS
=============================== ============ ============ ============ ============

On the 1.1 RTL the workload run fails. Its first failing lines with eight
banks were::

  BENCH FAIL: lookups_per_kcycle_own_bank 4000, below 7900 (cycle 4480, time 4072165)
  BENCH FAIL: hit latency of ports streaming to banks of their own 17, above 11 (cycle 4480, time 4072165)
  BENCH FAIL: burst of 3 hits from port 0 to bank 0: latencies 10 11 12, above 11 (cycle 4497, time 4087618)
  BENCH FAIL: burst of 6 hits from port 0 to bank 0: latencies 10 11 12 13 14 15, above 11 (cycle 4520, time 4108525)

and with four banks::

  BENCH FAIL: lookups_per_kcycle_own_bank 2000, below 3950 (cycle 4396, time 3995809)
  BENCH FAIL: hit latency of ports streaming to banks of their own 17, above 11 (cycle 4396, time 3995809)
  BENCH FAIL: burst of 3 hits from port 0 to bank 0: latencies 10 11 12, above 11 (cycle 4413, time 4011262)
  BENCH FAIL: burst of 6 hits from port 0 to bank 0: latencies 10 11 12 13 14 15, above 11 (cycle 4436, time 4032169)

Every burst failed in the same way, and ``hit_latency_max 17, above 11`` was
the eleventh error of each run. Built in Verilator as the sign-off command
builds the bench, the eight-bank run on the 1.1 RTL stops at the first of
these lines. The bursts were transferred on consecutive edges on both RTLs.

On the patched RTL the workload run passes with eight and with four banks,
in the simulator and in Verilator, and no hit of the new cases took more
than 10 cycles. With eight banks the other eleven runs
of the bench pass in the simulator, and all twelve runs pass in Verilator
(22 s one after another). The other eleven runs also pass with four banks in
the simulator. The workload run grew from 4,091 to 5,532 cycles.

The sign-off command's mutant check of the release 1.2 design left one
mutant alive in the accept rule of ``stlb_issue_arbiter``. It holds bit 5 of
``lowest`` at 0 in port 5's accept. When bank 5 grants port 5 an entry that
is not its oldest and no lower bank grants port 5, the grant is lost,
and so is any grant of a higher bank in the same cycle. The entry issues once
it is its port's oldest, so the mutant only delays lookups.

The ``storm`` run now ends with a case for it, so the bench keeps its twelve
runs. Each port in turn alternates hits between a busy bank, to which the
seven other ports stream hits, and each other bank in turn. It does so twice,
with the port number plus one and then the port number as the busy bank,
modulo the bank count, so every bank is an idle bank of every port. Every
hit is checked against the reference model as in the other runs, and every
hit to an idle bank must be answered within 12 cycles of its transfer. A hit
takes 10 cycles, and a grant that the port drops for the grant of its oldest
entry adds two, the lost slot and the next, in which the bank holds back a
port with a single entry for it (Specification, Hub decisions).

The case was run in the simulator on copies of the sources with the four
patches applied, with the mutant made by hand, with the same mutant for port
2 and bank 2, and with bit 2 held at 0 in port 6's accept. The ``storm`` run
failed on all three, on the first two with::

  BENCH FAIL: idle_bank_overtake: port 5 with bank 6 busy, hits to idle banks above 12 cycles: bank 5 in 38 (cycle 45203, time 41089372)
  BENCH FAIL: idle_bank_overtake: port 2 with bank 3 busy, hits to idle banks above 12 cycles: bank 2 in 38 (cycle 44458, time 40412167)

Built in Verilator as the sign-off command builds the bench, the port 5
mutant fails the ``storm`` run on the same hit. Without the case, the
``storm`` run passes on the port 5 and port 2 mutants. On the design the
slowest hit to an idle bank took 12 cycles. All twelve runs pass in the
simulator and in Verilator, and the workload run prints the same lines as
before. With ``STLB_TB_NUM_BANKS`` at 4 all twelve runs pass in the
simulator. The case adds 2,338 cycles to the ``storm`` run with eight banks
(46,044 in all) and 1,282 with four. In Verilator the ``storm`` run took 2.6
to 3.1 s of processor time before and 2.9 to 3.5 s after, in three runs of
each.

Not covered: a port streaming to its own bank while other ports contend for
that bank.
