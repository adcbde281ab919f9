Closure runs
============

These runs took both levels from the first full pass to sign-off. Each
section gives the change, the reports that decided it and the figures before
and after. Paths count from ``build/``.

Bank under the second budget version
------------------------------------

The bank's functional constraints took the second budget version, with
``scan_en`` on a line of its own at the first version's 450 ps (Budgets,
Second version). Its shift constraints stopped holding ``scan_en`` high by
case analysis and time it as data against a budget of 5000 ps (Budgets,
Modes). The port budgets in the bank's sign-off configuration follow the
same lines. The bank was then rebuilt from synthesis to GDS and its views
written, one corner a session.

``signoff run signoff/stlb_bank.toml --record -j 5 --out build/signoff/stlb_bank``
gave::

    PASS  slack        36 of 36 items passed, 443 s
    PASS  clocks       10 of 10 items passed, 728 s
    PASS  constrained  19 of 19 items passed, 728 s
    PASS  sdc          20 of 20 items passed, 728 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 1590 s
    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ================= =================
Figure                          First version     Second version
=============================== ================= =================
setup slack, func, SS           +123.0 ps         +77.1 ps
hold slack, func, FF            +8.6 ps           +6.7 ps
setup slack, shift, SS          not recorded      +4639.5 ps
cell area                       2,442.6 um2       2,453.4 um2
power                           51.72 mW          51.75 mW
=============================== ================= =================

The bank is not changed again while the top closes. Its files as this run
found them (``sha256sum``, kept in ``build/signoff/stlb_bank.sha256`` by
``make signoff``):

======================================= ==================================================================
File                                    SHA-256
======================================= ==================================================================
``bank/finish/stlb_bank.gds``           684dd0902ebc5eb9f0b82ccd8391d4ff27b53b48d53ffd03dfd3ca09a04743a0
``bank/views/stlb_bank.lef``            e7cb61f108ae3233e83c81d7d4e7ff12fa1bde2e6d9e1dd736b6ecd9f87c94c8
``bank/views/stlb_bank_SS.lib``         11032139e7c1edee28eaae2ad4158bdd0d1b29e96d299d9f733da6b5cffb4dd1
``bank/views/stlb_bank_TT.lib``         19711308fcd41192f5f5fc784e200a2c76b54d23924958a8dc80f5aceeae5be7
``bank/views/stlb_bank_FF.lib``         e89ba405916df80b8c818f065b5240713ed53428b18e1ea2b4cfa9ba149f5b87
======================================= ==================================================================
