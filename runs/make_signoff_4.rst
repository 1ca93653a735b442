Make signoff 4
==============

``make signoff THREADS=10 SIGNOFF_THREADS=4`` was started on a fresh clone
of commit a989612 with an empty build folder, on a new machine whose build
cache was empty. a989612 frees ``scan_en`` and ``test_mode`` for
``repair_design`` at the top's clock and route stages, since repair leaves
nets held by case analysis alone, and adds a pass of hold buffers on the
SI pins in func mode at the route stage, beside the one in shift mode, for
the two misses of make signoff 3 (runs/make_signoff_3.rst).

The slice
---------

The slice was built from synthesis to its views in 51 minutes and its
whole sign-off run (``--record``) ended SIGNOFF PASS, 27 checks passed,
with the figures of make signoff 3: setup +37.6 ps at SS, hold +2.6 ps at
FF, cell area 3,041.5 um2, 68.6 mW. runs/signoff.csv came out unchanged.
The slice was not built again in the restarts below, since its inputs
were unchanged by content.

The top
-------

The top's stages ran at the top flow's default of 4 threads
(``TOP_THREADS``) and were stopped in global routing; make was started
again with ``TOP_THREADS=10`` in the same clone, keeping the top's
placement and clock stage. The clock stage estimated 631.5 ps of
insertion and 94.3 ps of skew across both levels at SS (430.3 and 72.7 ps
at FF), with setup +11.7 ps and hold -7.8 ps after its repair.

Global route (22 s, no overflow) gave setup -103.1 ps before repair.
``repair_design``, with the two test nets freed, found 413 slew
violations and put 599 buffers on 375 nets; setup repair reached -8.7 ps
(4 endpoints at slice inputs) and the func hold repair put 544 buffers,
leaving +12.4 ps. The shift-mode pass put 728 buffers on SI pins in three
rounds (474, 253 and 1 pins under 40 ps) in 36 minutes.

The func-mode pass was stopped after 1 hour 50 minutes, inside its first
round, at its 2,185th buffer: with the global routes as the parasitics
source each ``insert_buffer`` routed its nets again, 3 to 4 s a buffer.
The clock stage's database, timed alone with placement estimates, shows
why this pass is large:

============ =========== =========== =========== ==========
mode         SI pins     under 25 ps under 15 ps under 0
             under 40 ps
============ =========== =========== =========== ==========
func         2,767       1,996       35          0
shift        473         322         3           0
============ =========== =========== =========== ==========

The worst of them are SI pins whose flop hangs on another clock gate than
the chain's previous flop (u_vm_sweep.ram_wdata[1][24] to
u_vm_sweep.ram_wdata[3][25], +10.9 ps at FF, with 34.3 ps of reconvergence
removal between the gates' taps). Make signoff 3's pair lost at least
14 ps of func hold from global route to sign-off (from +12.4 ps or more
to -2.0 ps), and in shift, where the pass had left every SI pin at 40 ps
or more, the same pair ended at +4.1 ps, so the func pass keeps the
shift pass's 40 ps margin.

Commit b04987c inserts the SI buffers against placement estimates and
brings the global routes up to date once after each pass. Started again
from the clock stage, both passes took five minutes: 751 buffers in shift
and 4,034 in func (2,306, 1,670 and 58 pins in three rounds). The
detailed placement that follows then crashed in the global router's
callback (``addDirtyNet``, signal 11), on the nets of buffers it had never
routed; make stopped the top there, and the sign-off run that make
signoff starts after the top's build failed for want of a final
database. Commit 9b9d82a keeps the router in incremental mode over each
pass, as the repair commands do, and make was started again from the
clock stage.

Started again at 9b9d82a, the route stage gave the same passes (751 and
4,034 buffers) and went through: after the incremental global route
(no overflow) and legalisation, setup was -21.9 ps (TNS -634.7 ps) and
hold +11.9 ps on the global routes, against -8.7 ps before the SI passes,
since legalisation moved cells round the 4,785 new buffers. That is
within the detailed routing gate (-40 ps between registers), and
detailed routing began at 9b9d82a.

The route stage's database (8_1_grt.odb), timed alone with placement
estimates in func mode, has the held nets within the slice views' 150 ps
limit: ``test_mode`` at 20.2 to 70.2 ps and ``scan_en`` at 34.2 to
86.0 ps at the four slice pins (685 to 1,280 ps and up to 277 ps at make
signoff 3's sign-off), and no pin over a slew or load limit. That is an
estimate before detailed routing, not the sign-off figure.

Detailed routing and swap
-------------------------

Detailed routing at 9b9d82a (10 threads) ended with 0 violations in
about 50 minutes. The swap stage, on its own extraction, found setup
+16.1 ps and hold +1.2 ps in func, swapped two launch registers of
``u_vm_retire.u_queue`` from L to R for hold, and ended at setup +16.1 ps
and hold +3.9 ps in func, hold +9.3 ps in shift, with no pin over its
slew limit (its report, reports/8_swap.txt). These are the flow's figures
on its own extraction at both corners, not sign-off's.

Final stage and sign-off
------------------------

make was started once more in the same clone after commit 8a1ba9e,
which changed only run records and text, so every stage through the swap
stage was kept by content and the top went on from its final stage. The
final stage's own extraction gave setup +16.1 ps and hold +3.9 ps, the
slices' pins reached at 328.2 to 331.3 ps at SS (239.1 to 241.7 ps at FF),
and 652.9 ps of insertion and 85.9 ps of skew across both levels on the
slices' views (452.3 and 56.2 ps at FF). The slice's sign-off run beside
it ended SIGNOFF PASS again with the same figures.

The top's whole sign-off run in make signoff ended SIGNOFF FAIL with 25
checks passed, and its only failures were the two pending rows that no
longer had anything to hold: slack (63 of 64 items) and electrical (19 of
20 items) each failed on "nothing fails under the pending row: remove the
row". Every slack and electrical item of the top passed: setup +15.2 ps
at SS, hold +3.9 ps at FF, no slice pin over its 150 ps slew limit.
Commit 439583a took the slack, electrical and record rows out of
signoff/pending, and the top's sign-off was run again alone on the same
build with ``--record`` (``signoff run signoff/encap_table.toml --record
-j 5``): SIGNOFF OPEN, 27 checks passed, mutants open on its tool row (25
of 30, mutant 29 undecided), and 18 figures written to runs/signoff.csv.

=============================== ================= ==================
figure, top, sign-off           make signoff 3    this run
=============================== ================= ==================
setup, SS, every mode           +22.7 ps          +15.2 ps
hold, FF, every mode            -2.0 ps           +3.9 ps
slice pins over 150 ps slew     7                 0
clock latency, SS               --                563.6 ps
clock skew, top                 --                51.2 ps
cell area                       --                3,157.9 um2
static drop                     1.08%             1.08%
DRC, LVS                        clean             clean
=============================== ================= ==================

The own checks beside it (``build/signoff/checks.log``): ``make checks``
and ``make checks_fail`` passed (scan shift through every chain of both
levels, the four-state reset run, test muxes, SLVT share, floorplan, the
gate-level memory test with a faulty macro at each level). Flat timing
passed setup and hold in func, shift and mbist at SS and FF (setup
+17.8 ps at SS, hold +2.6 ps at FF in func and mbist, +5.7 ps in shift),
with no pin of either level over a slew or load limit and 85.9 ps of skew
at SS (53.8 ps at FF); it failed on insertion delay alone, 645.1 ps at SS
against 595 ps (448.2 ps at FF). Its fail cases did not run, since make
stopped at the failed pass run; commit 439583a keeps make going for
them. They were run afterwards on the same
databases (``make -o`` on both final databases, so that no stage was
rebuilt): ``flat_timing_fails`` failed as expected on all four inputs
and ``boundary_fails`` failed as expected. The boundary comparison
failed as before: the views differ from
flat timing by up to 21.8 ps at SS (hold through ``u_slice3/init_done``)
and 18.9 ps at FF (setup through ``u_slice1/init_done``).

Release runs
------------

The release bars were applied to this build afterwards with the
configuration of commit fa6e5c0, each level with its own ``--out``
(``signoff run signoff/<level>.toml --release -j 4``). encap_slice:
SIGNOFF PASS, 28 checks passed. encap_table: SIGNOFF FAIL, 28 checks
passed and mutants failed, since a release run allows no open row; its
record check passed, 20 of 20 figures within 2% of runs/signoff.csv.

State at the end of this record
-------------------------------

The top of this build is signed off on every check but the mutant tool
row. A ``make signoff`` from a clean checkout with an empty build folder
at commit 439583a, with the top's route stages pinned at 10 threads as
here, was started to give the README's figures from one command
(runs/make_signoff_5.rst).

Open from this run:

- The func SI pass is large: 4,034 buffers at the 40 ps margin, against
  751 in shift, because neighbouring chain flops hang on different clock
  gates. A chain order that keeps neighbours on one gate's tap would
  remove most of them; this run keeps the margin, since in make signoff 3
  one SI pair's shift hold fell from at least 40 ps at global route to
  +4.1 ps at sign-off.
- Insertion delay (645.1 ps at SS) and the views' agreement with flat
  timing (21.8 ps) stay in signoff/pending.
