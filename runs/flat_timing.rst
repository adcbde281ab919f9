Flat timing over both levels
============================

The routed bank and the routed top were timed as one flat design with
extracted parasitics, to check the paths that cross a bank's edge and to set
the bank's second budget version. Each level was extracted from its own
routed database with the kit's rules: the bank's finished layout, and the
top's finished layout with the bank as its abstract. The two netlists written
from the same databases were linked flat, the top's parasitics were read once
and the bank's once for each of the eight instances, and the top's
constraints were read after the clock tree with clocks propagated. Each mode
and corner ran in a session of its own, on four threads pinned to four cores,
in about 9 s and 1.3 GB. The whole target took about a minute.

Command::

    taskset -c 0-3 make flat-timing

A first pass ran on the top's route stage, before its finish stage existed.
The figures below are from the finish stage, which was then routed anew.
The bank's SRAM model keeps the 10% derate of the bank's own constraints,
which the top's constraints do not set because the top has no SRAM of its
own.

Results
-------

Slack in ps. The last four columns are the worst slack of the paths that
enter and leave a bank, over the eight instances.

========== ======= ========== ======= ========== ========= ======== ========== =========
Run        Setup   Setup TNS  Hold    Hold TNS   Into,     Into,    Out of,    Out of,
                                                 setup     hold     setup      hold
========== ======= ========== ======= ========== ========= ======== ========== =========
func, SS   -30.2   -294.0     -28.9   -570.0     92.0      63.4     120.2      81.4
func, FF   177.9   0          -14.3   -131.6     236.6     20.6     407.1      51.8
shift, SS  4850.8  0          -173.0  -1251.6    4884.4    63.4     9211.2     81.4
shift, FF  4911.4  0          -128.0  -637.7     4950.9    20.6     9498.1     51.8
========== ======= ========== ======= ========== ========= ======== ========== =========

Every path that crosses a bank's edge meets setup and hold in both modes at
both corners. The worst are::

    func SS setup  92.0  scan_in[5] -> g_bank[2].u_bank/u_result.rsp_type[1]$_DFF_P_ (first flop of the chain)
    func SS setup 120.2  g_bank[5].u_bank/u_result.err_valid$_DFF_P_ -> u_hub.u_response_return.result_err_valid[5]$_SDFF_PP0_
    func FF hold   20.6  u_hub.u_issue_arbiter.bank_req_op[2]$_DFF_P_ -> g_bank[0].u_bank/b0_op[2]$_DFF_P_
    func FF hold   51.8  g_bank[1].u_bank/u_result.rsp_tag[10]$_DFF_P_ -> u_hub.g_port[1].u_ingress_queue.g_entry[2].stored[19]$_DFF_P_

``make flat-timing`` fails, because of paths inside the top:

- func: core port paths. At SS, ``core3_req_va[8]`` to
  ``u_hub.g_port[3].u_port_stage.queue_bank[2]`` misses setup by 30.2 ps, and
  ``u_hub.g_port[0].u_port_stage.rsp_frame[31]`` to ``core0_rsp_frame[31]``
  misses hold by 28.9 ps (14.3 ps at FF). The top's own finish stage reads
  +1.7 ps and +8.0 ps there. The port delays count from the mean clock
  arrival at the registers, and in the flat design the mean takes in the
  banks' 28,584 registers, whose clock arrives later than the top's. At SS
  the mean is 404.0 ps over all 44,900 registers against 376.0 ps over the
  top's 16,316, so every port path loses about 28 ps here that the top's own
  timing, with the banks as models, does not see.
- shift: hold misses of up to 173.0 ps (SS) on the crossings between
  ``apb_pclk`` and ``clk`` in the hub, such as
  ``u_hub.u_parity_log.copy_acknowledge`` to
  ``u_hub.u_parity_log.u_clk_sync.capture[0]``. Both clocks come from the
  shift clock in that mode, and the top's stages repair hold in the
  functional mode alone.

Neither is in a bank, and neither was mended here.

Bank port figures
-----------------

The port budgets document (Flat arrivals) gives the figure of every port
group in every instance. The extremes over the eight instances, in ps:

============ ========= ===================== ====================== ===============
Port group   Direction Smallest, FF          Largest, SS            Second version
============ ========= ===================== ====================== ===============
``req_*``    in        18 (W2 ``req_op[2]``) 515 (E3 ``req_asid``)  -10 / 570
``cfg_*``    in        20 (W4)               403 (E4)               0 / 460
``rst_n``    in        98 (E1)               417 (E4)               70 / 470
``scan_in``  in        24 (E1)               588 (W2)               0 / 640
``rsp_*``    out       52 (E1)               557 (W4)               30 / 610
``err_*``    out       50 (W1)               591 (E2)               20 / 650
``scan_out`` out       61 (W3)               302 (E4)               40 / 360
============ ========= ===================== ====================== ===============

The second version is the largest figure plus 50 ps and the smallest less
20 ps, each rounded outwards to 10 ps. Its constraint file changes only the
numbers of the bank's functional constraints, so the groups that share a
line take the widest of their budgets. The routed bank, timed alone on its
extracted wires under each version (``flat-timing`` runs this too)::

    stlb_bank.func.sdc SS: setup wns 121.1 ps, hold wns 26.5 ps, inputs max 121.1 ps, inputs min 27.9 ps, outputs max 271.0 ps, outputs min 48.5 ps
    stlb_bank.func.sdc FF: setup wns 249.9 ps, hold wns 8.6 ps, inputs max 249.9 ps, inputs min 16.9 ps, outputs max 368.8 ps, outputs min 20.8 ps
    stlb_bank.func.v2.sdc SS: setup wns -68.9 ps, hold wns 26.5 ps, inputs max -68.9 ps, inputs min 27.9 ps, outputs max 31.0 ps, outputs min 68.5 ps
    stlb_bank.func.v2.sdc FF: setup wns 59.9 ps, hold wns 6.9 ps, inputs max 59.9 ps, inputs min 6.9 ps, outputs max 128.8 ps, outputs min 40.8 ps

The first version's figures equal the bank's own finish stage within 1.4 ps
(121.1 against 122.5 ps of setup at SS). The second version's miss is
``scan_en`` to the test enables of three clock gates, which it holds to
640 ps only because ``scan_en`` shares its line with ``scan_in``. A trial copy
with ``scan_en`` on a line of its own at 450 ps met the second version with
31.0 ps of setup at SS and 6.9 ps of hold at FF.

``scan_en`` has no flat figure, since the top holds it by case analysis in
every mode and gives its port no delay. With the port at 0 ps it reaches W4
to W2 in 403 to 480 ps at SS, but W1 and the east banks in 1,181 to 2,143 ps.

Before and after
----------------

The top was routed again between the two passes. Its changes moved the
budget-setting extremes by up to 34 ps:

================================ ============== ===============
Figure                           Route (first)  Finish (final)
================================ ============== ===============
func SS setup / hold WNS         -50.5 / -30.7  -30.2 / -28.9
func FF hold WNS                 -14.7          -14.3
``req_*`` largest / smallest     507 / 8        515 / 18
``err_*`` largest / smallest     557 / 70       591 / 50
Worst into-bank hold (FF)        15.1           20.6
================================ ============== ===============

Not run
-------

The TT corner, crosstalk (neither level times it) and path-based analysis
were not run. The figures leave out clock reconvergence pessimism between
the hub's registers and the bank's. The shift mode's bank port figures were
written but are not in the table, since the bank's shift constraints give
every port 4,000 ps. The second version was not given to the bank's layout
or its sign-off configuration, which still hold the first version, and the
bank was not built with it.

Rerun on the top with ECO stages
--------------------------------

``make flat-timing`` ran again on the finished top of ``top_eco`` (pins four
tracks apart, banks' clock pins balanced on extracted wires, shift-mode hold
repaired), with the same bank. It passed::

    func SS: setup wns 23.3 ps tns 0.0 ps, hold wns 12.9 ps tns 0.0 ps
    func FF: setup wns 197.3 ps tns 0.0 ps, hold wns 0.7 ps tns 0.0 ps
    shift SS: setup wns 4436.8 ps tns 0.0 ps, hold wns 12.9 ps tns 0.0 ps
    shift FF: setup wns 4699.6 ps tns 0.0 ps, hold wns 0.7 ps tns 0.0 ps
    stlb_bank.func.v2.sdc SS: setup wns 31.0 ps, hold wns 26.5 ps, inputs max 69.6 ps, inputs min 27.9 ps, outputs max 31.0 ps, outputs min 68.5 ps
    stlb_bank.func.v2.sdc FF: setup wns 128.8 ps, hold wns 6.9 ps, inputs max 147.9 ps, inputs min 6.9 ps, outputs max 128.8 ps, outputs min 40.8 ps

The core port paths that failed before now meet: the banks' clock now
arrives close to the top's own registers (bank registers 458.5 to 516.9 ps
against the top's 441.8 to 502.0 ps at SS), so the mean over all registers
moves little when the banks' registers join it. Shift hold passes because
the shift_hold stage repaired it. The thinnest figure is functional hold at
FF, +0.7 ps. The second version's file now has ``scan_en`` on a line of its
own, and the routed bank meets it as the trial copy did. Worst slack of the
paths that cross a bank's edge, over the eight instances, in ps:

========== ========= ======== ========== =========
Run        Into,     Into,    Out of,    Out of,
           setup     hold     setup      hold
========== ========= ======== ========== =========
func, SS   100.8     73.7     126.4      105.1
func, FF   234.0     28.3     422.2      47.5
========== ========= ======== ========== =========

Final top
---------

The top changed once more after this run: M6 and M7 straps every 10.8 um for
the drop, a scan order that keeps synchronizer first stages off the lockup
latch, and 10 ps of setup and 8 ps of hold asked of the ECO stage's repair.
``make flat-timing`` on that top fails on hold at FF::

    func SS: setup wns 10.3 ps tns 0.0 ps, hold wns 4.1 ps tns 0.0 ps
    func FF: setup wns 221.5 ps tns 0.0 ps, hold wns -4.1 ps tns -9.6 ps
    shift SS: setup wns 4527.0 ps tns 0.0 ps, hold wns 4.1 ps tns 0.0 ps
    shift FF: setup wns 4764.6 ps tns 0.0 ps, hold wns -4.1 ps tns -9.6 ps

The misses are the ``inv_asid`` inputs into ``u_hub.u_invalidate_unit.asid``,
with the port at 0 ps from the mean clock arrival. The top's own timing, with
the banks as their models, reads +8.0 ps of hold at FF on the same layout.
With 3 ps of hold asked of the repair instead of 8 ps, flat timing read
-4.4 ps and the top's own +3.0 ps, so the flat figure moved by less than the
top's. The mean clock arrival of the flat design takes in the banks'
registers; whether that alone accounts for the 12 ps was not measured. The
miss stands in signoff/pending under flat-timing.

Paths that cross a bank's edge still meet, worst over the eight instances, in
ps:

========== ========= ======== ========== =========
Run        Into,     Into,    Out of,    Out of,
           setup     hold     setup      hold
========== ========= ======== ========== =========
func, SS   100.9     77.2     102.5      88.7
func, FF   222.2     34.0     409.9      33.8
========== ========= ======== ========== =========

The port figures of every group in every instance from this run are in the
port budgets document (Flat arrivals on the final top). ``scan_out`` of W4
(386 ps) misses the second version's 360 ps; every other figure lies within
it.
