Make signoff 3
==============

``make signoff THREADS=10 SIGNOFF_THREADS=4`` was run as one command on a
fresh clone of commit 20912be whose build folder was a copy of make
signoff 2's (commit cab5e18). Stages whose inputs were unchanged by
content were kept: the slice from synthesis to its final database, and
the top to its placement. The slice's views changed (runs/slice_views_1.rst),
so the slice's views and the top from its clock stage on were built
again. A first start at commit b49489a was stopped in the top's global
route, for the reason that record gives.

Results at 20912be
------------------

================================ =================== ===================
figure                           make_signoff_2      this run
================================ =================== ===================
slice verdict                    PASS, 27 checks     PASS, 27 checks
slice setup / hold               +37.6 / +2.6 ps     +37.6 / +2.6 ps
top verdict                      OPEN: mutants,      FAIL: slack,
                                 record              electrical; OPEN:
                                                     mutants, record
top setup, SS                    +8.8 ps             +22.7 ps
top hold, FF                     +1.3 ps             -2.0 ps
top slice pins over slew limit   not judged          7
top static drop                  1.08%               1.08%
top cell area                    2,817 um2           2,872 um2
flat setup, SS                   +8.8 ps             +20.0 ps
flat hold, FF                    +1.3 ps             -2.0 ps
flat slew or load violations     not checked         0
flat insertion, SS               645.6 ps            651.0 ps
flat skew, SS                    92.6 ps             93.4 ps
views against flat, SS / FF      73.2 / 32.7 ps      21.8 / 17.8 ps
================================ =================== ===================

The slice's run is unchanged, since the slice is. The top's clock stage
put 237 buffers on 151 nets over their slew limits, most of them slice
pins the old views left unlimited, and its hold repair took 41 buffers
where the scalar views of b49489a had taken 1,975. Global route and
repair left setup at -10.8 ps and hold at -5.1 ps (-10.9 and -5.9 ps in
make signoff 2).

The sign-off command failed the top on two items:

- slack: hold -2.0 ps at FF in all three modes on 2 of 6,750 endpoints,
  from ``u_vm_ctrl.bind_id[2]`` to the SI pin of
  ``u_reg_block.stage_addr[1]``, 3.3 ps in all. Flat timing shows the same
  -2.0 ps in func and mbist (+4.1 ps in shift).
- electrical: 7 slice pins over the views' 150 ps input limit, in every
  mode and corner: ``test_mode`` at all four slices (685 to 1,280 ps at SS)
  and ``scan_en`` at three (157 to 277 ps). Both are held by case analysis
  in every mode the flow repairs in, so repair_design leaves their nets
  alone. ``test_mode`` has no load inside the slice.

Both are listed in signoff/pending with their cause; ``signoff run
--only slack,electrical`` on this build with that list gives both as open. A fix is a top
rebuilt with buffers on those two nets ahead of the repair, and the
hold pair taken by the swap stage or the route stage's hold repair; that
build is not part of this run. ``make checks`` and ``make checks_fail``
passed. ``make flat_timing`` failed on insertion delay and the hold pair,
so ``flat_timing_fails``, with its new slew case, was not reached;
``make boundary_timing`` failed on the views' agreement. After it, on the
same build and clone: ``make flat_fail_slew`` passed, its run with a
20 ps slew limit failing on 317,270 slew violations as it must; ``make
maps`` regenerated the pin maps (the scan map's buffer counts changed);
``make handoff`` and ``make check_handoff`` passed, the manifest marking
its 20 files as built from 20912be with a changed work tree, since the
regenerated scan map was not yet committed; ``make top_route_image``
wrote the top's picture in runs/.
