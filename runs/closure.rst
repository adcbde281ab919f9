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

On a later layout (the build with the parity log in the hub's middle, below)
the top's own register tree came out 111 ps wide after routing, from 389 ps
at port stage 0 to 500 ps at registers behind clock gates in the ingress
queues, against 64 ps on the first. The plan then holds each bank's SRAMs
within 115 ps of that latest register (the specification's 120 ps less 5),
so the banks cannot come down to the top's mean: on that layout the means
stood 9.1 ps apart at SS and 6.8 ps at FF, with the banks later. The skew
check gave 112.8 ps at SS. The flat and top figures of the final run are in
its own section below.

Scan enable
-----------

``scan_en`` was held constant by case analysis in both modes at the top and
in the bank's shift mode, so no check saw it. Timed as data in shift mode,
with the top's port at 4000 ps like every shift input, a buffer tree built by
repair for the hub's 16,335 scan flops had reached the east banks 1.2 to
2.1 ns after the port. The banks now have a trunk of their own from the port
(``flow/top/scan_enable.tcl``), and the flat shift run of the working build
gave the arrival at each bank, counted from its register mean as the bank's
budget of 5000 ps counts it (largest at SS, smallest at FF, in ps):

=========== ====== ====== ====== ====== ====== ====== ====== ======
Corner      W4     W3     W2     W1     E1     E2     E3     E4
=========== ====== ====== ====== ====== ====== ====== ====== ======
SS, largest 4113   4169   4230   4372   4488   4618   4714   4753
FF, least   50     89     135    234    311    382    437    455
=========== ====== ====== ====== ====== ====== ====== ====== ======

The trunk's cells are ``BUFx12f`` and its nets are kept from repair, and
sign-off's electrical check holds their slew and fanout.

Bank port budgets
-----------------

Three causes put port groups outside the second version on the working
builds, and each was fixed where it arose:

- W4's ``scan_out`` (386 ps against 360 ps in ``func``): the scan groups
  bind in ``shift`` alone, since the top holds ``scan_en`` low in ``func``.
  The traced register that follows W4's chain lies in the W2/W1 channel,
  about 210 um east, because the two west channels hold no top registers
  (Budgets, Modes).
- E3's ``err_valid`` (664 ps against 650 ps): the registers that take the
  banks' parity reports sat beside the parity log by W2, 540 um from E3. The
  report registers alone in a region in the hub's middle pulled the log's
  counter apart (-60.8 ps at SS after routing); the whole log and its
  report registers together in that region met timing and brought every
  ``err_*`` figure within the budget.
- E3's and E4's requests (601 and 635 ps against 570 ps): the top's own
  timing sees a bank's actual input arcs, which leave it 20 to 60 ps of
  slack on these paths, so repair kept chains of ``BUFx2`` on them. The ECO's
  last repair now holds every bank input to its budget with a max delay to
  the bank's late register mean plus 570 ps; 720 inputs were held so on the
  working build, and every figure of every group came within the second
  version, with the flat setup slack at SS rising from +5.1 to +27.6 ps.

Top IR drop
-----------

The cause, the grid change and the figures are given in Floorplan, Top
supply. On the same netlist sign-off's IR drop fell from 2.10% to 1.01% on
VDD and from 2.02% to 0.98% on VSS when the top's M5 straps went from a
5.4 um to a 2.7 um pitch. Sign-off counts the banks at 0 W in the top's
drop analysis, because their timing views carry no power; the hand analysis
with each bank's current spread over its M5 pins, described there, read
1.08% and 1.02% at the top's cells.

Final sign-off
--------------

``make signoff`` ran from a clean clone of commit 4249343. The bank's part
built the bank from synthesis, wrote its views and signed it off with
``--record``:

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A sign-off run of the other layout checks on the working top of that flow
(``--only electrical,slack``) had then failed ``electrical``:

    fail slew/func/SS: 2 pins over; worst load_slew58793/A 0.3822 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_presetn

The flow read 222 ps at that pin, sign-off 382 ps: the two delay
calculations part on the slew at the far end of long nets behind small
drivers. ``apb_presetn`` had been given a buffer by placement's repair, which
the port buffer step took for a port buffer and left free, and a later
repair removed it. The clean run was stopped before the top's build, the
flow was changed (commit 3bb5abb: the lone buffer kept like the port
buffers, and every pin of the routed stages held to 180 ps of slew), and the
top's part of ``make signoff`` (``make signoff-top``, ``make signoff-own``)
ran on from the same build, after the bank's files had been checked against
the hashes kept at its sign-off (``bank unchanged since its sign-off``).

The 180 ps limit made route-stage repair insert 4,917 buffers on 3,961 nets,
and the trees came out of balance. The project's checks of that layout:

    FAIL SS clk: insertion 530.3 ps (limit 650), skew 128.4 ps (limit 120)
    FAIL SS apb_pclk: insertion 533.5 ps (limit 650), skew 141.9 ps (limit 120)
    func SS: setup wns -23.3 ps tns -133.7 ps, hold wns 5.5 ps tns 0.0 ps
    func FF: setup wns 179.5 ps tns 0.0 ps, hold wns -15.7 ps tns -1842.9 ps

The scan shift of both levels, the four-state run, the SLVT share,
utilization and channels, both floorplan checks and the bank hash check
passed on it. The top's whole sign-off run of that layout
(``signoff run signoff/stlb.toml --record -j 4``, within ``make signoff``)::

    FAIL  electrical   7 of 13 items passed, 1787 s
            fail slew/func/SS: 4 pins over; worst load_slew54170/A 0.6136 ns (at most 0.32), load_slew55275/A 0.4834 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 2135 s
            fail drop/VDD: 3.8896 % (at most 2), 27.2 mV at g_bank[4].u_bank (594.708, 67.77)
            fail drop/VSS: 3.9311 % (at most 2), 27.5 mV at g_bank[4].u_bank (594.516, 67.77)
    FAIL  clocks       13 of 16 items passed, 3843 s
            fail port_skew/func/SS/clk: 0.062375 ns (at most 0.04545), u_hub.g_port[0].u_ingress_queue.g_entry[3].stored[67]$_DFF_P_/CLK at 0.4611, mean 0.3988; 7 of 1879 port registers over
    PASS  mutants      2 of 2 items passed, 6488 s
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    figures: ... die_area_um2=1.2921e+05 cell_area_um2=14181 power_mw=455.25 setup_slack_ns=0.004931 hold_slack_ns=0.00386
    SIGNOFF FAIL stlb (not signed off): 26 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in runs/signoff.csv. The slew limit was taken out again
(commit 467b4cf).

Final flow
----------

The flow of commit 467b4cf (the slew limit out, the port buffer fix in) was
built once more from the top's synthesis, with the signed-off bank, in a
working build. It is the flow that the repository holds. Its figures:

====================================== ========================================
Check                                  Result
====================================== ========================================
flow, finish stage                     setup +11.6 ps SS, hold +5.1 ps FF
clock check, SS                        insertion 493.3 ps, skew 109.3 ps
clock check, FF                        insertion 313.1 ps, skew 72.8 ps
flat timing, func and shift            setup +1.5 ps SS, hold +17.7 ps SS,
                                       +3.1 ps FF
bank port figures                      every figure within the second version
register means, flat against top       408.0 / 399.4 ps SS, 251.6 / 243.2 ps FF
====================================== ========================================

``signoff run --only electrical,slack,clocks,ir,power,routing`` on that
build gave::

    FAIL  electrical   11 of 13 items passed, 869 s
            fail slew/func/SS: 1 pins over; worst rebuffer29312/A 0.3202 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 871 s
    PASS  routing      6 of 6 items passed, 1300 s
    PASS  power        4 of 4 items passed, 1530 s
    PASS  ir           2 of 2 items passed, 1793 s
    figures: wire_length_um=1.4926e+06 power_mw=38.186 period_ns=0.909 setup_slack_ns=0.016235 hold_slack_ns=0.004518

The clocks check passed too. With ``--only`` the drop analysis has no bank
current (0.91% on VDD, 0.98% on VSS), so it does not stand for the whole
run's figure. The means stand 8.6 ps apart at SS and 8.4 ps at FF, the banks later. The
top's own register tree spans 102.5 ps at SS after routing, and the plan keeps
each bank's SRAMs within 115 ps of the latest register, so the banks cannot
reach the top's mean. The flat timing margin on hold at FF (+3.1 ps) rests
on the outputs' hold repair without shared-path credit.

Slew, drop and port credit
--------------------------

Four causes were found on the final flow's layout and on the working builds
that followed it (all of them in ``build/``, with the signed-off bank and the
top built from its synthesis), and each was mended in the flow.

- Slew on most nets. With sign-off's parasitics the router's timer read
  ``rebuffer29312/A`` at 320.25 ps, as sign-off did, and with the flow's own
  extraction at 309.5 ps, so on such nets the two part by about 3.5% in
  extraction. The routed stages now hold every pin to 306 ps (commit
  618808c). A limit on data paths alone (commit 7705d41) had missed
  ``load_slew68813/A``, on a net that no path times (325 ps at sign-off). The
  clock trees stay below 137 ps, so this limit leaves them alone.
- Slew on nets that went the long way. On the next build sign-off read
  ``load_slew74349/A`` at 398.9 ps and ``scan_en_trunk_3/A`` at 360.1 ps. Their
  wires ran 239 and 250 um for spans of 111 and 104 um over a bank. On the same
  parasitics the router's timer read 284.9 ps at the first, and OpenROAD's
  timer 398.9 ps, as sign-off: the router's delay calculation reads the far
  end of such a wire far lower. A stage after shift hold
  (``flow/top/long_nets.tcl``) now takes the nets that OpenROAD's timer reads
  over 310 ps on the kit's extraction (``flow/top/slew_check.tcl``, which read
  398.9 and 360.1 ps there too), gives a buffer that drives one a BUFx12f,
  and routes again on M6 and M7 at double width those whose wire is over 1.5
  times their span. A first version routed every listed net so, and
  ``net29222`` went from 304 to 636 ps, ``_017360_`` to 502 ps.
- Drop at the banks' middle row. The grid over the banks was changed as
  Floorplan, Bank current at the middle row, describes: VDD 3.89% and VSS
  3.93% fell to 1.89% and 1.53% in the analysis with sign-off's bank feed.
- Port credit. Flat timing missed setup at SS by 10.5 ps on
  ``core1_req_va[5]`` into port stage 1, where the top's own timing read
  +22.2 ps. The top counts the input delay from its reference register's late
  arrival less the clock path that register shares with the port stage
  (471.2 ps less 23.3 ps); flat timing counts it from a bank register's late
  arrival (480.5 ps) with no shared path. ``apb_psel`` missed hold at FF by
  6.2 ps in flat timing, where the top's own worst hold was +5.1 ps; its
  reference was not traced. The ECO stage now repairs every port delay that
  counts from a reference register 35 ps later on late paths and 30 ps earlier
  on early ones, in place of the outputs' hold alone.
- Shift hold. Sign-off's run with ``--only`` read shift hold at FF at -2.0 ps
  from ``u_hub.u_apb_control.ctrl[0]`` to ``u_ctrl_sync.capture[1]``, where the
  flow's worst was +3.3 ps. In shift mode the two clocks come in on their own
  ports and their trees share no path. The shift hold stage now repairs with
  8 ps more hold uncertainty.

A grid with the wide M6 pair at the middle row only and M7 at 5.4 um over the
banks only was tried to give M6 and M7 tracks back; its build took about
10,000 hold buffers at global routing and missed setup by 105 ps after
routing, and was dropped. The register tree of the adopted flow came out of
the clock tree stage 20 ps later than on the final flow's build (depth 11 to
15 in place of 9 to 12, from the same netlist and a placement of the same
wire length), and the clk skew at SS rose from 109.3 to 111.3 ps, against
the limit of 120 ps.

The working build of commit ab18936:

====================================== ========================================
Check                                  Result
====================================== ========================================
flow, finish stage                     setup +17.4 ps SS, hold +9.3 ps FF
long nets                              4 listed, 3 drivers replaced, 4 routed
                                       again; worst left 315.1 ps
clock check, SS                        insertion 511.2 ps, skew 111.3 ps
clock check, FF                        insertion 339.4 ps, skew 89.7 ps
flat timing, func and shift            setup +17.4 ps SS, hold +12.2 ps SS,
                                       +7.4 ps FF
bank port figures                      every figure within the second version
====================================== ========================================

Sign-off's ``--only electrical,slack`` on it::

    PASS  slack        42 of 42 items passed, 557 s
    figures: period_ns=0.909 setup_slack_ns=0.019232 hold_slack_ns=0.007314

Its electrical items all passed; the check failed only on the pending row
for slew, under which nothing failed any more, and the row was removed.

Release run
-----------

``make signoff`` ran in a clean clone. The bank's part ran at commit 51ac77a
and gave SIGNOFF PASS with its record, the same figures as before::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=2453.4 wire_length_um=1.3649e+05 power_mw=51.746 period_ns=0.909 setup_slack_ns=0.077073 hold_slack_ns=0.006663 ...

Its top part was then stopped, the flow changes above were pulled into the
same clone (commit 44586f5, which changes the top's flow, the pending list
and the make file's release targets, and no file of the bank), and ``make
signoff-top`` and ``make signoff-own`` ran there. The top's stages before
routing had the same inputs in both commits; the top's layout is the same,
byte for byte, as that of the working build of commit ab18936. The bank's
files were checked against the hashes kept at its sign-off (``bank unchanged
since its sign-off``). The top's whole run (``signoff run signoff/stlb.toml
--record -j 4``)::

    PASS  ir           2 of 2 items passed, 2162 s
    PASS  electrical   13 of 13 items passed, 2222 s
    PASS  slack        42 of 42 items passed, 2227 s
    PASS  clocks       16 of 16 items passed, 4472 s
    PASS  mutants      2 of 2 items passed, 6875 s
    PASS  drc          3 of 3 items passed, 7191 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... die_area_um2=1.2921e+05 cell_area_um2=13773 wire_length_um=1.5206e+06 power_mw=453.43 period_ns=0.909 setup_slack_ns=0.019232 hold_slack_ns=0.007314 ...
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other 22 checks passed as well (``build/signoff/stlb.log`` of the clone).
Sign-off's drop analysis read 1.89% on VDD and 1.53% on VSS at the middle of
E1, with each bank's current fed there. Its figures are in
runs/signoff.csv.

The project's checks (``make signoff-own``), beside it::

    PASS bank-check
    PASS top-check
    PASS scan-check-bank
    PASS scan-check-top
    PASS xcheck
    PASS flat-timing
    PASS top-clock-check
    PASS slvt-check
    PASS util-check
    PASS bank-unchanged

    func SS: setup wns 17.4 ps tns 0.0 ps, hold wns 12.2 ps tns 0.0 ps
    func FF: setup wns 204.3 ps tns 0.0 ps, hold wns 7.4 ps tns 0.0 ps
    shift SS: setup wns 2638.2 ps tns 0.0 ps, hold wns 12.2 ps tns 0.0 ps
    shift FF: setup wns 3751.1 ps tns 0.0 ps, hold wns 7.4 ps tns 0.0 ps
    PASS SS clk: insertion 511.2 ps (limit 650), skew 111.3 ps (limit 120)
    PASS FF clk: insertion 339.4 ps (limit 650), skew 89.7 ps (limit 120)

Measured on the same layout (the working build's copy), the mean register
clock arrival of flat timing and of the top's own timing stand 3.5 ps apart
at SS (431.5 and 428.0 ps) and 3.8 ps at FF (270.0 and 266.1 ps), the banks
later; they stood 8.6 and 8.4 ps apart on the final flow's build.

``make views`` and ``make views-compare`` ran on the same build; the models
differ from the routed levels by at most 0.4 ps in the bank (``err_valid``)
and 0.7 ps at the top (``apb_prdata[0]``).

The release bars: ``make release-bank`` ran on the bank of that build::

    SIGNOFF PASS stlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release bars (``make release-top``) ran in the next session on the
same build of the same clone, beside two rebuilds of the top in its first
45 minutes (Top rebuilt from a clean clone, below) and alone after them. The
bank's files were again found unchanged. It took 7068 s::

    PASS  lvs          7 of 7 items passed, 1515 s
    PASS  electrical   13 of 13 items passed, 1840 s
    PASS  slack        42 of 42 items passed, 1845 s
    PASS  ir           2 of 2 items passed, 2466 s
    PASS  clocks       16 of 16 items passed, 4192 s
    PASS  mutants      2 of 2 items passed, 6890 s
    PASS  drc          3 of 3 items passed, 7068 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=1.2921e+05 cell_area_um2=13773 wire_length_um=1.5206e+06 power_mw=453.43 period_ns=0.909 setup_slack_ns=0.019232 hold_slack_ns=0.007314 ...
    SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed too, and the record check found every figure equal
to the recorded run's (19 of 19 items).
Release 1.0 has sign-off's verdict and its release bars at both levels
(Release notes).

Top rebuilt from a clean clone
------------------------------

A clean clone of commit ac1dc95 ran ``make top-gds THREADS=8`` without a
bank build before it. It failed in the route stage::

    [INFO GRT-9038] Overflow: 7880 tracks on 6777 gcell edges, 6 edges short of tracks.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The bank's rules chose the stage of its views when make started, and the bank
had not routed then, so its views came from the placed bank (their stamp read
``place``, every clock-to-output arc 0 ps). The top's synthesis against
those views gave a different netlist, and the top's layout differed from the
floorplan on. ``make signoff`` and CI were not affected, since both build
the bank's GDS in a make run of its own before the views. The views now come
from the routed bank always (commit c5370c3).

The same clone, with that fix, ran ``make top-gds THREADS=8`` again in 1364 s,
beside the top's release run. Every stage's DEF of the top, from the
synthesis netlist to the finish stage, is the same byte for byte as in the
release build, and so is the bank's SS Liberty. The two GDS files have the
same 24,862,670 records, and only the library's and the 188 structures'
date records differ (compared record by record). The stages took 35 s
(synthesis), 32 s (place), 64 s (tree), 212 s (route), 563 s (ECO with its
plan), 261 s (shift-mode hold), 155 s (long nets) and 10 s (finish).

One commit, after the release
-----------------------------

``make signoff SIGNOFF_JOBS=6`` ran in a clean clone of commit 7498b5c, so
that both levels and the project's checks come from one commit. That commit
holds the flow of the release (the rebuilt layouts equal the release's: the
bank's views and the top's DEF byte for byte, both GDS files but for their
date records) and two new runs of the testbench. It took 7862 s::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  design       13 of 14 items passed, 87 s
            fail bench/runs: 14 runs (at most 12)
    PASS  bench        18 of 18 items passed, 875 s
    PASS  mutants      2 of 2 items passed, 4764 s
    PASS  drc          3 of 3 items passed, 4825 s
    SIGNOFF FAIL stlb (not signed off): 28 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed, and runs/signoff.csv came out unchanged. The
top's mutant figures rose from 28 to 29 of 30 (all) and from 17 to 18 of 20
(control), the two new runs catching the survivors they were written for.

The design check allows the bench twelve runs. The two new cases were
therefore folded into the parity and invalidate runs (commit f425fd5), where
they still catch both mutants on copies of the RTL. On that commit
``signoff run signoff/stlb.toml --only lock,design,bench,coverage,mutants``
passed all five checks in 1626 s: design 14 of 14, bench 16 of 16, lines
99.8% and branches 99.2%, mutants 29 of 30 and 18 of 20, the multi_hit
mutant caught by the parity run and the bank_done one by the invalidate
run. The whole run of that commit
was not made in this session, so the design is signed off at the release's
commits and this one-commit run stands failed on its design check.

One commit: make signoff and release of 888b406
-----------------------------------------------

``make signoff SIGNOFF_JOBS=6`` ran in a clean clone of commit 888b406,
alone on the machine, with ``build/`` a link to an empty cache folder, so
that both levels, their views and the project's checks come from one
commit. That commit holds the flow of the release and the testbench with
the two cases folded in (commit f425fd5). It passed in 6707 s (bank to GDS,
its views and its run; the top to GDS; the top's run of 4265 s; the
project's checks)::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  design       14 of 14 items passed, 92 s
    PASS  bench        16 of 16 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 4255 s
    PASS  drc          3 of 3 items passed, 4265 s
    figures: ... die_area_um2=1.2921e+05 cell_area_um2=13773 wire_length_um=1.5206e+06 power_mw=453.43 period_ns=0.909 setup_slack_ns=0.019232 hold_slack_ns=0.007314 ...
    SIGNOFF PASS stlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS bank-check
    PASS top-check
    PASS scan-check-bank
    PASS scan-check-top
    PASS xcheck
    PASS flat-timing
    PASS top-clock-check
    PASS slvt-check
    PASS util-check
    PASS bank-unchanged

Every stage's DEF of the top is the same, byte for byte, as in the release
build of commits 51ac77a and 44586f5, and so are the bank's SS Liberty and
the top's figures: runs/signoff.csv came out unchanged. Flat timing and the
clock check read the release's figures (setup +17.4 ps at SS, hold +12.2 ps
at SS and +7.4 ps at FF in both modes; insertion 511.2 ps and skew 111.3 ps
at SS). The top's mutants check found 29 of 30 (all) and 18 of 20
(control), with survivors 27, 98 and 109 (Verification, Mutants).

``make views`` (64 s) and ``make views-compare`` ran on the same build; the
models differ from the routed levels by at most 0.4 ps in the bank
(``err_valid``) and 0.7 ps at the top (``apb_prdata[0]``), as before.

The release bars, ``make release SIGNOFF_JOBS=6`` on the same build, took
the bank in 17 minutes::

    PASS  drc          3 of 3 items passed, 907 s
    PASS  mutants      2 of 2 items passed, 1062 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and the top, after the bank's files were found unchanged (``bank unchanged
since its sign-off``), in 4156 s, alone on the machine (5230 s for both)::

    PASS  electrical   13 of 13 items passed, 960 s
    PASS  slack        42 of 42 items passed, 962 s
    PASS  lvs          7 of 7 items passed, 1252 s
    PASS  ir           2 of 2 items passed, 1646 s
    PASS  clocks       16 of 16 items passed, 2850 s
    PASS  mutants      2 of 2 items passed, 4089 s
    PASS  drc          3 of 3 items passed, 4156 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... die_area_um2=1.2921e+05 cell_area_um2=13773 wire_length_um=1.5206e+06 power_mw=453.43 period_ns=0.909 setup_slack_ns=0.019232 hold_slack_ns=0.007314 ...
    SIGNOFF PASS stlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed as well, and the record checks found every figure
equal to the recorded runs' (18 of 18 in the bank, 19 of 19 at the top).
Release 1.0 is cut from this run: one commit, built from nothing, signed off
and released at both levels (Release notes). It replaces the cut of the
Release run above, whose layouts and figures are the same.
