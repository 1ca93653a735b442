Make signoff 9
==============

Make signoff 9 built commit 2ba96a8 (the design files of f884e84, the
top's lead of 34 ps restored) as one command, to learn whether run
top_route_8, which rebuilt only the top from its clock stage, is
reproduced from an empty folder. Every figure is at SS with 5% OCV and
the clock uncertainty unless a corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` ran on a fresh clone of
commit 2ba96a8 with an empty build folder, from 11:40 to 14:09 on
2026-12-25 (2 hours 29 minutes), beside make signoff 10 on the same
machine. It ended with status 0.

Results
-------

Every figure of top_route_8 came back to the tenth of a picosecond:

=============================== ================ ================
figure                          top_route_8      make signoff 9
=============================== ================ ================
slice sign-off                  (make signoff 8) PASS, 27 checks
slice setup / hold at FF        +28.7 / +2.3 ps  +28.7 / +2.3 ps
top sign-off                    26 passed, open  OPEN, mutants
                                mutants          alone, 27 passed
top setup / hold at FF          +36.6 / +3.4 ps  +36.6 / +3.4 ps
flat setup, SS                  +28.7 ps         +28.7 ps
flat hold, FF / shift at FF     +2.3 / +4.2 ps   +2.3 / +4.2 ps
top's registers, SS             502.3 to 593.4   502.3 to 593.4
insertion, both levels          593.4 ps         593.4 ps
skew, both levels               97.4 ps          97.4 ps
=============================== ================ ================

``make checks`` passed, each fail run failed as meant, and the boundary
comparison passed (5.4 ps at SS and 6.8 ps at FF). The build repeats
exactly at these thread counts, so top_route_8's partial rebuild stands
for a whole build of its commit.

Make signoff 9 meets the insertion delay and skew targets by 1.6 ps and
2.6 ps, with the slice's setup and hold and the top's hold below release
1.1's. Make signoff 10 (runs/make_signoff_10.rst), built at the same time
from commit c663fca, met every figure of release 1.1 in those places and
is the build of release 1.2; this build was not released.
