Hand-off views
==============

``stlb`` goes to chip integration as a hard block that holds eight instances
of the hardened partition ``stlb_bank``. Both levels are handed over, each as
an abstract, a layout, timing models at three corners, a netlist, parasitics
and constraints by mode. ``make views`` writes them into ``build/views/``
from the finished databases of the two levels, and none of them is
committed. Where a stage of the flow already writes a view, the target copies
that file rather than writing another.

Views
-----

The finished databases are ``build/bank/finish/stlb_bank.odb`` and
``build/top/finish/stlb.odb``. The make target in the table is the one whose
rule writes the file, and ``make views`` reaches each of them.

======================================== ============= ======================================== ===========================
File                                     Target        Written by                               Database
======================================== ============= ======================================== ===========================
``stlb_bank.lef``                        bank-views    ``flow/bank/views.tcl``                  bank, route stage
``stlb_bank.gds``                        bank-gds      KLayout, from the DEF                    bank, finish stage
``stlb_bank_SS.lib`` (also TT, FF)       bank-views    ``flow/bank/views.tcl``                  bank, route stage
``stlb_bank.v``                          bank-netlist  ``flow/bank/netlist.tcl``                bank, finish stage
``stlb_bank_SS.spef`` (also TT, FF)      views         ``flow/flat/extract.tcl``                bank, finish stage
``stlb_bank.func.sdc``, ``.shift.sdc``   views         ``flow/views/sdc.tcl``                   bank, finish stage
``stlb.lef``                             views         ``flow/views/abstract.tcl``              top, finish stage
``stlb.gds``                             top-gds       KLayout, with ``stlb_bank.gds`` merged   top, finish stage
``stlb_SS.lib`` (also TT, FF)            views         ``flow/bank/views.tcl``                  top, finish stage
``stlb.v``                               top-netlist   ``flow/top/netlist.tcl``                 top, finish stage
``stlb_SS.spef`` (also TT, FF)           views         ``flow/flat/extract.tcl``                top, finish stage
``stlb.func.sdc``, ``.shift.sdc``        views         ``flow/views/sdc.tcl``                   top, finish stage
======================================== ============= ======================================== ===========================

The bank's abstract and Liberty are the files that the top was built and
timed with. Their rule reads the bank's route stage, and the finish stage
adds only filler cells to it, so the wires and the timing are the same. The
Liberty comparison below times them against the finish stage's netlist and
SPEF.

Abstracts. The bank's signal pins are on M4 at its west edge, its supply pins
are its M5 straps, and M1 to M5 are closed over the whole outline. The top's
signal pins are on its north, south and west edges on M3 to M7, its supply
pins are its M8 and M9 straps, and M1 to M7 are closed over the whole
outline. The rails and lower straps of the supply nets are left out of the
pin shapes, the M8 straps are written whole, and no obstruction is written on
M8 or M9, so that the supply pins can be reached and chip wires can pass
between the straps. Both abstracts were read back into the router's database
without error.

Layouts. The kit has no layout for the SRAM model ``fakeram_256x64``, so its
64 instances (eight in each bank) are empty cells in both GDS files. The
memory's layout must be merged under that name before the chip's DRC and
LVS.

Netlists. Tap and filler cells are left out. The bank's netlist holds its two
scan chains, and the top's netlist holds its 16 chains and instantiates
``stlb_bank`` as a cell.

Parasitics. The kit has one set of extraction rules, so each level is
extracted once and the SS, TT and FF files are copies of that extraction.
The top's SPEF holds the top's wires only, with the bank as its abstract. A
flat analysis reads the bank's SPEF once for each of the eight instances,
as the project's flat timing does. The netlist that the extraction writes
must equal the handed-over netlist, or the target fails. The drivers without
parasitics are tie cells and the buffers of the 214 unread inputs
(``apb_pwdata[31:2]`` and the descriptor bits that the fill rules ignore),
which drive no wire.

Timing models
-------------

Each Liberty file is written in a separate session, with one corner loaded,
from the functional constraints less their ``set_driving_cell`` lines, after
the parasitics are extracted and with the clocks propagated. Every setup and
hold arc of a port therefore counts from the clock pin and holds the clock
tree to the registers behind the port, and each clock-to-output arc holds
the tree to the launching register. The clock pins carry the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. An integrator's
timing with these models counts from the same reference as the project's flat
timing.

The setup and hold arcs hold the constraints' 5% derates on the paths
inside, and the delay arcs hold no derate. A chip analysis with cell
derates therefore derates the clock-to-output arcs and leaves the checks as
they are, which is how the comparison below was timed. The top's model is
written with ``scan_en`` free, as the bank's is, so that it holds the arcs of
``scan_in``, ``scan_out`` and ``scan_en`` beside the functional ones. The
model writer leaves out path exceptions with ``-through`` or ``-to``. At the
top this drops the 5 ns bound from ``scan_in`` to the ``apb_pclk`` registers,
so the arc of ``scan_in[0]`` against ``apb_pclk`` is tighter than the
constraints.

Constraints
-----------

The constraints of each mode are read on the finished database after the
parasitics are extracted, with SS, TT and FF loaded, and written out as the
timer holds them. Each port delay is written with its reference pin, the
register nearest the mean clock arrival at all three corners, so the file
calls no script of the sign-off installation. The driving cell is written
without its library, so that each corner's session takes the cell from the
library of that corner. A second session reads the written file alone, and the target fails
unless it gives the same worst and total slack at every corner and the same
untimed ports. On the layouts of release 1.2 (the build named in the
comparison below) both sessions gave, in ps:

=================== ======= ======= ======= ======= ======= =======
File                Setup   Setup   Setup   Hold    Hold    Hold
                    SS      TT      FF      SS      TT      FF
=================== ======= ======= ======= ======= ======= =======
stlb_bank.func.sdc  77.3    127.1   154.3   23.9    13.0    7.4
stlb_bank.shift.sdc 4637.1  4736.4  4783.5  23.9    13.0    7.4
stlb.func.sdc       1.6     160.1   202.3   17.2    13.2    10.0
stlb.shift.sdc      3632.3  4185.6  4496.7  17.2    13.2    10.0
=================== ======= ======= ======= ======= ======= =======

The bank's functional file holds the second budget version (Port budgets of
the bank, Second version), and the top's shift file times ``scan_en`` as
data. Besides the 214 unread
inputs, the top's functional file leaves ``scan_en`` untimed, and
``rst_n``, ``apb_presetn`` and ``scan_in[0]`` without a hold check. Its shift
file leaves the two resets without a hold check, which their constraints
cut. The bank's files leave no port untimed.

Estimates
---------

The SRAM model ``fakeram_256x64`` has one typical Liberty view, which the
bank's constraints derate by 10% at all corners. The figures below rest on
it and are estimates:

- every path through an SRAM in the bank, which the ``minimum_period`` of
  the bank's models (776.5 ps at SS) and the slack in the table above take
  in
- the SRAMs' clock pin loads in the clock tree figures of both models
- the SRAMs' share of the power and IR-drop figures (3 mW for each SRAM)

The port arcs of both models start and end at registers, because the bank
registers its inputs and drives its outputs from registers
(Specification, Bank interface), so no SRAM delay is in them.

Liberty against the routed levels
---------------------------------

``make views-compare`` times a few ports of each group of both levels twice
at each corner, once through the level's Liberty as a single cell and once
through the level's handed-over netlist with its SPEF. Both sessions read the
handed-over functional constraints without port delays, driving cells, case
analysis and clock uncertainty, and give each port a zero delay from its
clock. An input's setup and hold arcs are the period less its setup slack and
its negated hold slack, and an output's late and early clock-to-output
delays are the period less its setup slack and its hold slack. The top's
layout side takes the bank's handed-over Liberty for the banks. The target
fails on a figure that only one side gives, and on a difference over 5 ps.
``flow/views/compare.tcl`` runs the sessions and
``flow/views/compare_table.tcl`` pairs them into
``build/views/compare/compare.rpt``.

The run was ``make views-compare`` on the build of the release run (record
Closure runs, Release run), and again on the build of the one-commit run of
1.0 (One commit: make signoff and release of 888b406) with the same figures,
with 15
ports of the bank and 30 of the top at SS, TT and FF. It passed. The largest
difference, model less layout, is 0.4 ps in the bank (``err_valid``,
late clock to output at SS) and 0.7 ps at the top (``apb_prdata[0]``, late
clock to output at TT). A first run that read the models without derates put
the clock-to-output figures 16 to 35 ps away from the layouts, which set the
5 ps bound.

Release 1.2
-----------

Release 1.2 hands over the top's views from its new layout, built from the
patched sources (record Release 1.2: a port's lookups to one bank), so every
``stlb`` view differs from 1.1's. The bank's views are those of 1.0: the
bank's GDS, abstract and Liberty carry the 1.0 release's content digests
(``make same-as-1.0``), and its netlist, SPEF and constraints are written
from the same finished database. The 1.2 views are ``make views`` on a
working build whose top and bank DEFs are byte for byte those of the ``make
signoff`` of commit fe442db, and ``make views-compare`` on them passed with
15 ports of the bank and 30 of the top at each corner: the largest
difference, model less layout, is 0.4 ps in the bank (``err_valid``, late
clock to output at SS) and 0.8 ps at the top (``fill_ready``, late clock to
output at SS). The constraint figures above come from that views run.

Release 1.1
-----------

Release 1.1 hands over the top's views from the ECO's finished database,
``build/eco/finish/stlb.odb``, which ``make views`` reads in place of the
top's own finish stage. The bank's views are those of 1.0, since the bank was
not changed. Compared with the views of 1.0 (``make views`` on the build of
the one-commit run of 1.0), content hashes give:

=============================================== ======================================================
Views                                           Against 1.0
=============================================== ======================================================
``stlb.gds``, ``stlb.v``                        changed: four gates and eight nets of the ECO
``stlb_SS.spef`` (also TT, FF)                  changed: the eight nets' parasitics
``stlb_SS.lib`` (also TT, FF)                   changed: the cell area (+0.35 um2) and table values
``stlb.lef``, ``stlb.func.sdc``, ``.shift.sdc`` the same
every ``stlb_bank`` view                        the same
=============================================== ======================================================

The GDS is compared by its content without the dates that the GDS writer
puts in it. The 1.1 views are ``make views`` on the build of the
``make signoff`` of release 1.1 (record Release 1.1: the error log's ECO),
and ``make views-compare`` on them passed: the largest difference, model
less layout, is 0.4 ps in the bank (``err_valid``, late clock to output at
SS) and 0.7 ps at the top (``fill_ready``, late clock to output at TT).

Not checked
-----------

The abstracts were not checked against the GDS. The GDS files are those of
the flow, which ``make views`` copies without further checks, and
sign-off's DRC and LVS runs of each level are in Closure runs. No view
was read by a chip-level tool. The models hold timing only, with no power and no noise
data. Crosstalk is not in the SPEF files or in either model, because neither
level times it.
