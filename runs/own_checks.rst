Project checks
==============

Five make targets cover the targets that the sign-off command does not measure
(``flow/checks.mk``). Each writes under ``build/checks/`` and fails, rather
than passes, when a file is missing, a tool stops or a line cannot be read.
They read the layouts and never run a layout stage. A stage's netlist is
written again from its database when it is older than the database.

The results below are from the bank's finished layout and the top's routed
layout (the top's finish stage had not run). Two threads were used.

=================== ======================================================== ==========================================
Target              Measures                                                 Result on the current build
=================== ======================================================== ==========================================
``scan-check-bank`` Shift through both chains of the routed bank netlist     Pass: chains of 1,787 (inverted) and 1,786
``scan-check-top``  Shift through the 16 chains of the routed top, each bank Pass: 2,800 to 2,877 cycles, 16 chains
                    on its routed netlist
``xcheck``          Four-state RTL run: control outputs never X or Z after   Pass: 667 cycles, 108 responses, 76 walks
                    the resets
``slvt-check``      SLVT share of the cells, each level and the hierarchy    Pass: bank 0.8 %, top 7.0 %, total 3.5 %
``util-check``      Utilization at the floorplan and last stage, channels    Pass: bank 62.7 to 65.8 %, hub 61.8 to
                                                                             61.3 %, every channel 11.988 um
=================== ======================================================== ==========================================

Scan shift
----------

Command::

    make scan-check-bank scan-check-top

``flow/scan_prepare.tcl`` reads the chain files of the flow
(``build/bank/place/scan_chains.txt``, ``build/top/place/scan_chains.txt``)
and the cells of the netlist. A scan flop takes one cycle and inverts (its only
output is QN), the lockup latch takes neither, and a bank adds the length and
inversion of its own chain. Where the chain file records an inversion, the
cells must agree with it. The script also writes a wrapper that ties both
clocks to one shift clock and draws every functional input at random on each
falling edge. Verilator builds the netlist with cell models that Yosys writes
from the kit's LVT and SLVT Liberty, the clock gate model of
``tb/scan/asap7_clock_gate.sv`` (Liberty gives it no function) and the SRAM
model of ``tb/models/fakeram_256x64.sv``. The bench
(``tb/scan/scan_shift_tb.sv``) holds ``scan_en`` at 1 and shifts a walking one
through a chain of zeros and then random bits at 100 MHz. Each ``scan_out``
must show every bit, with the chain's inversion, exactly the chain's length in
cycles after it entered.

The full top was built, with the routed bank netlist in all eight instances
(about 205,000 cells): Verilator took 2 minutes 40 seconds and 2.7 GB, and
the shift of 5,818 cycles under a second. The bank took 23 seconds.

Seen to fail. A copy of the bank netlist in which one flop of chain 0 takes
its scan input from the input of the flop before it (one flop left out)
failed chain 0 (1,815 of 1,852 bits wrong). A copy of the top netlist with the
two scan inputs of ``g_bank[3].u_bank`` swapped failed chains 6 and 7 (111
and 113 bits wrong). Each was run with ``SCAN_BANK_NETLIST=`` or
``SCAN_TOP_NETLIST=`` set to the copy.

Four-state run
--------------

Command::

    make xcheck

The simulator runs the RTL of the top and the bank in four states with the
bench ``tb/xcheck/stlb_xcheck_tb.sv``, which drives every port itself. Both
resets are held for 12 ``clk`` cycles and released three cycles apart. From
the release on, every ``core<i>_req_ready``, ``core<i>_rsp_valid``,
``walk_valid``, ``fill_ready``, ``inv_ready``, ``inv_done``, ``apb_pready`` and
``apb_pslverr`` is sampled on each falling ``clk`` edge and must be 0 or 1.
This covers the synchronizers' cycles, the initialization sweep (every port
ready 267 cycles after ``rst_n``) and 400 cycles of light traffic: each port
offers a lookup about one cycle in eight over 64 pages, a walker model answers
each walk 20 cycles later, one page invalidation and four APB accesses (one to
an unmapped address) are made. The run also fails when no walk or response
passed. Seeds 1 to 3 passed.

Seen to fail. A copy of ``rtl/stlb_port_stage.sv`` without the reset of
``rsp_valid`` (given through ``XCHECK_RTL=``) gave X on all eight
``core<i>_rsp_valid`` for the three cycles before the synchronized reset
released, and the run failed with 24 unknown values. Removing the reset of
``inv_done`` in the invalidate unit was not caught, because the unit's
default assignment clears it on the first edge, while the synchronized reset
is still unknown.

SLVT share
----------

Command::

    make slvt-check

``flow/slvt_check.tcl`` counts the components of the last DEF of each level
by threshold flavour, without taps, fillers and macros. The bank counts eight
times in the total. Each level and the total must be at most 35 % SLVT.

=========== ====== ======= ======= ====== ======
Level       Copies Cells   LVT     SLVT   SLVT %
=========== ====== ======= ======= ====== ======
stlb_bank   8      14,392  14,284  108    0.8
stlb        1      89,694  83,427  6,267  7.0
total              204,830 197,699 7,131  3.5
=========== ====== ======= ======= ====== ======

Seen to fail. A copy of the bank's DEF with two LVT cells in five renamed to
their SLVT twins (``SLVT_BANK_DEF=``) read 40.5 % and failed, though the total
was 25.8 %. A missing DEF failed the check.

Utilization and channels
------------------------

Command::

    make util-check

``flow/util_check.tcl`` reads the floorplan DEF and the last DEF of each
level. Utilization is cells, taps and macros over the core, fillers left out.
The floorplan must start within 2 points of 62 % and the last stage must stay
at or below 80 %. At the top the banks fill their outlines, so the same
figures apply to the hub: at the floorplan all the top's cells over the hub's
area (as its width was sized), later the cells placed in it. The plain
channels at the top (the west end and the six gaps between neighbouring banks)
must be 12 um at most. The span from W1 to E1, which holds the hub and its
two channels, is reported.

============ ========= =====================
Level        Floorplan Last stage
============ ========= =====================
stlb_bank    62.7 %    65.8 % (finish)
stlb, hub    61.8 %    61.3 % (route)
============ ========= =====================

Every channel is 11.988 um, and W1 to E1 is 136.728 um.

Seen to fail. The bank's finished DEF given as its floorplan read 65.8 % and
failed the start. A copy of the top's routed DEF with ``g_bank[1].u_bank``
moved 2 um east failed with channel W4/W3 at 13.988 um. A missing DEF failed
the check.

Bank unchanged
--------------

Command::

    make bank-unchanged

``make signoff`` keeps the SHA-256 of the bank's GDS, abstract and SS, TT and
FF Liberty when the bank's sign-off run starts
(``build/signoff/stlb_bank.sha256``), and the top's sign-off and release runs
first check that those files are unchanged.

Seen to fail. In a scratch clone holding copies of the release's five bank
files and their hashes, the check passed, and then failed on the abstract
after its ``SIZE`` was edited from 91.584 to 91.585 (``stlb_bank.lef:
FAILED``, make exit 2).

Not checked
-----------

The scan check shifts only. Capture through the functional paths is not
simulated, and the two clocks shift in phase, so the lockup latch is passed
but its half cycle of margin is not tested. The channels beside the hub are
not measured, because the hub is flat logic with no outline in the layout.

IR drop is not among these scripts. Sign-off's own ir check measures the
drop of each level against its share of the specification's 3% (1% in the
bank, 2% in the top, in the locked limits), so no script of the project
repeats it, and the sum of the two levels' drops is not checked.

Final layouts
-------------

On the final layouts of both levels (runs/top_eco, final top) every target
above passed again: both scan shifts (16 chains, 5,818 cycles at the top),
the four-state run, SLVT at 0.8% (bank), 5.7% (top) and 3.1% over the
hierarchy, and utilization of 62.7 to 65.8% (bank) and 61.9 to 68.3% (hub)
with every channel 11.988 um. The clock check through both levels passed at
511.3 ps of insertion and 102.5 ps of skew (SS).
