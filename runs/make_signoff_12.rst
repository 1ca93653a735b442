Make signoff 12
===============

Make signoff 12 is the first build with a scan enable tree at both
levels, the through-slice scan outputs gated by ``test_mode``, and the
register port's read data register on the scan chains. Every figure is at
SS with 5% OCV and the clock uncertainty unless a corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` ran on a fresh clone of
commit fbd9f68 with an empty build folder from 05:07 to 07:40 on
2026-12-26, and ended with status 1: the slice signed off (SIGNOFF PASS,
27 checks), every own check passed, and the top's sign-off run failed on
one item alone, the pending row ``encap_table:slack``, under which nothing
failed any more. With that row and the rows ``flat_timing`` and
``full_scan`` removed (commit 4c2b465), the top's whole sign-off run was
repeated on the same build with ``--record`` (07:40 to 08:06). It ended
SIGNOFF OPEN, 27 checks passed, with mutants open (a ``tool:`` row), and
recorded the same figures as the first. ``make maps maps_fails
check_budgets`` and the layout pictures then ran on the same databases,
and the slice's release run (``signoff run --release``) on the same
build.

Changes
-------

- ``flow/scan_enable_tree.tcl`` lays ``scan_en`` out as a tree in each
  level's placement stage, ahead of ``repair_design``: leaf buffers on
  clusters of loads, buffers on clusters of those, a root beside the
  port's buffer, and a repeater every 120 um on longer connections. In
  the slice it drives 3,726 pins through 185 leaves, 24 and then 3 buffers
  above them and the root (215 buffers); at the top 2,981 pins through
  156 leaves, 23, 4 and 1 buffers above them, 10 repeaters and the root
  (195 buffers). The placement estimate on make signoff 11's stitched
  slice gave 370 ps from the slice pin to the leaves, and 800 ps from the
  top's port to ``u_slice3``'s pin.
- ``scan_out[7:0]`` are gated by ``test_mode`` (commit 942f5f6), so no
  path runs from ``scan_en`` to a scan output; the path from ``scan_en``
  to ``scan_out[5]`` had missed by 2.26 ns in make signoff 11 because its
  input and output budgets take the whole period.
- The slice's ``scan_en`` pin takes 70% of the period outside in shift:
  the top port's half and a fifth for the top's tree.
- The scan stage no longer takes a register behind a clock gate for a
  synchronizer's first stage (commit c76dd75). The top's scan stage swaps
  2,900 flops (2,868 before), and the chains hold 17,632 of the 17,641
  flops; the nine left out are the synchronizers' first stages and the
  reset synchronizers' registers.

Results
-------

============================================ ================= =================
figure                                       make signoff 11   make signoff 12
============================================ ================= =================
commit built                                 8086b46           fbd9f68
slice sign-off                               PASS              PASS
slice setup / hold at FF                     +48.3 / +5.9 ps   +56.5 / +5.0 ps
slice shift setup, SS                        +416.2 ps         +497.8 ps
slice static drop, VDD                       0.93%             0.95%
top sign-off                                 OPEN, slack and   OPEN, mutants
                                             mutants
top setup / hold at FF, func and mbist       +36.6 / +3.8 ps   +39.7 / +7.2 ps
top setup in shift, SS                       -2,340.3 ps       +772.9 ps
flat setup SS / hold FF, func                +36.6 / +3.8 ps   +34.6 / +5.0 ps
flat scan enable, setup SS / hold FF         -2,323.5 / -11.0  +759.1 / +212.1
insertion, both levels                       569.8 ps          531.8 ps
skew, both levels                            88.0 ps           68.2 ps
slice views against flat, SS / FF            4.1 / 4.9 ps      4.1 / 5.0 ps
flops on the scan chains                     17,600            17,632
cells, slice / top                           20,982 / 26,361   21,319 / 26,131
============================================ ================= =================

The slice's shift setup is taken with the new 70% budget (3.5 ns
outside); make signoff 11's figure had 50%. Flat timing's scan enable
lines::

   flat: shift slow scan_en  setup 759.1 ps (to u_slice3/g_bank[4].u_sram.u_ram/wd_in[1]) hold 338.2 ps (to u_vm_ctrl.slab_data[101]$_DFFE_PP_/SE)
   flat: shift fast scan_en  setup 1319.6 ps (to u_slice3/g_bank[4].u_sram.u_ram/wd_in[1]) hold 212.1 ps (to u_vm_sweep.ram_wdata[2][19]$_DFFE_PP_/SE)

The latest ``scan_en`` path now ends at an SRAM write data input of a
slice: inside the slice, ``scan_en`` also drives the OR gate that selects
the test side of the SRAM wrappers, whose net ``repair_design`` still
buffers as a chain of three (about 340 ps at placement). It passes with
+759.1 ps, so it was left as it is. The top's route stage found shift
setup at +1,532.6 ps on global routes.

Clock
-----

Flat timing's clock lines in func::

   flat: func slow clock top    insertion min 463.7 mean 498.8 max 531.8 ps, skew 68.2 ps over 2733 flops
   flat: func slow clock slices insertion min 489.4 mean 511.2 max 530.5 ps, skew 41.1 ps over 14732 flops
   flat: func slow clock both   insertion min 463.7 mean 509.3 max 531.8 ps, skew 68.2 ps over 17465 flops

The clock stages are unchanged. The top's registers again spread over
68.2 ps (80.3 ps in make signoff 11), and the latest of them sets the
insertion delay with 63.2 ps inside its limit.

Checks
------

``make checks`` and ``make checks_fail`` passed: scan shift through every
chain at both levels (chain 9 now 170 flops), the four-state reset run,
the test muxes, the SLVT share (3.0% over both levels), the top floorplan
and the gate-level memory test with a faulty macro in a slice and at the
top (DONE after 13,381 cycles). ``make flat_timing`` passed in every mode
at SS and FF, and ``make boundary_timing`` within 4.1 ps at SS and
5.0 ps at FF; their fail runs failed as meant. ``make maps maps_fails
check_budgets`` passed and regenerated the pin maps and budget tables.
The mutants check of the top found 25 of 30 again, with the same five
survivors as before.

Release runs
------------

On the same build folder, after the commit of the sign-off record:

- ``signoff run signoff/encap_slice.toml --release -j 6``: SIGNOFF PASS,
  28 checks passed.
- ``signoff run signoff/encap_table.toml --release -j 6 --out
  build/signoff/release_table``: SIGNOFF FAIL on ``mutants`` alone, 28
  checks passed. A release run allows no open row, and the mutant row is
  the command's undecided proof (25 of 30, mutant 29 the survivor).
- ``make handoff check_handoff handoff_fails THREADS=3``, with
  ``build/handoff`` emptied first, at commit ea6a10f: 32 files, 0 built
  from a dirty work tree; both levels' Liberty, netlist and LEF pins
  agree; the fail run failed as meant.
- ``.ci/run`` on a clean clone of ea6a10f with an empty HOME passed.

