Make signoff 10
===============

Make signoff 10 is the whole build of release 1.2. It is the first with
late top taps fed from the line ahead of their leaf (runs/top_clock_4.rst)
and with the slice's swap stage seeking 40 ps of setup and swapping
launch registers for hold (runs/slice_swap_2.rst). Every figure is at SS
with 5% OCV and the clock uncertainty unless a corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` ran on a fresh clone of
commit c663fca with an empty build folder, from 11:53 to 14:16 on
2026-12-25 (2 hours 22 minutes), beside make signoff 9 on the same
machine (runs/make_signoff_9.rst). It ended with status 0. The sign-off
command wrote its figures to ``runs/signoff.csv`` (``--record``), which
commit 9ea1115 holds.

Results
-------

The slice's whole sign-off run ended SIGNOFF PASS, 27 checks passed. The
top's ended SIGNOFF OPEN, 27 checks passed and only the mutant tool row
open (25 of 30, mutant 29 undecided as before). ``make checks`` passed,
and each of its fail runs and the fail runs of both timing comparisons
failed as meant. Flat timing passed in func, shift and mbist at SS and
FF, and the boundary comparison passed.

=============================== ================ ================ ================
figure                          make signoff 7   make signoff 9   make signoff 10
=============================== ================ ================ ================
commit                          5e6acd5          2ba96a8          c663fca
slice setup, sign-off           +37.6 ps         +28.7 ps         +54.3 ps
slice hold at FF, sign-off      +2.6 ps          +2.3 ps          +4.7 ps
slice cell area                 3,041.5 um2      2,987.8 um2      2,987.8 um2
top setup, sign-off             +21.5 ps         +36.6 ps         +28.3 ps
top hold at FF, sign-off        +6.7 ps          +3.4 ps          +11.1 ps
top cell area                   3,160.1 um2      3,045.4 um2      3,070.2 um2
flat setup, SS                  +20.2 ps         +28.7 ps         +28.3 ps
flat hold, FF                   +2.6 ps          +2.3 ps          +5.0 ps
flat hold in shift, FF          +5.7 ps          +4.2 ps          +7.4 ps
slice pins, SS                  331.3 to 333.3   317.2 to 337.9   320.8 to 333.6
slices' registers, SS           562.4 to 647.0   496.0 to 557.1   499.7 to 552.9
top's registers, SS             573.9 to 661.8   502.3 to 593.4   489.8 to 536.5
insertion, both levels          661.8 ps         593.4 ps         552.9 ps
skew, both levels               99.4 ps          97.4 ps          63.1 ps
slice views against flat        4.8 / 4.3 ps     5.4 / 6.8 ps     5.3 / 3.5 ps
=============================== ================ ================ ================

The slice views row is the largest difference between flat timing and
the slice's views over the 704 pins on a register path, at SS and at FF.

Flat timing's clock lines in func:

.. code-block:: text

   flat: func slow clock top    insertion min 489.8 mean 514.3 max 536.5 ps, skew 46.8 ps over 2733 flops
   flat: func slow clock slices insertion min 499.7 mean 533.7 max 552.9 ps, skew 53.2 ps over 14732 flops
   flat: func slow clock both   insertion min 489.8 mean 530.7 max 552.9 ps, skew 63.1 ps over 17465 flops
   flat: func fast clock top    insertion min 335.4 mean 371.5 max 399.0 ps, skew 63.6 ps over 2733 flops
   flat: func fast clock slices insertion min 361.0 mean 393.3 max 413.4 ps, skew 52.4 ps over 14732 flops
   flat: func fast clock both   insertion min 335.4 mean 389.9 max 413.4 ps, skew 78.0 ps over 17465 flops

Against the specification's clocking budget
-------------------------------------------

=========================================== ================ ================
budget at SS                                budget           make signoff 10
=========================================== ================ ================
port to each slice's clock pin              280              320.8 to 333.6
slice clock pin to its registers            230, spread 40   180.7 to 220.9,
                                                             spread 40.2
top registers                               inside the       489.8 to 536.5,
                                            slices' range,   spread 46.8
                                            spread 40
insertion delay, both levels                at most 595      552.9
skew across both levels                     at most 85       63.1
=========================================== ================ ================

The slice's tree is that of make signoff 8 (its figures are the slice's
final stage's). The trunk is unchanged and stays 41 to 54 ps over its
budget, for the causes found in make signoff 8 (buffers 200 um apart with
slews of about 100 ps). The top's registers now lie from 9.9 ps before
the slices' earliest to 16.4 ps before their latest, and their spread is
46.8 ps, 6.8 ps over the budget. The insertion delay and the skew meet
their targets by 42.1 ps and 36.9 ps, and the latest register of both
levels is a slice's.

Stage tables
------------

``make clock_stages`` ran on this build afterwards (``build/clock_stages``
of the same folder). The trunk to ``u_slice3``'s pin takes 320.3 ps: the
pin buffer 30.5 ps, the rise 36.1 ps over 107.5 um, the run 137.1 ps over
396.0 um in two buffers and the split 116.6 ps over 299.6 um in two,
as in make signoff 8. The top's latest register,
``u_mbist_ctrl.busy`` at 536.5 ps, hangs two split lines below the
shared delay (120.0 ps over 300.6 um), its tap 33.7 ps over 52.3 um, a
driver, a middle buffer 86.4 um away (65.4 ps) and a leaf. Slice 3's
latest register, ``g_bank[4].u_sram.rdata[7]`` at 539.9 ps, has two
branch pads with 103.3 um of wire between them (73.5 ps) ahead of its
gate; the latest of all, 552.9 ps, lies in ``u_slice1``, whose pin is the
latest at 333.6 ps. Slice 3's SRAM ``g_bank[7]`` is clocked at 460.8 ps,
72.9 ps ahead of the slices' mean register arrival at SS, within the
specification's 90 ps.

What changed the figures
------------------------

The top's clock stage put its registers at 427.0 to 468.7 ps (mean
451.4 ps, aimed at 451.8 ps), against 429.3 to 506.6 ps in make signoff
9, after 50 moves of 28 taps up the top's split tree. On routed wires
they came out 62.8 to 67.8 ps later (make signoff 9: 73.0 to 86.8 ps),
and the top's mean lies 19.4 ps before the slices' mean at SS, against
11.9 ps after it in make signoff 9.

The slice's swap stage made ten data path cells faster (the address
paths of banks 4 and 5 through their test muxes) and two launch
registers and one buffer slower, as in runs/slice_swap_2.rst, and took
the slice from +28.7 to +54.3 ps of setup and from +2.3 to +4.7 ps of
hold at FF at sign-off. The slice's worst hold path is now the input
``resolve_req_id[6]`` into ``u_resolve.accepted_id[6]`` (+4.7 ps at FF),
and flat timing's hold at FF rose from +2.3 to +5.0 ps. The top's swap
stage swapped nothing.

The top's worst setup path is now inside the top, from
``g_pipe[0].u_bcast_pipe.inflight_inc_valid`` to ``u_vm_retire.delta[2]``
(+28.3 ps), where make signoff 9's lay inside ``u_vm_retire`` (+36.6 ps).
The top's worst hold path at FF is the input ``fetch1_req_handle[15]``
into ``u_slice1`` (+11.1 ps), where make signoff 9's was an SRAM address
of ``u_vm_retire`` (+3.4 ps).

Against release 1.1 (make signoff 7), five figures came out lower, each
still within its target: the fetch ports' setup and hold at SS (+42.4 ps
and +108.2 ps against +49.9 ps and +112.3 ps), the hold through the slices' north pins (+70.2 ps against
+105.2 ps at SS, on the broadcast data from the top's pipe registers,
which are now clocked earlier), the slice's static drop (0.53% on VDD and
0.52% on VSS against 0.41% and 0.37%, within its 1% budget) and the
slice views' difference from flat timing at SS (5.3 ps against 4.8 ps,
within 10 ps). Every other figure is equal or better.

Release runs
------------

On the same build folder, after the commit of the sign-off record:

- ``signoff run signoff/encap_slice.toml --release -j 3 --out
  build/signoff/release_slice``: SIGNOFF PASS, 28 checks passed.
- ``signoff run signoff/encap_table.toml --release -j 6 --out
  build/signoff/release_table``: SIGNOFF FAIL on ``mutants`` alone, 28
  checks passed, ``record`` among them. A release run allows no open row,
  and the mutant row is the command's undecided proof (25 of 30, mutant
  29 the survivor, as in every run since it opened).
- ``make handoff check_handoff handoff_fails THREADS=3``, with
  ``build/handoff`` emptied first, at commit f2fd6dd: 32 files, 0 built
  from a dirty work tree; both levels' Liberty, netlist and LEF pins
  agree; the fail run failed as meant.
- ``make maps maps_fails check_budgets top_route_image slice_route_image
  THREADS=3``: the budget, scan and MBIST maps passed and each fail run
  failed as meant; the scan map's buffer counts between chain flops
  changed and were committed; the slice's picture came out the same as
  make signoff 8's, byte for byte.
- ``make clock_stages THREADS=1``: the stage tables above.
