Top route 4
===========

Route run 7 is route run 6 with the pad fault fixed (runs/top_route_3.rst)
and the clock gates' taps back at the leaves of the top's tree. It was
built from the placement of run 6 in a build folder of its own with the
slice views of the first route of the slice's last build, and its
databases were then copied into the project's build folder, where the top's
GDS was merged again with the slice's final GDS.

======================================= ============ ============
figure, flow's final report, SS         run 6        run 7
======================================= ============ ============
port to slice clk pin                   317.0-321.8  316.5-322.2
slice registers                         552.6-615.9  545.6-620.1
top registers                           582.3-671.0  579.6-669.9
insertion delay, both levels            671.0        669.9
skew, both levels                       118.4        124.3
setup, worst                            +1.1         +2.0
hold, worst                             -5.6         -8.9
router markers                          0            0
======================================= ============ ============

The clock stage's own estimate put the top's registers at 545.1 to 605.2 ps
and the slices' at 545.7 to 605.1 ps, 69.7 ps apart in all. Extracted,
the top's registers came out 36 ps later on average and up to 50 ps later
at the end of the spread, with taps at the gates and at the leaf alike.
The estimate holds for the trunk, whose wires the clock stage models with
the line measurement, but not for the trees that the tree builder hangs
below each tap and gate, whose leaves route on the signal layers.

This is the third design of the clock distribution that misses the
595 ps of insertion: the stock tree (948.2 ps in flat timing), the SLVT
trunk on M5 to M7 with taps beside the gates (671.0 ps) and with taps at
the leaves (669.9 ps). The trunk takes 320 ps against the 280 of the
budget and the slices' trees up to 298 ps against 290, so even a top
balanced exactly to the slices would reach about 620 ps.
