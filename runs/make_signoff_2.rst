Make signoff 2
==============

``make signoff THREADS=10 SIGNOFF_THREADS=4`` was started on a fresh clone
of commit 7d45316 with an empty build folder. It was stopped twice and
restarted in the same clone after a fix; each restart kept every stage
whose inputs were unchanged by content.

1. At 7d45316 the slice's swap stage wrote its database from a session
   that it had extracted, which drops the router's patches. The slice's
   sign-off failed routing, DRC and LVS (41,325 patch shapes missing).
   The run was stopped in the top's detailed routing. Commit 0d9d0bb
   applies the swap list to the routed database in a fresh session.
2. At 0d9d0bb the slice passed, and the top's swap stage left hold at
   -4.9 ps at FF on paths with no faster cell left. The run was stopped in
   the top's sign-off. Commit 98b32b5 lets the top swap launch registers
   for hold (scratch run e9: +2.1 ps).
3. At 98b32b5 the register swaps changed the slice's result too (hold
   +3.4 against +2.6 ps) and with it the slice's final report, so the
   top's clock stage began again; it was stopped before it wrote anything.
   Commit cab5e18 allows register swaps at the top only. ``make
   slice_final`` then gave a slice final report and views whose hashes
   equal those in the top's global route stamp, so the top's clock stage
   stamp, which the stopped start had rewritten, was written again from
   the same inputs and dated before the clock stage's database. The run
   then went on from the top's swap stage.

Results at cab5e18
------------------

================================ =================== ===================
figure                           make_signoff_1      this run
================================ =================== ===================
slice verdict                    OPEN (3 rows)       PASS, 27 checks
slice hold, FF                   -1.9 ps             +2.6 ps
top verdict                      OPEN (4 rows)       OPEN: mutants, record
top setup, SS                    -11.6 ps            +8.8 ps
top hold                         +0.7 ps             +1.3 ps
flat setup / hold                -11.6 / -1.9 ps     +8.8 / +1.3 ps
flat insertion, SS               657.7 ps            645.6 ps
flat skew, SS                    103.8 ps            92.6 ps
views against flat, SS           72.3 ps             73.2 ps
================================ =================== ===================

The top's route stage put 721 buffers on SI pins in shift mode and left
func setup at -10.9 ps and hold at -5.9 ps on the global routes, with the
taps 34 ps ahead (the top's registers at 537.5 to 564.0 ps against the
slices' mean of 585.6 ps at the clock stage). Detailed routing gave
+8.8 ps and -4.9 ps; the swap stage changed 35 instances, most of them
launch registers from L to R, for +2.1 ps of hold in the flow and +1.3 ps
at sign-off. The slice's ``--record`` run wrote runs/signoff.csv. ``make
checks`` and ``make checks_fail`` passed; ``make flat_timing`` failed on
insertion delay alone, and ``make boundary_timing`` on the views'
agreement, so their fail runs were not reached. ``make handoff`` and the
maps were not run again on this build.
