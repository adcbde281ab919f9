Bank: first placement
=====================

The bank RTL of commit 540cc1d was synthesized at full size and taken through
the floorplan, scan swap, global placement, stitch of two chains and
detailed placement at 909 ps, SS only, ideal clocks.

Command::

    make bank-place bank-check bank-early THREADS=8

Synthesis gave 10,263 cells, 3,573 of them registers and 46 clock gates,
7,303 um2 with the SRAMs (5,504 um2). The outline at 62% utilization is
91.584 x 135.0 um. Two SRAM pairs side by side set the width, so the height
came down from 140 um to keep 62%. The heights are 1.08 um past a multiple of
2.16 um, because the SRAMs of the north row are flipped in y and their M4
pins must fall on the tracks.

=========== ========= ======= ============== =========
Stage       WNS (ps)  TNS     Utilization    Instances
=========== ========= ======= ============== =========
floorplan   n/a       n/a     62.7%          n/a
placement   +112.2    0       63.2%          13,453
=========== ========= ======= ============== =========

The worst path runs from the B1 request register ``b1_va[13]`` through the
set compare of the PLRU bypass to ``b2_plru[2]``, arriving at 742.6 ps. The
SRAM read paths into B2 keep 179 ps or more. Hold was not repaired here
(worst -10.4 ps, on zero-delay inputs into B0), which the clock-tree stage
takes.

``signoff run signoff/stlb_bank.toml --early`` on the placed DEF gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing
(19,385 timed endpoints). The floorplan check passed at both stages and was
seen to fail on a copy with one SRAM moved by 2 um and on a copy with one
request pin moved to the north edge.

The bank is about a third of the plan's 30,000 cells. Nothing was padded or
cut; see the first synthesis record.
