Top route 3
===========

Route run 6 is the first top built with the new clock trunk (runs/top_clock_1.rst),
the new power grid (runs/top_ir_1.rst), the fenced register port and slice
boundary registers, and the four boundary register copies kept apart in
synthesis. It used the slice views of the slice rebuilt with the new clock
tree. Trials t2 and t3 ran only its clock and global route stages.

Clock layers
------------

With the clock layers at M6 and M7 (trial t2), global routing did not
converge: after 40 extra iterations it still had overflow. Every clock net
that drives no register takes the clock layers, and the pad chains and the
clock gate subtrees crowd M6 with via stacks. With M5 to M7 (trial t3) the
same tree routed in one minute, and route run 6 put every long trunk net on
M5 to M7.

Results
-------

The flow's final report, on its own extraction, at SS:

=============================== ===================== =====================
figure                          route run 5           route run 6
=============================== ===================== =====================
port to slice clk pin           545 (flat_timing_2)   317.0 to 321.8 ps
slice registers                 846 to 924 (tree)     552.6 to 615.9 ps
top registers                   878 to 1,027 (tree)   582.3 to 671.0 ps
insertion, both levels          948.2 (flat)          671.0 ps
skew, both levels               152.2 (flat)          118.4 ps
setup, worst                    -31.1 ps              +1.1 ps
hold, worst                     -11.7 ps              -5.6 ps
router markers                  0                     0
=============================== ===================== =====================

The trunk now takes 320 ps to the slice pins, against 545. The top's own
registers came out 37 ps later than the slices' mean and 89 ps apart. Flat
timing on the extracted database traced the late ones: each clock gate's
tap stood beside its gate, so one leaf net of the top's tree ran to 27
taps across the strip, and its extracted wire put the farthest gates
95 ps behind the leaf, where the tree stage's estimate had balanced them.
The next run puts the gates' taps back at the leaf, so each tap drives
one wire to its gate and carries its own pads.

A fault
-------

The sign-off command's equivalence check and its gate-level runs failed on
this database: the clock inputs of all eight top SRAMs differed from the
synthesized netlist, and the workload bench reported "commit reported no
space, but a run was free" from cycle 1,122. The second trim of the taps,
which runs after the SRAMs are hung on the pad chains, removed pads whose
output nets carried the SRAM clock buffers, and destroying those nets left
the buffers' inputs floating. A removed pad now moves every load of its
net upstream, and the clock stage stops if any buffer is left without a
driver. The same fault was in the first start of the next run, which was
stopped at global routing.

Not checked on this run: the sign-off command's timing, DRC and LVS, since
its GDS was not rebuilt before the fault was found.
