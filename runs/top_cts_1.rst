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
clocks are then hung on the pad chains of the two central regions.

The slice's register latency comes from its run report (mean 369.0 ps at SS,
209.7 ps at FF, 319 to 429 ps at SS). The slice views used here were written
from the slice's clock tree database, because the routed slice did not exist
yet. All figures below are from placement parasitics with the clock wires
estimated as M5, and the 5% derates.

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

About 50 ps per 100 um at SS, of which a ``BUFx16f`` stage itself takes
about 25 ps. The slice pins are about 800 um of path from the port, so the
330 ps budget cannot be met with repeated M5 or M6 wire at SS. The double
width rule on the trunk nets (M5 to M7) is not seen by the estimate.

Trials
------

=========================================== ========== ========== =========== =========================
tree                                        slice pins top mean   skew both   result
                                            SS (ps)    SS (ps)    levels SS
=========================================== ========== ========== =========== =========================
stock tree for the top, fishbone trunk      179 to 535 741        465 ps      top tree 490 ps deep,
                                                                              258 ps of skew in the top
region taps on the fishbone, pads per tap   557 to 602 955        127 ps      hold -101 ps, repair
                                                                              stopped (RSZ-0060) after
                                                                              5,390 buffers
balanced trees, shared delay line           536 to 539 908        154 ps      this run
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
and the top's delay line is common to all its registers.

Result
------

.. code-block:: text

   cts: slow top registers min 811.6 mean 907.5 max 949.7 ps over 2294 clock pins
   cts: slow u_slice0 pin 536.6, registers 855.5 to 965.2 ps, mean 905.6 ps
   cts: slow u_slice3 pin 536.2, registers 855.1 to 964.8 ps, mean 905.2 ps
   cts: slow both levels insertion 965.8 ps, skew 154.2 ps
   cts: fast both levels insertion 618.7 ps, skew 95.5 ps

========================================= ========== ========== ==========
figure                                    limit      SS         FF
========================================= ========== ========== ==========
insertion, both levels (ps)               595        965.8      618.7
skew, both levels (ps)                    100        154.2      95.5
port to slice pins (ps)                   about 330  536 to 537 361 to 362
top registers, min to max (ps)                       812 to 950 523 to 608
SRAM clock lead over the top's mean (ps)  40 to 60   49 to 96   -1 to 39
========================================= ========== ========== ==========

Both insertion limits are missed by the trunk's speed and by the slice's
own latency (369 ps mean against the plan's 230). The skew at SS is the
slice's own spread (110 ps) plus the early end of the top's outer regions,
whose taps stop 40 to 120 ps short of the target because the trim allowed
only six single pads a tap in this run; the trim now adds several pads a
round. At FF the SRAM lead falls below 40 ps on six of the eight macros,
because the wire from the pad chain to the macro does not scale with the
corner. The SRAM buffers now stand at the macros' pins.

Repair
------

Repair at both corners left setup at -239.5 ps (TNS -2,212.5 ps) and hold at
-8.5 ps, after 11,361 hold buffers. Of the 4,690 hold endpoints before
repair, 3,916 were the four pipes' ``rsp_template`` outputs. An output's
hold is timed against the register nearest the mean clock arrival, and with
about 900 ps of insertion the 5% derates open 70 to 90 ps between the
slice's early launch and that register's late arrival. The remaining setup
misses are the through-slice scan outputs: ``scan_out[0]`` to ``[7]`` leave
slice 3, 700 um from the west edge, 505 ps after its clock pin, and carry a
half-period budget in the functional and memory test modes.

Not checked in this run: any figure with the routed slice's views, and
clock slew at the pins.
