Make signoff 8
==============

Make signoff 8 is the first whole build with the clock trees laid by
script below the slice's pin and the top's taps, and with the trunk's
buffers up to 200 um apart (runs/slice_cts_4.rst, runs/top_clock_3.rst).
Every figure is at SS with 5% OCV and the clock uncertainty unless a
corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` ran on a fresh clone of
commit 140d1fe with an empty build folder, from 07:39 to 09:51 on
2026-12-25 (2 hours 12 minutes). It ended with status 1, since ``make
flat_timing`` fails. Afterwards ``make clock_stages`` ran on the same
build with the stage classes of commit 270f66e.

Results
-------

The slice's whole sign-off run (``--record``) ended SIGNOFF PASS, 27
checks passed. The top's ended SIGNOFF OPEN, 27 checks passed and only
the mutant tool row open (25 of 30, mutant 29 undecided as before).
``make checks`` passed, and each of its fail runs and the fail runs of
both timing comparisons failed as meant.

=============================== ================ ================
figure                          make signoff 7   make signoff 8
=============================== ================ ================
slice setup, sign-off           +37.6 ps         +28.7 ps
slice hold at FF, sign-off      +2.6 ps          +2.3 ps
slice cell area                 3,041.5 um2      2,987.8 um2
top setup, sign-off             +21.5 ps         +36.9 ps
top hold, sign-off              +6.7 ps          +11.0 ps
top cell area                   3,160.1 um2      3,029.8 um2
cells, both levels              108,862          107,588
flat setup, SS                  +20.2 ps         +28.7 ps
flat hold, FF                   +2.6 ps          +2.3 ps
flat hold in shift, FF          +5.7 ps          +7.4 ps
slice pins, SS                  331.3 to 333.3   320.3 to 325.2
slices' registers, SS           562.4 to 647.0   499.1 to 544.2
top's registers, SS             573.9 to 661.8   540.1 to 601.9
insertion, both levels          661.8 ps         601.9 ps
skew, both levels               99.4 ps          102.8 ps
slice views against flat        4.8 / 4.3 ps     5.3 / 5.8 ps
=============================== ================ ================

Flat timing missed two targets in func and mbist at SS:

.. code-block:: text

   flat: func slow clock top    insertion min 540.1 mean 566.9 max 601.9 ps, skew 61.8 ps over 2733 flops
   flat: func slow clock slices insertion min 499.1 mean 529.8 max 544.2 ps, skew 45.2 ps over 14732 flops
   flat: func slow clock both   insertion min 499.1 mean 535.6 max 601.9 ps, skew 102.8 ps over 17465 flops
   flat: func slow MISS insertion 601.9 ps above 595, skew 102.8 ps above 100

Both levels passed at FF and in shift. The boundary comparison passed,
5.3 ps at SS and 5.8 ps at FF against 10 ps.

Causes
------

The slice's tree did what its clock stage said. Its registers lie 180.7
to 220.9 ps behind its pin in its own final stage, and the slices'
registers span 45.2 ps in flat timing, against 84.6 ps in make signoff 7.

The trunk came out 44 ps later than its clock stage estimate (320.3 ps
against 275.9 ps to ``u_slice3``), against 22 ps in make signoff 7. In
the stage table of this build its lengths of 198 um take 35.5 to 46.3 ps
per 100 um, not the 25.9 ps of clock_line_1 at 200 um. Their wire
extracts at 0.118 to 0.132 fF/um against 0.103, the slews at the next
buffer's input reach 98 to 121 ps, and the buffer at the row's centre
drives three lines (54.5 fF). The trunk gained only 11 ps on make
signoff 7.

The top's registers came out 80 ps later than the clock stage's estimate
(mean 566.9 ps against 486.7 ps) and 35.2 ps after the slices' mean. The
latest, ``u_vm_sweep.ram_wdata[2][2]`` at 601.9 ps, hangs on gate
``_13597_``, whose tap stands at the leaf of the top's tree 77 um from the
gate; the gate takes 43.2 ps there. The taps had been balanced to the
slices' mean with no lead, so the top's registers end above the slices'
range and set both the insertion delay and the skew.

Follow-up
---------

Commit f884e84 restores the lead of 34 ps. A rebuild of the top from its
clock tree stage on this build's slice (runs/top_route_8.rst) then met
both targets in flat timing, by 1.6 ps (593.4 ps) and 2.6 ps (97.4 ps).
More margin needs the trunk back near its old spacing, where the slews
stay under 60 ps, and the latest gate taps beside their gates. Neither
is built yet.
