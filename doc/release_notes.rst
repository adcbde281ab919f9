Release notes
=============

Version 1.2
-----------

Version 1.2 lets a bank take lookups of one port in consecutive cycles. A
bank's arbiter holds back the port that it granted in the previous cycle
only while that port holds a single entry for the bank (Specification, Hub
decisions, Issue), so the block serves one lookup per bank per cycle also
when each port streams to a bank of its own, and a burst of hits from one
port to one idle bank answers each hit in 10 cycles (Interface, Lookup).
In 1.0 and 1.1 such a stream ran at half a bank's rate and its hits queued,
the third hit of a burst taking 12 cycles against the bound of 11. Every
port, register and other rule is as in 1.1, and so are the bank partition,
its netlist, its views and its sign-off.

The RTL and testbench changes are the patches ``eco/rtl_1_2.patch`` and
``eco/tb_1_2.patch``, which make applies after the 1.1 patches to copies of
the 1.0 sources (``flow/source.mk``). The top was laid out again from the
patched sources with the 1.0 flow (record Release 1.2: a port's lookups to
one bank). The 1.1 ECO's scripts stay in the tree and run at commit 339481b.

Version 1.2 comes from one ``make signoff`` in a clean clone of commit
fb1ecf9, whose figures are those of the earlier run of commit fe442db:

- ``stlb_bank``: SIGNOFF PASS, 28 checks, recorded, the same figures as 1.0,
  and its GDS, abstract and Liberty with the 1.0 release's content
  (``make same-as-1.0``).
- ``stlb``: SIGNOFF PASS, 29 checks, recorded, ``levels`` reading the
  bank's passing report. Setup +1.8 ps at SS, hold +7.6 ps at FF, drop
  1.89% and 1.53%. The testbench's workload run gives 8,000 lookups per
  1,000 cycles spread over the banks, 8,000 with each port on a bank of its
  own, 5,886 on random banks and a longest hit of 10 cycles. The mutant
  draw caught 29 of 30 and 18 of 20 (28 of 30 at fe442db, before the
  storm run's last case).
- project checks on the new top: the scan shift of both levels, the
  four-state run of the patched RTL, flat timing in ``func`` and ``shift``
  (setup +1.6 ps at SS, hold +7.4 ps at FF, every port group within the
  second version), the clock check (532.3 ps, 109.9 ps at SS), SLVT share,
  utilization and channels, the floorplan checks of the floorplan, the
  placement and the finished layout, and the bank's digests: all passed.
- the top's last netlist is proved equal to the patched RTL by the
  equivalence checker in CI (``make top-equiv``); ``make signoff`` does not
  run it, and sign-off's own ``equiv`` and ``rtl`` checks passed.

``make release`` on the build of that run gave SIGNOFF PASS with
``--release`` at ``stlb_bank`` (29 checks, the record's 18 figures) and at
``stlb`` (30 checks, the record's 20 figures), in 8,261 s.


Version 1.1 changes the error log's register at 0x010. Named ERR_FIRST, it
now keeps the first parity or multiple-hit report after a reset or a clear,
until the next clear, where 1.0 kept the latest report (Interface, Control
registers). ERR_COUNT, the offsets, the fields and every port are as in 1.0,
and so are the bank partition, its netlist, its views and its sign-off.

The change is an ECO on the 1.0 top's routed database. The design has no
spare cells, so it is an all-layer ECO that keeps the placement: four new
gates (an inverter, two OR gates and an AND gate) in free sites beside the
error log, seven register inputs moved to them, and only the eight touched
nets routed again, with no start cell moved or removed (record Release 1.1:
the error log's ECO). The RTL and testbench changes are the patches in
``eco/``, which make applies to copies, and the 1.0 sources and scripts are
unchanged, so ``make`` rebuilds the 1.0 databases with the 1.0 release's
content.

Version 1.1 comes from one ``make signoff`` in a clean clone of commit
92db4f6:

- ``stlb_bank``: SIGNOFF PASS, 28 checks, recorded, the same figures as 1.0.
- the bank's files and the 1.0 top's DEFs: the content of the 1.0 release
  (``make same-as-1.0``, seven files).
- ``stlb-eco`` (the ECO's configuration, a variant of ``stlb`` under its
  locked limits): SIGNOFF PASS, 30 checks, recorded, ``levels`` reading the
  bank's passing report. ``frozen`` kept ports, pins, pin order, outline,
  placement and clock tree, and the goals set from the planned change
  held: 4 cells added, none moved, removed or resized, 8 nets routed again.
  Setup +19.2 ps at SS and hold +7.3 ps at FF, as in 1.0; the mutant draw
  of the patched design caught 29 of 30 and 18 of 20.
- project checks on the ECO's top: the scan shift of both levels, the
  four-state run of the patched RTL, flat timing in ``func`` and ``shift``
  with the 1.0 bank (setup +17.4 ps at SS, hold +7.4 ps at FF), the clock
  check (511.2 ps, 111.3 ps at SS), SLVT share, utilization and channels,
  both floorplan checks and the bank's hashes: all passed.
- the ECO's final netlist is proved equal to the patched RTL by the
  equivalence checker (``make eco-equiv``), in CI's tenth run and on a
  working build; ``make signoff`` does not run it, and sign-off's own
  ``equiv`` and ``rtl`` checks passed there.

Sign-off's release bars passed at both levels on the same build: ``make
release-bank`` gave SIGNOFF PASS at ``stlb_bank`` (29 checks) and ``make
release-eco`` at ``stlb-eco`` (31 checks), each with every recorded figure
within its bar (``record`` 18 of 18 and 19 of 19). Version 1.1 is signed
off and released at both levels. ``make signoff`` and ``make release`` passed
again, with the same figures, in a clean clone of commit 21ca629, whose own
checks also run the top's floorplan check on the ECO's finished layout.

Version 1.0
-----------

Version 1.0 is the first hand-off of ``stlb``: the RTL and testbench frozen
at RTL freeze, both levels implemented at the frozen outline, the bank's
port budgets in their second version, and the views that ``make views``
writes (Hand-off views).

Version 1.0 comes from one ``make signoff`` in a clean clone of commit
888b406 (record Closure runs, One commit: make signoff and release of
888b406), which built both levels, their views and the top's ECO stages
from nothing and ran both levels' sign-off and the project's checks.

- ``stlb_bank``: SIGNOFF PASS, 28 checks, recorded (setup +77.1 ps at SS,
  hold +6.7 ps at FF, drop 0.61% and 0.58%).
- ``stlb``: SIGNOFF PASS, 29 checks, recorded, ``levels`` reading the
  bank's passing report (setup +19.2 ps at SS, hold +7.3 ps at FF, drop
  1.89% and 1.53%, every pin within the slew limit).
- project checks: the scan shift of both levels, the four-state run, flat
  timing in ``func`` and ``shift`` (setup +17.4 ps at SS, hold +12.2 ps at
  SS and +7.4 ps at FF), the clock check (insertion 511.2 ps, skew 111.3 ps
  at SS), SLVT share, utilization and channels, both floorplan checks and
  the bank's hashes: all passed.
- the release bars (``make release``, on the build of that ``make
  signoff``): SIGNOFF PASS at ``stlb_bank`` (29 checks) and at ``stlb`` (30
  checks), with every figure equal to the recorded runs'.

An earlier cut of 1.0 ran the bank's part of ``make signoff`` at commit
51ac77a and the top's part at commit 44586f5 in the same clone (record
Closure runs, Release run). Its layouts are the same (every top DEF byte for
byte), and so are its figures; the cut above replaces it, so that the whole
run is one commit.

Version 1.0 is signed off and released at both levels.


Open items
----------

- The top's floorplan check was written for its floorplan and placed
  layouts. Run on the routed and filled layouts of 1.0 and 1.1 it counted
  filler cells as utilization (99.8%) and stopped chain 0 at a
  CKINVDCx20, an INVx2 of the chain that the route stage's repair had
  resized. From commit 21ca629 it leaves fillers and decaps out (63.2% on
  both layouts) and passes clock inverters on a chain, and it also runs on
  the finished layout (the ECO's in 1.1, the top's own in ``top-check``
  from 1.2). Its port-stage rule
  stays a placement rule: the tree stage takes the port stages' regions off,
  and its legalizing moved three flops of port stage 4 by 1.46 um west,
  their left edges 0.38 um into the hub (read from the 1.0 top's tree-stage
  DEF). Those three flops stand so in 1.0 and 1.1.
- The ECO's three nets were found by comparing each register's next-state
  function on random vectors, a one-off probe that the project does not
  keep; the equivalence checker and sign-off's equiv and rtl checks prove the
  result.

- The top of release 1.2 holds +1.8 ps of setup slack at sign-off and
  +1.6 ps in flat timing (1.0 and 1.1: +19.2 and +17.4 ps), on the accept
  path of the issue arbiter, from a grant register through the port's
  accept and the ingress queue's payload select into a bank request
  register. The banks' register means lie 6 to 23 ps after the top's at SS,
  where 1.0 held them within 12 ps (Floorplan, Clocking).
- The four-bank build is checked in simulation only. Replays of waiting
  misses still issue at most one every three cycles (Specification, Miss
  unit).
- The SRAM model has a typical view only, so every figure that rests on its
  timing is an estimate (Hand-off views).
- Margins held at release 1.2: clock skew 109.9 ps at SS against 120 ps;
  flat hold +7.4 ps at FF; the top's hold +7.6 ps (1.0 and 1.1: 111.3 ps,
  +7.4 ps and +7.3 ps, record Closure runs).
- The router's crosstalk repair is switched off, and neither level times
  crosstalk. Every timing margin in the documents leaves coupling out.
- The top's drop is judged where sign-off feeds each bank's current (the
  banks' middle row); the analysis with the current along the bank's pins
  (0.75%) was run by hand, and no project check repeats it (Floorplan,
  Bank current at the middle row).
- Three mutants survive the top's bench (27, 98 and 109) and three the
  bank's (6, 16 and 29) in the runs of 1.0, each with its reason
  (Verification, Mutants). In the draw of the 1.2 RTL, 24, 27, 98 and 109
  survive the top's bench. The storm run of the
  testbench of commit 420af59 catches 24: in CI's run of commit fb1ecf9 the
  draw left 27, 98 and 109 (29 of 30, 18 of 20).
- Scripts: ``flow/flat/table.tcl`` types in both budget versions rather than
  reading them from the constraints; the ECO and shift-mode hold stages find
  their figures by reading SDC text and fail when they find none; the
  long-nets stage picks nets by a 1.5 times span rule, a heuristic.
- Not traced: why the grid variant with only the middle M6 pair wide took
  about 10,000 hold buffers (Floorplan); the history of ``apb_psel``'s flat
  hold (record Closure runs).
- CI ran in 1872 s with the ECO's steps (tenth run, beside the bank's
  sign-off run), after 1661 s and 1782 s for 1.0, and in 1983 s with the
  floorplan check of the ECO's layout (twelfth run, beside a release run),
  and in 2019 s alone (thirteenth run), over its 30-minute aim; the top's
  flow and layout check, one after the other, set it. With 1.2's steps it
  ran in 2118 s beside a ``make signoff`` (fourteenth run), and in 2574 s
  beside another (sixteenth run, commit fb1ecf9), and in 2224 s alone
  (seventeenth run, commit d1e1eb0) and about 2061 s alone (eighteenth
  run, commit 1bd8bbd). The fifteenth run, of
  commit 420af59, failed its four-state run, which started before the
  patched sources were written; commit fb1ecf9 orders the steps. The
  submitted CI run of commit 2b5ab77 failed, most likely on a full disk
  (record CI from a clean clone).
