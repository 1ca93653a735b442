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
