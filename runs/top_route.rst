Top rebuilt from the current RTL
================================

The top was synthesized again from the RTL with a reset synchronizer in each
port stage and registered bank reset and enables, and taken to GDS with the
routed bank's views unchanged. The bank was not rebuilt.

Command::

    taskset -c 7-14 make top-gds top-equiv top-clock-check THREADS=8 -o <each file of the bank's views and finish>

``make -n`` showed no bank stage before the run. The equivalence check passed
(``Verdict: EQUIVALENT (exit 0)``). The clock tree check failed on skew at SS.

Figures
-------

Slack in ps, from the stages' own reports. Clock figures are from the clock
tree check on the finished layout, banks included.

=========== ======== ======== ======== ======= ======= ========= =========
Stage       Setup SS TNS SS   Setup FF Hold SS Hold FF Insertion Skew
=========== ======== ======== ======== ======= ======= ========= =========
cts         -12.2    -12.2    122.1    -21.5   -21.9   n/a       n/a
groute      -0.9     -1.5     172.9    16.3    2.3     n/a       n/a
route       31.6     0        207.6    13.7    3.5     n/a       n/a
finish      31.6     0        207.6    13.7    3.5     539.8 SS  127.3 SS
=========== ======== ======== ======== ======= ======= ========= =========

The finished top has 100,353 instances without banks and fillers, and a
utilization of 87.6%. The router's last check (finish_drc.rpt) lists three
M6 end-of-line violations between ``core0_req_va[27]`` and ``core0_rsp_tag[5]``
at the north edge. Global routing reported an overflow of 6,413 tracks
before its incremental pass.

Changes and causes
------------------

Port buffers. The buffer loop took an inverter for a port buffer, and timing
repair later removed some of the buffers (``apb_presetn`` then met the
synchronizer directly). Every port but the clocks now gets a buffer unless a
lone buffer stands there, and the buffers are held with ``set_dont_touch``.
The clock tree stage inserted 1,998.

Slew. ``repair_design`` after global routing and after the clock tree now
keeps a 20% slew margin, because the extracted wires read higher slew than
the global routes did.

Bank clock pins. Each bank now waits until the middle of its own registers
meets the mean of the top's register arrivals, not the latest bank. The
register tree is delayed only while an undelayed bank is still later than
that mean (no delay was needed in this run).

apb_pclk. Its tree now starts later through delay buffers at its root (11 of
them) until its registers meet the mean of clk's registers. This was chosen
over shift-mode hold repair because the miss comes from the two trees' 240 ps
difference, which the shift mode turns into a synchronous crossing. Balancing
the tree also covers the scan steps between the two domains.

Reset inputs. ``rst_n`` and ``apb_presetn`` now count their input delay from
the clock edge, not from a reference pin. Their bound ignores clock latency,
and with the synchronizer in every port stage the reference pin's latency
(about 500 ps) would have left no time for the wire across the die. The
worst recovery path at the clock tree stage (port 0's synchronizer) kept
24.3 ps.

Scan input to apb_pclk. Chain 0 starts on an apb_pclk register. The
clk-to-apb_pclk crossing bound timed ``scan_in[0]`` to it with the whole clk
insertion added (-99.1 ps). A false path from ``scan_in*`` to apb_pclk now
covers it in the functional mode, in which scan_en is low.

Before and after
----------------

================================= ================ ================
Figure                            Previous finish  This finish
================================= ================ ================
setup SS / FF                     +1.7 / +194.7    +31.6 / +207.6
hold SS / FF                      +8.0 / +4.9      +13.7 / +3.5
clk insertion / skew, SS          484.9 / 113.1    539.8 / 127.3
clk insertion / skew, FF          303.4 / 71.0     338.4 / 74.9
apb_pclk registers, SS            163.7 to 170.2   460.0 to 464.6
top registers, SS mean            405.2            491.0
bank register middles, SS         455 to 474       464 to 529
================================= ================ ================

What still fails
----------------

Skew at SS is 127.3 ps against 120. The trunk's routed delays differ from the
estimates by bank, so bank 0 ends 26 ps early and banks 6 and 7 about 35 ps
late, and the top's own registers spread from 449.2 to 530.7 ps once routed
(487.1 to 508.9 at the clock tree stage). The earliest sink is bank 0's
SRAMs (412.5 ps). Bank 0 got no delay buffer, because the one buffer tried
took it more than 2 ps past its target and was removed.

Not run: ``make flat-timing``, the sign-off run into
``build/signoff_try/top_route2`` and the layout picture. The time ran out,
so the shift-mode hold on the crossings, the port buffers and the slew are
unconfirmed by sign-off. The three router violations were not mended.
