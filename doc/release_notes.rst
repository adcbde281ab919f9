Release notes
=============

Version 1.0
-----------

Version 1.0 is the first hand-off of ``stlb``: the RTL and testbench frozen
at RTL freeze, both levels implemented at the frozen outline, the bank's
port budgets in their second version, and the views that ``make views``
writes (Hand-off views).

Version 1.0 is not signed off, and no release run was made. It was to be
cut from one ``make signoff`` from a clean checkout, and that run (commit
3bb5abb for the top, 4249343 for the bank, record Closure runs, Final
sign-off) gave:

- ``stlb_bank``: SIGNOFF PASS, 28 checks, with its record.
- ``stlb``: failed ``electrical`` (slew over 320 ps at 4 pins, worst
  613.6 ps), ``ir`` (3.89% on VDD and 3.93% on VSS against 2%) and
  ``clocks`` (7 port registers more than 45 ps from the mean arrival).
  The other 26 checks passed, ``levels``, ``drc``, ``lvs`` and ``mutants``
  among them: SIGNOFF FAIL.
- project checks on that build: the scan shift of both levels, the
  four-state run, SLVT share, utilization and channels, both floorplan
  checks and the bank's hashes passed; the clock check (skew 128.4 ps) and
  flat timing (setup -23.3 ps at SS, hold -15.7 ps at FF) failed.

That top's flow held every pin to 180 ps of slew, which unbalanced the clock
trees, and the limit was reverted at commit 467b4cf. A build of that final
flow passes flat timing in both modes (setup +1.5 ps at SS, hold +3.1 ps at
FF), the clock check (skew 109.3 ps at SS) and every bank budget, and
sign-off's slack, clocks, power, routing and drop checks without the banks'
current;
its ``electrical`` check fails on one pin at 320.2 ps. It was not run whole.

``signoff run --release`` was not run at either level. A release run is a
whole run, one whole run may run at a time, and the top's takes about two
hours, which did not fit after the recorded runs.

Open items
----------

- The top's slew at sign-off: 1 pin at 320.2 ps on the final flow
  (``signoff/pending``).
- The top's IR drop where sign-off feeds each bank's current at one point:
  3.89% and 3.93% (``signoff/pending``).
- The top's whole sign-off run on the final flow, and ``signoff run
  --release`` at both levels.
- Flat timing and the top's own timing count from register means that stand
  8.6 ps (SS) and 8.4 ps (FF) apart on the final flow, the banks later.
- The SRAM model has a typical view only, so every figure that rests on its
  timing is an estimate (Hand-off views).
