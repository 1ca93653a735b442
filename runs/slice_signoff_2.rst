Slice sign-off: rebuilt from a clean build folder
=================================================

The machine's build folder was empty, so ``make slice_final THREADS=8``
rebuilt the slice from synthesis to GDS and its views from the committed
files (commit 95c4d4a's slice inputs, unchanged since the first whole
run). Synthesis to the views took 41 minutes. ``signoff run
signoff/encap_slice.toml -j 4`` then ran every check on the result
(build/signoff/slice_full_2). The verdict::

   SIGNOFF OPEN encap_slice (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every figure repeats the first whole run (runs/slice_signoff_1.rst):

======================================== ============ ============
figure                                   slice_full   slice_full_2
======================================== ============ ============
setup slack, SS (ps)                     +2.6         +2.6
hold slack, FF (ps)                      -14.0        -14.0
hold endpoints missed, FF                14           14
clock pin slew, TT (ps)                  151.4        151.4
port register skew, SS (ps)              43.8         43.8
signal slew pins over 320 ps, SS/TT/FF   15/2/36      15/2/36
static drop (%)                          --           0.91
cell area (um2)                          2,991        2,991
mutants caught, all / control (%)        --           90 / 75
======================================== ============ ============

``--``: not given in the first run's record.

The open items are those of the pending rows ``encap_slice:slack``,
``clocks``, ``electrical`` and ``record``, with the same figures. So the
flow repeats exactly at 8 threads, and the top's later runs read the same
slice views.
