Top clock 5: long stubs from late taps fed far back
===================================================

With the slices 105.30 um tall, the top's north strip is 89.1 um high
instead of 92.34 um, and the clock stage of make signoff 11's first top
(commit 91155e1) balanced its taps as before. The balancing round moved
25 late taps one line buffer earlier, and the centre gate taps at x 349 um
up to three times, onto the west line's first buffer at x 199.4 um and
onto the shared delay line:

.. code-block:: text

   cts: tap clk_tap_gate_3_13834 fed ahead of clk_topwee_buffer_1 from clk_topwe_1
   cts: tap clk_tap_gate_3_13834 fed ahead of clk_topwe_buffer_1 from clk_topw_1
   cts: tap clk_tap_gate_3_13834 fed ahead of clk_topw_buffer_1 from clk_top_delay

The net ``clk_topw_1`` then reached from x 99.7 to 349 um, 341 um of
global route for ten pins. The stage's own estimate put the top's
registers at 405.6 to 475.2 ps at SS after repair, but on the global
routes of the route stage the stubs read far later. A register below
``clk_tap_gate_3_13844`` was clocked at 546.2 ps at FF, 114.7 ps of it
on the stub from x 199.4 um, while its launching neighbour below a tap fed
from the delay line was clocked at 372.9 ps:

.. code-block:: text

   route: global route: setup -102.0 ps, tns -3102.3 ps, hold -83.6 ps
   [INFO RSZ-0046] Found 4106 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5673 hold buffers.
   route: shift hold: 4597 buffers on SI pins, 0 SI pins left under 40 ps

At SS that register would have been clocked well past the 595 ps limit on
insertion delay, so the build was stopped in detailed routing.

The change
----------

Commit 878d716 moves a late tap to the net ahead only where that net's
driver lies within ``TOP_ADVANCE_REACH_UM`` (60 um) of the tap. The
centre taps now stop on the line buffer 50 um west of them. The same
build was started again from the clock stage.

=================================  ==================  ==================
figure                             first top           reach of 60 um
=================================  ==================  ==================
taps moved                         25 moves            11 moves
top registers after repair, SS     405.6 to 475.2 ps   405.6 to 472.8 ps
global route setup, SS             -102.0 ps           -51.8 ps
global route hold, FF              -83.6 ps            -34.3 ps
hold buffers, first repair         5,673               954
repaired, setup / hold             -8.1 / +13.8 ps     +19.4 / +14.0 ps
=================================  ==================  ==================

The worst hold path on the second build's global routes still shows the
estimate reading low on long clock nets: ``clk_topw_buffer_1`` takes
106.7 ps at FF after the 200 um line from the delay line, and a middle
buffer of the 324-sink tap ``flops_3`` 65.2 ps. The flow's repair covers
those paths. Not done: a clock stage estimate that agrees with the
global routes.
