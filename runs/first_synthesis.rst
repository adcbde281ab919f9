First synthesis and sizing
==========================

Both levels were synthesized at full size from the RTL of commit 64d9165,
with the LVT and SLVT libraries of the SS corner at 909 ps, registers kept as
written.

Commands::

    make bank-synth top-synth THREADS=8

================ ======= ========= =========== ============================
Level            Cells   Registers Clock gates Note
================ ======= ========= =========== ============================
``stlb_bank``    10,263  3,573     46          7,303 um2, SRAMs 5,504 um2
``stlb`` (hub)   47,167  16,388    129         banks as black boxes
================ ======= ========= =========== ============================

Synthesis estimated the bank to meet 909 ps with 11 ps to spare and the hub
to miss by 14 ps (``u_hub.u_reset_sync.u_second`` to ``inv_ready``); both
were judged again at placement.

Size against the plan
---------------------

The plan estimates 30,000 cells a bank and 35,000 in the hub, about 275,000
placed cells with eight banks. Placed cell counts (taps, port and repair
buffers included; the bank's after routing with its hold buffers):

=================== ================ ================ =================
Count               Eight banks      Four banks       Plan
=================== ================ ================ =================
bank, placed        13,453           13,453           30,000
bank, routed        16,945           16,945
top, placed         76,282           about 70,000     35,000
total, placed       183,906          about 124,000    275,000
total, bank routed  211,842          about 138,000
=================== ================ ================ =================

The four-bank top was not run; its figure takes the eight-bank top less the
four far banks' share of the arbiter and retry queues, an estimate. Eight
banks come nearer the planned 275,000, so ``NUM_BANKS`` stays at 8.

The bank is about a third of its estimate: its storage is the eight SRAMs,
the FA array (16 entries) and the PLRU state (768 flops), and the pipeline
carries one request. The hub is a third over its estimate, mostly in storage
that the specification sets: 64 retry entries of 79 bits (about 13,800 cells
with their read multiplexers, eight entries a bank rather than the plan's
six) and 48 ingress entries of 76 bits (about 13,700). The total is still
about 30% under the plan. Nothing was padded and no function was cut.

The outline follows from these areas at 62% utilization: a bank of 91.584 x
135.0 um, a hub 112.752 um wide (plan 50 to 70 um), and a die of 953.316 x
135.540 um (plan 982 x 140 um). The area, not the M6 count, sets the height
(R11, in the record of the top's first global route).
