Clock stages 1: the launch clock paths stage by stage
=====================================================

Flat timing of make signoff 7 puts the clock at 562.4 to 661.8 ps across
both levels at SS in func, against the specification's 595 ps. The
specification's Clocking section budgets 280 ps from the ``clk`` pin to
each slice's clock pin, and the top's final stage of make signoff 7
measured 331.3 to 333.3 ps there. This record takes the launch clock paths
of five sinks apart stage by stage, with the routed wire into each stage,
and shows where the time goes on the trunk, inside a slice and at the top.

The run
-------

Run clock_stages_1 is ``make clock_stages`` on the build folder of make
signoff 7 (commit 5e6acd5, built from an empty folder), with this record's
scripts in a work tree over commit 76ea306. It ran on 2026-12-25 from
06:36 to 06:37 UTC. ``scripts/clock_stages.tcl`` links both levels' final
netlists and extractions in OpenSTA with the func constraints at SS, as
flat timing does. ``scripts/clock_wires.py`` then reads both routed
databases and follows each net's routed wire from the driver to the next
stage's input, through the slice's edge where the net crosses it. Every
figure below is from ``build/clock_stages/stages.txt`` of this run, unless
another run is named. Times are in ps with the late derate, and nominal
means the same path timed without it.

A dry run of the target lists every flow stage of both levels, because
each stage's stamp has a forced prerequisite and a dry run takes every
stamp for rewritten. The 21 stamps were therefore recomputed outside the
build folder, and each one equalled the stamp in the build. The target was
then run with make's ``-o`` option on both final databases, so that make
took them as they stood and wrote only into ``build/clock_stages``:

.. code-block:: text

   make -o build/encap_table/6_final.odb -o build/encap_slice/6_final.odb clock_stages \
     STAGES_BUILD="of make signoff 7, commit 5e6acd5"

On a build of your own, where make may have to bring the flow up to date,
you run ``make clock_stages`` without the ``-o`` options. These lines are
from the log of this run:

.. code-block:: text

   clock_stages: top_register   u_vm_sweep.ram_wdata[2][8]$_DFFE_PP_/CLK at 661.8 ps
   clock_stages: slice_latest   u_slice3/u_fetch.select_template[527]$_DFFE_PP_/CLK at 645.0 ps
   clock_stages: slice_earliest u_slice3/u_bcast.bus_data[91]$_DFFE_PP_/CLK at 562.4 ps
   clock_stages: slice_sram     u_slice3/g_bank[7].u_sram.u_ram/clk at 528.0 ps
   clock_stages: top_sram       u_reg_block.u_staging.u_ram/clk at 549.4 ps
   clock_stages: 6434 clock pins on clk in u_slice3 and at the top
   clock_stages: every driver on the five paths has parasitics
   clock_stages: late derate 1.0500 to 1.0500 on 156 arcs of the five paths
   clock_wires: slice_earliest, 1057.1 um routed over 1034.1 um from pin to pin
   clock_wires: PASS, merged table in build/clock_stages/stages.txt

The sinks are found among all clock pins on ``clk`` by their arrival. They
are the top's latest register, the latest and the earliest register of
``u_slice3``, the top's latest SRAM clock pin, and the clock pin of
``u_slice3/g_bank[7].u_sram.u_ram``, which is chosen by name. The top's
latest register and the slice's earliest are also the two ends that flat
timing reports. The derate is the constraints' own
(``set_timing_derate -late 1.05`` on cells and nets). The script times
every path a second time without it and finds each cell and wire arc of
0.5 ps or more 5% later with it.

The trunk to the slice pins
---------------------------

In flat timing the slice's clock pin is a point on the net from the top's
tap to the slice's first buffers, 2.5 um of wire from the tap's output,
and it has no arrival of its own. The taps' outputs reach 327.6 ps
(``u_slice3``) to 329.5 ps (``u_slice0``). Each slice's first delay buffer
(``delaybuf_19_clk``) reaches 331.3 to 333.3 ps, the same figures that the
top's final stage gave for the four slice pins. The rest of this section
follows the path to ``u_slice3`` up to its tap's output.

================================================== ========== ===================
part of the path to the tap's output               budget, ps clock_stages_1, ps
================================================== ========== ===================
port driver of the drive constraints               --         9.4
buffer line, pin buffer's input to the tap's input 221        293.0
pin buffer and tap                                 59         25.2, the tap alone
total                                              280        327.6
================================================== ========== ===================

The budget counts 850 um of buffer line at the 26 ps per 100 um of run
clock_line_1 and adds 59 ps for the pin buffer and the tap. In the routed
trunk the pin buffer is the line's first buffer, so its delay sits in the
line and only the tap stands outside it. The line comes out 72.0 ps over
its share and the port's driver adds 9.4 ps that the budget does not hold.
The tap leaves 33.8 ps of its allowance unused, which brings the excess to
47.6 ps at the tap's output, and to 51.3 ps at the slice pin by the top's
final stage.

The line is taken below segment by segment, each from a buffer's input to
the next buffer's input, nominal, against 26 ps per 100 um of its own
routed length.

===================================== ========== ============ =========== ================ ========
segment, buffer input to buffer input routed, um lines driven nominal, ps 26 ps per 100 um over, ps
===================================== ========== ============ =========== ================ ========
pin buffer to rise buffer, M5         107.5      1            30.4        28.0             +2.4
rise buffer to run buffer 1           132.2      1            36.1        34.4             +1.7
run buffer 1 to run buffer 2          133.1      1            38.9        34.6             +4.3
run buffer 2 to run buffer 3          132.2      1            41.9        34.4             +7.6
run buffer 3 to split buffer 1        100.8      3            41.3        26.2             +15.1
split buffer 1 to split buffer 2      100.6      1            33.2        26.2             +7.0
split buffer 2 to the leaf buffer     100.8      2            35.8        26.2             +9.6
leaf buffer to the tap                0.5        1            21.5        0.1              +21.4
whole line                            807.7                   279.0       210.0            +69.0
===================================== ========== ============ =========== ================ ========

The 72.0 ps of the line is these 69.0 ps, plus 14.0 ps of derate on it,
less 11.0 ps for its length:

- **Length and detours.** The trunk is routed over 808.9 um from the pin
  to the tap of ``u_slice3`` and 811.4 um to its clock pin, against the
  budget's 850 um. Every segment lies within 2% of the Manhattan distance
  between its pins, so the trunk has no detour, and the shorter length
  saves 11.0 ps against the budget.
- **Plain segments, +23.0 ps.** The five segments without a branch point
  run at 27.3 to 32.9 ps per 100 um. The conditions of clock_line_1 differ, as
  the table after this list shows. Its figure holds for a 150 um spacing,
  while the trunk's lines are spaced evenly at no more than 150 um, which
  gives 132 um on the run and 100 um on the split lines. At 100 um
  clock_line_1 itself gives 29.26 ps per 100 um. The trunk's nets also
  carry more wire capacitance and see more slew, and the rise runs on M5,
  which clock_line_1 did not measure.
- **Branch points, +24.7 ps.** ``clk_run_buffer_3`` drives three lines
  (31.4 fF and 205.3 um of net), to both halves of the slice row and to
  the top's pad line, and ``clk_slicese_buffer_2`` drives two (27.5 fF,
  201.7 um). In clock_line_1 each buffer drives only the next one.
- **Leaf buffer, +21.4 ps.** Each split line ends in a buffer at its end
  point, and the tap stands on the same spot.
  ``clk_slicesee_buffer_1`` drives 0.45 um and 0.9 fF into the tap, so two
  buffers stand in series with no wire between them.
- **Derate, +14.0 ps on the line.** The figures of clock_line_1 are
  nominal, and sign-off applies 5% late. On the whole path to the tap's
  output the derate adds 15.6 ps (312.0 ps nominal).

Outside the line, the drive constraints put a ``BUFx2_ASAP7_75t_R`` behind
every input, which gives the port 23.7 ps of slew and 9.4 ps up to the pin
buffer's input over 1.2 um of wire. The tap (``BUFx8_ASAP7_75t_SL``) takes
25.2 ps into 11.9 fF, most of it the slice's own 62.9 um of wire from its
pin down to its root buffer.

================== ============================ =======================================
condition          clock_line_1                 the trunk in clock_stages_1
================== ============================ =======================================
corner and derate  SS, nominal                  SS, late 5%
buffer             BUFx16f_ASAP7_75t_SL         BUFx16f_ASAP7_75t_SL
spacing            150 um (26.30 ps per 100 um) 132 um on the run, 100 um on the split
layer              M6                           M5 on the rise, M6 on the run and split
load of a stage    the next buffer              up to three lines
wire capacitance   0.103 fF/um, no coupling     0.106 to 0.134 fF/um on M6
largest input slew 48.4 ps                      56.1 ps
first input slew   30 ps                        23.7 ps from the port driver
================== ============================ =======================================

Inside the slice
----------------

Every clock pin of ``u_slice3`` was walked from the port. The table counts
the cells inside the slice and the time behind the tap's output, which
stands 2.5 um from the slice pin.

============================ ===== ================== =========================== ========
clock pins of u_slice3       count cells in the slice behind the tap's output, ps mean, ps
============================ ===== ================== =========================== ========
gated registers              3,481 7 to 11            234.8 to 286.9              270.3
gated, behind a split leaf   105   8 to 9             257.3 to 317.4              289.3
ungated registers            13    11                 239.1 to 242.8              241.3
ungated, behind a split leaf 84    12                 250.4 to 291.9              273.5
SRAM clock pins              10    4 to 9             190.4 to 248.9              206.8
============================ ===== ================== =========================== ========

Each class costs its cells' delay with the wire into each cell, given
below in ps as a mean over the paths that pass it. The gated column holds
the 3,481 gated registers, and the split leaf figures hold the registers
behind a split leaf.

====================================== =========================== ================= ========================
class                                  gated registers             ungated registers SRAM clock pins
====================================== =========================== ================= ========================
tree levels above the gate             3 cells, 111.5              --                --
tree builder's delay buffers           1 to 5 cells on 1,244, 53.9 7 cells, 130.6    1 to 7 cells on 9, 100.6
clock gate ICGx1_ASAP7_75t_L           36.9                        --                --
tree below the gate, or the whole tree 2 to 4 cells, 100.4         4 cells, 98.8     2 to 3 cells on 2, 88.6
split leaf buffer                      41.3 on 105                 43.9 on 84        --
SRAM tap and SRAM buffer               --                          --                34.3 and 61.2
====================================== =========================== ================= ========================

The earliest register, ``u_bcast.bus_data[91]`` at 562.4 ps, lies 234.8 ps
and 7 cells behind the tap. Its three tree levels above the gate take
123.3 ps, of which 9.5 ps is the wire from the tap to the root buffer and
20.8 ps the 81.1 um wire into its leaf buffer. Its gate takes 29.0 ps and
the three levels below 82.4 ps. The latest register,
``u_fetch.select_template[527]`` at 645.0 ps, lies 317.4 ps and 9 cells
behind the tap: 114.7 ps above its gate, 41.1 ps in the gate, 120.3 ps in
four levels below and 41.1 ps in the split leaf ``clksplit_17``, whose
input wire is routed over 73.6 um between pins 51.8 um apart. The SRAM
clock pin of ``g_bank[7]`` at 528.0 ps lies 200.4 ps and 7 cells behind
the tap: five delay buffers take 94.4 ps, the SRAM tap 35.0 ps and the
SRAM buffer 68.4 ps at the end of its 100.2 um feed, where its input slew
is 93.2 ps.

The ungated registers pass seven of the tree builder's delay buffers
(130.6 ps) before a four-level tree. Over all its registers the slice's
clock arrives 234.8 to 317.4 ps behind the tap, a spread of 82.6 ps,
against the specification's 290 ps with a spread of at most 50 ps.

At the top
----------

The top's latest register, ``u_vm_sweep.ram_wdata[2][8]`` at 661.8 ps,
has the trunk in common with the slices up to the output of
``clk_run_buffer_3``.

======================================================= ===== ===== ==========
part of the path to u_vm_sweep.ram_wdata[2][8]          cells ps    routed, um
======================================================= ===== ===== ==========
port to the run buffer 3 output, common with the slices 5     195.6 506.2
pads ahead of the top's tree                            4     74.3  5.0
delay buffer                                            1     22.8  1.3
split tree of the top                                   4     149.9 356.4
tap pad                                                 1     37.7  2.1
tap                                                     1     27.0  1.2
clock gate                                              1     65.7  103.4
tree levels below the gate                              2     86.0  38.8
wire to the clock pin                                   0     2.9   35.4
======================================================= ===== ===== ==========

The pads and the delay buffer (97.1 ps) hold back every top register to
the slices' timing. After the split tree, the clock gate ``_13597_``
costs most. Its tap stands at the leaf of the split tree and the gate at
the middle of its registers, 103.4 um of M5 and M6 away. The gate therefore sees 65.0 ps of
slew, drives 69.7 ps into the first tree buffer, and that
``BUFx12_ASAP7_75t_L`` takes 45.6 ps. Over the top's 2,104 gated
registers the gate costs 24.8 to 65.7 ps (mean 32.0 ps), so this gate is
the slowest. The gated registers arrive at 574.0 to 661.8 ps (mean
600.3 ps) and the 629 ungated ones at 573.9 to 604.7 ps (mean 592.6 ps).

The top's latest SRAM clock pin, ``u_reg_block.u_staging.u_ram`` at
549.4 ps, has its clock buffer beside the pin. The buffer's feed from the
split tree's leaf is routed over 195.3 um of M5 and M6 between pins
137.5 um apart, and arrives with 132.0 ps of slew after 43.3 ps of wire.

Stage tables
------------

Each table gives the clock path of one sink, in ps, with the routed
length into each stage and its main layers. Wire is the wire's delay into
the stage's input and cell the delay from input to output. The first
table holds the whole trunk, and the others start where their path leaves
a path already shown. You find every column, with each stage's load, its
output wire's capacitance per um and its delay per 100 um, in
``build/clock_stages/stages.txt``.

The earliest register of ``u_slice3``:

===== =========================================== ==================== ======= ==== ==== ======= =======================================
stage instance                                    cell                 slew in wire cell arrival wire into the stage, um
===== =========================================== ==================== ======= ==== ==== ======= =======================================
0     ``clk`` port                                --                   --      0.0  --   0.0     --
1     ``clk_pin_buffer``                          BUFx16f_ASAP7_75t_SL 23.7    9.4  21.1 30.5    1.2 (M4 1.1)
2     ``clk_rise_buffer_1``                       BUFx16f_ASAP7_75t_SL 35.1    10.8 24.5 65.8    107.5 (M5 106.8)
3     ``clk_run_buffer_1``                        BUFx16f_ASAP7_75t_SL 44.4    13.4 25.6 104.8   132.2 (M6 131.1)
4     ``clk_run_buffer_2``                        BUFx16f_ASAP7_75t_SL 49.8    15.2 26.9 146.9   133.1 (M6 132.1)
5     ``clk_run_buffer_3``                        BUFx16f_ASAP7_75t_SL 56.1    17.2 31.5 195.6   132.2 (M6 131.5)
6     ``clk_slicese_buffer_1``                    BUFx16f_ASAP7_75t_SL 46.6    11.8 25.7 233.1   100.8 (M6 99.8)
7     ``clk_slicese_buffer_2``                    BUFx16f_ASAP7_75t_SL 32.1    9.2  26.9 269.1   100.6 (M6 98.6, M5 1.5)
8     ``clk_slicesee_buffer_1``                   BUFx16f_ASAP7_75t_SL 42.0    10.8 22.5 302.3   100.8 (M6 98.8, M5 1.5)
9     ``clk_tap_u_slice3``                        BUFx8_ASAP7_75t_SL   10.1    0.1  25.2 327.6   0.5
10    ``u_slice3/clkbuf_0_clk``                   BUFx16f_ASAP7_75t_SL 37.0    9.5  23.7 360.7   65.4 (M5 55.9, M6 7.2, M3 1.6)
11    ``u_slice3/clkbuf_1_1_0_clk``               BUFx12_ASAP7_75t_SL  20.9    5.2  29.3 395.2   39.4 (M5 32.4, M6 4.9, M3 1.5)
12    ``u_slice3/clkbuf_leaf_3_clk``              BUFx8_ASAP7_75t_SL   70.2    20.8 34.9 450.9   81.1 (M5 62.2, M6 12.2, M4 4.0, M3 2.5)
13    ``u_slice3/_19054_``                        ICGx1_ASAP7_75t_L    19.3    0.8  28.1 479.9   7.8 (M5 7.5)
14    ``u_slice3/clkbuf_0__08539_``               BUFx16f_ASAP7_75t_SL 34.0    0.3  23.8 504.0   1.3 (M2 1.1)
15    ``u_slice3/clkbuf_1_1_0__08539_``           BUFx12_ASAP7_75t_SL  16.9    2.5  27.6 534.1   36.3 (M6 36.0)
16    ``u_slice3/clkbuf_4_12_0__08539_``          BUFx12_ASAP7_75t_SL  23.9    2.3  25.9 562.2   16.5 (M5 15.0, M6 1.3)
17    ``u_slice3/u_bcast.bus_data[91]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L   15.1    0.1  --   562.4   0.5
===== =========================================== ==================== ======= ==== ==== ======= =======================================

The latest register of ``u_slice3``, from the tap on:

===== =================================================== ==================== ======= ==== ==== ======= ==============================
stage instance                                            cell                 slew in wire cell arrival wire into the stage, um
===== =================================================== ==================== ======= ==== ==== ======= ==============================
9     ``clk_tap_u_slice3``                                BUFx8_ASAP7_75t_SL   10.1    0.1  25.2 327.6   0.5
10    ``u_slice3/clkbuf_0_clk``                           BUFx16f_ASAP7_75t_SL 37.0    9.5  23.7 360.7   65.4 (M5 55.9, M6 7.2, M3 1.6)
11    ``u_slice3/clkbuf_1_1_0_clk``                       BUFx12_ASAP7_75t_SL  20.9    5.2  29.3 395.2   39.4 (M5 32.4, M6 4.9, M3 1.5)
12    ``u_slice3/clkbuf_leaf_5_clk``                      BUFx8_ASAP7_75t_SL   45.3    9.0  38.0 442.3   26.9 (M6 18.1, M5 7.4)
13    ``u_slice3/_19048_``                                ICGx1_ASAP7_75t_L    46.0    9.7  31.5 483.4   47.0 (M6 24.6, M5 21.8)
14    ``u_slice3/clkbuf_0__08533_``                       BUFx16f_ASAP7_75t_SL 36.3    0.4  24.7 508.6   2.0 (M5 1.1)
15    ``u_slice3/clkbuf_1_0_0__08533_``                   BUFx12_ASAP7_75t_SL  19.8    3.7  28.8 541.1   36.6 (M4 36.2)
16    ``u_slice3/clkbuf_3_3__f__08533_``                  BUFx16f_ASAP7_75t_SL 28.7    3.5  25.5 570.1   15.7 (M6 10.3, M4 3.3, M5 1.8)
17    ``u_slice3/clkbuf_leaf_19__08533_``                 BUFx8_ASAP7_75t_SL   22.7    2.2  31.4 603.8   4.1 (M6 2.5)
18    ``u_slice3/clksplit_17``                            BUFx8_ASAP7_75t_SL   48.3    11.9 29.2 644.9   73.6 (M6 51.3, M5 21.3)
19    ``u_slice3/u_fetch.select_template[527]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L   13.5    0.1  --   645.0   1.6
===== =================================================== ==================== ======= ==== ==== ======= ==============================

The SRAM clock pin of ``g_bank[7]`` in ``u_slice3``, from the tap on:

===== =================================== ==================== ======= ==== ==== ======= ========================================
stage instance                            cell                 slew in wire cell arrival wire into the stage, um
===== =================================== ==================== ======= ==== ==== ======= ========================================
9     ``clk_tap_u_slice3``                BUFx8_ASAP7_75t_SL   10.1    0.1  25.2 327.6   0.5
10    ``u_slice3/delaybuf_19_clk``        BUFx16f_ASAP7_75t_SL 26.8    3.7  20.7 352.0   12.1 (M6 7.2, M5 3.3, M3 1.4)
11    ``u_slice3/delaybuf_20_clk``        BUFx16f_ASAP7_75t_SL 10.3    0.7  17.0 369.7   5.8 (M5 4.8)
12    ``u_slice3/delaybuf_21_clk``        BUFx16f_ASAP7_75t_SL 9.0     0.6  16.6 386.9   4.1 (M5 3.5)
13    ``u_slice3/delaybuf_22_clk``        BUFx16f_ASAP7_75t_SL 8.9     0.6  16.6 404.1   4.1 (M5 3.2)
14    ``u_slice3/delaybuf_23_clk``        BUFx16f_ASAP7_75t_SL 8.9     0.6  17.2 422.0   4.1 (M5 3.6)
15    ``u_slice3/sram_clktap_7``          BUFx4_ASAP7_75t_SL   10.0    0.2  34.7 456.9   0.6
16    ``u_slice3/sram_clkbuf_7``          BUFx12_ASAP7_75t_SL  93.2    23.7 44.7 525.3   100.2 (M6 79.3, M5 12.0, M3 7.5, M4 1.4)
17    ``u_slice3/g_bank[7].u_sram.u_ram`` fakeram_256x128      28.0    2.7  --   528.0   2.3 (M4 1.4)
===== =================================== ==================== ======= ==== ==== ======= ========================================

The top's latest register, from ``clk_run_buffer_3`` on:

===== ======================================== ==================== ======= ==== ==== ======= =======================================
stage instance                                 cell                 slew in wire cell arrival wire into the stage, um
===== ======================================== ==================== ======= ==== ==== ======= =======================================
5     ``clk_run_buffer_3``                     BUFx16f_ASAP7_75t_SL 56.1    17.2 31.5 195.6   132.2 (M6 131.5)
6     ``clk_pad_top_0``                        BUFx16f_ASAP7_75t_SL 32.2    2.4  21.4 219.4   2.9 (M5 2.5)
7     ``clk_pad_top_1``                        BUFx16f_ASAP7_75t_SL 10.2    0.2  16.9 236.4   0.4
8     ``clk_pad_top_2``                        BUFx16f_ASAP7_75t_SL 8.7     0.2  16.5 253.2   0.8
9     ``clk_pad_top_3``                        BUFx16f_ASAP7_75t_SL 8.7     0.3  16.5 269.9   0.9
10    ``clk_top_delay_buffer``                 BUFx16f_ASAP7_75t_SL 8.7     0.3  22.5 292.7   1.3
11    ``clk_topw_buffer_1``                    BUFx16f_ASAP7_75t_SL 52.5    14.2 26.0 332.9   101.1 (M6 100.4)
12    ``clk_topw_buffer_2``                    BUFx16f_ASAP7_75t_SL 39.3    11.6 28.7 373.2   107.3 (M6 100.0, M5 6.4)
13    ``clk_topwe_buffer_1``                   BUFx16f_ASAP7_75t_SL 43.4    11.1 27.2 411.5   98.9 (M6 98.3)
14    ``clk_topwee_buffer_1``                  BUFx16f_ASAP7_75t_SL 26.6    5.2  25.9 442.6   49.0 (M6 48.6)
15    ``clk_pad_gate_3_13597_0``               BUFx4_ASAP7_75t_L    30.2    5.6  32.1 480.2   2.1 (M3 1.0, M6 1.0)
16    ``clk_tap_gate_3_13597``                 BUFx8_ASAP7_75t_SL   12.8    0.1  26.9 507.2   1.2 (M3 1.2)
17    ``_13597_``                              ICGx1_ASAP7_75t_L    65.0    18.8 46.9 572.9   103.4 (M5 54.2, M6 49.0)
18    ``clkbuf_0__06631_``                     BUFx12_ASAP7_75t_L   69.9    2.1  45.6 620.6   33.4 (M6 26.4, M5 5.7)
19    ``clkbuf_2_2__f__06631_``                BUFx12_ASAP7_75t_L   27.3    1.6  36.7 658.9   5.4 (M5 4.6)
20    ``u_vm_sweep.ram_wdata[2][8]$_DFFE_PP_`` SDFHx1_ASAP7_75t_L   27.5    2.9  --   661.8   35.4 (M5 18.5, M6 12.1, M4 3.6, M3 1.1)
===== ======================================== ==================== ======= ==== ==== ======= =======================================

The top's latest SRAM clock pin, from the split tree's leaf on:

===== =============================== ==================== ======= ==== ==== ======= =================================
stage instance                        cell                 slew in wire cell arrival wire into the stage, um
===== =============================== ==================== ======= ==== ==== ======= =================================
14    ``clk_topwee_buffer_1``         BUFx16f_ASAP7_75t_SL 26.6    5.2  25.9 442.6   49.0 (M6 48.6)
15    ``sram_clkbuf_0``               BUFx12_ASAP7_75t_L   132.0   43.3 60.8 546.6   195.3 (M5 113.5, M6 80.1, M3 1.0)
16    ``u_reg_block.u_staging.u_ram`` fakeram_32x46        30.4    2.8  --   549.4   2.3 (M4 1.2)
===== =============================== ==================== ======= ==== ==== ======= =================================

What failed and what was not checked
------------------------------------

``make clock_stages_fails`` feeds the timing a missing slice SPEF and the
wires the top's clock tree database, which has no routes, and passed
because each run failed as meant:

.. code-block:: text

   clock_stages: FAIL can't read build/clock_stages/fails/missing.spef
   clock_wires: FAIL net clk of encap_table has no wire
   clock_stages_fails: failed as expected on both inputs

``make clock_stages`` itself ended with status 2 on a missing slice SPEF
(``FLAT_SLICE_SPEF`` pointed at a file that does not exist) and on an SRAM
name that matches no macro (``FAIL no clock pin found for slice_sram``),
each run into a folder of its own under ``build/clock_stages``.

Not checked:

- Any corner but SS, any mode but func, and the early side. Only the late
  arrival of the rising edge was walked.
- The clock pins of the other three slices, which were timed only at their
  clock pin nets.
- The arrival at a slice pin itself, which flat timing does not give.
- Whether the routed lengths and the extraction agree net by net. The
  lengths come from the routed databases and the delays from the SPEF
  files. A length follows the route from the driver to the one load and
  leaves out the net's other branches.
- How much of the trunk's extra wire capacitance is coupling to its
  neighbours.
- The class of each stage, which rests on the flow's instance names. A
  stage that matched none would be listed as other, and none was.
- Make's own view of the flow's stages on this build. The stamps were
  recomputed and compared outside make, and the run kept make off them.
