Top clock 4: late taps fed from the line ahead of their leaf
============================================================

In run top_route_8 the latest register of both levels was the top's
(593.4 ps at SS in flat timing, against the slices' latest at 557.1 ps),
and the top's registers spread over 91.0 ps (runs/top_route_8.rst). Its
stage table (``make clock_stages`` on top_route_8's folder) puts that
register below tap ``flops_4``, through the tap's driver, a middle
buffer 86 um away and a leaf: four cells after the tap, against three
after a slice's taps. The clock stage's own log showed the cause before
any routing. The taps aim at the slices' mean register arrival less the
lead of 34 ps, 451.8 ps, and the balancing round can only add pads to an
early tap or take them out of a late one. The two flip-flop taps at the
strip's centre (305 and 252 registers) and a dozen gate taps had no pad
to take out and stayed 30 to 53 ps late:

.. code-block:: text

   cts: tap flops_4 has 0 pad buffers, mean 485.0 ps against 485.8
   cts: tap flops_3 has 0 pad buffers, mean 482.3 ps against 485.8
   cts: tap gate_3_13597 has 0 pad buffers, mean 504.6 ps against 485.8

(the figure after "against" is the slices' mean, before the lead).

The change
----------

Commit e072780 adds one move to the balancing round: a top tap that is
late by more than half the tolerance with no pad left is moved from the
net of its leaf buffer to that buffer's input net, one split buffer
earlier. That net ends at the leaf buffer, beside the tap, so the first
move adds a pin and no wire to it; a further move, for a tap still late,
adds a stub from the split above to the tap. The moves stop at the top
tree's shared delay line. A line buffer left without loads is removed
with its net.

The run
-------

``flow/top_cts.tcl`` of commit e072780 ran through ``make top_cts
THREADS=10 TOP_THREADS=4`` on a copy of top_route_8's folder (commit
f884e84's placed top and make signoff 8's slice views) on 2026-12-25.
Make rebuilt the clock stage only. The run was stopped during repair
once the balancing had been read, since the change was built in full by
the next one-command build. Every figure is the stage's estimate on
placement parasitics, not an extraction.

.. code-block:: text

   cts: tap clk_tap_flops_4 fed ahead of clk_topeww_buffer_1 from clk_topew_1
   cts: tap clk_tap_flops_3 fed ahead of clk_topwee_buffer_1 from clk_topwe_1
   cts: tap clk_tap_gate_3_13597 fed ahead of clk_topwe_buffer_1 from clk_topw_1
   cts: clk_topwew_buffer_1 has no load left and is removed
   cts: rebalanced: slow top registers min 427.3 mean 451.5 max 465.8 ps over 2733 clock pins
   cts: rebalanced: slow both levels insertion 497.6 ps, skew 70.3 ps
   cts: rebalanced: fast top registers min 293.5 mean 313.3 max 325.3 ps over 2733 clock pins
   cts: rebalanced: fast both levels insertion 360.5 ps, skew 67.0 ps

The two balancing rounds, before and after the SRAMs are hung, made 50
moves on 28 taps. ``flops_3`` (at x 349 um, near the centre) and six
gate taps beside it were moved three times, up to the shared delay line,
and pads then brought them back within the tolerance (``flops_3`` ends
with three pads and a mean of 460.8 ps, ``flops_4`` with none at
451.7 ps). The SRAMs hung on ``flops_3``'s pad chain lead the top's mean
by 39.1 to 78.9 ps at SS and 39.2 to 63.7 ps at FF as first hung, before the second balancing round.

================================= ================ ================
clock stage, SS, ps               top_route_8      top_clock_4
================================= ================ ================
top registers                     429.3 to 506.6   427.3 to 465.8
top mean, aimed at 451.8          465.9            451.5
top spread                        77.3             38.5
slices' registers                 456.7 to 497.6   456.7 to 497.6
skew, both levels                 77.4             70.3
slack before repair, setup / hold -89.3 / -30.6    -76.2 / -39.3
================================= ================ ================

The top's spread at the clock stage meets the 40 ps of the
specification's clocking budget for the first time. On routed wires in
top_route_8 the top's registers came out 73 to 89 ps later than this
stage's estimate and the slices' 48 ps later, and the lead of 34 ps
covers most of that difference. Whether the top's latest register then
falls inside the slices' range is decided by the one-command build of
e072780, make signoff 10 (runs/make_signoff_10.rst).

Not checked here: repair, routing, extraction and hold of this stage's
database.
