Slice views against flat timing 1
=================================

``make boundary_timing`` in make signoff at commit cab5e18 gave the slice
views up to 73.2 ps of difference from flat timing at SS and 32.7 ps at
FF, against 10 ps. This record finds where the differences come from and
what the views now do about each. Every session below is a scratch run in
``sta`` or ``openroad`` on that build's routed databases and extraction
(``build/encap_slice/6_final.*``, ``build/encap_table/6_final.*``), in
func mode, with the scripts of commits b49489a and 20912be or their scratch
copies.

Causes
------

1. **The comparison itself.** A pin's slack in OpenSTA takes the clock
   reconvergence pessimism removal of the worst path at each endpoint. At
   ``u_slice1/u_bcast.resolve_open`` that path is internal to the slice,
   with 66.6 ps removed, while the path from the top's
   ``g_pipe[1].u_bcast_pipe.resolve_enable`` has 25.7 ps. The flat
   session therefore gave the top's driver of ``u_slice1/resolve_enable``
   293.5 ps of hold slack, where its worst path through the pin has
   243.8 ps (``report_checks -through``). Every boundary path leaves the
   common clock path outside the slice, so the comparison now runs
   without removal in both sessions (``scripts/boundary_slack.tcl``). On
   the old views this alone narrowed the input hold differences at SS
   from -57.8 to 24.9 ps down to -21.2 to 24.9 ps.
2. **No derates in the check arcs.** Two models written in one session,
   one with the slice SDC's derates (5%, 10% on the SRAMs) and one after
   ``unset_timing_derate``, were identical byte for byte:
   ``write_timing_model`` leaves derates out. The top's cell derates reach
   the slice's delay arcs but not its setup and hold arcs, so each input's
   check arcs missed the 5% on the slice's clock tree and data path, about
   20 ps at SS (13 to 25 ps, 133 ps on ``scan_en``).
3. **Check arcs at the session's slew.** The arcs are scalars, taken with
   every input at zero slew, since the driving cells are left out. The
   top brings the inputs at a median of 77 ps at SS, 254 ps on
   ``u_slice2/bcast_addr[8]``, where the view was 73.2 ps optimistic.
4. **Unlimited pins.** The views had no slew or load limit on any pin,
   so neither the top's repair nor the sign-off command's top run judged
   a slice pin. In the view session at SS the slice-to-slice scan links
   reached their slice inputs at up to 528 ps (568 ps at
   ``u_slice1/hold5003/A`` in flat timing) and the slices' ``scan_out``
   drivers ran at up to 400 ps, against the kit's 320 ps; flat timing at
   SS listed 29 such pins, all in the slices. This is a real fault of the
   routed top of cab5e18, not of the comparison. ``test_mode`` reached
   the slices at 649 to 1,241 ps too, but has no load inside the slice.
5. **One clock-to-output arc.** The model's arc is the pin's latest
   arrival, taken with the pins' larger capacitances. Used for hold at
   the top it is late: at SS the view's output hold slack is 10.1 to
   21.6 ps above flat timing's, at FF 4.6 to 14.9 ps.

Trials
------

Each row is one set of views compared with flat timing, both sessions
without reconvergence removal. The differences are view slack less flat
slack, ps (positive: the view is optimistic), as mean and range over
every slice pin with a path.

============ ======= =================== =================== ================= ==================
views        corner  input setup         input hold          output setup      output hold
============ ======= =================== =================== ================= ==================
cab5e18      SS      +37.9 (14.4, 73.2)  +4.5 (-21.2, 24.9)  +3.3 (1.9, 7.7)   +12.4 (5.1, 16.5)
cab5e18      FF      +20.7 (11.8, 32.7)  +3.8 (-8.0, 13.6)   -6.1 (-7.0, 8.2)  +11.4 (1.2, 12.5)
clock 24 ps  SS      +42.5 (18.8, 77.8)  +0.2 (-25.4, 19.6)  -1.2 (-2.6, 2.1)  +16.4 (10.1, 21.6)
inputs 80 ps SS      +17.8 (-4.3, 52.5)  +25.1 (0.3, 45.4)   -1.2 (-2.6, 2.1)  +16.4 (10.1, 21.6)
inputs 80 ps FF      +7.6 (0.1, 20.2)    +19.0 (0.2, 26.2)   -8.7 (-9.6, 4.4)  +13.8 (4.6, 14.9)
b49489a      SS      -15.1 (-34.9, 17.3) -18.0 (-43.9, 1.0)  -1.2 (-2.6, 2.1)  +16.4 (10.1, 21.6)
b49489a      FF      -13.3 (-21.0, -0.8) -10.2 (-22.5, 0.3)  -8.7 (-9.6, 4.4)  +13.8 (4.6, 14.9)
20912be      SS      +2.2 (-3.7, 3.0)    +0.2 (-1.6, 3.8)    -1.3 (-2.8, 1.9)  +16.6 (10.3, 21.8)
20912be      FF      +4.0 (1.3, 9.8)     -2.2 (-4.1, 0.4)    +2.3 (-1.3, 15.7) +3.8 (-3.3, 4.4)
============ ======= =================== =================== ================= ==================

"clock 24 ps" gives the clock pin the slew of the top's taps
(24.2 to 24.7 ps at SS) and leaves the rest as before; a model written
with the derates set equals it. "inputs 80 ps" takes both check arcs
with every data input at 80 ps.

b49489a took the setup arcs with the data inputs at their 150 ps limit
and the hold arcs at zero slew, each with its input's derate added (the
input's worst slack without the slice SDC's derates less its worst slack
with them), and put a 150 ps limit on every data input and the kit's
320 ps on every output. Those views are pessimistic on both sides of
every input, by the whole effect of the slew range. The make signoff
started on them showed what that costs: the top's clock stage inserted
1,975 hold buffers and still left -23.6 ps of hold at
``u_slice0/resolve_req_valid``, whose setup arc left no room; the run was
stopped at global route.

20912be, the views of ``flow/views.tcl`` and ``flow/view_merge.py`` now,
writes the models at input slews of 0, 40, 80 and 150 ps and turns each
input's scalar setup and hold arcs into tables over the input's slew,
each point with its derate. The limits stay. The fast view moves each
output's clock-to-output arcs from its latest arrival to its earliest,
measured in the same session (10.6 ps earlier on average at FF, 19.5 ps
at SS).

All rows were compared against the top of cab5e18, which had not been
built to the limits; a few of its slice pins are above 150 ps, beyond the
tables.

Result
------

With 20912be every input agrees with flat timing within 4 ps at SS and
10 ps at FF, and the outputs within 10 ps at FF on all but 6 pins
(``init_done`` of each slice, up to 15.7 ps). At SS hold through an
output stays 10.3 to 21.8 ps optimistic: the slow view decides setup and
keeps the latest arrival, and a Liberty arc of this model writer holds
one table for both. ``slice_views`` stays in signoff/pending with the
figures of the next make signoff, which builds the top to these views.
