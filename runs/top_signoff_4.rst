Top sign-off 4 and flat timing 3
================================

Run table_full_5 is the sign-off command's whole run on top route run 7
(runs/top_route_4.rst), with the slice of slice_full_5. Flat timing
(``make flat_timing``), the comparison of the slice views with flat
timing (``make boundary_timing``) and the project's checks (``make
checks``) ran on the same databases.

================================ ===================== =====================
item                             table_full_4, run 5   table_full_5, run 7
================================ ===================== =====================
setup, SS                        -31.2 ps, 5 ends      +1.0 ps
hold                             -11.7 ps              -8.9 ps at FF, 38 ends
clock pin slew, TT               335.8 ps, 38 pins     passes
pulse width                      -74.0 ps              passes
signal slew over 320 ps          41 pins               passes
static drop, VDD and VSS         3.13%, 3.29%          1.05%, 1.07%
DRC                              clean                 clean
LVS, equivalence, gate level     pass                  pass
verdict                          SIGNOFF OPEN          SIGNOFF FAIL
================================ ===================== =====================

The verdict is FAIL because the pending rows of the clock slew, the
signal slew and the static drop, all three now passing, were still listed
when the run started, and the new ``macros`` failure had no row. The
pending file now matches this run.

The hold misses are scan shift paths between neighbouring
``u_vm_ctrl.slab_data`` flops, whose hold the route stage repaired to
+4.8 ps on its global routes. The ``macros`` check fails because the
slice's abstract was written again after the slice was routed again,
while the top keeps the abstract it was placed with; the two differ in
implant layer obstructions only.

Flat timing, both levels linked, SS and FF:

================================ ===================== =====================
item                             flat_timing_2, run 4  flat_timing_3, run 7
================================ ===================== =====================
setup, worst, SS                 -139.4 ps             +19.1 ps
broadcast bus setup, SS          -139.4 ps             +125.7 ps
hold, worst, FF                  -22.8 ps              -8.9 ps
insertion, SS                    948.2 ps              669.9 ps
skew, SS                         152.2 ps              132.5 ps
insertion and skew, FF           622.7, 84.3 ps        467.3, 91.3 ps
================================ ===================== =====================

The slice views against flat timing, slack through each of the 5,016
timed slice pins in func mode, flat minus views:

============ ========================== ============================
corner       setup                      hold
============ ========================== ============================
SS, run 5    -47.5 mean, -144.9 worst   +15.9 mean, -58.0 to +90.7
SS, run 7    -36.8 mean, -70.3 worst    +14.2 mean, -55.9 to +53.0
FF, run 7    -20.1 mean, -35.1 worst    +7.2 mean, -30.9 to +34.9
============ ========================== ============================

On run 5 the worst pin was ``u_slice2/bcast_addr[10]``, where the merged
bus register drove 52.8 fF and left a 301 ps slew at the slice pin, far
outside the slews the view was characterized at: flat timing took 148 ps
through the slice's first buffer. With the copies kept apart that case is
gone. What remains is an offset that grows with the corner's delays, flat
timing lower at SS by about 5% of the slice's clock latency and input
paths. The views are written without derates, and the top's 5% derate on
the slice cell does not reach the setup and hold arcs, which contain the
slice's own clock latency and data paths. Writing the views with the
derates and exempting the slice cells from the top's derate, with the
reason in the sign-off configuration, is the fix not yet made.

``make checks`` passed on these databases: scan shift through every
chain at both levels, the four-state reset run, the test muxes, the SLVT
share (3.8% of the block), the top floorplan and the gate-level memory
test (DONE after 13,382 cycles, each faulty macro reported alone).
