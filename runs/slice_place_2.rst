Slice placement: divergence in the taller outline
=================================================

The slice outline grew from 187.92 x 102.06 um to 187.92 x 105.30 um once
the floorplan counted each flop at its scan twin's size (47.7% starting
utilization of 5,454 um2 of rows, measured on the scan stage's database).
The first start of make signoff 11 at 02c224b then placed the slice badly
and stalled in global routing. It was stopped in the global route stage
after about 35 of FastRoute's 50 extra iterations.

The global placement log shows the cause. After the routability pass
ended (weighted congestion 0.79 against the target of 1.01, so no cell
was inflated), the Nesterov iterations diverged near an overflow of 0.2
and the placer's divergence check did not fire::

        320 |   0.2091 |  1.648380e+05 |   +1.92% |  1.02e-05 |
        340 |   0.2833 |  2.357662e+05 |  +30.41% |  2.20e-05 |
        380 |   0.2178 |  4.399260e+05 |   +6.22% |  1.02e-04 |
   [INFO GPL-0106] Timing-driven: worst slack -4.165e-10
   [INFO GPL-0107] Timing-driven: repair_design delta area: 210.138 um^2 (+7.31%)

The spread placement took 920 buffers in the last timing-driven round.
Release 1.2's outline, placed again from a5813a9 on this machine, converged
at an HPWL of 177 mm with 60 buffers in that round.

Each trial below started from the same scan stage database and ran the
place stage only, then global routing for the last one.

==============================  =======  ==========  ===========  ============
global placement                threads  final HPWL  mbist setup  global route
==============================  =======  ==========  ===========  ============
as before                       10       480 mm      -27.2 ps     stalled
as before                       4        480 mm      -27.2 ps     not run
no routability mode             5        481 mm      -20.0 ps     not run
``-max_phi_coef 1.03``          5        165 mm      +50.1 ps     0, +53.8 ps
release 1.2 outline, a5813a9    4        177 mm      +24.6 ps     0, +29.5 ps
==============================  =======  ==========  ===========  ============

The run at 4 threads repeated the one at 10 exactly, so the divergence is
not a matter of thread count, and routability mode is not its cause. With
the density penalty's growth limited to 1.03 a step, the iterations still
diverged later (HPWL 165 to 313 mm between iterations 580 and 640), but
this time the divergence check fired and the placer took its best
snapshot::

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  576 overflow: 0.156 HPWL: 165346584

That placement met 833 ps with +60.0 ps in func and +50.1 ps in mbist,
and routed globally with no overflow in 39 s (6 extra iterations). The
flow now places the slice with ``-max_phi_coef 1.03``, and make signoff 11
was started again from an empty build at 91155e1.

Not checked: why the taller outline makes the iterations diverge. The
reverted placement stops at an overflow of 0.156 instead of 0.1, and
detailed placement legalizes the rest.
