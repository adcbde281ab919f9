Floorplan, clocking and power
=============================

The block is a strip between the core row on the north and the L3 and mesh
row on the south. The hub sits in the middle with four banks on each side,
and the west banks are mirrored (MY) so that every bank's interface edge faces
the hub.

Strip
-----

From west to east: a 12 um region for the APB slave, the scan port buffers
and the first and last chain flops; banks W4 to W1; the hub with the clock
root; banks E1 to E4. Channels between partitions are 12 um.

Each core's span of the north edge contains one channel, and the core's port
pins sit above it with its port stage at the top of the channel: core 0 W4/W3,
core 1 W3/W2, core 2 W2/W1, core 3 W1/hub, core 4 hub/E1, core 5 E1/E2, core 6
E2/E3 and core 7 E3/E4. Walk, fill and invalidate pins, ``clk`` and ``rst_n``
sit in the middle third of the south edge, over the hub and its two channels,
on M3, M5 and M7, so that they cross no bank. APB and scan pins sit on the
west edge. Top-level pins over a partition use M7.

Die height
~~~~~~~~~~

M6 is the only east-west layer that the top owns over a bank. Over W1 (and
likewise E1) it carries the buses of the three farther banks, the three
farther core ports, the scan chains and the APB wires:

=============================================== =======
Bus                                             Wires
=============================================== =======
three bank interfaces, 194 each (less clock)     579
three core ports, 160 each (76 + 82 + 2)         480
scan in and out, APB                             about 90
total                                            about 1,150
=============================================== =======

At a pitch of 0.064 um, 140 um hold 2,187 M6 tracks, so the use is about 53%
before the grid's via stacks, below the 60% bound. The die height is the
larger of this height and the height that the area needs.

Bank
----

The eight SRAMs (16.72 x 42.0 um, pins on the west edge on M4) form four
pairs, one for each way. The tag SRAM and the data SRAM of a way face each
other across a pin channel of about 10 um that holds the way's compare and
preselect logic: the west SRAM is mirrored (MY) so that its pins face east,
the east one is R0. Two pairs sit along the north edge and two along the
south edge, flush with the core edge. The middle band holds the interface
registers on the hub side (west for an R0 bank), the FA array, the PLRU state
and the control. The interface pins sit on the west edge at the middle band,
with ``clk`` at its middle.

The bank's grid has M1 and M2 rails and M5 straps over the SRAMs' M4 supply
pins, and its supply pins are on M5. Signals stay on M1 to M5.

Outline
~~~~~~~

Utilization is the area of cells and macros over the core area, 62% at the
start. The bank outline comes from the bank's own synthesized area and the
hub's width from the hub's own area. The figures below are the plan's
estimates; the measured ones are in runs/ (first synthesis).

========== ================ ============== =========================
Level      Macros (um2)     Cells (est.)   Outline at 62%
========== ================ ============== =========================
bank       8 x 702 = 5,618  30,000         about 103 x 140 um
hub        none             35,000         50 to 70 um wide
========== ================ ============== =========================

Clocking
--------

The clock enters at the middle of the south edge. A top-level trunk on M6 and
M7 feeds each bank's ``clk`` pin, the hub and the channels. The insertion
delay from the ``clk`` pin to any register or SRAM is at most 650 ps, and the
skew over both levels at most 120 ps. The split is about 350 ps in the top
and 300 ps in the bank, with the near banks' branches delayed to match the
far ones. SRAM clock pins hang on the register tree.

The trunk is balanced at the clock tree stage on estimated wires, against the
bank's own arrival ranges measured on its routed layout. The routed trunk runs
on wide M6 and M7 wires and reaches the far banks sooner than that estimate,
by up to 50 ps on the first routes. A scripted ECO on the routed database
(``flow/top/eco.tcl``) therefore times each bank's ``clk`` pin on extracted
wires and adds delay buffers at the pin of any bank whose SRAMs would
otherwise be clocked more than 100 ps before the latest register of either
level. The remaining 20 ps of the skew limit cover the difference between the
flow's extraction and sign-off's.

In shift mode both clocks come from one shift clock, so the crossings and the
scan steps between ``clk`` and ``apb_pclk`` registers have a hold check. A
second ECO stage (``flow/top/shift_hold.tcl``) repairs hold on the routed
wires with both modes loaded, so that no repair takes setup slack from the
functional mode.

``apb_pclk`` has its own small tree in the west-end region.

Power
-----

The top's grid is a mesh on M8 and M9 that reaches the banks and the top's
own rows through M6 and M7. The static IR-drop budget of 3% for each rail is
split into 1% in the bank and 2% in the top, with 3 mW for each SRAM. Power
sources are bumps on M9 at a regular pitch.

Scan
----

Every flop except the reset synchronizers is scanned. Each bank has two
chains. Top-level chain k starts and ends in the west-end region and contains
one bank chain and a segment of hub flops. Flops of the ``apb_pclk`` domain
form their own segment, behind a lockup latch. Scan flops are swapped in
after the floorplan and stitched by location after the first global
placement.

Cells
-----

Cells are LVT, with SLVT on critical paths up to 35% of the cells.
