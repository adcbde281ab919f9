Runs
====

One row for each run that decided something; the record beside it gives the
paths, the diagnosis and the fix. Slack in ps at SS unless marked, hold at FF.

========================= ========= ======== ====== ===== ========= === ====== ================
Run                       Stage     WNS      TNS    Hold  Overflow  DRC um2    Record
========================= ========= ======== ====== ===== ========= === ====== ================
bank, first synthesis     synthesis +11 est. n/a    n/a   n/a       n/a 7,303  First synthesis and sizing
top, first synthesis      synthesis -14 est. n/a    n/a   n/a       n/a 71,783 First synthesis and sizing
bank, first placement     place     +112.2   0      -10.4 n/a       n/a 7,814  Bank: first placement
bank, first route         route     +122.5   0      +8.6  0         0   8,135  Bank: first clock tree, route and GDS
top, first placement      place     +43.8    0      n/a   n/a       n/a n/a    First global route of the top
top, first global route   groute    n/a      n/a    n/a   0 (344)   n/a n/a    First global route of the top
top, first route          route     +1.7     0      +4.9  0 (1,246) 0   n/a    Top rebuilt from the current RTL
top, rebuilt, current RTL route     +31.6    0      +3.5  n/a       3   n/a    Top rebuilt from the current RTL
flat, both levels         route     -30.2    -294.0 -28.9 n/a       n/a n/a    Flat timing over both levels
top, pins apart, ECOs     finish    +25.2    0      +3.1  n/a       0   n/a    Top with pins apart and two ECO stages
flat, top with ECOs       finish    +23.3    0      +0.7  n/a       n/a n/a    Flat timing over both levels
top, final grid and scan  finish    +10.3    0      +8.0  n/a       0   n/a    Top with pins apart and two ECO stages
flat, final top           finish    +10.3    0      -4.1  n/a       n/a n/a    Flat timing over both levels
bank, whole sign-off      signoff   +123.0   0      +8.6  n/a       0   2,443  Sign-off excerpts
top, whole sign-off (a)   signoff   +32.2    0      +2.4  n/a       0   13,454 Top with pins apart and two ECO stages
top, final, --only (b)    signoff   +18.9    0      +5.0  n/a       0   n/a    Top with pins apart and two ECO stages
CI, clean clone           all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
bank, second budget       signoff   +77.1    0      +6.7  n/a       0   2,453  Closure runs
top, means balanced (c)   finish    +10.4    0      +5.1  n/a       0   n/a    Closure runs
flat, means balanced (c)  finish    +2.0     0      +5.1  n/a       n/a n/a    Closure runs
top, budgets held (c)     finish    +33.9    0      +5.4  n/a       0   n/a    Closure runs
flat, budgets held (c)    finish    +27.6    0      +5.4  n/a       n/a n/a    Closure runs
make signoff, bank        signoff   +77.1    0      +6.7  n/a       0   2,453  Closure runs
make signoff, top (d)     signoff   +4.9     0      +3.9  n/a       0   14,181 Closure runs
flat, make signoff (d)    finish    -23.3    -133.7 -15.7 n/a       n/a n/a    Closure runs
top, final flow (c)       finish    +11.6    0      +5.1  n/a       0   n/a    Closure runs
flat, final flow (c)      finish    +1.5     0      +3.1  n/a       n/a n/a    Closure runs
top, new grid (c)         finish    +14.9    0      +5.1  n/a       0   n/a    Closure runs
flat, new grid (c)        finish    -10.5    -16.7  -6.2  n/a       n/a n/a    Closure runs
top, middle pair only (c) route     -104.9   -11394 +2.3  n/a       n/a n/a    Closure runs
top, port credit (c)      finish    +19.3    0      +9.3  n/a       0   n/a    Closure runs
top, all long nets (c)    finish    +14.4    0      +9.3  n/a       n/a n/a    Closure runs
top, long nets (c)        finish    +17.4    0      +9.3  n/a       0   n/a    Closure runs
make signoff, bank (e)    signoff   +77.1    0      +6.7  n/a       0   2,453  Closure runs
make signoff, top (e)     signoff   +19.2    0      +7.3  n/a       0   13,773 Closure runs
flat, make signoff (e)    finish    +17.4    0      +7.4  n/a       n/a n/a    Closure runs
release bars, top (e)     signoff   +19.2    0      +7.3  n/a       0   13,773 Closure runs
top alone, placed views   groute    n/a      n/a    n/a   7,880     n/a n/a    Closure runs
top alone, routed views   finish    +17.4    0      +9.3  n/a       0   n/a    Closure runs
CI, routing apart         all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
CI, routing at six jobs   all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
make signoff, commit (f)  signoff   +19.2    0      +7.3  n/a       0   13,773 Closure runs
top function, cases in    signoff   n/a      n/a    n/a   n/a       n/a n/a    Closure runs
make signoff, bank (g)    signoff   +77.1    0      +6.7  n/a       0   2,453  Closure runs
make signoff, top (g)     signoff   +19.2    0      +7.3  n/a       0   13,773 Closure runs
flat, make signoff (g)    finish    +17.4    0      +7.4  n/a       n/a n/a    Closure runs
release bars, top (g)     signoff   +19.2    0      +7.3  n/a       0   13,773 Closure runs
CI of 2b5ab77, submitted  all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
CI, free-space check      all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
CI, final commit          all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
ECO, router free (i)      eco       +17.4    0      +9.3  n/a       0   n/a    Release 1.1: the error log's ECO
make signoff 1.1, failed  signoff   n/a      n/a    n/a   n/a       n/a n/a    Release 1.1: the error log's ECO
make signoff 1.1, bank    signoff   +77.1    0      +6.7  n/a       0   2,453  Release 1.1: the error log's ECO
make signoff 1.1, ECO     signoff   +19.2    0      +7.3  n/a       0   13,773 Release 1.1: the error log's ECO
flat, make signoff 1.1    finish    +17.4    0      +7.4  n/a       n/a n/a    Release 1.1: the error log's ECO
release bars 1.1, bank    signoff   +77.1    0      +6.7  n/a       0   2,453  Release 1.1: the error log's ECO
release bars 1.1, ECO     signoff   +19.2    0      +7.3  n/a       0   13,773 Release 1.1: the error log's ECO
make signoff 21ca629 (j)  signoff   +19.2    0      +7.3  n/a       0   13,773 Release 1.1: the error log's ECO
release bars 21ca629 (j)  signoff   +19.2    0      +7.3  n/a       0   13,773 Release 1.1: the error log's ECO
CI, release 1.1           all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
CI, 53b351e and 4544a9a   all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
CI, ea4b8e0, alone        all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
top 1.2, working (k)      route     -1.8     -1.9   +3.1  n/a       0   n/a    Release 1.2: a port's lookups to one bank
top 1.2, working (k)      finish    +1.6     0      +10.0 n/a       0   n/a    Release 1.2: a port's lookups to one bank
make signoff 1.2, bank    signoff   +77.1    0      +6.7  n/a       0   2,453  Release 1.2: a port's lookups to one bank
make signoff 1.2, top     signoff   +1.8     0      +7.6  n/a       0   13,352 Release 1.2: a port's lookups to one bank
flat, make signoff 1.2    finish    +1.6     0      +7.4  n/a       n/a n/a    Release 1.2: a port's lookups to one bank
bank, make signoff (l)    signoff   +77.1    0      +6.7  n/a       0   2,453  Release 1.2: a port's lookups to one bank
top, make signoff (l)     signoff   +1.8     0      +7.6  n/a       0   13,352 Release 1.2: a port's lookups to one bank
release bars, bank (l)    signoff   +77.1    0      +6.7  n/a       0   2,453  Release 1.2: a port's lookups to one bank
release bars, top (l)     signoff   +1.8     0      +7.6  n/a       0   13,352 Release 1.2: a port's lookups to one bank
CI, release 1.2           all       n/a      n/a    n/a   n/a       n/a n/a    CI from a clean clone
CI 1.2, 420af59, xcheck   all       n/a      n/a    n/a   n/a       n/a n/a    Release 1.2: a port's lookups to one bank
CI 1.2, fb1ecf9           all       n/a      n/a    n/a   n/a       n/a n/a    Release 1.2: a port's lookups to one bank
CI 1.2, d1e1eb0, alone    all       n/a      n/a    n/a   n/a       n/a n/a    Release 1.2: a port's lookups to one bank
CI 1.2, 1bd8bbd, alone    all       n/a      n/a    n/a   n/a       n/a n/a    Release 1.2: a port's lookups to one bank
========================= ========= ======== ====== ===== ========= === ====== ================

(a) On the layout before the final grid and scan order: it failed
crossings, structure, equiv, rtl, IR drop and levels, each mended after.
(b) Slack, power and size with --record; IR drop failed at 2.53% (VDD)
in the run of the other layout checks. Sign-off's area is the cell area.
The top's synthesis area counts the banks as black boxes. An overflow in
parentheses counts tracks over the adjusted capacity (25% held back) on
edges that still had free tracks.
(c) Working builds of the closure, named in the record. (d) The layout of the
recorded ``make signoff`` run, whose flow held every pin to 180 ps of slew;
that limit was reverted after it. (e) The release run: bank part at commit 51ac77a,
top part at commit 44586f5 in the same clean clone, both SIGNOFF PASS.
(f) Commit 7498b5c: bank SIGNOFF PASS; the top failed its design check
alone (14 bench runs against 12), mended by commit f425fd5.
(g) Release 1.0: one ``make signoff`` and ``make release`` in a clean clone
of commit 888b406, both levels SIGNOFF PASS, the same layouts and figures as
(e). The submitted CI run failed after 1179 s with its output not kept.
(i) A working build of release 1.1, on the 1.0 release's build: the router
was free to move other nets, and sign-off's frozen check counted 14 nets
routed again against the planned 8. The three rows of ``make signoff 1.1``
are one run in a clean clone of commit 92db4f6, after a failed run of
commit 33c258a (same record).
(j) ``make signoff`` again in a clean clone of commit 21ca629, which runs the
floorplan check on the ECO's finished layout too: both levels SIGNOFF PASS,
every project check passed, the recorded figures unchanged; then ``make
release`` on its build, SIGNOFF PASS at both levels.
(k) The top of release 1.2, built from the patched sources with the 1.0
flow at eight threads (commit 9fe0f81); its finish DEF is byte for byte
that of the ``make signoff`` of commit fe442db (rows below it).
(l) ``make signoff`` again in a clean clone of commit fb1ecf9, with the
storm run's last case and CI's step order: both levels SIGNOFF PASS, every
project check passed, the recorded figures those of fe442db; then ``make
release`` on its build, SIGNOFF PASS at both levels (29 and 30 checks).
