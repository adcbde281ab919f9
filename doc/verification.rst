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
for the whole run, so only the leaf descriptor of a page changes. A global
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
``+test=workload``                     Warm-up, then one lookup a cycle on every port, the k-th of port p to    all checks, ``lookups_per_kcycle`` at
                                       bank (p + k) mod 8, all hits, counted over 1,000 cycles; the same with   least 7,900, ``hit_latency_max`` at most
                                       random banks; a lone hit on every port and bank. Prints the three        11
                                       figures.
``+test=fills``                        Whole cluster, mixed dirty with a store to a clean page, mixed global    all checks, exact fill responses and
                                       across two ASIDs, a global cluster and a global 2 MB page missed by two  page_valid of the later hits, walk counts
                                       ASIDs together, fragmented cluster and INV_PAGE with a remap, invalid
                                       requested and neighbour descriptors, 2 MB and 1 GB leaves, failed walk,  of the coalesced misses, ERR_COUNT 0
                                       load then store to a clean 2 MB page, two clusters of one 2 MB page
                                       missing together in one bank, eight coalesced misses, a replay and a
                                       fill for one port back to back, a fill with a dead ``fill_id``.
``+test=storm``                        160 misses on distinct clusters with ``walk_ready`` held low for 1,500   all checks, no walk accepted and no miss
                                       cycles, then released with random delays; then shared clusters.          answered while held, ports held off
``+test=invalidate``                   Random traffic on ports 0 to 5; 48 invalidations of every kind after a   all checks
                                       page table change, with lookups of the changed page at the transfer
                                       edge, one cycle later and after ``inv_done``; a walk held outstanding
                                       at the transfer for each kind, and a 2 MB walk against INV_PAGE of
                                       another page of the same 2 MB page, each looked up again after.
``+test=parity``                       INJECT on the tag word and the data word, then lookup, INV_PAGE and      all checks, ERR_COUNT and ERR_LAST equal
                                       FILL over the bad word, a FILL of another cluster of the same set, the   to the prediction after every step
                                       parity check switched off and on, ERR_CLEAR.
``+test=control``                      CTRL enable and parity enable changed in mid-traffic, ID, CTRL and       all checks, every lookup with enable 0
                                       INJECT read back, writes to ID, addresses outside the map; a fill with   walked, nothing installed with enable 0
                                       enable 0 and an entry held through enable 0.
``+test=resets``                       Both resets at their minimum lengths from power-up; ``rst_n`` alone in   all checks, CTRL kept through ``rst_n``
                                       mid-traffic with walks outstanding, then a fill with a dead id;          and reset by ``apb_presetn``, error log
                                       ``apb_presetn`` alone in mid-traffic; both together at minimum length;   cleared by ``rst_n`` and copied again
                                       ``apb_presetn`` at twelve and ``rst_n`` at ten offsets across the CTRL   after ``apb_presetn``
                                       crossing and the ERR_COUNT copy. Requests and APB accesses wait through
                                       each reset and go in the first cycle after it.
``+test=random +seed=1``               Random traffic, invalidations, walker stalls, held fills, parity enable  all checks
``+test=random +seed=2``               changes and bursts on one cluster for 15,000 cycles (``+cycles=N``).
``+test=random +seed=3``
``+test=invalidate +seed=2``           As ``+test=invalidate`` and ``+test=resets``, with other traffic and     as there
``+test=resets +seed=2``               other reset phases.
====================================== ======================================================================= ==========================================

Every run starts with both resets asserted together. The resets run holds
them for their minimum lengths (8 ``clk`` and 4 ``apb_pclk`` cycles), the
others for longer, and in every run the first APB access meets the first
rising edge of ``apb_pclk`` after release. The same runs go through the
simulator, where a random start state of the design can be given.
