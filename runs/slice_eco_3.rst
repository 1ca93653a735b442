Slice ECO 3
===========

The slice's routing ECO (``flow/slice_eco.tcl``) was tried again on the
routed slice of make signoff 4 (its 8_route.odb), with a copy of the
stage's script varied outside the repository. The committed stage is
unchanged. Both runs made the same repair: 196 slew buffers, 65 hold
buffers and 3 resized cells, 499 nets with changed pins. Figures are the
stage's own extraction, setup at SS and hold at FF; 5 threads.

What the database holds
-----------------------

The routed database stores the route stage's guides for all 21,787
routed nets (237,490 guides, the count that the router read in the route
stage). After the ECO's ``global_route -end_incremental`` no unchanged
net's guides had been rewritten. So the explanation in
runs/slice_eco_2.rst, that the ECO's own global route gave guides that do
not match the kept wires, does not hold for this build.

Runs
----

=============== ===================== ========== ==================== ============= ============= ====================
run             routed again          time       router violations    before        after repair  after routing
=============== ===================== ========== ==================== ============= ============= ====================
E1, keep wires  the 499 changed nets  14 min     849,473 after the    +38.4 / -1.9  +23.5 / +8.0  none: the router
                                                 first pass, then                                 stopped
                                                 stopped
E2, all nets    all 21,549 nets on    61 min     0                    +38.4 / -1.9  +23.5 / +8.0  -59.9 / +7.3,
                the kept guides                                                                   TNS -192.4
=============== ===================== ========== ==================== ============= ============= ====================

E1 printed 3,805 nets with "pin not visited" and 74 ``Error2: bp.y() >=
ep.y()`` lines (zero-length segments), and stopped with
``checkConnectivity break`` on ``bcast_data[58]``, with the route stage's
guides intact. That the router misreads the kept wires is inferred from
those messages and was not confirmed in its source.

E2 routed clean and lost setup on its new routes, as slice_eco_2 did:
529 setup endpoints away from the repaired paths lost more than 7 ps,
the worst ``_19054_/ENA`` (+59.3 to -47.3 ps) and ``u_bcast.epoch[1]``
(+42.9 to -59.0 ps); 138 hold endpoints lost more than 7 ps, mostly SI
pins.

Not run: keeping the wires with the unchanged nets' guides cleared;
reading the design back from DEF so that the kept wires are stored
afresh, and routing only the changed nets; holding unchanged nets as
special nets, as the sign-off command's closing notes describe.
