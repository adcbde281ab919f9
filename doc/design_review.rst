Design review
=============

The plan was reviewed before design work against the requirements alone, in
three independent reads: ordinary operation; limits, errors and mode changes;
and the budgets. A second read of the plan and the requirements added R13 to
R16. Each finding gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are runs of the
top-level testbench (see Verification) or records under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With the miss table full, table-full misses replayed as lookups above FILL took every slot of one bank; the FILL never issued, no entry freed, and the block deadlocked.
     - No replay loop for table-full misses: they park in their bank's retry queue and take a freed entry in order. A port lookup is granted only while that queue has room for every lookup in flight. FILL ranks above replays and port lookups.
     - Murphi message model (deadlock, progress); testbench run ``storm``. Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R2
     - high
     - A fill kept descriptors by frame and attributes only. A clean page joined a dirty one, so a later store hit without setting the dirty bit; mixed global bits let another ASID hit a private page.
     - A descriptor joins only with equal attributes, dirty and global. FILL overwrites only a way of the same virtual cluster, ASID, VMID, physical cluster, attributes, dirty and global, and clears the new pages in other ways of that virtual cluster.
     - Testbench run ``fills`` against the reference model. Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R3
     - high
     - A tag match hit even with the requested page's valid bit clear, so a fragmented cluster or a page remapped after INV_PAGE faulted for ever.
     - A way hits only if its requested page is valid.
     - Testbench run ``fills`` (fragmented cluster), run ``invalidate`` (remap after INV_PAGE). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R4
     - high
     - Large-page fills were installed without a compare, so two FA entries matched and every later lookup multi-hit.
     - A large-page FILL compares the FA array and overwrites a match.
     - Testbench run ``fills`` (load then store to a clean 2 MB page; two clusters of one 2 MB page). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R5
     - medium
     - A replay for port 2 to bank 1 and a FILL for port 2 to bank 5 issued together, and one response was lost.
     - One issue token for each port a cycle, shared by all bank arbiters; every response is a bank operation.
     - RTL assertion in the issue arbiter; testbench scoreboard (one response for each request, none twice). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R6
     - high
     - After ``rst_n`` alone a new miss reused ``walk_id`` 0 while the walker's old walk 0 was outstanding, and its line was installed for another VA.
     - The walker is reset by the same ``rst_n`` (integration rule). A fill whose id holds no walk is accepted and dropped.
     - Testbench run ``resets`` (walker reset with ``rst_n``, then a fill with a dead id). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R7
     - high
     - Reset synchronizers without a reset pin left every ready output high for two or three edges after ``rst_n`` fell.
     - Asynchronously asserting synchronizer flops, out of the scan chains; every ready output gated by its synchronized reset.
     - Testbench assertion in every run (no ready high while its reset pin is low). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R8
     - high
     - INV_PAGE of a 4 KB page missed an outstanding walk of another cluster that ended in a 2 MB leaf over the page, which installed the stale mapping after ``inv_done``.
     - Every walk outstanding at an invalidation's transfer installs nothing and still answers; ``inv_done`` waits for its response to leave the pins.
     - Murphi message model; testbench run ``invalidate`` scoreboard. Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R9
     - medium
     - A read-modify-write over a word with a parity error wrote it back with fresh parity; random words after reset failed parity.
     - A read-modify-write that reads an error writes the way invalid; the initialization sweep writes both words; data parity is checked only on a tag match; APB error injection.
     - Testbench run ``parity``. Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R10
     - medium
     - M6 over W1 and E1 carried 63 to 74% of its tracks with wide bank interfaces and spread fill pins.
     - Bank interface within 200 wires (194: two-beat FILL, miss request over the result fields); walk, fill and invalidate pins over the hub.
     - Top's first global route, record First global route of the top. Global route of the signed-off top (record Closure runs, Release run).
   * - R11
     - medium
     - One outline could not hold both the bank and the hub at 62%.
     - Bank outline and hub width each from their own synthesized area.
     - Record First synthesis and sizing. The outline is frozen as fixed numbers in both floorplans (record Closure runs).
   * - R12
     - medium
     - With one in-order queue per port, random traffic saturates near 62%.
     - Each bank arbiter sees every port's oldest request for it, preferring a port's oldest entry; the locked goal is measured on the spread workload and the random rate recorded.
     - Testbench run ``workload`` (``lookups_per_kcycle``, ``lookups_per_kcycle_random``). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R13
     - high
     - A neighbour descriptor with its valid bit clear but the same frame cluster and attributes was installed as valid, so a freed frame stayed reachable.
     - A neighbour joins only if its own valid bit is set.
     - Testbench run ``fills`` (invalid neighbours with matching frames and attributes). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R14
     - high
     - A lookup issued two cycles after an INV_PAGE read the set before the write and answered with the old translation after ``inv_done``.
     - Nothing is granted to a bank between an invalidation operation's issue and its write; ``inv_done`` waits for every result issued before that write.
     - Murphi bank pipeline model; testbench run ``invalidate`` (lookup right after INV_PAGE). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R15
     - medium
     - Six retry entries per bank allowed only six grants in seven or eight cycles, about 6,000 to 6,900 lookups per 1,000 cycles.
     - Eight retry entries per bank, sized for the loop from grant to release.
     - Testbench run ``workload``. Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
   * - R16
     - medium
     - A walk that failed at a level above 1 GB could not be reported, and a 1 GB code would install a table pointer.
     - ``fill_size`` 3 is a failed walk: fault response, nothing installed (integration rule for the walker).
     - Testbench run ``fills`` (failed walk). Run again in the bench check of both levels' sign-off runs of the release (record Closure runs, Release run).
