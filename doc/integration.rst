Integration
===========

``stlb`` serves one cluster of eight cores, and the 128-core die carries 16
instances. Each instance is a strip about 7:1 that stands between its
cluster's core row on the north and the L3 and mesh row on the south, with
banks W4 to W1, the hub and banks E1 to E4 from west to east (Floorplan,
clocking and power, Strip). The ports and their protocols are defined in the
Interface document and are not repeated here. This document gives what the
chip must provide around the block, and which hand-off view carries it. The
views and their making are described in Hand-off views. The views run named
below is ``make views`` on the build of release 1.2 (record Release 1.2: a
port's lookups to one bank).

Placement
---------

The block is placed in R0, with its north edge facing the core row. The
outline is 953.316 x 135.540 um, frozen at RTL freeze and given as fixed
numbers in the floorplan (Floorplan, clocking and power, Outline), and it is
the ``SIZE`` of ``stlb.lef``. The pin sides are set for R0, and no other
orientation was studied.

Core ``i`` must sit above its port pins. Each core's span of the north
edge contains the channel that holds its port pins and its port stage, from
core 0 over the W4/W3 channel to core 7 over the E3/E4 channel. The walk,
fill and invalidate port faces the L3 and mesh row in the middle third of the
south edge, and the APB and scan ports face west, where the cluster's test
and control wiring must arrive.

Pins
----

Pins by side and layer, as ``stlb.lef`` of the views run gives them (x from
the west edge, y from the south edge, in um):

=============================== ===== ======= ================== ==================
Pins                            Side  Count   Layers             Span
=============================== ===== ======= ================== ==================
``core0_*``                     north 161     M3, M5, M7         x 104.4 to 115.2
``core1_*``                     north 161     M3, M5, M7         x 208.3 to 218.7
``core2_*``                     north 161     M3, M5, M7         x 312.1 to 322.3
``core3_*``                     north 161     M3, M5, M7         x 415.8 to 426.2
``core4_*``                     north 161     M3, M5, M7         x 538.9 to 549.8
``core5_*``                     north 161     M3, M5, M7         x 642.9 to 653.4
``core6_*``                     north 161     M3, M5, M7         x 746.4 to 757.4
``core7_*``                     north 161     M3, M5, M7         x 849.4 to 860.3
``fill_*``                      south 520     M3, M5, M7         x 414.3 to 550.5
``walk_*``                      south 70      M3, M5, M7         x 477.4 to 509.1
``inv_*``                       south 65      M3, M5, M7         x 472.0 to 493.6
``rst_n``                       south 1       M7                 x 473.3
``clk``                         south 1       M7                 x 482.4
``apb_*``                       west  83      M4                 y 4.2 to 134.8
``scan_*``                      west  33      M4                 y 0.8 to 91.0
=============================== ===== ======= ================== ==================

Pins stand at least four tracks apart, so that the vias from neighbouring M7
pins down to M6 keep the end-of-line spacing (``flow/top/pins.tcl``). The
chip's wires must meet each pin on the pin's layer.

Supply
------

``VDD`` and ``VSS`` are joined on the top's M8 and M9 straps, which are the
supply pins of ``stlb.lef``. The straps are 1.6 um wide, and the straps of
``VDD`` and ``VSS`` alternate at a pitch of 10.8 um for each net, 2.6 um
apart (``flow/top/pdn.tcl``). Each net has 88 M9 straps running north to
south over the whole height and 13 M8 straps running east to west over the
whole width. The chip's grid must land on the M9 straps, where the block's
power sources are assumed (Floorplan, clocking and power, Power).

The specification gives each rail 3% of static IR drop, 1% in the bank and 2%
in the top, with 3 mW for each SRAM (Floorplan, clocking and power, Power).
Sign-off counts the top's share from ideal supplies on its M9 straps and the
bank's from ideal supplies on the bank's M5 supply pins, so the chip's
drop to the M9 straps is outside the 3%. The figures:

======= ================ ================================================================
Level   Drop (VDD, VSS)  Run
======= ================ ================================================================
bank    0.61%, 0.58%     bank's sign-off run of release 1.2, the same as 1.0's
top     1.89%, 1.53%     top's whole sign-off run of release 1.2
======= ================ ================================================================

The whole run feeds each bank's current at one point on each of its M5
supply pins, at the bank's middle row, where the worst drop lies. A hand
analysis with each bank's current spread along its M5 supply pins read
0.75% and 0.76% (Floorplan, clocking and power, Bank current at the middle
row). Releases 1.0, 1.1 and 1.2 read the same figures.

Power
-----

The block draws 453.9 mW at the TT corner in mode ``func``, with ``clk`` at
0.909 ns and ``apb_pclk`` at 5.0 ns. This is sign-off's power check of
release 1.2 (``make signoff`` of commit fe442db) on the activity of the
testbench's ``workload`` run, in which every port offers one lookup each
cycle, spread over the eight banks, all hits (Verification, Runs). The
activity comes from a simulation without cell delays, so glitch power is
not included.

======================= ==========
Part                    Power
======================= ==========
eight banks             414.0 mW (51.75 mW each, from the bank's own run)
top, internal           20.1 mW
top, switching          19.1 mW
top, leakage            0.24 mW
block                   453.4 mW
======================= ==========

The top's clock network takes 6.2 mW of its share. The SRAM model has no
power data beyond its Liberty view, so the banks' figure, and the drop that
rests on it, are estimates. The IR drop figures above were computed with
this power.

Clocks
------

================ ============ =========== ========================
Clock            ``func``     ``shift``   Pin
================ ============ =========== ========================
``clk``          909 ps at SS 10 ns       south edge, M7
``apb_pclk``     5.0 ns       10 ns       west edge, M4
================ ============ =========== ========================

The modes are defined in the Specification (Clocks and modes). The two
clocks are asynchronous in ``func``. In ``shift`` both pins must be driven
from the tester's shift clock with aligned edges, because chain 0 passes from
``apb_pclk`` flops to ``clk`` flops through a lockup latch and the shift
constraints time that step as synchronous.

``clk`` enters at the middle of the south edge and reaches the registers
and SRAMs of both levels through the top's trunk (Floorplan, clocking and
power, Clocking). The specification bounds the insertion at 650 ps and the
skew over both levels at 120 ps. The figures of release 1.2's ``make
signoff``:

============= ====== =========== ======= ==========================================================
Clock         Corner Insertion   Skew    Run
============= ====== =========== ======= ==========================================================
``clk``       SS     532.3 ps    109.9   clock tree check through both levels
``clk``       FF     327.2 ps    74.3    same run
``apb_pclk``  SS     500.7 ps    58.5    same run
============= ====== =========== ======= ==========================================================

The port budgets count from the mean clock arrival at the block's registers
(Port budgets of the bank). Each Liberty model holds the tree inside its
arcs, and its ``clk`` and ``apb_pclk`` pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. At SS, for a rising edge with no slew at the
pin, the top's model of the views run gives 372.4 to 485.2 ps for ``clk`` and
405.2 to 471.4 ps for ``apb_pclk``. The chip's tree must bring the edge to
each instance's ``clk`` pin earlier than to the registers of the
neighbouring cores and of the L3 and mesh row by the block's mean register
arrival, which lies in that range, so that the registers on both sides of a
port see the clock together. Any difference is skew against the 360 ps
budgets of the core ports and the 450 ps budgets of the south ports. The
block has no path to another instance. In ``func``, ``apb_pclk``
needs no balancing against ``clk``.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their domain (Interface, Resets, which gives their
effects).

================= ================== ==========================================================
Reset             Minimum length     Budget at the pin
================= ================== ==========================================================
``rst_n``         8 ``clk`` cycles   450 ps of the 909 ps bound to the synchronizers
``apb_presetn``   4 ``apb_pclk``     2.0 ns of the 5 ns bound to the synchronizer
================= ================== ==========================================================

The bounds count from the clock edge at the pin, without the tree's
insertion, and have no hold or removal check, because each reset is released
through its synchronizer.

Either reset can be asserted alone, or both together, in any order. After
``rst_n`` is released, the banks sweep all entries invalid before any ready
output rises. The four-state run saw all ports ready 267 ``clk`` cycles
after the release (Project checks, Four-state run). A ready output is low
while its reset is low, so no transfer is taken in reset. The walker must be
reset by the same ``rst_n`` as the block.

Walker
------

The walker takes walks on ``walk_*`` and returns one line on ``fill_*`` for
each (Interface, Ports, Descriptors and Fill). The block sends walks in order
and takes fills in any order.

- ``walk_id`` names one of the 16 miss table entries. It is in use from the
  walk's transfer until its fill is accepted, and the block does not send it
  again before then. The walker must return exactly one fill with
  ``fill_id`` equal to that ``walk_id``.
- A walk that cannot be completed is returned with ``fill_size`` 3. The
  requester then gets a fault response, and nothing is installed.
- The walker must be reset by ``rst_n``. After ``rst_n`` alone the block
  starts ``walk_id`` again from 0, and a walk left outstanding in the walker
  would answer a new miss with another page's line (Design review). A fill
  whose ``fill_id`` holds no walk is accepted and dropped.

APB
---

The APB3 slave on ``apb_pclk`` holds the enables and the parity-error log
(Interface, Control registers). Its inputs are sampled and its outputs
driven at the rising edge of ``apb_pclk``, with 2.0 ns for the master's side
of each path. ``apb_pready`` is low while ``apb_presetn`` or its synchronized
copy is low.

Release 1.1 changes what software reads at 0x010. The register, now named
ERR_FIRST, keeps the first parity or multiple-hit report after ``rst_n`` or
after a write of ERR_CLEAR, where 1.0 kept the latest. The report that
locates a corrupted SRAM word is therefore no longer overwritten by the
reports of later lookups of the same word. ERR_COUNT still counts every
report. Software that reads the log, clears it and reads it again sees the
same fields as in 1.0, and the offsets, fields and ports are unchanged.
Release 1.2 changes no port or register. It changes only how fast a core's
lookups to one bank issue (Interface, Lookup).

Scan
----

Every flop except the reset synchronizers is on a chain (Floorplan, clocking
and power, Scan). The top has 16 chains between ``scan_in[k]`` and
``scan_out[k]`` on the west edge. Chain ``k`` runs east along the lower half
of its band of hub flops, through chain ``k mod 2`` of bank ``k / 2`` (W4 for
chains 0 and 1, E4 for chains 14 and 15), and back west along the upper half
(``flow/top/scan_stitch.tcl``). Chain 0 starts with the 70 ``apb_pclk`` flops,
followed by a lockup latch. The bank's two chains are stitched the same way
inside the bank (``flow/common/scan_stitch.tcl``).

====================== ============ ========= ===========================================
Chain                  Length       Inverts   Run
====================== ============ ========= ===========================================
top chain 0            2,877        yes       scan shift check, recorded sign-off build (Closure runs)
top chains 1 to 15     2,803 to     odd: no,  same run
                       2,807        even: yes
bank chain 0           1,787        yes       scan shift check of the same build
bank chain 1           1,786        no        same run
====================== ============ ========= ===========================================

A scan flop drives the chain from its inverted output, so a chain
inverts when it holds an odd number of flops. Chain 15 is 2,803 long and
inverts. The order of each chain is recorded by the placement stage in
``build/top/place/scan_chains.txt`` and ``build/bank/place/scan_chains.txt``,
which are not among the views. ``scan_en`` must be 0 in functional
operation and 1 while the chains shift at up to 100 MHz. It is timed as data
in ``shift``, since the chains switch between shift and capture within one
shift period: it must arrive at the west-edge pin within 4000 ps of the
block's mean register clock arrival, as every other input in that mode, and
reaches the banks on a trunk of its own (Port budgets of the bank, Modes).

Keep-outs and routing over the block
------------------------------------

``stlb.lef`` closes M1 to M7 over the whole outline, so chip signals can
cross the block on M8 and M9 only, between its supply straps. The top's rows
stand 0.27 um inside the north and south edges. The block asks for no halo,
and none was analysed at the chip level.

Views
-----

======================= =====================================================================
View                    Use
======================= =====================================================================
``stlb.lef``            chip floorplan and routing: outline, pins, supply pins, obstructions
``stlb.gds``            chip assembly, DRC and LVS, once the SRAM layout is merged
``stlb_SS.lib`` etc.    chip timing and clock tree at SS, TT and FF
``stlb.v``              chip LVS, gate-level simulation and equivalence, with ``stlb_bank.v``
``stlb_SS.spef`` etc.   flat timing of the chip through the block, with the netlists
``stlb.*.sdc``          the block's timing by mode, resolved, to time it alone or check budgets
``stlb_bank.*``         the same for the bank, for flat analysis and for LVS of the bank cell
======================= =====================================================================
