Top routing, runs 3 to 5
========================

Both runs started from an empty build folder on the rebuilt slice
(runs/slice_signoff_2.rst) with ``make top_final THREADS=8``. Against run 2
(runs/top_route_1.rst) they carry the renamed tie net and the scan port
gating (runs/top_place_4.rst), and a slew margin of 40% instead of 25% in
the repair at global route, since the second run's sign-off had found 21
pins up to 370 ps against 320 ps on the extracted wires.

Run 3: stopped before detailed routing
--------------------------------------

The tree and global route ran as before (no overflow; slow insertion
936.9 ps, skew 102.6 ps across both levels after balancing). The repair at
global route could not meet hold, and the stage stopped at its gate:

.. code-block:: text

   [INFO RSZ-0046] Found 176 endpoints with hold violations.
       final |       0 |     176 |            0 |    +0.0% | -39.563 | -353.023 | u_reg_port.access_word[8]$_DFFE_PP_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Error: top_detail.tcl, 90 route: timing too far from closure for detailed routing (route: repaired: setup -30.1 ps, tns -261.7 ps, hold -22.0 ps)

Two causes, read from the paths:

- The repair freed ``scan_en`` and ``test_mode``, as the tree stage does.
  The enable then has paths to about 2,300 ``SE`` pins at 833 ps, with half
  a period outside for setup and nothing for hold, which no buffer meets;
  those pins stayed the worst hold endpoint. Sign-off holds ``scan_en``
  constant in every mode, so these paths are never timed there.
- With the enable held, the worst hold path ran from ``scan_in[8]`` through
  seven hold buffers to the first flop of chain 8,
  ``u_reg_port.access_word[9]``, whose clock arrives 110 ps after the mean
  at FF (637.9 against 528.3 ps). A further repair pass inserted 27
  buffers without moving it (-21.95 ps). Allowing setup violations, one
  buffer met hold, but setup fell to -65.8 ps: with half the 833 ps period
  outside, this port path had no window between setup at SS (+45.5 ps
  before the buffer) and hold at FF.

Fixes for run 4: hold repair at global route keeps the modes' case analysis
(``flow/top_route.tcl``); the scan ports keep half the period in shift,
where they carry scan data, and a tenth of it in ``func`` and ``mbist``,
where ``scan_en`` is low (``constraints/encap_table_io.sdc``, with the
budgets in ``signoff/encap_table.toml``). The SDC change restarted the top
from placement.

Run 4
-----

.. code-block:: text

   route: global route: setup -74.0 ps, tns -3048.2 ps, hold -4.8 ps
       final |       0 |     178 |            0 |    +0.0% |  15.025 |   0.000 | u_vm_ctrl.bcast_data[5]$_DFFE_PP_/D
   route: repaired: setup -58.3 ps, tns -386.1 ps, hold 12.7 ps
   route: setup between registers -20.9 ps

Hold repair now reached its 15 ps margin, and detailed routing started.
Detailed routing ended with no violation after 30 iterations at most:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route violations 0

The final stage extracted the routed top, read the SPEF back for each
corner and reported (``reports/9_final.txt``):

.. code-block:: text

   setup_ps -30.7
   tns_ps -87.9
   hold_ps -11.7
   final: slow both levels insertion 949.3 ps, skew 106.8 ps
   final: fast both levels insertion 641.3 ps, skew 85.3 ps

Slice 1's clock pin arrives 23 ps after the others at SS (569.9 ps against
540.3 to 547.5 ps), which sets both levels' latest register. The whole
sign-off run of this database is runs/top_signoff_2.rst.

Run 5
-----

Run 5 repeated the top from the power grid with M8 and M9 at the 10.8 um
pitch of M7, and with the setup repairs run with ``-skip_gate_cloning``.
Placement, the tree and global route gave the same figures as run 4;
detailed routing again ended with no violation, and the final stage gave
setup -31.1 ps, hold -11.7 ps, and 948.6 ps of insertion with 106.7 ps of
skew across both levels at SS.

The two cloned clock gates are still there, so the repair was not their
source. Reading the databases stage by stage, ``clone_1__13278_``,
``clone_1__13279_`` and ``clone_1_clk_tap_gates_1`` first appear in
``7_1_tree.odb``: the tree builder itself cloned the two ``u_reg_port``
clock gates, built a tree below the clone of ``_06872_`` (38 sinks), and
left the clone of ``_06873_`` with its 38 flops on one unbuffered net. The
next fix belongs in ``flow/top_cts.tcl``: give every net behind a clock
gate, clones included, a tree, or keep the builder from cloning gates.
