Release 1.1: the error log's ECO
================================

Release 1.1 changes one rule of the hub: ERR_FIRST (0x010) keeps the first
parity or multiple-hit report after a reset or clear, where 1.0 kept the
latest (Interface, Control registers). In the RTL the change is one
condition in ``stlb_parity_log``: bank, way and code are captured only while
the valid bit is clear (``eco/rtl.patch``). It is made as an ECO on the 1.0
top's routed database, with the bank, its netlist, views and sign-off those
of 1.0.

Start database
--------------

The ECO starts from the 1.0 top's routed database before fill, the output
of its long-nets stage, whose finish stage gave the 1.0 release. There the
rows still have free sites, so the new gates can be placed without moving
or removing a start cell. Fill is placed after the ECO by the top's own
finish stage. Sign-off's frozen check does not count filler cells: run alone
on the 1.0 release build with the 1.0 long-nets DEF as start and the 1.0
finish DEF as final, it read ``cells_added=0`` and ``nets_rerouted=0``.
The design has no spare cells, so this is an all-layer ECO that keeps the
placement.

The netlist change
------------------

Synthesis had merged the capture enable into the next-state logic of the
seven capture registers (``last_bank``, ``last_way``, ``last_code``), so no
single enable net exists. The patched RTL was synthesized with the same
script, and the next-state function of every register of the error log was
compared between that netlist and the 1.0 final netlist on 1,024 random
input vectors (a one-off probe, not kept in the project). The seven capture
registers differed and ``last_valid`` did not. No change of one or two nets
made all seven equal. Three nets of the 1.0 netlist carry the capture:

=================== ================================ ============================== ==============================
Net (1.0 name)      Function                         Change, on the capture loads   New gate
=================== ================================ ============================== ==============================
``_041816_``        hold: a clear, or no report      OR with ``last_valid``         ``eco_first_hold`` (OR2x2)
``_041799_``        reset or clear                   OR with ``last_valid``         ``eco_first_reset_or_clear`` (OR2x4)
``_041797_``        no clear                         AND with not ``last_valid``    ``eco_first_capture`` (AND2x2)
``last_valid`` QN   not valid                        inverted once for the two ORs  ``eco_first_valid`` (INVx2)
=================== ================================ ============================== ==============================

The stage (``flow/eco/first_report.tcl``) finds the registers by name and
the three nets by structure from ``last_valid``'s next-state gate (an
AOI21 whose AND term pairs the hold term with the register's QN, and whose
B input is reset or clear, an OR of the reset and an inverted no-clear). It
moves only the loads that lie in the capture registers' fan-in and not in
the counter's: 3 loads of the hold term, 10 of reset or clear and 2 of no
clear. ``last_valid``'s own gate keeps its inputs, since its next state does
not change. The same probe read all 51 registers of the error log outside
the counter equal to the patched netlist's after the ECO; the equivalence
checker proved the whole final netlist.

Placement and routing
---------------------

Each new gate starts at the mean of the pins that it joins, every other
cell is locked, and the detailed placer moves the four gates to free sites
(1.4 um of displacement in all). The touched nets lose their wires and are
routed again: the three nets whose loads moved, ``last_valid``'s QN net and
the four new nets.

The first try, on the 1.0 release build, let the router work on the whole
database. Its repair also moved the wires of six neighbours of the new
gates, so sign-off's frozen check counted 14 nets routed again against the
planned 8 (``fail nets_rerouted: 14 (at most 8)``). Two placements with 2
and 4 sites of padding around the new gates gave 10 and 12 by a comparison
of the DEFs' routing, and the padding was dropped. The stage now holds every
other signal and clock net as special while the router runs (95,442 nets)
and sets them back after it. The router then reached 0 violations with only
the eight nets changed, and its own check of the whole layout after the
nets were set back read 0 violations.

Timing
------

The top's own timing at the stage's end, flat timing over both levels with
the 1.0 bank, and the paths through the new gates, all on extracted wires.
Flat timing and the clock check were run by ``make signoff`` (below); the
1.0 figures are those of its one-commit run.

============================ ===== ====== ================ ================
Analysis                     Mode  Corner 1.0              1.1
============================ ===== ====== ================ ================
top, flow                    func  SS     +17.4, +12.2     +17.4, +12.2
top, flow                    func  FF     +204.3, +9.3     +204.3, +9.3
top, sign-off                func  SS     +19.2, +12.7     +19.2, +12.7
top, sign-off                func  FF     +200.8, +7.3     +200.8, +7.3
top, sign-off                shift SS     +2663.2, +12.7   +2663.2, +12.7
top, sign-off                shift FF     +3766.2, +7.3    +3766.2, +7.3
flat, both levels            func  SS     +17.4, +12.2     +17.4, +12.2
flat, both levels            func  FF     +204.3, +7.4     +204.3, +7.4
flat, both levels            shift SS     +2638.2, +12.2   +2640.1, +12.2
flat, both levels            shift FF     +3751.1, +7.4    +3751.1, +7.4
new gates' paths, flow       func  SS     n/a              +195.3, +129.9
new gates' paths, flow       func  FF     n/a              +512.9, +59.8
============================ ===== ====== ================ ================

Setup and hold slack in ps. The top's rows are the flow's own timing at the
end of its stage and sign-off's slack check, the flat rows the project's
flat timing with the 1.0 bank. The new gates' paths have far more margin
than the worst paths, which are the same paths as in 1.0, so the stage
needed no repair. It stops with an error when a path through a new gate has
negative slack.
The clock check read the same insertion and skew as 1.0 (511.2 ps and
111.3 ps at SS), since the tree was not touched.

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` ran in a clean clone of commit 92db4f6 and
passed in 6987 s (1 h 56 min). It rebuilt the bank and the 1.0 top, found
their files equal to the 1.0 release, made the ECO and ran both whole
sign-offs with ``--record``, the bank first::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 560 s
    PASS  rtl          6 of 6 items passed, 901 s
    PASS  slack        42 of 42 items passed, 1101 s
    PASS  bench        16 of 16 items passed, 1488 s
    PASS  gatesim      24 of 24 items passed, 2050 s
    PASS  routing      6 of 6 items passed, 2837 s
    PASS  mutants      2 of 2 items passed, 4195 s
    PASS  drc          3 of 3 items passed, 4290 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS stlb-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen figures and the goals set from the planned change before the
ECO's first sign-off run:

================ ====== ==========
Figure           Goal   Measured
================ ====== ==========
cells_added      4      4
cells_removed    0      0
cells_resized    0      0
cells_moved      0      0
nets_rerouted    8      8
================ ====== ==========

Ports, pins, pin order, outline, placement and clock tree read 0 changes
against the 1.0 long-nets DEF. The other figures recorded for ``stlb-eco``
in runs/signoff.csv equal 1.0's, except the cell area (+0.35 um2), the
placed cells (93,234 against 93,230) and the wire length (+55 um). Power is
453.4 mW on the workload run, mode ``func``, corner TT, and the drop 1.89%
(VDD) and 1.53% (VSS), as in 1.0. The mutant draw of the patched design
caught 29 of 30 and 18 of 20, coverage reached 99.8% of lines and 99.2% of
branches.

The project's checks on the ECO's top, in the same run:

==================== ====== =====================================================
Check                Result Figures
==================== ====== =====================================================
bank-check           PASS   the bank's floorplan and scan targets, as in 1.0
top-check            PASS   the 1.0 top's floorplan and placement (kept by the ECO)
scan-check-bank      PASS   2 chains, 3638 cycles
scan-check-top       PASS   16 chains, 5818 cycles, on the ECO's netlist
xcheck               PASS   the patched RTL, 667 cycles, no unknown control output
flat-timing          PASS   the table above, every port group within the second version
top-clock-check      PASS   insertion 511.2 ps, skew 111.3 ps at SS; 339.4, 89.7 at FF
slvt-check           PASS   4.3% (top 7.2%, bank 2.0%)
util-check           PASS   hub 63.2%, bank 65.9% at the finish stage, channels 11.988 um
same-as-1.0          PASS   7 files with the 1.0 release's content
bank-unchanged       PASS   the bank's files as its sign-off run found them
==================== ====== =====================================================

The equivalence checker, outside sign-off, proved the ECO's final netlist
equal to the patched RTL (``make eco-equiv``, in CI). The digest comparison
was seen to fail once on a bad input: with one digest changed it printed
``build/bank/finish/stlb_bank.gds: FAILED, content differs`` and exited 1,
and with a missing file it named the file and exited 1.

The floorplan check on the ECO's finished layout
------------------------------------------------

The top's floorplan check (``flow/check_floorplan_top.tcl``) had run on the
1.0 floorplan and placement only. Run by hand on the routed layouts of the
1.0 top's stages, it failed from the route stage on in three ways, each
traced in the DEFs:

- utilization: it counted filler cells, 99.8% of the hub after finish;
- chain 0: it stopped at ``_069228_``, a CKINVDCx20 on the chain, which
  was an INVx2 after the tree stage and which the route stage's repair
  resized, and it passes only buffers and INV cells;
- port stage 4: three flops (``queue_payload[15]``, ``queue_payload[32]``,
  ``rsp_frame[6]``) stood at x = 538.6 to 539.0 um, with the channel
  starting at 539.028 um. Placement had put them at the region's west edge
  (540.108 um); the tree stage takes the port stages' regions off, as its
  script says, and its legalizing after hold repair moved them 1.46 um
  west, keeping their rows at the top of the die.

Commit 21ca629 leaves fillers and decaps out of the hub's utilization, as
the utilization check does, passes CKINV cells on a chain as it passes INV
cells, and applies the port-stage rule at the placement alone. Its results
at the floorplan and placement are unchanged (61.8% and 53.7% of the hub,
every chain traced). The new target ``eco-floorplan-check`` runs it on the
ECO's finished DEF: hub 63.2%, 16,387 scan flops on 16 chains, each through
one bank chain. It failed on a copy of that DEF with one SI pin taken off
chain 0's net (``FAIL chain 0 is open``, then the flops left on no chain),
and the 1.0 finish DEF passes it too.
A later commit folds the check's command into one make function that
``top-check`` and ``eco-floorplan-check`` share; both were run again on the
21ca629 build and passed, and the cut copy failed as before.

``make signoff SIGNOFF_JOBS=6`` ran again in a clean clone of commit
21ca629, which adds the target to the ECO's own checks, and passed in 7262 s
(2 h 1 min), with a CI run beside it for 34 minutes::

    SIGNOFF PASS stlb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stlb-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS bank-check
    PASS top-check
    PASS eco-floorplan-check
    PASS scan-check-bank
    PASS scan-check-top
    PASS xcheck
    PASS flat-timing
    PASS top-clock-check
    PASS slvt-check
    PASS util-check
    PASS same-as-1.0
    PASS bank-unchanged

Its recorded figures left runs/signoff.csv unchanged (``git diff`` empty
after both ``--record`` runs): setup +19.2 ps, hold +7.3 ps and 453.43 mW at
``stlb-eco``, and the frozen figures and goals as above.

``make release SIGNOFF_JOBS=6`` on that build passed in 6207 s, with CI's
twelfth run beside it for 33 minutes::

    SIGNOFF PASS stlb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stlb-eco: 31 passed; not applicable: antenna, rebuilt, faults

with ``record`` 18 of 18 and 19 of 19, ``frozen`` 6 of 6 and ``goals`` 8 of
8. Release 1.1 thus has both runs, sign-off and release bars, on clean
clones of commit 92db4f6 and of commit 21ca629.

Earlier clean-clone runs
------------------------

Two clean-clone runs before this one did not finish. The first (commit
403cc16) was stopped to take a change of its own checks: the floorplan
checks of the ECO's top had been pointed at the routed and filled layout,
where they do not apply (Release notes, Open items). The second (commit
33c258a) passed the bank's sign-off, but every check of the ECO's run
failed with ``design: there is no file build/eco/src/design.json``, since
``signoff-eco`` built the ECO's layout and not the patched sources or their
reference netlist. The same run's ``same-as-1.0`` failed on the bank's GDS,
which differed from 1.0's in 896 bytes, all of them dates in the library
and structure headers; the comparison now leaves those dates out. Commit
92db4f6 mended both.

Release bars
------------

Both release runs ran on the build of the ``make signoff`` above, with
nothing rebuilt in between. ``make release-bank SIGNOFF_JOBS=6`` gave
SIGNOFF PASS at ``stlb_bank`` in 1139 s (29 checks, ``record`` 18 of 18).
``make release-eco SIGNOFF_JOBS=6``, in the next session, checked that the
bank's files were those of its sign-off run and then gave, in 4471 s::

    PASS  frozen       6 of 6 items passed, 281 s
    PASS  slack        42 of 42 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 4427 s
    PASS  mutants      2 of 2 items passed, 4459 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS stlb-eco: 31 passed; not applicable: antenna, rebuilt, faults

With both, release 1.1 has sign-off's verdict and its release bars at both
levels, on one build of commit 92db4f6.

Not checked
-----------

The ECO's probe of the next-state functions is not part of the project. The
placement of the new gates was judged by the router and sign-off's checks
only; a picture of the ECO's area was tried with every layer and with the
signal layers hidden, and neither showed the four gates apart from their
neighbours, so none is kept.
