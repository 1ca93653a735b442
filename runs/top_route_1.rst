Top routing, runs 1 and 2
=========================

The routing stage (``make top_route``) runs in two steps. The first routes
globally on M2 to M7 (clock nets M4 to M7, a 0.25 adjustment on every layer),
repairs setup and hold at SS and FF against the global routes and routes the
moved cells again (``8_1_grt.odb``). The second fills the free rows of the
north strip with decap, gates on the timing and routes in detail with
``TritonRoute`` (``8_route.odb``). The power grid stays on M8 and M9, as the
power stage laid it.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2250440        170001            7.55%             0 /  0 /  0
   M4             2079781         98994            4.76%             0 /  0 /  0
   M6             1308963         46063            3.52%             0 /  0 /  0
   M7             1356963           252            0.02%             0 /  0 /  0
   Total         11508485        427918            3.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 275948 um

========================== ============== ============== ==============
figure                     after the tree global route    repaired
========================== ============== ============== ==============
setup WNS (ps)             -153.9         -253.4         -314.9
setup TNS (ps)             -1,422.6       -10,203.2      -2,637.5
hold WNS (ps)              1.3            -7.2           2.9
setup between registers                                  +324.1
========================== ============== ============== ==============

Repair added 161 hold buffers at 175 endpoints. The setup misses are only
the through-slice scan outputs (``scan_out[0]`` to ``[7]``), whose
half-period budget holds in the functional and memory test modes too. Their
path runs from slice 3's chain end 700 um west to the pins, and repair made
it worse by sizing the repeaters for the slew limit. The gate before
detailed routing therefore takes the worst setup slack between registers,
and hold over everything.

Decap
-----

The whole free area was first filled with ``DECAPx10``, ``x6`` and ``x4`` of
all three Vt and with plain fillers, since the filler placer needs a cell of
each implant beside every gap and a one-site filler for odd gaps. Plain
fillers, decap beside or below the slices, and decap in any 10 um bin whose
cells cover over half of it were then removed. That kept 203,358 decap
cells in the north strip and took out 51,045. Fill after routing closes the
remaining gaps.

The first attempts stopped on the tool, each before detailed routing:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.
   [ERROR DPL-0002] Could not fill gap of 359 sites (19.39x0.27 um) at (1.19, 1.08) um
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Detailed route
--------------

Run 1 (dfb1b08 with this commit's first changes to the route and GDS stages) routed in 86
minutes on 8 threads and left three ``Rect Only`` markers on M5 of the
trunk net ``clk_topeww_1``, where the double-width rule met a via. The
whole sign-off run of that database (runs/top_signoff_1.rst) found the
same spot, and a second one of the M5 width rule.

Run 2 changed three things: the trunk's double-width rule now covers M6
and M7 only, the pad buffers' nets are named apart from the buffers
(``clk_padnet_*``), and repair at global route uses a 25% slew margin,
20 ps of setup and 15 ps of hold margin, all from the first sign-off run's
findings. Its figures (``build/encap_table/reports``):

.. code-block:: text

   route: global route: setup -243.7 ps, tns -5846.2 ps, hold 2.0 ps
   route: repaired: setup -283.3 ps, tns -2325.4 ps, hold 1.5 ps
   route: 203192 decap cells kept in the north strip, 51288 taken out
   [INFO DRT-0267] cpu time = 06:50:34, elapsed time = 00:55:59
   route: detailed route violations 0

The final stage of run 2, on its own extraction read back for each
corner, gave:

.. code-block:: text

   setup_ps -200.9
   tns_ps -1135.4
   hold_ps 1.4
   final: slow both levels insertion 961.9 ps, skew 91.7 ps
   final: fast both levels insertion 653.3 ps, skew 73.1 ps

The final stage of run 1 had reported setup +64.4 ps and slice pins at
221 ps: with two corners defined, the wires it extracted in the session
were not seen by the timer. Read back from its SPEF, the same database
gives the slice pins 566 to 580 ps at SS. The stage now reads the SPEF
back for each corner.

The setup miss of run 2 is the through-slice scan outputs, as at global
route. The route stage took 56 minutes of detailed routing on 8 threads.

Not checked in this run: antennas (the kit has no rules), and timing on the
detailed routes, which the final stage and the flat timing run measure.
