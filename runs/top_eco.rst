Top with pins apart and two ECO stages
======================================

The rebuilt top of ``top_route`` missed three targets: clock skew through both
levels (127.3 ps against 120 ps), four M6 end-of-line router violations at
core0's pins, and shift-mode hold (-33.7 ps at SS in sign-off). This run
changed the pin placement and added two scripted ECO stages on the routed
database. The RTL and the bank were not changed; the bank's stages ran again
and kept their outputs byte for byte.

Command::

    make top-gds THREADS=8
    make top-clock-check top-check top-equiv scan-check-top util-check slvt-check flat-timing

The top took 6 minutes from synthesis to GDS.

Causes
------

Skew. The clock tree check printed::

    FAIL SS clk: insertion 539.8 ps (limit 650), skew 127.3 ps (limit 120)
      g_bank[0].u_bank: pin 236.8 ps, registers 453.5 to 474.9 ps, macros 412.5 to 424.9 ps
      g_bank[7].u_bank: pin 301.6 ps, registers 518.3 to 539.8 ps, macros 477.3 to 489.8 ps

At the clock tree stage the trunk had put every bank's registers within 1 ps
of the top's mean on estimated wires. Routed, W4's pin came 65 ps before E4's.
The trunk's hops run on wide M6 and M7 wires, faster than the estimate, and
the delay buffers at the near banks' pins read slower once routed. The top's
own registers spread over 81.5 ps after routing, so W4's SRAMs set the
earliest sink and E4's registers the latest.

Router violations. Neighbouring M7 pins of ``core0_req_va[27]`` and
``core0_rsp_tag[5]`` stood two tracks (128 nm) apart at the north edge, and
their vias down to M6 broke the end-of-line rules, which the router could not
mend by moving wires.

Shift hold. The functional constraints cut the crossings between ``clk`` and
``apb_pclk`` for hold, and in shift mode both clocks come from one source, so
no stage repaired those paths for hold.

Fixes
-----

- ``flow/top/pins.tcl``: pins at least four tracks apart
  (``place_pins -min_distance 4 -min_distance_in_tracks``). The router then
  finished with no violation.
- ``flow/top/eco.tcl``, after the route stage: each bank's ``clk`` pin is timed
  on extracted wires, and a bank whose SRAMs would come more than 100 ps
  before the latest sink of either level gets delay buffers at its pin. W4
  and W3 got one ``BUFx4_ASAP7_75t_L`` each (226.3 to 253.2 ps and 227.5 to
  253.2 ps). Their old wires were removed and the new nets routed.
- ``flow/top/shift_hold.tcl``: hold repair on the routed wires with the
  functional and the shift constraints loaded as two modes. A first try with
  the shift constraints alone and a margin of 5 ps put in 794 buffers and
  resized 242 cells, and setup at SS fell from +25.2 to +2.3 ps, because that
  repair could not see the functional mode. With both modes and a margin of
  2 ps it put in 105 buffers, resized 16 cells, and setup stayed +25.2 ps.

Figures
-------

Slack in ps, from the stages' own reports on extracted wires (the scenes
``SS_shift`` and ``FF_shift`` only at the shift_hold stage).

=========== ======== ======== ======= ======= ================
Stage       Setup SS Setup FF Hold SS Hold FF Shift hold SS/FF
=========== ======== ======== ======= ======= ================
cts         -22.3    119.1    -21.5   -21.7   n/a
groute      1.0      184.0    11.0    1.4     n/a
route       25.2     206.3    12.9    3.1     n/a
eco         25.2     206.3    12.9    3.1     n/a
shift_hold  25.2     206.3    12.9    3.1     12.9 / 3.1
finish      25.2     206.3    12.9    3.1     n/a
=========== ======== ======== ======= ======= ================

Before the shift_hold stage its repair read -5.1 ps (SS) and -22.2 ps (FF)
of shift-mode hold on 6 endpoints, the worst at
``u_hub.u_parity_log.u_clk_sync.capture[1]``. The router's last check
(``finish_drc.rpt``) is empty. The finished top has 100,347 instances without
banks and fillers, at a utilization of 87.6%.

Clock tree check on the finished top::

    PASS SS clk: insertion 516.9 ps (limit 650), skew 99.5 ps (limit 120)
      top registers: 16335, 441.8 to 502.0 ps
    PASS FF clk: insertion 318.3 ps (limit 650), skew 61.0 ps (limit 120)
    PASS SS apb_pclk: insertion 459.1 ps (limit 650), skew 9.6 ps (limit 120)

Flat timing over both levels (``make flat-timing``) passed in both modes at
SS and FF: functional setup +23.3 ps at SS and hold +0.7 ps at FF, shift hold
+12.9 ps at SS and +0.7 ps at FF. The other checks named above passed.

Sign-off and the final top
--------------------------

The whole sign-off run of this top (``signoff run signoff/stlb.toml
--record``, 2 hours at -j 4) passed slack in both modes at every corner
(setup +32.2 ps, hold +2.4 ps), electrical, clocks, routing and DRC, and
failed six checks:

- crossings: no ``[[crossing]]`` entry was listed. The entries were added, and
  the stitching was changed so that no synchronizer first stage drives the
  lockup latch of chain 0 (``u_inject_acknowledge_sync.capture`` did).
- structure: the lockup latch and 214 unread inputs (``apb_pwdata[31:2]`` and
  the descriptor bits that the fill rules ignore) were not listed under
  ``[[allow]]``. They were listed with their reasons.
- rtl and equiv: the banks' scan inputs, tied low in the RTL, are joined to
  the chains in the layout. They are now held low on both sides in
  functional mode.
- ir: 11.35% on VDD and 12.03% on VSS against the specification's 2%, at the
  middle of the banks, where the analysis feeds each bank's 51.7 mW into its
  M5 supply pins. The nearest M6 straps lay 3 um away and 21.6 um apart. An
  analysis of the floorplan's grid alone (the banks' power only) read 6.6%
  and 3.3% with that grid; M6 and M7 straps every 10.8 um, with the M6 pair
  over the banks' middle, read 0.6% and 0.6%.
- levels: the bank's own run had failed only on a pending row that no longer
  failed (its record).

The top was then built again with these changes. At the first try the
routed setup slack at SS was +1.1 ps on a core port path into a port stage,
so the ECO stage now asks 10 ps of setup of its repair. Flat timing then
missed hold at FF by 4.4 ps on two invalidate inputs, so it also asks 8 ps of
hold. The final top:

=========== ======== ======== ======= ======= ========= ======
Stage       Setup SS Setup FF Hold SS Hold FF Skew SS   DRC
=========== ======== ======== ======= ======= ========= ======
eco         10.6     191.9    12.4    8.0     n/a       0
finish      10.3     191.9    12.4    8.0     102.5     0
=========== ======== ======== ======= ======= ========= ======

Insertion at SS is 511.3 ps, skew at FF 76.0 ps. The project's checks passed
except flat timing (hold -4.1 ps at FF, in flat_timing). The sign-off runs
of the final layouts are in ``signoff_excerpts``.
