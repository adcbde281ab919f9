Port budgets of the bank
========================

Every ``stlb_bank`` instance uses one netlist, one layout and one constraint
set, so its port budgets must hold for the nearest and the farthest instance
in either orientation. The hub registers every request it sends and every
result it takes, and the bank registers every input at B0 and drives every
output from a B3 register. A bank port path is therefore a hub register, a
wire with repeaters in the channels and a bank register, all in one 909 ps
cycle. The delays in the bank's constraints count from the mean clock arrival
at the bank's registers.

The first budget version was taken from wire estimates of the floorplan. The
second version was set once from flat timing with extracted parasitics over
both levels, and it is the bank's functional constraint set: the bank is
built and signed off under it. The first version and the flat arrivals that
the second was set from are kept below as the history of that choice.

Estimates
---------

The distances follow the floorplan of the top level. The hub spans 472 to
522 um and the banks are about 103 um wide with 12 um channels. The nearest
bus bit runs about 15 um from a hub register near the hub's edge to a pin of
E1. The farthest runs about 450 um from a register in the hub to a pin of E4,
the vertical run included. The west banks are mirrored, so that their pins
face the hub on their east edge, and W1 and W4 see the same distances as E1
and E4.

Each transport was timed as a placed chain of cells, with the kit's M6
resistance and capacitance: a ``DFFHQNx1_ASAP7_75t_L`` hub register, a
``BUFx4f_ASAP7_75t_L`` driver, ``BUFx8_ASAP7_75t_L`` repeaters 115 um apart
in the channels and a ``BUFx2_ASAP7_75t_L`` behind the bank pin. The largest
delays are at SS with the 5% late derate, and the smallest at FF with the 5%
early derate. An input estimate is the arrival at the bank pin, from the hub
register's clock pin. An output estimate is the delay from the bank pin to
the hub register's D pin, plus that register's setup time (largest) or less
its hold time (smallest).

First version
-------------

Each largest delay is the far estimate plus 150 ps, rounded up to 10 ps. The
150 ps cover route detours at the pins and in the hub, coupling on the
M6 buses, and the clock skew of up to 120 ps that the plan allows between
the levels. Each smallest delay is 0, below the near estimate at FF.

With these budgets the bank keeps 429 ps from an input pin to the D pin of
its B0 register (909 ps less 30 ps of setup uncertainty and 450 ps), and
469 ps from its clock to an output pin.

================================ ========= =============== ============== ==============
Port group                       Direction Near estimate   Far estimate   Budget
                                           (min, FF / SS)  (max, SS)      (min / max)
================================ ========= =============== ============== ==============
``req_*``                        in        36 / 70 ps      300 ps         0 / 450 ps
``cfg_*``                        in        36 / 70 ps      300 ps         0 / 450 ps
``rst_n``                        in        36 / 70 ps      300 ps         0 / 450 ps
``scan_en``, ``scan_in``         in        36 / 70 ps      300 ps         0 / 450 ps
``rsp_*``                        out       3 / 37 ps       256 ps         0 / 410 ps
``err_*``                        out       3 / 37 ps       256 ps         0 / 410 ps
``scan_out``                     out       3 / 37 ps       256 ps         0 / 410 ps
================================ ========= =============== ============== ==============

The ``cfg_*`` and ``rst_n`` budgets hold only if the hub drives them from a
register in the hub, as it drives ``req_*``, and not from the synchronizers at
the west end of the block. The scan budgets hold only if each bank chain is
joined to hub flops near the bank's pins.

Every port has a driver of ``BUFx2_ASAP7_75t_L`` and every output a load of
5 fF. In the ``shift`` mode (10 ns) every port has 0 and 4000 ps.

Flat arrivals on the first top
------------------------------

The figures below come from ``make flat-timing``. Each level's routed
database was extracted on its own with the kit's rules, the bank's finished
layout and the top's finished layout with the bank as its abstract. The two
netlists were linked flat, the bank's parasitics were read once for each
instance, and the top's constraints were read after the clock tree with
clocks propagated. The functional mode was timed at SS and at FF, each in a
session of its own.

A figure is what the bank's constraints would need to give for that pin in
that instance, counted as they count. An input figure is the arrival at the
cells behind the pin, less the mean clock arrival at the instance's
registers. An output figure is the delay from the pin to the D pin of the
capturing register plus its setup time (less its hold time), plus the offset
of that register's clock from the same mean. The mean is taken over late
arrivals for the largest figures and over early arrivals for the smallest,
because a delay given from a reference pin counts from its late arrival on
late paths and from its early arrival on early paths. The largest figures are
the latest arrivals at SS, and the smallest the earliest at FF. Instances 0 to
3 are W4 to W1, and 4 to 7 are E1 to E4.

Largest figures at SS, in ps:

============ ===== ===== ===== ===== ===== ===== ===== ===== ========================
Port group   W4    W3    W2    W1    E1    E2    E3    E4    Worst pin
============ ===== ===== ===== ===== ===== ===== ===== ===== ========================
``req_*``    512   470   324   149   251   458   515   461   E3 ``req_asid[11]``
``cfg_*``    67    73    111   194   286   335   390   403   E4 ``cfg_enable``
``rst_n``    358   325   238   227   215   332   351   417   E4 ``rst_n``
``scan_in``  544   579   588   173   77    198   101   98    W2 ``scan_in[1]``
``rsp_*``    557   464   386   256   240   387   398   545   W4 ``rsp_frame[5]``
``err_*``    201   261   190   462   484   591   563   585   E2 ``err_valid``
``scan_out`` 236   106   205   234   272   245   203   302   E4 ``scan_out[0]``
============ ===== ===== ===== ===== ===== ===== ===== ===== ========================

Smallest figures at FF, in ps:

============ ===== ===== ===== ===== ===== ===== ===== ===== ========================
Port group   W4    W3    W2    W1    E1    E2    E3    E4    Worst pin
============ ===== ===== ===== ===== ===== ===== ===== ===== ========================
``req_*``    18    24    18    20    42    97    85    93    W2 ``req_op[2]``
``cfg_*``    20    32    55    118   167   200   218   231   W4 ``cfg_enable``
``rst_n``    189   172   126   109   98    163   176   208   E1 ``rst_n``
``scan_in``  38    58    67    82    24    76    35    42    E1 ``scan_in[0]``
``rsp_*``    168   101   79    59    52    85    72    83    E1 ``rsp_offsets[3]``
``err_*``    69    98    90    50    117   149   222   240   W1 ``err_code[0]``
``scan_out`` 126   61    66    96    89    70    68    100   W3 ``scan_out[0]``
============ ===== ===== ===== ===== ===== ===== ===== ===== ========================

The figures do not follow the distance from the hub alone. The hub places
some of its bank request registers beside the bank that they serve (the
earliest ``req_*`` path into W2 has one inverter between the register and
the pin), so part of the transport lies ahead of the register. ``cfg_*`` is
driven from the control synchronizers of the APB slave at the west end, so
its figures rise towards E4. The ``scan_in`` figures of W4, W3 and W2 belong
to chains that enter the bank straight from the top's ``scan_in`` ports, so
they carry the top's own 450 ps input budget.

``scan_en`` has no figure. The top holds it constant by case analysis in
every mode and gives its port no delay. Its delay from the top's port to the
bank pin was measured apart, with the port at 0 ps, and is 214 to 252 ps
(FF) and 403 to 480 ps (SS) at W4 to W2, but 608 to 1,100 ps (FF) and 1,181
to 2,143 ps (SS) at W1 and the east banks. It does not bound a functional
path, since the enable is static while the chains shift and while the block
runs.

Second version
--------------

Each largest delay is the largest flat figure of its group over the eight
instances plus 50 ps, rounded up to 10 ps. Each smallest delay is the
smallest flat figure less 20 ps, rounded down to 10 ps. The flat figures
already hold the routed wires of both levels and the clock skew between them,
so the 120 ps skew allowance of the first version is not needed again. The
margins cover changes of the top's routing, repair and clock tree before its
sign-off, and the coupling that neither level times. Between two routes of
the top, the largest figure of a group moved by up to 34 ps and the smallest
by up to 21 ps. A wider margin below the smallest figures would ask for more
hold delay at the bank's inputs, whose hold slack at FF is 16.9 ps under
the first version.

============ ========= ================ =============== ============== ==============
Port group   Direction Flat figures     Second version  First version  Constraint
                       (min, FF / max,  (min / max)     (min / max)    line
                       SS)
============ ========= ================ =============== ============== ==============
``req_*``    in        18 / 515 ps      -10 / 570 ps    0 / 450 ps     -10 / 570 ps
``cfg_*``    in        20 / 403 ps      0 / 460 ps      0 / 450 ps     -10 / 570 ps
``rst_n``    in        98 / 417 ps      70 / 470 ps     0 / 450 ps     -10 / 570 ps
``scan_in``  in        24 / 588 ps      0 / 640 ps      0 / 450 ps     0 / 640 ps
``scan_en``  in        none             0 / 450 ps      0 / 450 ps     0 / 640 ps
``rsp_*``    out       52 / 557 ps      30 / 610 ps     0 / 410 ps     20 / 650 ps
``err_*``    out       50 / 591 ps      20 / 650 ps     0 / 410 ps     20 / 650 ps
``scan_out`` out       61 / 302 ps      40 / 360 ps     0 / 410 ps     40 / 360 ps
============ ========= ================ =============== ============== ==============

``scan_en`` keeps its first version, having no flat figure. The bank's
functional constraints give one line to ``req_*``, ``cfg_*`` and ``rst_n``,
one to ``rsp_*`` and ``err_*`` and one to ``scan_en`` and ``scan_in``, and the
second version's file changes only their numbers, so each line takes the
widest budget of its groups (last column).

With these budgets the bank keeps 309 ps from an input pin to the D pin of
its B0 register (909 ps less 30 ps and 570 ps), and 229 ps from its clock to
an output pin. Timed alone on its extracted wires under each version, the
routed bank gives the following slack (ps).

=============== ========== ========= ============ ===========
Constraints     Setup, SS  Hold, FF  Inputs, SS   Outputs, SS
=============== ========== ========= ============ ===========
First version   121.1      8.6       121.1        271.0
Second version  -68.9      6.9       -68.9        31.0
=============== ========== ========= ============ ===========

The miss is ``scan_en`` alone, on the test enables of the clock gates
(``u_gate_b1_fields``, ``u_gate_b2`` and ``u_result.u_gate_result``), which
the second version holds to 640 ps only because ``scan_en`` shares its line
with ``scan_in``. With ``scan_en`` on a line of its own at 450 ps, the routed
bank meets the second version with 31.0 ps of setup at SS and 6.9 ps of hold
at FF.

Modes
-----

Each budget binds in the mode in which the top times the path that it
bounds. The hub's request, enable, reset, result and error ports bind in
``func`` at the numbers above, and in ``shift`` at 0 and 4000 ps, since the
hub interface still switches while the chains shift.

The scan ports bind in ``shift`` alone. At the top, ``scan_en`` is held low
by case analysis in ``func``, so the scan step from a hub register into a
bank's ``scan_in``, or from its ``scan_out`` into the next register, is timed
only in ``shift`` (10 ns), where their budgets are 0 and 4000 ps. The bank's
functional constraints still give ``scan_in``, ``scan_out`` and ``scan_en``
the lines of the second version, because the bank leaves ``scan_en`` free in
``func`` so that its own flow times and repairs its shift paths for hold.
Those lines bind the bank's own paths and no path of the top, so the flat
figures of the scan groups in ``func`` are given for reference only.

``scan_en`` is timed as data in ``shift``, because the chains switch between
shift and capture within one shift period. The top's port takes it at
4000 ps, as every other port in that mode, and its distribution to the banks
has 1000 ps, so the bank's budget for ``scan_en`` in ``shift`` is 0 and
5000 ps. The top drives it to the banks on a trunk of its own, one buffer in
each channel from the west edge, apart from the buffer tree of the hub's scan
flops (Floorplan, Scan).

The largest ``func`` figure of ``scan_out`` in the previous top, 386 ps at
W4 against the second version's 360 ps, was traced to the register that
follows W4's chain. The two channels west of W2 hold no top registers, so the
chain leaves W4 for a hub register in the W2/W1 channel, about 210 um east,
through six repeaters. That step is timed in ``shift`` only, against 4000 ps,
and the ``func`` figure binds no path.

Flat arrivals of the release
----------------------------

The tables below are written by ``flow/flat/table.tcl`` in ``make
flat-timing``, run by the ``make signoff`` of release 1.2 in a clean clone
of commit fe442db (record Release 1.2: a port's lookups to one bank), on the
top of that release with the 1.0 bank. They are counted as above. A group
marked ``shift`` binds no path in that mode (Modes), and its figure is given
for reference.

Largest figures at SS, ``func``, in ps:

============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
Group        First       Second      W4     W3     W2     W1     E1     E2     E3     E4     Worst pin
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
``req_*``    450         570         506    470    391    195    284    488    514    525    E4 req_asid[15]
``cfg_*``    450         570         467    459    377    282    337    425    513    520    E4 cfg_parity_en
``rst_n``    450         570         414    406    305    223    269    400    484    492    E4 rst_n
``scan_en``  shift       shift       -      -      -      -      -      -      -      -
``scan_in``  shift       shift       587    572    135    258    106    93     94     120    W4 scan_in[1]
``rsp_*``    410         650         553    555    455    184    172    372    482    533    W3 rsp_frame[9]
``err_*``    410         650         518    433    422    140    159    357    483    443    W4 err_valid
``scan_out`` shift       shift       155    126    133    113    242    186    131    128    E1 scan_out[0]
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================

Smallest figures at FF, ``func``, in ps:

============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
Group        First       Second      W4     W3     W2     W1     E1     E2     E3     E4     Worst pin
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
``req_*``    0           -10         30     28     53     35     43     38     22     37     E3 req_op[2]
``cfg_*``    0           -10         61     53     116    59     110    196    243    246    W3 cfg_parity_en
``rst_n``    0           -10         184    180    129    89     115    194    240    243    W1 rst_n
``scan_en``  shift       shift       -      -      -      -      -      -      -      -
``scan_in``  shift       shift       54     49     65     109    35     54     39     46     E1 scan_in[0]
``rsp_*``    0           20          208    172    78     48     46     65     52     61     E1 rsp_frame[24]
``err_*``    0           20          261    186    121    56     55     128    152    218    E1 err_way[0]
``scan_out`` shift       shift       87     65     49     50     89     85     61     59     W2 scan_out[0]
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================

Largest figures at SS, ``shift``, in ps:

============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
Group        First       Second      W4     W3     W2     W1     E1     E2     E3     E4     Worst pin
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
``req_*``    4000        4000        506    470    391    195    284    488    514    525    E4 req_asid[15]
``cfg_*``    4000        4000        467    459    377    282    337    425    513    520    E4 cfg_parity_en
``rst_n``    4000        4000        414    406    305    223    269    400    484    492    E4 rst_n
``scan_en``  -           5000        4119   4174   4280   4426   4530   4628   4711   4749   E4 scan_en
``scan_in``  4000        5000        4137   4122   135    258    106    93     94     120    W4 scan_in[1]
``rsp_*``    4000        4000        553    555    455    184    172    372    482    533    W3 rsp_frame[9]
``err_*``    4000        4000        518    433    422    140    159    357    483    443    W4 err_valid
``scan_out`` 4000        4000        155    126    133    113    242    186    131    128    E1 scan_out[0]
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================

Smallest figures at FF, ``shift``, in ps:

============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
Group        First       Second      W4     W3     W2     W1     E1     E2     E3     E4     Worst pin
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================
``req_*``    0           0           30     28     53     35     43     38     22     37     E3 req_op[2]
``cfg_*``    0           0           61     53     116    59     110    196    243    246    W3 cfg_parity_en
``rst_n``    0           0           184    180    129    89     115    194    240    243    W1 rst_n
``scan_en``  -           0           47     84     159    261    327    390    435    453    W4 scan_en
``scan_in``  0           0           54     49     65     109    35     54     39     46     E1 scan_in[0]
``rsp_*``    0           0           208    172    78     48     46     65     52     61     E1 rsp_frame[24]
``err_*``    0           0           261    186    121    56     55     128    152    218    E1 err_way[0]
``scan_out`` 0           0           87     65     49     50     89     85     61     59     W2 scan_out[0]
============ =========== =========== ====== ====== ====== ====== ====== ====== ====== ====== ==========================

Every figure lies within the second version.

The ``scan_in`` figures of W4 and W3 in ``shift`` belong to chains that
start at the bank, behind the top's own ``scan_in`` port at 4000 ps.

The layout of the recorded sign-off run of commit 3bb5abb, whose flow held
every pin to 180 ps of slew, gave figures outside the second version on
``rsp_*`` (700 ps at W4) and ``err_*`` (701 ps at E4), and that flow was
reverted (record Closure runs, Final sign-off).
