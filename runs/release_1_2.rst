Release 1.2: a port's lookups to one bank
=========================================

Release 1.2 changes one rule of the hub's issue arbiter. In 1.0 and 1.1 a
bank never granted the port that it had granted in the previous cycle,
because the ingress queue's registers still show the granted entry until its
accept, and the arbiter could not tell whether another entry for the same
bank stood behind it. A port whose lookups all went to one bank therefore
issued every second cycle, and its hits queued behind each other with no
other requester in sight. The workload that measures the throughput goal
rotates each port over the banks, so it never met the rule.

Cause and change
----------------

Seen at the ports on the 1.1 RTL with the testbench of release 1.2
(Verification, Release 1.2), eight banks:

========================================== ============= ============ ============
Case                                       Due           1.1          1.2
========================================== ============= ============ ============
each port streaming hits to its own bank   8,000 / 1,000 4,000        8,000
longest hit of that traffic                at most 11    17           10
burst of 3 hits, one idle port and bank    10, 11, 12 ok 10, 11, 12   10, 10, 10
burst of 6 hits                            at most 11    10 to 15     10 each
========================================== ============= ============ ============

With four banks and ports 0 to 3 on banks of their own, 1.1 served 2,000
lookups in 1,000 cycles and 1.2 serves 4,000.

The ingress queue now registers two more bits for each bank: whether the
port holds at least two entries for that bank, and whether its second oldest
entry is for that bank. A bank's arbiter holds back the port that it
granted in the previous cycle only when that port holds a single entry for
the bank. Since at most one entry leaves a port in a cycle, a port with a
second entry always has one left for the new grant, and the accept still
takes the port's oldest entry for the bank, so the order within a bank is
kept. The second-oldest bit lets a port whose oldest entry was granted offer
its next entry as its oldest at the same bank, where the earlier bit
(the bank's oldest entry is the port's second oldest) was never set for the
granted entry's own bank. The change is ``eco/rtl_1_2.patch`` (three files
of the hub), applied after the 1.1 patch to copies of the 1.0 RTL. Replays
of waiting misses keep their pacing: the miss unit's one candidate register
reloads after its grant, so a replay issues at most every third cycle
(Specification, Miss unit), and no change was made there.

A new top
---------

The change adds 64 registers (eight ports by eight banks) and their logic to the hub and moves the
arbiter's paths, so it was not made as an ECO on the routed 1.1 top. The top
was built again from the patched sources with the 1.0 flow, at the same
outline, pins, grid and scan plan, and the bank is that of 1.0, byte for
byte. The 1.1 ECO's scripts stay in the tree (``flow/eco.mk``,
``flow/eco/``, ``signoff/stlb_eco.toml``) and run at commit 339481b.

The first build of the new top (working build, commit 9fe0f81, eight
threads) gave at each stage of the flow, in ps at SS unless marked:

========== ============ ========== ========== ===========================================
Stage      Setup        Hold SS    Hold FF    Note
========== ============ ========== ========== ===========================================
synthesis  -16 est.     n/a        n/a        46,451 cells, 16,471 registers, 71,889 um2
place      +30.8        n/a        n/a        hub 52.9%
cts        +15.8        +5.9       +4.9       88,660 instances
route      -1.8         +8.6       +3.1       TNS -1.9 ps, 0 violations
eco        +3.7         +10.4      +5.0       delay buffers planned on extracted wires
shift_hold +3.7         +17.2      +10.1
finish     +1.6         +17.2      +10.0      96,773 instances
========== ============ ========== ========== ===========================================

The worst path at sign-off (+1.8 ps) runs in the accept stage of the issue
arbiter, from ``grant_head[5]`` through the port's accept, the ingress
queue's dequeue and the payload select into ``bank_req_fields[490]``, with
six repair buffers on its way. The change's own logic lies in the first
cycle of the arbiter, ahead of the grant registers, and not on this path.

The clock plan found the top's registers spread from 447.9 to 532.3 ps at
SS, so no bank could lose a delay buffer without its SRAMs falling more than
the 115 ps goal before the latest sink, and bank 5 gained one for the same
reason. The banks' register means lie 6.4 to 22.5 ps after the top's at SS
and 3.5 to 29.6 ps at FF (1.1: within 12 ps each, 2 ps on average). Flat
timing and the budgets still pass with them.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran in a clean clone of commit fe442db and
passed in 7755 s (2 h 9 min), beside CI's run of commit 4c82555 for its
first 35 minutes. It rebuilt the bank and the new top from nothing and ran
both whole sign-offs with ``--record``, the bank first::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 357 s
    PASS  rtl          6 of 6 items passed, 1064 s
    PASS  electrical   13 of 13 items passed, 1285 s
    PASS  slack        42 of 42 items passed, 1292 s
    PASS  bench        16 of 16 items passed, 1362 s
    PASS  ir           2 of 2 items passed, 2217 s
    PASS  clocks       16 of 16 items passed, 3560 s
    PASS  mutants      2 of 2 items passed, 4567 s
    PASS  drc          3 of 3 items passed, 4731 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's recorded figures are those of 1.0. The top's, against 1.1
(runs/signoff.csv):

================================== ============ ============
Figure                             1.1          1.2
================================== ============ ============
setup slack, SS                    +19.2 ps     +1.8 ps
hold slack, FF                     +7.3 ps      +7.6 ps
bench_lookups_per_kcycle           8,000        8,000
bench_lookups_per_kcycle_own_bank  n/a          8,000
bench_lookups_per_kcycle_random    5,801        5,886
bench_hit_latency_max              10           10
bench_cycles (workload)            4,091        5,532
synthesized cells                  47,222       46,443
cell area                          13,773 um2   13,352 um2
wire length                        1.5206 m     1.5189 m
timed endpoints                    85,452       85,772
power, TT, workload                453.4 mW     453.9 mW
IR drop, VDD and VSS               1.89%, 1.53% 1.89%, 1.53%
mutants, all and control           29/30, 18/20 28/30, 18/20
lines and branches covered         99.8%, 99.2% 99.8%, 99.2%
================================== ============ ============

Sign-off's cell area counts the top's own cells; the synthesized count of
1.1 is that of its reference synthesis of the patched RTL. The mutant draw
of the new RTL left 24, 27, 98 and 109. 27, 98 and 109 are the survivors of
1.0 with their reasons (Verification). 24 is new: port 5's accept of a
lower bank's grant, stuck so that bank 5's grant of an entry that is not
the port's oldest is dropped, which only delays that entry until it becomes
the oldest. The storm run now ends with a case for it (commit 420af59,
Verification, Mutants): the run failed on 24 made by hand and on two like
mutants, in the simulator, and passed on the design. In CI's run of commit fb1ecf9
(below), sign-off's mutant check on that testbench caught 24 in the storm
run and left 27, 98 and 109: 29 of 30 and 18 of 20.

The project's checks on the new top, in the same run:

==================== ====== =========================================================
Check                Result Figures
==================== ====== =========================================================
bank-check           PASS   the bank's floorplan and scan targets, as in 1.0
top-check            PASS   floorplan 62.0%, placement 52.7%, finish 59.0% of the hub
scan-check-bank      PASS   2 chains, 3638 cycles
scan-check-top       PASS   16 chains, 5826 cycles
xcheck               PASS   the patched RTL, no unknown control output
flat-timing          PASS   setup +1.6 ps SS, hold +7.4 ps FF, budgets within
top-clock-check      PASS   insertion 532.3 ps, skew 109.9 ps at SS; 327.2, 74.3 at FF
slvt-check           PASS   6.2% (top 11.9%, bank 2.0%), 204,398 cells
util-check           PASS   hub 59.0%, bank 65.9% at the finish stage, channels 11.988 um
same-as-1.0          PASS   the bank's 5 files with the 1.0 release's content
bank-unchanged       PASS   the bank's files as its sign-off run found them
==================== ====== =========================================================

The top's finish DEF and flat tables of this run are byte for byte those of
the working build above. The equivalence checker proved the top's last
netlist equal to the patched RTL in CI's run of commit 4c82555 (step
``top-equiv``), which builds the same layout; ``make signoff`` does not run
it, and sign-off's own ``equiv`` and ``rtl`` checks passed.

``make signoff SIGNOFF_JOBS=6`` ran again in a clean clone of commit
fb1ecf9, after the storm run's new case (commit 420af59) and CI's step order
(commit fb1ecf9), and passed in 10330 s (2 h 52 min), beside CI's run of the
same commit for its first 43 minutes::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  bench        16 of 16 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 3420 s
    PASS  clocks       16 of 16 items passed, 4954 s
    PASS  mutants      2 of 2 items passed, 6092 s
    PASS  drc          3 of 3 items passed, 6412 s
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures are those of the run of fe442db above, byte for byte
in runs/signoff.csv, and so are the project checks' figures (flat timing
+1.6 ps SS and +7.4 ps FF, clock 532.3 and 109.9 ps at SS, SLVT 6.2%, hub
59.0%, 16 chains in 5826 cycles); all eleven passed. Its mutant draw caught
24 in the storm run and left 27, 98 and 109 (29 of 30, 18 of 20).

The same-as-1.0 check now holds only the bank's lines of the 1.0 digests,
and stops unless it finds all five. On the working build it failed on two
bad inputs: a digest list with the GDS's digest changed (``stlb_bank.gds:
FAILED, content differs``) and one without the abstract's line (the line
count). The first run printed ``1 of 6 files differ`` for one file in five,
since a file that differed was counted twice. The count was mended after
the ``make signoff`` run. The check's verdict does not change.

Release
-------

``make release SIGNOFF_JOBS=6`` ran on the build of the ``make signoff`` of
commit fb1ecf9, in the same clean clone, from 05:53 to 08:11 (8,261 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bank unchanged since its sign-off

    PASS  mutants      2 of 2 items passed, 6229 s
    PASS  drc          3 of 3 items passed, 6542 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's figures equal those recorded in runs/signoff.csv.

CI
--

The fourteenth CI run (commit 4c82555) is recorded in CI from a clean clone.
The fifteenth, ``bash .ci/run`` from a clean clone of commit 420af59, empty
HOME, beside a ``make signoff`` that was stopped with the machine, ran 23
steps in 1714 s: 22 passed and ``xcheck`` failed in 0 s with
``build/src/rtl/stlb_pkg.sv:0: error: cannot read this file``. The step had
no prerequisite on the patched sources, so it started before the step that
makes them had written them. Commit fb1ecf9 gives it that prerequisite and
has make write the patched sources once before the steps that read them
start side by side. Every other step passed, among them ``top-gds`` in
1091 s, ``function-top`` in 1711 s and ``top-equiv`` in 18 s.

The sixteenth, ``bash .ci/run`` from a clean clone of commit fb1ecf9, empty
HOME, bare ``PATH``, beside the ``make signoff`` of the same commit at six
jobs for its whole length: 23 passed, 0 failed, 2574 s (42.9 minutes)::

    PASS function-top 2567 s
    PASS top-gds 1604 s
    PASS function-bank 1524 s
    PASS layout-top 902 s
    PASS routing-top 756 s
    PASS top-early 310 s
    PASS scan-check-top 277 s
    PASS xcheck 1 s
    23 passed, 0 failed
    open (listed in signoff/pending): 0

``function-top`` and the layout chain (bank GDS 43 s, top flow 1604 s,
layout check 902 s) each took about 2,550 s beside the sign-off run, which
held six jobs and the flow's eight threads on 15 cores. Its ``top-equiv``
proved the top's last netlist equal to the patched RTL (28 s). CI is over
its 30-minute aim in this run.

The seventeenth, ``bash .ci/run`` from a clean clone of commit d1e1eb0
(records only after fb1ecf9), empty HOME, bare ``PATH``, alone on the
machine: 23 passed, 0 failed, 2224 s (37.1 minutes). ``function-top`` set
it (2159 s: the top's bench, coverage and mutants on the patched testbench);
the layout chain took about 2,210 s (top flow 1340 s, layout check 825 s).
CI misses its 30-minute aim alone by 7.1 minutes; not mended here.

The eighteenth, from a clean clone of commit 1bd8bbd (documents only after
fb1ecf9), empty HOME, bare ``PATH``, alone on the machine: 23 passed, 0
failed, about 2061 s (34.4 minutes, from the clone's creation to the log's
last write, since the script prints no total). ``function-top`` again set it
(2055 s), with ``top-gds`` at 1275 s and ``layout-top`` at 728 s. CI misses
its 30-minute aim by about 4.4 minutes.

Not checked
-----------

The four-bank build was run in simulation only: sign-off and the layout
flow build eight banks. The replay pacing was not changed. The margins of
this top are thinner than those of 1.0 and 1.1 on setup (+1.8 ps at
sign-off, +1.6 ps in flat timing, against +19.2 and +17.4), and are listed
in the release notes.
