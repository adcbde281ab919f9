First global route of the top
=============================

The top was synthesized at full size, floorplanned, placed with its scan
chains stitched and globally routed once, with the eight banks as the bank's
abstract and slow timing model written from the routed bank. The run answers
two findings of the design review: the M6 use over the banks next to the hub
(R10) and which areas set the outline (R11). Timing is at the SS corner with
ideal clocks and placement parasitics, so every slack below is an estimate.

Commands::

    make top-place top-groute top-check THREADS=8

Outline (R11)
-------------

The bank's own synthesized area sets its outline at 62% utilization, 91.584 x
135.0 um, and the bank's height sets the die's. The hub's cells set its
width: 46,185 cells (16,388 flops, 129 clock gates), 9,406 um2 after the scan
swap, which at 62% of the core height is 112.752 um, against the plan's 50 to
70 um and 35,000 cells. The M6 count would need only 1,133 / 0.60 x 0.064 =
120.9 um of height, so the area and not the M6 count sets the height.

============ ============== =================
Item         Plan           Measured
============ ============== =================
bank         103 x 140 um   91.584 x 135.0 um
hub width    50 to 70 um    112.752 um
die          982 x 140 um   953.316 x 135.540 um
channels     12 um          11.988 um
============ ============== =================

The die has one row of margin (0.27 um) on the north and south, which keeps
the edge rails inside it.

M6 over W1 and E1 (R10)
-----------------------

``flow/top/groute.tcl`` counts the nets whose M6 route guides cross the middle
of W1 and of E1. Over both banks the use stays below 60% of the M6 tracks::

    groute: W1 at x 368.5 um: 1133 M6 wires on 2117 tracks, 53.5 %
    groute: E1 at x 596.8 um: 1078 M6 wires on 2117 tracks, 50.9 %

The top's M6 supply straps (0.288 um every 21.6 um, a pair in each pitch)
take about 4% of the tracks on top of that. W1 carries more than E1 because
the scan and APB wires run west. Global routing ended with 344 tracks over
the adjusted capacity (25% held back on every layer) on 318 gcell edges, 270
of them on M6, and every edge still had free tracks::

    M6   2289270   962496   42.04%   2 / 0 / 270
    [INFO GRT-9011] Tightest area (369.4, 1.1) (371.6, 3.4) um: 113% of what detailed routing can fill

Placed timing
-------------

After timing-driven placement, repair and detailed placement the worst setup
slack is +43.8 ps with no failing endpoint. The worst paths are inside the
hub: the miss unit's retry count to ``stage_miss`` (about 21 stages, logic
bound) and the issue arbiter's grant logic to ``bank_req_fields`` and
``grant_port`` (up to 27 stages). Results from the banks reach the hub with
124 ps to spare. The ready outputs, gated by the clk reset synchronizer, keep
56 ps (``core0_req_ready``) to 284 ps::

    u_hub.u_miss_unit.stage_miss[38]$_DFFE_PP_/D          850.4  806.5   43.8 (MET)
    u_hub.u_issue_arbiter.bank_req_fields[526]$_DFF_P_/D  850.7  797.4   53.3 (MET)
    core0_req_ready (output)                              519.0  462.6   56.4 (MET)

The slack moved between +13 and +74 ps over placements of RTL snapshots a
few minutes apart, and one earlier snapshot missed by 101 ps at
``core7_req_ready``: ``u_hub.u_reset_sync.u_second`` to the port, 17 stages
(15 buffers) over about 510 um, against the 360 ps output budget. Every ready
output is gated by ``rst_sync_n`` from the one synchronizer, whose output
also resets every flop, so the far ports' ready paths cross half the die
through that tree. The synchronizer was then placed in a region at the middle
of the hub, which evens the two directions out:

================================== ============= ============
Run                                core7 ready   core0 ready
================================== ============= ============
synchronizer free (x 425 um)       +14.0 ps      n/a
synchronizer at the hub's middle   +71.0 ps      +56.4 ps
================================== ============= ============

A reset synchronizer in each port stage would take these paths into the
channel for good; that is an RTL change. The arbiter's grant path (27
stages, 830 ps of logic with ideal clocks) is the other one to shorten in RTL.

The bank's model comes from its routed layout, so its arcs hold its own clock
insertion: with ideal clocks at the top, results from the banks read later
and requests into them earlier than they will behind the clock tree.

========================= ===================
Figure                    Value
========================= ===================
setup WNS, TNS (SS)       +43.8 ps, 0 ps
utilization, whole core   86.4% (banks included)
top cells in the hub      53.6% of its area
instances (no banks)      76,282
buffers from repair       1,683 + 1,282
scan chains               16, one bank chain each
========================= ===================

Not run or not checked
----------------------

The early sign-off (``make top-early``) passed lock, placement, exceptions,
constrained and sdc on the placed DEF, with the bank's views. Clock tree, hold
repair, detailed routing and extraction are not part of this run, nor is
flat timing across both levels. Shift mode was read by the early sign-off
only. The first and last flops of each chain are the westmost ones of its
band, which lie in the channels and the hub rather than in the west-end
region.
