Runs
====

One row for each run that decided something; the record beside it gives the
paths, the diagnosis and the fix. Slack in ps at SS unless marked, hold at FF.

========================= ========= ======== ====== ===== ========= === ====== ================
Run                       Stage     WNS      TNS    Hold  Overflow  DRC um2    Record
========================= ========= ======== ====== ===== ========= === ====== ================
bank, first synthesis     synthesis +11 est. n/a    n/a   n/a       n/a 7,303  first_synthesis
top, first synthesis      synthesis -14 est. n/a    n/a   n/a       n/a 71,783 first_synthesis
bank, first placement     place     +112.2   0      -10.4 n/a       n/a 7,814  bank_first_place
bank, first route         route     +122.5   0      +8.6  0         0   8,135  bank_first_route
top, first placement      place     +43.8    0      n/a   n/a       n/a n/a    top_first_groute
top, first global route   groute    n/a      n/a    n/a   0 (344)   n/a n/a    top_first_groute
top, first route          route     +1.7     0      +4.9  0 (1,246) 0   n/a    top_route
top, rebuilt, current RTL route     +31.6    0      +3.5  n/a       3   n/a    top_route
flat, both levels         route     -30.2    -294.0 -28.9 n/a       n/a n/a    flat_timing
top, pins apart, ECOs     finish    +25.2    0      +3.1  n/a       0   n/a    top_eco
flat, top with ECOs       finish    +23.3    0      +0.7  n/a       n/a n/a    flat_timing
top, final grid and scan  finish    +10.3    0      +8.0  n/a       0   n/a    top_eco
flat, final top           finish    +10.3    0      -4.1  n/a       n/a n/a    flat_timing
bank, whole sign-off      signoff   +123.0   0      +8.6  n/a       0   2,443  signoff_excerpts
top, whole sign-off (a)   signoff   +32.2    0      +2.4  n/a       0   13,454 top_eco
top, final, --only (b)    signoff   +18.9    0      +5.0  n/a       0   n/a    top_eco
CI, clean clone           all       n/a      n/a    n/a   n/a       n/a n/a    ci_local
bank, second budget       signoff   +77.1    0      +6.7  n/a       0   2,453  closure
top, means balanced (c)   finish    +10.4    0      +5.1  n/a       0   n/a    closure
flat, means balanced (c)  finish    +2.0     0      +5.1  n/a       n/a n/a    closure
top, budgets held (c)     finish    +33.9    0      +5.4  n/a       0   n/a    closure
flat, budgets held (c)    finish    +27.6    0      +5.4  n/a       n/a n/a    closure
make signoff, bank        signoff   +77.1    0      +6.7  n/a       0   2,453  closure
make signoff, top (d)     signoff   +4.9     0      +3.9  n/a       0   14,181 closure
flat, make signoff (d)    finish    -23.3    -133.7 -15.7 n/a       n/a n/a    closure
top, final flow (c)       finish    +11.6    0      +5.1  n/a       0   n/a    closure
flat, final flow (c)      finish    +1.5     0      +3.1  n/a       n/a n/a    closure
top, new grid (c)         finish    +14.9    0      +5.1  n/a       0   n/a    closure
flat, new grid (c)        finish    -10.5    -16.7  -6.2  n/a       n/a n/a    closure
top, middle pair only (c) route     -104.9   -11394 +2.3  n/a       n/a n/a    closure
top, port credit (c)      finish    +19.3    0      +9.3  n/a       0   n/a    closure
top, all long nets (c)    finish    +14.4    0      +9.3  n/a       n/a n/a    closure
top, long nets (c)        finish    +17.4    0      +9.3  n/a       0   n/a    closure
make signoff, bank (e)    signoff   +77.1    0      +6.7  n/a       0   2,453  closure
make signoff, top (e)     signoff   +19.2    0      +7.3  n/a       0   13,773 closure
flat, make signoff (e)    finish    +17.4    0      +7.4  n/a       n/a n/a    closure
release bars, top (e)     signoff   +19.2    0      +7.3  n/a       0   13,773 closure
top alone, placed views   groute    n/a      n/a    n/a   7,880     n/a n/a    closure
top alone, routed views   finish    +17.4    0      +9.3  n/a       0   n/a    closure
CI, routing apart         all       n/a      n/a    n/a   n/a       n/a n/a    ci_local
CI, routing at six jobs   all       n/a      n/a    n/a   n/a       n/a n/a    ci_local
make signoff, commit (f)  signoff   +19.2    0      +7.3  n/a       0   13,773 closure
top function, cases in    signoff   n/a      n/a    n/a   n/a       n/a n/a    closure
make signoff, bank (g)    signoff   +77.1    0      +6.7  n/a       0   2,453  closure
make signoff, top (g)     signoff   +19.2    0      +7.3  n/a       0   13,773 closure
flat, make signoff (g)    finish    +17.4    0      +7.4  n/a       n/a n/a    closure
release bars, top (g)     signoff   +19.2    0      +7.3  n/a       0   13,773 closure
CI of 2b5ab77, submitted  all       n/a      n/a    n/a   n/a       n/a n/a    ci_local
CI, free-space check      all       n/a      n/a    n/a   n/a       n/a n/a    ci_local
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
