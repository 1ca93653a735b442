Slice routing: gate, stacked macros and detailed route
======================================================

The routing stage (``make slice_route``) reads the clock tree database,
routes globally on M2 to M6 (clock on M4 to M6) with a 0.25 track
adjustment, repairs slew, setup and hold against the global routes, and
routes the moved cells again. Detailed routing starts only when the
repaired setup slack is above -40 ps and hold above -5 ps at SS and FF,
since the router takes most of the stage's time. ASAP7 has no antenna rules,
so ``check_antennas`` has nothing to find.

Runs
----

=====  =======================================  ============  ============  ==========
run    change                                   global route  repaired      detailed
                                                setup, ps     setup, ps     route DRC
=====  =======================================  ============  ============  ==========
1      SRAM clock buffer beside the tree         -128.7        -80.2         not started
2      tap and pin buffers, 25 ps margin         -37.5         +13.8         1
3      descriptor macros stacked 1 um apart      -10.7         -5.3          0
=====  =======================================  ============  ============  ==========

Run 1 stopped at the gate::

   route: repaired: setup -80.2 ps, tns -1030.0 ps, hold -1.5 ps
   Error: slice_route.tcl, 68 route: timing too far from closure for detailed routing

Its worst paths ended at SRAM inputs, whose clock came through a
``BUFx12`` driving 40.6 fF of wire to the pin (111.7 ps of slew at the
pin), and at the MBIST address mux. The clock tree stage was changed to a
tap buffer at the tree and a pin buffer at the SRAM (see the clock tree
record), and it now repairs setup with a 25 ps margin.

Run 2 routed with no overflow and went to detailed routing, which
converged in five iterations but left one marker to the end::

   [INFO DRT-0199]   Number of violations = 12515.
   [INFO DRT-0199]   Number of violations = 3239.
   [INFO DRT-0199]   Number of violations = 2945.
   [INFO DRT-0199]   Number of violations = 201.
   [INFO DRT-0199]   Number of violations = 16.
   ...
   [INFO DRT-0195] Start 30th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 1.

   violation type: Metal Spacing
       srcs: inst:g_desc\[1\].u_sram.u_ram net:g_desc\[0\].u_sram.ram_rdata\[0\]
       bbox = (17.7760, 57.8880) - (17.8000, 57.9360) on Layer M4

The two descriptor macros were stacked edge to edge. The lowest read data
pin of the upper one (``rd_out[0]``) sits 48 nm above its edge, and every
way out of it on M4 comes within spacing of the lower macro's M4
obstruction. The floorplan now leaves 1 um between the two
(``SLICE_STACK_GAP_UM``), which the 1 um halo already keeps free of rows.

Run 3 started from the new floorplan with the 1 um gap. Global routing and
repair left -5.3 ps of setup and +2.4 ps of hold, and detailed routing
converged to no marker::

   route: global route: setup -10.7 ps, tns -14.0 ps, hold -15.3 ps
   route: repaired: setup -5.3 ps, tns -8.0 ps, hold 2.4 ps
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

A scripted ECO stage (``flow/slice_eco.tcl``) was started on this database
for the slew and clock misses below, and did not finish in this session.

Extraction
----------

The sign-off command was run on the database of run 2 for the logic,
layout, decks and timing groups (``build/signoff/slice_probe``), with its
own extraction at every corner. Its figures stand for run 2, not run 3:

========================== ======================= ==========================
item                       figure                  limit
========================== ======================= ==========================
setup, func and mbist, SS  -27.6 ps, one endpoint  0
hold, FF                   +5.0 ps                 0
port register skew, SS     45.5 ps                 41.65 ps (5% of 833 ps)
clock pin slew, TT         99.9 ps, 52 pins        60 ps
signal slew, SS            78 pins, worst 404 ps   320 ps
router markers             1 (the M4 marker above) 0
static drop                0.92%                   1.0%
DRC and LVS                clean                   clean
========================== ======================= ==========================

The setup miss runs from ``u_fetch.capture_length`` to
``u_fetch.select_keep[113]``, the byte mask decode. Equivalence with the
synthesized netlist and the RTL, crossings, placement, macros, grid, power,
corners, parasitics, constraints and exceptions passed.

Not checked here: the router's own checker is the only DRC in this stage,
and the DRC deck, LVS and timing at every corner and mode are left to the
sign-off run.
