Make signoff 11
===============

Make signoff 11 is the first build with the repaired register port and
memory test (runs/reg_port_1.rst), the slice sized at 48% of the netlist
that placement starts from, and ``scan_en`` timed in shift at both
levels. Every figure is at SS with 5% OCV and the clock uncertainty unless
a corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` started on a fresh clone of
commit 91155e1 with an empty build folder at 00:20 on 2026-12-26. The
slice was built, signed off and passed. The top's route stage was stopped
at 02:05, because its clock stage had hung centre taps on long stubs
(runs/top_clock_5.rst). The same command ran again in the same folder at
commit 8086b46 from 02:09 to 03:56. Make rebuilt the top from its clock
stage on and every check after it, and reused the slice and the top's
stages through placement, whose inputs had not changed. It ended with
status 1: the top's sign-off run failed and ``make flat_timing`` failed
in shift. The top's whole sign-off run was then repeated on the same
build at commit 17d5dfc (``--record``, 03:52 to 04:19), whose
configuration adds the shift mode's reset bypass entry and lists the
scan enable's misses in ``signoff/pending``. It ended SIGNOFF OPEN, 26
checks passed, with slack and mutants open, and recorded the same
figures as the first.

An earlier start at 02c224b was stopped in the slice's global route,
when its placement had diverged (runs/slice_place_2.rst).

Results
-------

============================================ ================= =================
figure                                       make signoff 10   make signoff 11
============================================ ================= =================
commit built                                 c663fca           8086b46
slice die                                    187.92 x 102.06   187.92 x 105.30
slice starting utilization, scan netlist     not measured      47.7%
slice sign-off                               PASS              PASS
slice setup / hold at FF                     +54.3 / +4.7 ps   +48.3 / +5.9 ps
slice shift setup, SS                        not timed         +416.2 ps
slice static drop, VDD                       0.53%             0.93%
top sign-off                                 OPEN, mutants     OPEN, slack and
                                                               mutants
top setup / hold at FF, func and mbist       +28.3 / +11.1 ps  +36.6 / +3.8 ps
top setup in shift, SS                       not timed         -2,340.3 ps
flat setup / hold at FF, func                +28.3 / +5.0 ps   +36.6 / +3.8 ps
flat shift, setup SS / hold FF               +7.4 ps hold      -2,323.5 / -11.0
insertion, both levels                       552.9 ps          569.8 ps
skew, both levels                            63.1 ps           88.0 ps
slice views against flat, SS / FF            5.3 / 3.5 ps      4.1 / 4.9 ps
cells, slice / top                           20,558 / 25,961   20,982 / 26,361
============================================ ================= =================

The first top sign-off run at 8086b46 failed on crossings and slack. The
crossing search, with ``scan_en`` no longer held in shift, followed the
capture paths through the reset synchronizers' test-mode bypass and
found 38 raw reset crossings, which now have an entry of their own for
shift. Its slack items::

   fail setup/shift/SS: -2.3403 ns (at least 0), scan_en to u_slice3/scan_en; 413 of 9869 endpoints miss, by 49.35 ns in all
   fail output_setup/shift/SS: -2.262 ns (at least 0), scan_en to scan_out[5]; 8 of 4271 endpoints miss, by 16.98 ns in all

Flat timing's scan enable lines::

   flat: shift slow scan_en  setup -2323.5 ps (to u_slice3/u_fetch.capture_length[1]$_DFFE_PP_/SE) hold 10.5 ps (to g_pipe[0].u_bcast_pipe.init_done$_SDFF_PN0_/SE)
   flat: shift fast scan_en  setup -1586.9 ps (to scan_out[5]) hold -11.0 ps (to g_pipe[0].u_bcast_pipe.init_done$_SDFF_PN0_/SE)

The cause is the distribution of ``scan_en``. ``repair_design`` buffered
the top's net as a chain of about 30 repeaters across the die, 2.7 ns
from the port to ``u_slice3``'s pin at SS, and the slice's as a chain of
16 repeaters, 1.95 ns to its farthest ``SE`` pin. The half-period input
budget leaves 2.5 ns. The path from ``scan_en`` through the port gating
to ``scan_out[7:0]`` takes both the input and the output budget, so no
layout meets it. Both stand in ``signoff/pending``. Not yet built: a
``scan_en`` tree laid like the clock trees, and a rule for the
port-to-port path. The integration notes give the window in which a
tester can change ``scan_en`` on this layout.

The register port's new read data register (``u_reg_port.result``, 32
flops) was left off the scan chains by the scan stage's rule for
synchronizer first stages: 17,600 of 17,641 flops are on the chains,
against 17,549 of 17,558 before (``full_scan`` in ``signoff/pending``).

Clock
-----

Flat timing's clock lines in func::

   flat: func slow clock top    insertion min 489.5 mean 528.4 max 569.8 ps, skew 80.3 ps over 2733 flops
   flat: func slow clock slices insertion min 481.8 mean 507.3 max 520.3 ps, skew 38.6 ps over 14732 flops
   flat: func slow clock both   insertion min 481.8 mean 510.6 max 569.8 ps, skew 88.0 ps over 17465 flops

The shorter north strip took the slice pins from 320.8 to 333.6 ps down to
303.9 to 309.0 ps, still above the clocking budget's 280 ps, and the
slices' registers to 481.8 to 520.3 ps. The top's registers now come last: with late centre taps no
longer fed from distant line buffers, they spread over 80.3 ps, and the
latest sets the insertion delay, 25.2 ps inside its limit.

Checks
------

``make checks`` and ``make checks_fail`` passed: scan shift through every
chain at both levels, the four-state reset run, the test muxes, the SLVT
share (3.1%), the top floorplan and the gate-level memory test with a
faulty macro in a slice and at the top (DONE after 13,381 cycles). ``make
boundary_timing`` passed within 4.1 ps at SS and 4.9 ps at FF, and both
fail runs failed as meant. ``make maps maps_fails check_budgets`` then
regenerated the pin maps and passed, each fail run failing as meant. The
slice's release run (``signoff run --release``) passed, 28 checks, at
91155e1. No hand-off was built from this build.
