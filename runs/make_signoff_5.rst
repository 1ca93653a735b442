Make signoff 5
==============

``make signoff THREADS=10 SIGNOFF_THREADS=4`` was started on a fresh clone
of commit 439583a with an empty build folder, to give the figures of make
signoff 4 (runs/make_signoff_4.rst) from one command. 439583a pins the
top's route stages at 10 threads (``TOP_ROUTE_THREADS``) and its stages up
to the clock tree at 4 (``TOP_THREADS``), as make signoff 4 had run them.

First attempt, at 439583a
-------------------------

The slice was built from synthesis in 55 minutes and its whole sign-off
run ended SIGNOFF PASS with the figures of make signoff 4; runs/signoff.csv
came out with the same slice rows.

The top did not repeat make signoff 4. Its scan chain report differed
from the second flop on, since the chains are stitched by location after
global placement, and so did its clock stage:

=============================== ================= ==================
clock stage, top                make signoff 4    this attempt
=============================== ================= ==================
insertion, both levels, SS      631.5 ps          631.5 ps
skew, both levels, SS           94.3 ps           98.1 ps
setup after repair              +11.7 ps          +3.0 ps
hold after repair               -7.8 ps           -10.3 ps
=============================== ================= ==================

The global placement script made the fences of the four slices' boundary
registers in the order of ``lsort`` over the instances' object handles,
that is by memory address: the placement log gives slices 1, 2, 0, 3 in
make signoff 4 and 3, 1, 2, 0 here. Two global placements from this
attempt's scan database, with the fences made in slice name order, came
out with every instance at the same location (compared instance by
instance).

The route stage repaired 412 slew violations with 584 buffers, and setup
and hold on the global routes, then put 751 buffers on SI pins in shift
and 4,003 in func (2,309, 1,654 and 40 pins in three rounds). Before the
SI passes setup was +2.8 ps; after the legalisation round the new buffers
it was -41.9 ps between registers (TNS -136.0 ps) with hold +7.8 ps, and
the detailed routing stage stopped at its gate (-40 ps): "timing too far
from closure for detailed routing". Make signoff 4 had lost 13 ps in the
same step (-8.7 to -21.9 ps). No top database was written, so the top's
sign-off run in make signoff failed for want of one.

Commit fa6e5c0 makes the fences in slice name order and repairs setup
once more after that legalisation (``repair_timing -setup`` with the
route stage's 20 ps margin, without buffer removal, so the hold buffers
stay, then legalisation again on the incremental global routes).

Second attempt, at fa6e5c0
--------------------------

make was started again in the same clone at fa6e5c0. The slice's stages
were kept, since their inputs were unchanged by content, and the top was
built again from its placement.

With the fences in name order the clock stage gave +5.9 ps of setup and
-1.5 ps of hold, 631.5 ps of insertion and 96.4 ps of skew across both
levels at SS. The route stage put 767 buffers on SI pins in shift and
4,001 in func. Before the func pass setup was -0.9 ps on the global
routes; after the legalisation it was -83.4 ps (TNS -5,088.3 ps), and the
new setup repair took it to -68.7 ps (TNS -2,747.9 ps) with hold -3.6 ps.
The detailed routing stage stopped at its gate again.

Locking the cells during legalisation
-------------------------------------

To see whether the loss came from legalisation moving the clock stage's
cells, the route stage was run once more in the same clone with every
cell that kept its master locked during each legalisation, so that only
new and resized cells could move (a change to ``flow/top_route.tcl`` that
was not committed). 20,161 cells were locked at the first legalisation
and 26,216 at the second. Setup came out at -81.2 ps after the first and
-66.5 ps after the setup repair (hold +12.4 ps): within 3 ps of the run
without locks, so legalisation of the old cells is not the cause, and
the change was dropped.

The same route stage database (8_1_grt.odb), timed alone in func mode,
gives:

=================================== ==================
parasitics                          setup, SS
=================================== ==================
placement estimates                 +36.3 ps
the stage's incremental global      -66.5 ps
routes
a fresh global route (no overflow)  -65.7 ps
=================================== ==================

The worst path on the global routes runs from
``u_reg_port.access_word[13]`` to ``u_reg_block.read_value[9]`` through
a chain of repair buffers, where one stage (``place4613``, ``BUFx16f``)
takes 182.8 ps on the global routes and 133.7 ps on placement estimates
with 3.3 to 3.5 fF of load. The cause of the gap between the estimates
was not found in this run. In make signoff 4 the same step read
-21.9 ps, and detailed routing and extraction gave +16.1 ps at the swap
stage, so the gate at -40 ps on global routes may stop tops that would
close; it is kept, since a routed top at -66 ps has not been seen to
close.

State
-----

No top was routed from this build. The figures in the README remain
those of make signoff 4 (runs/make_signoff_4.rst). Commit fa6e5c0 stays:
its fence order makes the top's placement repeat, and its setup repair
after legalisation gained 15 ps in both runs (-83.4 to -68.7 ps and
-81.2 to -66.5 ps). A ``make signoff`` of one commit from an empty build
folder that reaches the top's sign-off remains open.
