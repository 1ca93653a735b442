Top clock 2: the top's taps aimed ahead of the slices
=====================================================

In flat timing of route run 7 the top's registers came out 44.3 ps after
the slices' mean at SS (627.1 against 582.8 ps), where the clock stage had
put them within 2 ps of it on its estimate. The top's own spread (90.3 ps)
and that offset made the skew across both levels 132.5 ps.

``TOP_REGISTER_LEAD_PS`` (flow/top_cts.tcl) makes the top's own taps and
its shared pad line aim that much before the slices' mean. It is 0 in the
flow. One trial (scratch run t9) rebuilt route run 7's top from its placed
database with a lead of 44 ps and the flow of commit 4f367fb (so with the
shift-mode hold repair of runs/top_route_5.rst), on route run 7's slice.

============================== ================ ================ ================
flat timing, SS                route run 7      t9, lead 44 ps   make signoff,
                                                                 4f367fb, lead 0
============================== ================ ================ ================
top registers                  579.6 to 669.9   536.8 to 603.4   606.9 to 657.7
slices' registers              537.4 to 612.0   539.7 to 613.8   553.9 to 646.7
insertion, both levels         669.9            613.8            657.7
skew, both levels              132.5            77.0             103.8
setup                          +19.1            -28.6            -11.6
hold, FF                       -8.9             +0.3             -1.9
============================== ================ ================ ================

The last column is a different slice (its wide clock leaves split,
runs/slice_cts_3.rst) and is given for reference. The lead met the skew
target and took 56 ps off the insertion delay.

Correction to this record's first version, which named the register
port's crossing from ``u_vm_ctrl.core_up`` as t9's worst path: that path
heads the report's path-delay group with +395.6 ps. t9's worst path
(-28.6 ps, build/flat_timing/func_slow.txt of t9) is the input
``resolve3_req_valid`` into the clock gate ``u_slice3/_19050_/ENA``. Both
ends of it are outside the lead: the input is launched at the mean
arrival of all registers (584.6 ps), and the gate is clocked by route run
7's slice tree at 419.3 ps. On make signoff's build at 4f367fb, whose
slice has its leaves split, the same path has +26.9 ps. The 48 ps of
setup that t9 lost against route run 7 is therefore not the lead's cost;
its cause in t9's repair of that input was not traced.
