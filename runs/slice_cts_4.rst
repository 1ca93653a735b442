Slice clock tree 4: the tree laid by script
===========================================

In make signoff 7 the slice's registers were clocked 231 to 314 ps after
its clk pin at SS in flat timing, in 7 to 12 cells (runs/clock_stages_1.rst).
The tree builder's own H-tree took three levels above each clock gate and
two to four below it, and the split leaves added one more where a leaf
spread wide. Its earliest register already lay 229 ps behind the pin, so
the tree's depth, not its balance, set the floor.

What changed
------------

``flow/clock_tree.tcl`` lays the tree below the slice's pin by query, and
``flow/slice_cts.tcl`` calls it in place of the tree builder:

- each clock gate is swapped to ``ICGx2_ASAP7_75t_SL`` and moved to the
  middle of its registers, and its registers are cut into clusters of at
  most 20 within 40 um, each with a ``BUFx8_ASAP7_75t_SL`` leaf buffer;
- a gate drives its leaf buffers directly when there are at most eight
  within 50 um, and otherwise drives one ``BUFx16f_ASAP7_75t_SL`` beside
  it, which drives ``BUFx12_ASAP7_75t_SL`` middle buffers on groups of
  eight leaves;
- the ungated registers get leaves and middles the same way;
- a root buffer at the pin drives twelve spine buffers beside it, one for
  each region of at most four branches within 60 um, and each spine
  buffer drives its own wire to its branches;
- pads (``BUFx2_ASAP7_75t_SL``) hold each early branch back to the
  latest, in two passes at one target.

Clock wires are estimated with the kit's M6 figures across and M5's up
and down, where the router puts every clock net that drives no register.

The runs
--------

Run slice_cts_4 took the slice's placed database of make signoff 7
(commit 5e6acd5, the same placement) through the clock tree stage at
``THREADS=8`` and then through routing, the swap stage, the final stage
and the timing views at ``THREADS=8``. Its routing stage repaired hold
in a second round only when the first one ended below zero, as in
make signoff 7. The whole sign-off run of the slice (``signoff run
signoff/encap_slice.toml -j 4``, without ``--record``) then passed every
check but ``record``, which compares the figures with runs/signoff.csv
and fails on any change: 27 checks passed.

A first trial in which one root drove a single net to every branch put
70 ps of wire on the far branches and ended at 268.9 ps. Twelve spine
buffers, each with its own wire, took the latest register to 204.4 ps
before padding:

.. code-block:: text

   cts: unpadded tree: slow insertion min 96.6 mean 184.5 max 204.4 ps, skew 107.8 ps over 3683 register clock pins
   cts: 57 pads of about 20 ps to 204.4 ps
   cts: 19 pads of about 15 ps to 204.4 ps
   cts: tree: slow insertion min 177.2 mean 194.6 max 207.8 ps, skew 30.6 ps over 3683 register clock pins
   final: slow insertion min 180.8 mean 208.6 max 220.5 ps, skew 39.7 ps over 3683 register clock pins
   final: fast insertion min 116.7 mean 142.9 max 155.6 ps, skew 38.9 ps over 3683 register clock pins

Results
-------

Figures at SS from the flow's own reports, with the make signoff 7 slice
(commit 5e6acd5) beside them, and the sign-off figures of each run.

================================== ================== ==================
slice                              make signoff 7     slice_cts_4
================================== ================== ==================
insertion at the clock stage       233.9 to 304.4 ps  177.5 to 207.3 ps
insertion, final                   238.9 to 321.6 ps  180.8 to 220.5 ps
spread, final, SS / FF             82.6 / 51.1 ps     39.7 / 38.9 ps
setup and hold after the tree      +21.2 / -0.5 ps    +27.8 / +8.9 ps
clock buffers and pads             tree builder's     403
sign-off setup, SS                 +37.6 ps           +28.2 ps
sign-off hold, FF                  +2.6 ps            +0.8 ps
cell area                          3,041.5 um2        2,986.5 um2
================================== ================== ==================

The SRAM clock pins lead the mean register arrival by 45.0 to 55.2 ps at
FF and 57.6 to 71.0 ps at SS on the routed slice, all inside the window
of 40 to 60 ps at FF. In make signoff 7 they led by 7.5 to 53.6 ps at FF.

What is worse
-------------

Sign-off setup fell from +37.6 to +28.2 ps. The worst path now runs from
``u_fetch.accepted_handle[4]`` through three OR3 cells into the address of
``g_bank[5]``, whose clock leads that register by 87 ps at SS. Hold at FF
fell from +2.6 to +0.8 ps, on the scan input of ``u_bcast.clear_row[0]``
from ``u_bcast.bus_addr[0]``, whose clocks sit on different branches 32 ps
apart at FF. The routing stage's hold repair ended its first round at
+4.8 ps against its margin of 10 ps and ran no second round, since the
slack was above zero. The routing stage now runs the second round when
the first ends below half the margin (``flow/slice_route.tcl``). A run of
that stage on the same clock tree database at ``THREADS=4`` ended the
second round at +10.0 ps, and the final stage then gave setup +28.7 ps
and hold +2.3 ps. The slice of make signoff 8, at ``THREADS=10``, gave
the same lines. Setup stays 8.9 ps and hold 0.3 ps below make signoff 7,
and neither is repaired further here.
