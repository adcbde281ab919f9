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

Port budgets count from the mean clock arrival at the registers. In flat
timing that mean is taken over the registers of both levels, nearly two
thirds of them inside the banks, while the top's own timing, which sees each
bank as a timing model, takes it over the top's registers alone. The two
means agree only when each bank's registers arrive, on average, with the
top's. The trunk is therefore balanced so that the mean of each bank's
registers, from the bank's routed layout with its ``clk`` pin at 0, added to
the arrival at the pin, meets the mean of the top's registers. Each register
counts midway between its early and late arrival, as the port budgets count
it. A bank's figures come from its views' constraints, whose ``clk`` port has
no driving cell, because at the top the trunk drives that pin.

The clock tree stage balances on estimated wires, one delay buffer at a time
at each bank's pin. The routed trunk and register tree come out apart from
those estimates, by up to 40 ps, so a scripted ECO on the routed database
plans each bank again on extracted wires (``flow/top/eco_plan.tcl``): one
buffer more or one fewer at its pin while that brings its mean nearer the
top's, summed over SS and FF, then more where a bank's SRAMs would be clocked
more than the skew goal before the latest sink of either level. The goal is
115 ps, the skew limit less 5 ps. The ECO stage (``flow/top/eco.tcl``) makes
those changes within an incremental route. One buffer moves a bank by about 24
ps at SS and 14 ps at FF. In the top of release 1.0 a single bank stayed up to
12 ps from the top's mean, and the mean over the eight banks within 2 ps of
it. In the top of release 1.2 the top's registers spread from 448 to 532 ps at
SS, so the goal kept every bank at its planned chain but bank 5, which took
one more buffer, and the banks' means lie 6 to 23 ps after the top's at SS and
4 to 30 ps at FF. Flat timing and the port budgets pass with them. The 5 ps
left of the skew limit cover the ECO's own routing and the difference between
the flow's extraction and sign-off's. The repair that follows changes no clock
net.

In shift mode both clocks come from one shift clock, so the crossings and the
scan steps between ``clk`` and ``apb_pclk`` registers have a hold check. A
second ECO stage (``flow/top/shift_hold.tcl``) repairs hold on the routed
wires with both modes loaded, so that no repair takes setup slack from the
functional mode.

``apb_pclk`` has its own small tree in the west-end region.

Power
-----

The top's grid is a mesh on M8 and M9 that reaches the banks and the top's
own rows through M6 and M7. Power sources are bumps on M9 at a regular pitch.
The specification shares the static IR-drop budget of 3% for each rail
between the levels, as 1% in the bank and 2% in the top, with 3 mW for each
SRAM, so that a bank and a top that each pass their own check hold the sum.
The bank's check feeds the bank's M5 supply pins as ideal supplies, and the
top's check feeds the top's M9 straps.

Top supply
~~~~~~~~~~

The straps of ``VDD`` and ``VSS`` run in pairs, and the pitch below is that of
each rail.

====== ========== ========== ==========================================
Layer  Width (um) Pitch (um) Extent
====== ========== ========== ==========================================
M1, M2 0.018      row        rails of the top's rows
M5     0.12       2.7        top's rows only, cut at the bank halos
M6     0.544      10.8       whole width, across the banks
M7     0.544      5.4        whole height
M8     1.6        10.8       whole width
M9     1.6        10.8       whole height, supply pins
====== ========== ========== ==========================================

A cell in a channel draws its current along the M1 and M2 rails to the
nearest M5 strap, up the via stack there and along the strap to the next M6
strap, whose V5 array joins it to the mesh. A channel's rows are 9.828 um
wide between the 1.08 um bank halos. At the former M5 pitch of 5.4 um a strap
of each rail fell into a halo on both sides of the E1/E2 channel, which kept a
single M5 strap for each rail. In the final top of the previous design
state, the port stage and the clock buffers at the channel's north end drew
0.87 mW between y = 118.8 and 129.6 um, and 1.0 mA of it passed the one
two-cut V5 array of ``VDD`` at y = 121.4 um. The worst cell, at (643.5,
124.2) um, dropped 17.7 mV (2.53%): 5.0 mV along 5 um of rail to the strap,
6.6 mV along the strap and its row vias down to the M6 strap, and 6.1 mV
from there to the M9 straps. At a pitch of 2.7 um every
channel has three or four M5 straps for each rail, and no cell is more than
2.7 um from one, so each strap and V5 array carries a third or less of that
current over shorter rails. M5 is the top's layer only in its own rows, so
the denser straps take no track over a bank. They take 10% of the top's M5
tracks, whose use stays at 38% in global routing. Global routing of the same
netlist had no overflow with either pitch (2,631 tracks over the adjusted
capacity at 5.4 um and 2,589 at 2.7 um, on edges that still had free
tracks), and the router finished with no violations.

Every M6 strap crosses every M5 supply pin of every bank, and a V5 array
stands at each crossing: 13 along each pin, 10.8 um apart, and 221 for each
rail of a bank. A bank's current drawn anywhere under its M5 straps therefore
reaches an M6 strap within 5.4 um of M5. In a whole run, sign-off takes
each bank's power from the bank's own run and feeds all of it at the bank's
middle row, and in a run with ``--only`` it counts the banks at 0 W. The grid
was therefore also analysed with sign-off's resistances, sources and cell
powers, plus each bank drawing its own sign-off power (51.7 mW) evenly along
its M5 supply pins.

============================== ========= ====== ====== =====================
Analysis                       M5 pitch  VDD    VSS    Worst place
============================== ========= ====== ====== =====================
sign-off, previous final top   5.4 um    2.53%  2.40%  E1/E2 channel, north
sign-off, current netlist      5.4 um    2.10%  2.02%  E1/E2 channel, north
sign-off, current netlist      2.7 um    1.01%  0.98%  W2/W1 channel, north
with banks, at the bank pins   2.7 um    0.82%  0.77%  E4, east edge
with banks, at the top's cells 2.7 um    1.08%  1.02%  W2/W1 channel, north
============================== ========= ====== ====== =====================

The sign-off rows are its ir check (``--only``, banks at 0 W) on the routed
top, the second and third built from the same netlist and bank in working
builds of the closure. The last two rows are an analysis of the third row's
layout run by hand with OpenROAD's power-grid analysis and the same
resistances and sources. Its script is not part of the project, and no
project check repeats it.

Bank current at the middle row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a whole run, sign-off feeds each bank's 51.7 mW into one node on each of
the bank's M5 supply pins at the bank's middle row (y = 67.77 um). The bank's
standard cells sit in that band, between the north and south SRAM pairs. With
the first grid (M6 straps of 0.288 um whose pair lay 0.2 and 0.6 um from that
row, M7 at 10.8 um) the recorded ``make signoff`` run of commit 3bb5abb read
3.89% on VDD and 3.93% on VSS there (record Closure runs, Final sign-off).
Each pin's current ran along the bank's 0.12 um M5 pin to the two-cut V5
array, then along up to 5.4 um of M6 to the next V6 array and up M7 to the
mesh.

The same analysis was run by hand on the final flow's layout (commit
467b4cf), with the grid rebuilt for each variant and sign-off's resistances,
sources, cell powers and bank feed:

=============================================== ====== ======
Grid over the banks                             VDD    VSS
=============================================== ====== ======
M6 0.288 um at 10.8 um, M7 at 10.8 um (first)   3.89%  3.93%
every M6 pair 0.544 um, straddling the row      2.67%  2.03%
and M7 at 5.4 um (adopted)                      1.89%  1.53%
and M8 at 5.4 um                                1.80%  1.53%
adopted, each bank's current along its pins     0.75%  0.76%
only the middle pair 0.544 um, M7 at 10.8 um    2.80%  2.13%
and M7 at 5.4 um over the banks only            1.90%  1.63%
=============================================== ====== ======

The technology's width table allows M6 no wider than 0.544 um, and the V5
array at a bank pin keeps two cuts at any M6 width. The pair straddling the
row puts both rails' V5 arrays within 0.34 um of it, and M7 at half the pitch
halves the way along M6. The adopted grid covers 10% of M6 (5% before) and
20% of M7 (10%). The denser M8 was not taken, since chip wires cross the block
on M8 between the straps. The last two rows kept the former M6 and M7 tracks
outside the middle row and the banks. A build with that grid took about
10,000 hold buffers at global routing and missed setup by 105 ps after
routing, so it was not taken; the cause was not traced. The
analysis script is not part of the project, and no project check repeats it.
Sign-off's whole run of the release read 1.89% on VDD and 1.53% on VSS, at
the middle of E1 (594.7, 67.77 um), as the analysis did (record Closure runs,
Release run), and so did that of release 1.2.

Scan
----

Every flop except the reset synchronizers is scanned. Each bank has two
chains. Top-level chain k starts and ends in the west-end region and contains
one bank chain and a segment of hub flops. Flops of the ``apb_pclk`` domain
form their own segment, behind a lockup latch. Scan flops are swapped in
after the floorplan and stitched by location after the first global
placement.

``scan_en`` enters on the west edge and is timed in shift mode, where each
bank's budget leaves the top 1000 ps from its port (Budgets, Modes). A buffer
tree for the hub's 16,000 scan flops reached the east banks up to 2.1 ns after
the port, so the banks have a trunk of their own: a ``BUFx12f`` at the port,
then one in each channel along the banks' pin row, each driving the next
channel and the bank whose pin lies on its channel. A second buffer at the
port feeds the hub's scan flops, whose tree is built by repair. The trunk's
cells and nets are kept from repair.

Cells
-----

Cells are LVT, with SLVT on critical paths up to 35% of the cells.
