Release notes
=============

Version 1.0
-----------

Version 1.0 is the first hand-off of ``stlb``: the RTL and testbench frozen
at RTL freeze, both levels implemented at the frozen outline, the bank's
port budgets in their second version, and the views that ``make views``
writes (Hand-off views).

Version 1.0 comes from one ``make signoff`` in a clean clone (record Closure
runs, Release run): the bank's part at commit 51ac77a, and the top's part and
the project's checks at commit 44586f5 in the same clone, which changed the
top's flow and the pending list and no file of the bank.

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
- the release bars (``make release-bank`` and ``make release-top``, on the
  build of that ``make signoff``): SIGNOFF PASS at ``stlb_bank`` (29 checks) and at ``stlb`` (30 checks), with
  every figure equal to the recorded runs'.

Version 1.0 is signed off and released at both levels.

Open items
----------

- The SRAM model has a typical view only, so every figure that rests on its
  timing is an estimate (Hand-off views).
- The ``make signoff`` run of 1.0 spans two commits in one clone (above). A
  later run of one commit (7498b5c, same layouts) failed only the top's
  design check, on two testbench runs added after 1.0 (14 runs against 12),
  which were then folded into existing runs (record Closure runs, One
  commit, after the release). Both levels have not yet passed one
  ``make signoff`` of a single commit.
