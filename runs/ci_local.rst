CI from a clean clone
=====================

``bash .ci/run`` ran once from a fresh clone of commit d390b7b, with an empty
HOME, beside two sign-off runs of the layouts. It took 36 minutes and
reported 18 passed and 2 failed::

    PASS bank-gds 38 s
    PASS top-gds 632 s
    PASS top-early 239 s
    PASS top-equiv 19 s
    PASS top-clock-check 9 s
    PASS layout-bank 114 s
    PASS layout-top 773 s
    FAIL flat-timing 51 s
    PASS scan-check-top 177 s
    FAIL function-top 440 s
    PASS function-bank 964 s

flat-timing failed because signoff/pending did not list its miss at that
commit; the row was added after it (hold -4.1 ps at FF, see flat_timing), so
the step now reports open.

function-top failed on an error inside sign-off's mutants check, after 50
mutants had run::

    ERROR mutants      0 of 1 items passed, 401 s
            error run: yosys exited with 1: ERROR: File `mutated.json' not found or is a directory

The same check on the same RTL and testbench, run alone right after
(``signoff run signoff/stlb.toml --only mutants -j 4``), passed with both
items. The run that failed shared the machine with two other sign-off runs
and the flow. The cause inside the check was not traced; if it recurs in CI
it is to be listed with a 'tool:' reason.

Second run
----------

``bash .ci/run`` ran again from a fresh clone of commit cef7988 with an empty
HOME, alone on the machine but for one sign-off run that was stopped in its
first minutes. It took 42 minutes and passed::

    PASS layout-top 865 s
    OPEN flat-timing 62 s
    PASS function-top 1487 s
    19 passed, 0 failed
    open (listed in signoff/pending): 1

The mutants check of the top passed in this run. Both runs took longer than
the 30-minute aim, mostly in the top's function checks and its layout
checks.

Third run, parallel steps
-------------------------

``bash .ci/run`` ran from a fresh clone of commit 52f79c0 with an empty
HOME, with the steps scheduled side by side in dependency order. It passed
in 1648 s (27.5 minutes, against 42 before)::

    22 passed, 0 failed
    open (listed in signoff/pending): 0

The longest steps were the function checks, which start at once beside the
bank's build, and the top's build with its layout checks. Later commits
change documents, the pending list and the ECO scripts' shared procedures;
the folded ECO stage was rebuilt on a working build, not in CI.

Fourth run, final flow
----------------------

``bash .ci/run`` ran from a fresh clone of commit a15eb12 (the flow of the
release run, with the make file's folded result rule) with an empty HOME
and ``CI_JOBS=2``, beside the top's whole sign-off run of the release. It
passed in 3422 s (57 minutes)::

    22 passed, 0 failed
    open (listed in signoff/pending): 0

Two steps at a time, and a sign-off run of four jobs beside them, took it
over the 1648 s of the third run; it was not repeated alone. Later commits
change documents and records only.

A fifth run, of commit e4841fb (the slew check's preamble folded), started
alone with the default five steps at a time, was stopped after 30 minutes to
land between runs: 21 of its 22 steps had passed, and ``layout-top`` (the
top's layout checks by sign-off) was still running. It has no verdict.

Sixth run, routing check apart
------------------------------

``bash .ci/run`` ran from a fresh clone of commit 40f4623 with an empty HOME
and a bare ``PATH``, alone on the machine but for a testbench run of two
jobs. The top's routing check had a step of its own at one job, the function
checks ran at a lower priority, and six steps went at a time. It passed in
2868 s (48 minutes)::

    PASS function-top 1790 s
    PASS top-gds 1500 s
    PASS routing-top 1315 s
    PASS function-bank 1050 s
    PASS layout-top 658 s
    23 passed, 0 failed
    open (listed in signoff/pending): 0

The chain that sets the time is the bank (81 s), the top's flow to GDS and
its routing check. The routing check runs its rule checks one after another
with the run's job count as their thread count, so at one job it took
1315 s against about 860 s in the shared run of four jobs. The same check,
run again on this build at six jobs (``signoff run signoff/stlb.toml --only
routing -j 6``), took 529 s, and the step now runs so (commit 7498b5c). With
that figure the chain comes to about 2110 s (35 minutes), beside 1790 s for
the top's function checks. No whole CI run of that commit has been made
here then (see the seventh run).

Seventh run, final schedule
---------------------------

``bash .ci/run`` ran from a fresh clone of commit 61396b8 with an empty HOME
and a bare ``PATH``, alone on the machine, with the routing step at six jobs.
It passed in 1808 s (30.1 minutes)::

    PASS function-top 1583 s
    PASS function-bank 1001 s
    PASS top-gds 1216 s
    PASS routing-top 513 s
    PASS layout-top 536 s
    23 passed, 0 failed
    open (listed in signoff/pending): 0

The chain of the bank, the top's flow and its routing check set the time,
with the top's function checks ending close behind it.

The CI run of the submission at commit 2b5ab77
-----------------------------------------------

The project's CI ran on commit 2b5ab77 (the seventh run's commit and its
record) and failed with exit code 1 after 1179 s. Its output was not kept,
so the failing step and its message were not seen, and the cause below is
inferred, not shown. At the end of the session that made that commit, the
machine's disk had 5.1 GB free, with about 109 GB in the build caches of
earlier runs; a CI build holds 6.4 GB at its end (the seventh run's), and
1179 s falls inside the top's flow to GDS (1216 s in the seventh run), where
most of that is written. Nothing else in the commit had changed since the
seventh run passed on 61396b8.

What changed: the old caches were removed (93 GB free afterwards), and
``.ci/run`` now prints the free space under ``build/`` and ``/tmp`` and
stops with ``FAIL disk`` when either has less than 12 GB (commit 888b406),
so that a full disk shows as itself and not as a failure inside a stage.
The check was seen to fail with the bar set to 100000 GB
(``CI_MIN_FREE_GB=100000 bash .ci/run``, exit 1 after the line
``FAIL disk: less than 100000 GB free at build``).

Eighth run, after the free-space check
--------------------------------------

``bash .ci/run`` ran from a fresh clone of commit 814fa3b with an empty HOME
and a bare ``PATH``, alone on the machine. It found 98 GB free under
``build/`` and ``/tmp`` and passed in 1782 s (29.7 minutes). The free-space line has since lost its
reason, which stands in the script's comment::

    free space at build: 98 GB (bar: 12 GB, for a build of about 6.5 GB and its temporary files)
    PASS function-top 1572 s
    PASS function-bank 964 s
    PASS top-gds 1174 s
    PASS routing-top 544 s
    PASS layout-top 560 s
    23 passed, 0 failed
    open (listed in signoff/pending): 0

Its build held 6.4 GB at the end, as the seventh run's did.

Ninth run, final commit
-----------------------

``bash .ci/run`` ran from a fresh clone of commit 6fb8d47 (the free-space
line with its bar alone) with an empty HOME and a bare ``PATH``, alone on
the machine, and passed in 1661 s (27.7 minutes)::

    free space at build: 100 GB (bar: 12 GB)
    PASS function-top 1523 s
    PASS function-bank 912 s
    PASS top-gds 1102 s
    PASS routing-top 483 s
    PASS layout-top 506 s
    23 passed, 0 failed
    open (listed in signoff/pending): 0

Tenth run, release 1.1
----------------------

``bash .ci/run`` ran from a fresh clone of commit 55f7596 with an empty HOME
and a bare ``PATH``. It has three more steps: ``function-eco`` (sign-off's
lock, design and bench checks on the patched design and bench),
``eco-gds`` (the ECO on the top that CI has just built, its finish stage
and GDS) and ``eco-equiv`` (the ECO's final netlist against the patched
RTL). The clean-clone ``make signoff`` of release 1.1 shared the machine
with it for its first 35 minutes (the bank's whole sign-off run at six
jobs). It passed in 1872 s (31.2 minutes)::

    free space at build: 92 GB (bar: 12 GB)
    PASS function-top 1703 s
    PASS function-bank 997 s
    PASS top-gds 1222 s
    PASS routing-top 544 s
    PASS layout-top 576 s
    PASS function-eco 270 s
    PASS eco-gds 64 s
    PASS eco-equiv 66 s
    26 passed, 0 failed
    open (listed in signoff/pending): 0

The ECO's steps wait for the top's GDS and run beside its layout checks, so
they add little to the run. Its build held 7.8 GB at the end, against 6.4 GB
before the ECO. The commits after 55f7596 change the sign-off targets
(``signoff-eco``, ``same-as-1.0``) and the documents, which CI does not
run, and CI was not run again on the last commit.

Eleventh and twelfth runs, release 1.1
--------------------------------------

``bash .ci/run`` ran twice more from fresh clones with an empty HOME and a
bare ``PATH``, each beside a sign-off run at six jobs:

- commit 53b351e, beside the ECO's whole sign-off run of the second
  clean-clone ``make signoff`` (record Release 1.1: the error log's ECO):
  26 passed, 0 failed, 2056 s (34.3 minutes), ``function-top`` 2027 s;
- commit 4544a9a, which adds the step ``eco-floorplan-check`` (the top's
  floorplan check on the ECO's finished layout, after ``eco-gds``), beside
  ``make release`` on that ``make signoff``'s build: 27 passed, 0 failed,
  1983 s (33.0 minutes)::

    PASS function-top 1856 s
    PASS function-bank 1048 s
    PASS top-gds 1298 s
    PASS layout-top 610 s
    PASS routing-top 599 s
    PASS function-eco 266 s
    PASS eco-equiv 90 s
    PASS eco-floorplan-check 32 s
    27 passed, 0 failed
    open (listed in signoff/pending): 0

In the twelfth run the layout chain set the length: the bank's GDS and
views (44 s), the top's flow to GDS (1298 s) and its layout check (610 s),
1952 s in all, with ``function-top`` (sign-off's bench and design checks of
the top, at a lower priority) close behind at 1856 s. In the eleventh,
``function-top`` took 2027 s and set it. Each build held 7.8 GB. Neither run had the machine to itself, so neither shows
whether CI meets its 30-minute aim alone.

Thirteenth run, machine to itself
---------------------------------

``bash .ci/run`` from a fresh clone of commit ea4b8e0 (the floorplan check's
command in one make function), empty HOME, bare ``PATH``, with nothing else
running: 27 passed, 0 failed, 2019 s (33.7 minutes)::

    PASS function-top 1674 s
    PASS top-gds 1336 s
    PASS function-bank 985 s
    PASS layout-top 608 s
    PASS routing-top 583 s
    PASS top-check 10 s
    PASS eco-floorplan-check 31 s
    27 passed, 0 failed
    open (listed in signoff/pending): 0

The layout chain set it: the bank's GDS and views (44 s), the top's flow to
GDS (1336 s) and its layout check (608 s), 1988 s in all. Alone, CI is 3.7
minutes over its 30-minute aim, and scheduling cannot take that off, since
the chain is one step after another; a shorter run needs a faster top flow
or layout check. Not done here.

Fourteenth run, release 1.2
---------------------------

``bash .ci/run`` from a fresh clone of commit 4c82555 (the top built from
the patched sources, the four ECO steps out), empty HOME, bare ``PATH``,
beside the ``make signoff`` of commit fe442db at six jobs for its whole
length: 23 passed, 0 failed, 2118 s (35.3 minutes)::

    PASS function-top 2114 s
    PASS top-gds 1166 s
    PASS function-bank 1090 s
    PASS layout-top 722 s
    PASS routing-top 650 s
    PASS top-early 291 s
    PASS scan-check-top 268 s
    23 passed, 0 failed
    open (listed in signoff/pending): 0

``function-top`` set the length here: sign-off's bench, coverage and
mutants of the top, on the patched testbench, whose workload run is longer,
at a lower priority beside a sign-off run. The layout chain took 1949 s
(bank 61 s, top flow 1166 s, layout check 722 s). The build held 6.3 GB.
The run does not show whether CI meets its 30-minute aim alone.
