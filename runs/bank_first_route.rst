Bank: first clock tree, route and GDS
=====================================

The placed bank of the first placement was taken through the clock tree,
repair at SS and FF, global and detailed routing, filler and GDS.

Command::

    make bank-gds bank-views bank-equiv THREADS=8

The tree holds buffers only, with a skew bound of 20 ps and the clock wires
estimated on M5. The SRAM clock pins are taken off the net before the tree is
built, and each SRAM then gets its own buffer three levels above the nearest
register leaf, so that the SRAMs are clocked about 40 ps before the
registers. Repair after the tree reads the SDC again with the tree built,
with SS and FF loaded, a hold margin of 5 ps after the tree and 8 ps after
global route.

====== =============== === ============ ======== === ========
Stage  Setup SS / FF   TNS Hold SS / FF Overflow DRC Area um2
====== =============== === ============ ======== === ========
place  +112.2 / n/a    0   -10.4 / n/a  n/a      n/a 7,814
cts    +80.0 / +236.2  0   +22.3 / +5.7 n/a      n/a 8,074
groute +104.6 / +232.1 0   +28.3 / +8.3 0 (49)   n/a 8,135
route  +122.5 / +250.2 0   +26.2 / +8.6 n/a      0   8,135
====== =============== === ============ ======== === ========

The global router reported 49 gcell edges over the adjusted capacity (a 25%
margin), none over the real capacity, in the middle band over the edges of
the way 0 data SRAM and the way 1 tag SRAM. Detailed routing ended with 0
violations after 5 iterations.

Insertion delay at SS is 219.5 to 241.3 ps at the registers and 180.0 to
190.5 ps at the SRAMs, against the plan's 300 ps inside the bank. Repair
added about 3,130 hold buffers (13,453 to 16,945 instances), most on scan
chain inputs, where the 5% early derate meets a 130 ps tree at FF, and on
inputs whose smallest delay is 0. Delay cells of the HB family were tried
and saved only 2% with worse setup.

``signoff run --only slack,electrical`` on the routed bank first failed
``electrical:port_buffers`` on ``req_valid`` and ``scan_out``; every port
now gets a buffer in the clock-tree stage, and the run then passed: setup
+123.0 (SS), +207.5 (TT), +250.1 ps (FF); hold +27.0, +15.4, +8.6 ps. The
margin of 8.6 ps at FF is thin, since flat timing reads hold inside a block 4
to 6 ps worse.

The equivalence check of the routed netlist against the RTL, with
``scan_en`` held at 0 and the scan outputs removed, proved them equal, and
failed on a copy with two inputs of one gate swapped.

Not run here: DRC and LVS decks, IR drop, the full sign-off. The kit has no
GDS for ``fakeram_256x64``, so the SRAM cells are empty in the merged GDS.
