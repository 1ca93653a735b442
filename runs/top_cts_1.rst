Top clock tree, run 1
=====================

The top's clock stage (``make top_cts``) builds the plan's trunk by script
and leaves only the subtrees below its taps to the tree builder. The clock
rises from the ``clk`` pin through the west margin to just above the slices
and runs east to the centre of the slice row. Two balanced trees of
``BUFx16f`` lines branch there. One ends at the four slice ``clk`` pins, at
the middle of each slice's north edge. The other starts with a delay line
shared by every top register and ends in eight leaves, one for each eighth
of the strip. Each leaf feeds one tap for the flip-flops and one for the
clock gates of its region, and ``clock_tree_synthesis -clk_nets`` builds the
subtrees below the taps and gates. Pad buffers ahead of a tap bring its
registers' mean arrival at SS to that of the slices' registers, which is the
slice's own mean insertion added to the arrival at its pin. The eight SRAM
clocks are then hung on the pad chains of the two central regions, each
through a ``BUFx12`` at the macro's clock pin.

The slice's register latency comes from its final run report (302 to 379 ps
at SS, mean 349.7 ps, and 202.2 ps mean at FF), and its views are those of
the routed slice. Figures below are from placement parasitics with the clock
wires estimated as M5, and the 5% derates.

Trunk speed
-----------

The plan gives about 330 ps from the port to each slice pin. A line of
buffers along the real path measured at SS:

====================================== ======================
line                                   arrival at x = 700 um
====================================== ======================
``BUFx16f`` every 60 um                547 ps
``BUFx16f`` every 100 um               483 ps
``BUFx16f`` every 150 um               436 ps (at 645 um)
``BUFx24`` every 200 um                512 ps (at 695 um)
``BUFx16f`` every 100 um, M6 estimate  424 ps
====================================== ======================

That is about 50 ps per 100 um at SS, of which a ``BUFx16f`` stage itself
takes about 25 ps. The slice pins are about 800 um of path from the port,
so the 330 ps budget cannot be met with repeated M5 or M6 wire at SS. The
double width rule on the trunk nets (M5 to M7) is not seen by the estimate.

Trials
------

The first trials ran against slice views written from the slice's clock
tree database, before the routed slice existed.

=========================================== ========== ========== =========== =========================
tree                                        slice pins top mean   skew both   result
                                            SS (ps)    SS (ps)    levels SS
=========================================== ========== ========== =========== =========================
stock tree for the top, fishbone trunk      179 to 535 741        465 ps      top tree 490 ps deep,
                                                                              258 ps of skew in the top
region taps on the fishbone, pads per tap   557 to 602 955        127 ps      hold -101 ps, repair
                                                                              stopped (RSZ-0060) after
                                                                              5,390 buffers
balanced trees, shared delay line           536 to 539 908        154 ps      11,361 hold buffers
balanced trees, routed slice's views        544 to 545 911        105 ps      this run, 827 hold buffers
=========================================== ========== ========== =========== =========================

The stock tree builder put the 47 clock gates on a tree of their own and
balanced the 613 ungated registers against them with delay buffers, across
the whole 800 um strip. On the fishbone, every tap had 14 to 30 pads of its
own, so two neighbouring registers under different taps shared only the
trunk, and the 5% derates on about 550 ps of unshared pads cost the scan
shift paths in ``u_vm_sweep`` 100 ps of hold:

.. code-block:: text

   795.4   clock network delay (propagated)   launch, early
   971.9   clock network delay (propagated)   capture, late
   -37.2   clock reconvergence pessimism
  -100.8   slack (VIOLATED)

The balanced trees give the four slices the same pin arrival without pads,
and the top's delay line is common to all its registers. Against the
clock tree views, 3,916 of the 4,690 hold endpoints were the pipes'
``rsp_template`` outputs. With the routed slice's views they were not, and
repair needed 827 hold buffers in place of 11,361.

Result
------

.. code-block:: text

   cts: slow top registers min 880.7 mean 910.8 max 950.9 ps over 2294 clock pins
   cts: slow u_slice0 pin 544.5, registers 846.6 to 923.9 ps, mean 894.2 ps
   cts: slow u_slice3 pin 544.0, registers 846.1 to 923.4 ps, mean 893.7 ps
   cts: slow both levels insertion 950.9 ps, skew 104.8 ps
   cts: fast both levels insertion 607.3 ps, skew 66.0 ps

========================================= ========== ========== ==========
figure                                    limit      SS         FF
========================================= ========== ========== ==========
insertion, both levels (ps)               595        950.9      607.3
skew, both levels (ps)                    100        104.8      66.0
port to slice pins (ps)                   about 330  544 to 545 365 to 366
top registers, min to max (ps)                       881 to 951 566 to 607
SRAM clock lead over the top's mean (ps)  40 to 60   52 to 71   22 to 40
setup WNS after repair (ps)               0          -153.9
hold WNS after repair (ps)                0          1.3
========================================= ========== ========== ==========

The insertion limit is missed at both corners by the trunk's speed and by
the slice's own latency (350 ps mean at SS against the plan's 230). The
skew at SS is the slice's own spread (77 ps) plus the top's, whose taps sit
within 10 ps of the target. At FF the SRAM lead is 22 to 40 ps, below the
window, because the wire from the pad chain to the macro does not scale
with the corner while the registers' subtrees do.

Repair at both corners left setup at -153.9 ps (TNS -1,422.6 ps) and hold at
+1.3 ps. The setup misses are the through-slice scan outputs:
``scan_out[0]`` to ``[7]`` leave slice 3, 700 um from the west edge, about
500 ps after its clock pin, and carry a half-period budget in the functional
and memory test modes as well as in shift.

Not checked in this run: clock slew at the register pins, and the figures
with extracted parasitics, which the flat timing run gives.
