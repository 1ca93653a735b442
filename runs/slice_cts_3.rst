Slice clock tree 3
==================

The slice's last sign-off run (slice_full_5, runs/slice_signoff_3.rst)
failed the clock pin slew limit of 60 ps at TT on 87 of 3,683 pins, worst
120.3 ps at ``u_mbist.fail[8]``. Each trial below reran the clock stage
alone on the placed slice of that build. Figures are the stage's own
estimate at SS right after the tree is built, with clock wires estimated
on M5, before repair.

Where the slew comes from
-------------------------

The 87 pins sit on seven leaf nets, all on the two sparse trees: four
leaves of ``clk_regs`` (the ungated registers) and three of the gate
output ``_08539_``. Measured on slice_full_5 at TT (signoff's extraction):

================================ ====== =============== ============ =========
leaf net                         sinks  span, um        pins over    worst, ps
================================ ====== =============== ============ =========
``clknet_3_7__leaf_clk_regs``    10     41.5 x 77.2     9            120.3
``clknet_3_5__leaf_clk_regs``    10     79.8 x 65.9     9            118.5
``clknet_3_3__leaf_clk_regs``    14     42.1 x 75.6     13           108.8
``clknet_3_2__leaf_clk_regs``    22     63.7 x 39.7     22           99.1
``clknet_4_7_0__08539_``         11     3.5 x 77.0      10           86.0
``clknet_4_5_0__08539_``         16     64.7 x 34.3     16           80.9
``clknet_4_2_0__08539_``         9      64.5 x 48.8     8            77.0
================================ ====== =============== ============ =========

The spans include the leaf driver. The tree builder clusters sinks only
on a net of more than 200 sinks (TritonCTS, ``min_clustering_sinks_``);
``clk_regs`` has 97 and ``_08539_`` 139, so their H-trees stop at 15
sinks a leaf (CTS-0032) and leave the leaf driver at the branch point, a
long M2 and M3 wire away from its sinks. That is why the smaller and
larger clusters of runs/slice_cts_2.rst changed nothing on these nets.

Trials
------

================================ ======= ======= ======= ======= ============ =========
tree                             min     mean    max     spread  pins > 70 ps worst, ps
================================ ======= ======= ======= ======= ============ =========
as built (slice_full_5)          238.4   268.1   296.9   58.5    121          187.4
fanout limit 8 on the tree       262.1   284.9   328.8   66.7    58           175.5
leaves split, groups of 45 um    238.4   268.7   303.4   65.0    0            61.2
================================ ======= ======= ======= ======= ============ =========

- Fanout limit 8. ``set_max_fanout 8`` on the design during
  ``clock_tree_synthesis`` lowers the H-tree's stop from 15 sinks to 8 on
  every tree. The large trees gained a level, and the sparse leaves still
  reached 175 ps. Not kept.
- Leaves split. After the tree is built, ``split_leaves``
  (flow/clock_gates.tcl) takes every clock leaf whose driver and register
  sinks span more than 70 um (half perimeter), groups its sinks by
  k-means into as few groups as keep each within 45 um, and gives each
  group a ``BUFx8_ASAP7_75t_SL`` at its centre, driven by the leaf
  driver. The long wire then drives no register, so it routes on the clock
  layers (M5 and M6). 18 leaves were split, 13 of them into one group.
  Kept.

After repair the stage gives 233.9 to 304.4 ps at SS (70.5 ps spread)
and 152.1 to 211.2 ps at FF, with +21.2 ps of setup and -0.5 ps of hold
on placement parasitics (the build before: 233.9 to 298.8 ps, +26.6 ps
and -0.5 ps). The split costs 5.6 ps at the latest register on this
estimate.

Routed
------

The same build was routed and taken to its final database from the routed
database (no ECO) in a scratch copy, and judged by the sign-off command's
slack, clocks and electrical checks alone (run s5_split).

=============================== ===================== =====================
item                            slice_full_5          s5_split
=============================== ===================== =====================
clock pin slew, TT              120.3 ps, 87 pins     passes (at most 60 ps)
port register skew, SS          36.3 ps (41.65)       passes
setup, SS                       -7.2 ps               +37.6 ps
hold, FF                        +3.8 ps               -1.9 ps
signal slew over 320 ps, SS     2 pins, 331.2 ps      1 pin, 331.7 ps
insertion, SS (flow's report)   229.1 to 297.9 ps     238.9 to 321.6 ps
spread, SS                      68.8 ps               82.6 ps
=============================== ===================== =====================

The clock pin slew passes at every pin. The split costs more on the routed
wires than the estimate showed: the latest registers now sit behind split
leaves of the large gated trees, which the tree builder had clustered, such
as ``clknet_leaf_19__08533_`` (20 sinks, its driver 70.8 um from the far
group), where ``clksplit_17`` adds 41.1 ps at SS. Leaving the clustered
trees' leaves alone would keep most of the 23.7 ps; that is not tried
here. Hold and the slew pin are left to the timing ECO, which now runs
before the final database.
