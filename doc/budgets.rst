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

This is the first budget version, taken from wire estimates of the floorplan.
The second version will be set once from flat timing with extracted
parasitics over both levels.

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

Budgets
-------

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
