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

The bank's shift constraints were then given a ``scan_in`` budget of 5000 ps
as well, since some top chains start at a bank's ``scan_in`` and the top's
own port takes 4000 ps (Budgets, Modes). This changes no layout and no view;
the bank's whole run was repeated on the same files and passed again.

Clock arrival of flat timing against the top's own
--------------------------------------------------

Flat timing missed hold at FF on ``inv_asid[12:13]`` by 4.1 ps where the
top's own timing read +8.0 ps. Port budgets count from the mean clock
arrival at the registers, and the two analyses take that mean over
different sets. Measured directly on the previous final layouts (the
signoff procedure ``mean_clock_arrival`` in a flat session and in the top's
own session, both on extracted wires):

====== ============= ============ ============= =================
Corner Top alone     Flat, all    Flat, hub     Flat, banks
====== ============= ============ ============= =================
SS     446.2 ps      432.1 ps     446.2 ps      424.1 ps
FF     278.4 ps      266.7 ps     278.4 ps      260.0 ps
====== ============= ============ ============= =================

The hub's 16,335 registers arrive alike in both, so the timing views and the
top's wires agree. The difference is the 28,648 bank registers, which count
in flat timing only and arrived 18 to 22 ps before the hub's. The clock trunk
had balanced each bank by the middle of its register range, measured late
at SS with the bank constraints' driving cell on ``clk``, and the ECO stage
only padded banks for skew.

The trunk now balances each bank's register mean, midway between early and
late as the budgets count it, against the top's, from the bank's views'
constraints (no driving cell). On the routed wires a plan
(``flow/top/eco_plan.tcl``) adds or takes out delay buffers at each bank's
pin by the offset summed over SS and FF, within the skew limit, and the ECO
stage makes that change. On the first layout built so (a working build, not
the final one) the means came 2.8 ps apart at SS and 2.2 ps at FF, and the
clock check gave 91.0 ps of skew at SS and 57.9 ps at FF (102.5 and 76.0
before).

Flat hold then missed by 4.0 ps at FF on 68 outputs of port stages 0 to 2
(``core0_rsp_*`` and the like), where the top's own timing read +22.3 ps.
The top counts an output's hold from a hub register that shares part of the
port register's clock path, and takes 19.3 ps of common-path pessimism off;
flat timing counts it from a bank register, which shares nothing, and its
late arrival lay 8.3 ps after the hub register's. An integrator's register
shares no path with the block either. The ECO's last repair therefore sees
the outputs' minimum delays 30 ps tighter than the constraints give, and
restores them after. Flat timing of that build then passed in both modes:
setup +2.0 ps at SS, hold +12.3 ps at SS and +5.1 ps at FF.
