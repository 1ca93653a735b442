Top route 8: the top again with its lead of 34 ps
=================================================

In make signoff 8 the top's registers came out 35.2 ps after the slices'
mean at SS, and flat timing missed the insertion delay (601.9 ps) and the
skew (102.8 ps) (runs/make_signoff_8.rst). Commit f884e84 sets the lead of
the top's taps over the slices' mean back to 34 ps. This run rebuilt the
top from its clock tree stage with that commit.

The run
-------

A fresh clone of commit f884e84 took a copy of make signoff 8's build
folder up to the top's placed database, the slice's final files
included, and ran ``make top_final THREADS=10 TOP_THREADS=4
TOP_ROUTE_THREADS=10`` from 09:31 to 10:53 on 2026-12-25. Make found
every stage up to placement unchanged and rebuilt the clock tree,
routing, swap and final stages. ``make flat_timing`` followed on the
same folder. This is not a one-command build from an empty folder.

The top's shared delay lost one of its two pads, and the clock stage put
the top's registers at 429.3 to 506.6 ps against the slices' 456.7 to
497.6 ps. The latest tap is still that of gate ``_13597_``, which had no
pad to take out (504.6 ps against its target of 485.8 ps).

Results
-------

Flat timing passed in every mode and corner:

.. code-block:: text

   flat: func slow setup WNS 28.7 ps, TNS 0.0 ps, hold WNS 25.6 ps
   flat: func slow clock top    insertion min 502.3 mean 545.6 max 593.4 ps, skew 91.0 ps over 2733 flops
   flat: func slow clock slices insertion min 496.0 mean 533.7 max 557.1 ps, skew 61.2 ps over 14732 flops
   flat: func slow clock both   insertion min 496.0 mean 535.5 max 593.4 ps, skew 97.4 ps over 17465 flops
   flat: func slow PASS
   flat: func fast setup WNS 192.0 ps, TNS 0.0 ps, hold WNS 2.3 ps
   flat: shift fast setup WNS 2241.1 ps, TNS 0.0 ps, hold WNS 4.2 ps

=============================== ================ ================ ================
figure                          make signoff 7   make signoff 8   top_route_8
=============================== ================ ================ ================
top setup, final stage          +20.7 ps         +36.9 ps         +36.6 ps
top hold, final stage           +6.7 ps          +11.0 ps         +3.4 ps
flat setup, SS                  +20.2 ps         +28.7 ps         +28.7 ps
flat hold, FF                   +2.6 ps          +2.3 ps          +2.3 ps
flat hold in shift, FF          +5.7 ps          +7.4 ps          +4.2 ps
slice pins, SS                  331.3 to 333.3   320.3 to 325.2   317.2 to 337.9
top's registers, SS             573.9 to 661.8   540.1 to 601.9   502.3 to 593.4
insertion, both levels          661.8 ps         601.9 ps         593.4 ps
skew, both levels               99.4 ps          102.8 ps         97.4 ps
=============================== ================ ================ ================

Both targets are met by 1.6 ps and 2.6 ps, and neither the plan's
budgets nor release 1.1's hold figures are. The top's own registers span
91.0 ps against the 40 ps of the plan, the slice pins spread by 20.7 ps
where the routes to ``u_slice1`` came out longer, and the top's hold at
its final stage fell to +3.4 ps, with one register swapped to RVT by the
swap stage (``u_reg_block.drained``). No hand-off views or release runs
were made from this folder.

The top's whole sign-off run on the folder (``signoff run
signoff/encap_table.toml -j 8``, without ``--record``) passed 26 checks,
with setup +36.6 ps and hold +3.4 ps, and left ``mutants`` open as in
make signoff 8. It failed ``levels``, since the folder holds no sign-off
run of the slice's own (that run lies in make signoff 8's folder), and
``record``, whose recorded figures are make signoff 7's. Neither says
anything about the top's layout, and a one-command build clears both.
