Make signoff 7
==============

Make signoff 6 (runs/make_signoff_6.rst) ended with the slice signed off,
the top open on the mutant tool row alone, flat timing closed but for
the insertion delay, and the slice views 24.3 ps from flat timing at SS
and 13.6 ps at FF against 10 ps. Commit 1a86a3f gives each corner an early
and a late slice view and has the boundary comparison read the pair
(runs/slice_views_3.rst); commit 5e6acd5 delivers early and late models
of both levels with the hand-off views. This record is the one-command
build of 5e6acd5.

Every figure is at SS with 5% OCV and the clock uncertainty unless a
corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` ran on a fresh clone of
commit 5e6acd5 with an empty build folder, on a machine that had just
been started, from 23:40 on 2026-12-24 to 02:08 on 2026-12-25 (2 hours
28 minutes), with nothing else running beside it. An earlier start of
the same command at 1a86a3f was cut off when its machine was shut down,
before the top's sign-off run had ended, and left no results.

The command ended with status 1, since ``make flat_timing`` fails on the
insertion delay, as in make signoff 6.

Results
-------

The slice's whole sign-off run (``--record``) ended SIGNOFF PASS, 27
checks passed, with setup +37.6 ps at SS and hold +2.6 ps at FF. The
top's route stage log (global routes -74.0 ps, repaired -7.4 ps after
legalisation, detailed routing gate +8.7 ps between registers), its
detailed routing (no violation), its swap stage (nothing to swap, setup
+20.7 ps and hold +6.7 ps on its extraction) and its final stage are line
for line those of make signoff 6. The top's whole sign-off run with
``--record`` ended SIGNOFF OPEN, 27 checks passed and only
``encap_table:mutants`` open: 25 of 30 caught, mutant 29 of ``vm_sweep``
left undecided by the command as before (the row's retry; its run took
840 s). runs/signoff.csv, written again by both ``--record`` runs, is
unchanged byte for byte.

=============================== ================================
top, make signoff 7             figure
=============================== ================================
setup, SS                       +21.5 ps
hold, worst corner              +6.7 ps
cell area                       3,160.1 um2
static drop                     1.08%
die area                        159,163 um2
=============================== ================================

The top's final stage, on its own extraction with the slices' views:

================================== ================ ================
from the ``clk`` pin, ps           SS               FF
================================== ================ ================
to each slice's clock pin          331.3 to 333.3   240.5 to 242.1
insertion, both levels             661.8            452.7
skew, both levels                  91.6             60.5
================================== ================ ================

Flat timing (``make flat_timing``, both netlists on their extraction):
setup +20.2 ps at SS in func and mbist, hold +2.6 ps at FF in func and
mbist (+5.7 ps in shift), no slew or load violation in any mode or
corner; across both levels at SS 562.4 to 661.8 ps of insertion and
99.4 ps of skew (448.5 and 56.3 ps at FF). It fails on the insertion
delay alone (661.8 ps against 595 at SS in func and mbist, 621.5 ps in
shift), and its four fail runs each failed as meant.

The boundary comparison (``make boundary_timing``), now with the early
and late slice views, passed at both corners, over the 704 slice pins
with a register path (4,384 pins have no path in either session once the
top's port paths are left out):

======== ======= ============================== =====================
check    corner  flat less view, ps (mean)      worst pin
======== ======= ============================== =====================
setup    SS      -3.9 to +4.8 (-2.0)            ``u_slice0/bcast_data[18]``
hold     SS      -2.5 to +2.5 (+0.7)            ``u_slice0/mbist_fail[8]``
setup    FF      -4.3 to +2.3 (-2.6)            ``u_slice0/scan_out[1]``
hold     FF      -2.5 to +3.3 (+1.9)            ``u_slice2/bcast_kind[1]``
======== ======= ============================== =====================

That is 4.8 ps at SS and 4.3 ps at FF against 10 ps, the figures the
scratch run on make signoff 6's databases gave. ``make boundary_fails``
(one view's pins moved by 20 ps) failed as meant.

``make checks`` passed: scan shift through all 10 chains, the four-state
reset run, the test muxes at both levels, the SLVT share, the top's
floorplan, and the gate-level memory test over all 48 macros (13,382
cycles, with a faulty macro in ``u_slice2`` reported as macro 25 alone
and one in ``u_vm_sweep`` as macro 45 alone). ``make checks_fail``
failed each of the five checks on its bad input.

Hand-off and release
--------------------

After the command, in the same clone and one after another:

- ``make handoff check_handoff handoff_fails THREADS=3`` built the
  hand-off views of both levels without rerunning any flow stage: 32
  files in ``build/handoff/manifest.csv``, each from a clean work tree at
  5e6acd5, among them an early and a late model at each corner for each
  level (the slice's early models move all 1,083 outputs' arcs to their
  earliest arrival; the top's move 4,271 clock-to-output arcs of 4,271
  outputs). The check read each level's LEF and nine timing models beside
  the kit, with Liberty, netlist and LEF pins in agreement (4,471 Liberty
  pins at the top, 1,275 in the slice, no mismatch), and its fail run
  (``reg_ack`` made an input) failed as meant.
- ``make maps maps_fails check_budgets top_route_image THREADS=3``
  regenerated the port budgets, the scan and MBIST pin maps and the top's
  layout picture from the final databases; each equals the committed file
  byte for byte, each check passed, and each fail run failed as meant.

Beside the hand-off, the release bars were applied to the same build,
each level in its own folder (``signoff run --release``, ``--out
build/signoff/release_slice_7`` and ``release_top_7``): the slice's
passed, 28 checks; the top's ended SIGNOFF FAIL on ``mutants`` alone, 28
checks passed (25 of 30 caught, mutant 29 undecided, 1,668 s), since a
release run allows no open row.

Outcome
-------

The slice views agree with flat timing within 10 ps, and their pending
row is removed. What stays open, each in ``signoff/pending``: the mutant
tool row, the insertion delay (661.8 ps against 595 ps) and the slice's
routing ECO.
