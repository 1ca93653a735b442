Slice views against flat timing 3
=================================

make signoff 6's ``make boundary_timing`` left the slice views 24.3 ps
from flat timing at SS (hold through ``u_slice1/fetch_rsp_template[392]``)
and 13.6 ps at FF (setup through ``u_slice0/scan_out[1]``), against
10 ps. This record finds the rest of the cause and gives the views and the
comparison the change that closes it. Every session below is a scratch
run in ``sta`` on make signoff 6's routed databases and extraction (build
B, commit ab26251: ``build/encap_slice/6_final.*``,
``build/encap_table/6_final.*``), in func mode, without clock
reconvergence pessimism removal, as ``scripts/boundary_slack.tcl`` runs.

Causes
------

1. **One clock-to-output arc an output.** Of the differences over 10 ps
   at SS, all 4,324 timed outputs' hold and 24 inputs' hold
   (``scan_in``, driven by the other slices' ``scan_out``) come from
   outputs; at FF, setup through 23 outputs and 122 inputs
   (``fetch_req_handle``, ``resolve_req_id``, ``scan_in``,
   ``fetch_req_drop``, ``fetch_req_valid``), all on paths that start at
   a slice output. ``write_timing_model`` gives each output one arc, and
   the slow view keeps the latest arrival while the fast one keeps the
   earliest, so hold at SS and setup at FF each read the other arrival
   (runs/slice_views_1.rst). OpenSTA keeps one arc between two pins for
   each role, condition and SDF condition (``makeTimingArcMap`` in its
   Liberty reader; read in its source this time), which is why a second
   arc in the same view had no effect (runs/slice_views_2.rst).
2. **The port delays' reference register.** The top's port delays are
   timed from the register nearest the mean clock arrival
   (``at_mean_arrival`` in the sign-off command's SDC helper), chosen
   among the registers a session sees. With the views these are the top's
   alone (``u_vm_retire.g_count[0].value[1]``, 406.1 ps at FF); in flat
   timing the slices' registers count too, and the choice falls on
   ``u_slice3/u_fetch.select_keep[25]`` (413.2 ps). Every path from or to
   a top port then moves by about 7 ps between the sessions, whatever the
   views do: with the early and late views below and port paths kept, FF
   setup still read -10.4 to +10.1 ps (mean +7.3) and hold -6.8 to
   +6.4 ps (mean -4.7), with the worst pins on ``fetch_rsp_template``,
   which reach the top's ports through one output buffer.
3. **The clock pin's slew.** The views are written with 25 ps at the clk
   pin, the top tap's slew at SS. The top's extracted tree gives 24.2 to
   24.5 ps at SS, 17.9 to 18.3 ps at TT and 14.9 to 15.3 ps at FF. A fast
   pair written at 15 ps moved the FF differences on register paths by
   about 1 ps (setup mean -2.6 to -1.9 ps, worst -4.3 ps both ways; hold
   worst +3.3 to +2.8 ps). The views keep 25 ps, since the one-corner
   views that the top's flow reads would change with it and the figures
   below pass without it.

Change
------

- The views stage writes, beside each corner's view, an early view with
  every output's arcs at its earliest arrival and a late view with the
  latest (``flow/flow.mk``, ``slice_view_pair``; ``flow/view_merge.py``
  gives each its own library name). A reader loads the late view with
  ``read_liberty -max`` and the early one with ``-min``. The one view a
  corner that the top's flow and the sign-off command read is unchanged
  byte for byte: the late one at SS and TT, the early one at FF.
- ``make boundary_timing`` reads each corner's pair, and leaves out the
  paths from and to the top's ports in both sessions (cause 2). It
  prints how many slice pins are left with a path: 704 of 5,088 (608
  inputs and 96 outputs: ``scan_out``, ``mbist_fail``, ``mbist_done``,
  ``init_done`` and the in-flight count events). The other 4,228
  outputs with a path, the responses to the top's ports, and the 132
  inputs reached only from top ports are therefore not compared; their
  arcs come from the same merge.
- ``make handoff`` delivers the pair of each corner beside the view, and
  ``make check_handoff`` reads all nine slice models.

Figures on make signoff 6's databases
-------------------------------------

Flat less view slack over the slice pins with a register path, ps, as
the worst on each side (mean in brackets):

======== ======= ============================ ============================
check    corner  one view a corner            early and late views
======== ======= ============================ ============================
setup    SS      -3.9 to +4.8 (-2.0)          -3.9 to +4.8 (-2.0)
hold     SS      -21.8 to +2.5 (-1.9)         -2.5 to +2.5 (+0.7)
setup    FF      -13.6 to -1.6 (-4.1)         -4.3 to +2.3 (-2.6)
hold     FF      -2.5 to +3.3 (+1.9)          -2.5 to +3.3 (+1.9)
======== ======= ============================ ============================

The one-view column is what the top's flow and the sign-off command read:
hold at SS through ``u_slice3/init_done`` (21.8 ps optimistic) and setup
at FF through ``u_slice0/scan_out[1]`` (13.6 ps) are the only checks
over 10 ps, at the corner that decides neither; flat timing, which
passes in every mode at SS and FF, covers both.

The same comparison through ``make boundary_timing`` in a scratch copy of
that build with commit 1a86a3f's flow (the views stage run again, its
three one-corner views equal to the old ones byte for byte): SS 4.8 ps,
FF 4.3 ps, PASS, and ``make boundary_fails`` failed as meant.

Figures in make signoff 7
-------------------------

make signoff 7, the one-command build of commit 5e6acd5 from an empty
build folder (runs/make_signoff_7.rst), built the same slice and top
as make signoff 6 and ran ``make boundary_timing`` with the early and
late views: setup at SS -3.9 to +4.8 ps (mean -2.0), hold at SS -2.5 to
+2.5 ps (+0.7), setup at FF -4.3 to +2.3 ps (-2.6), hold at FF -2.5 to
+3.3 ps (+1.9), over 704 pins: 4.8 ps at SS and 4.3 ps at FF, PASS
against 10 ps, with ``make boundary_fails`` failing as meant. These are
the figures of the right-hand column above, and the slice views' pending
row is removed.
