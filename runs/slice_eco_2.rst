Slice ECO 2
===========

The timing ECO stage (``flow/slice_eco.tcl``) had crashed in its detailed
routing (runs/slice_eco_1.rst). Three changes were tried on the routed
slice, the last two in the build of commit ecde1ac.

Constraints on the extracted wires
----------------------------------

The stage read the constraints before it extracted the database. The
port budgets count from the register nearest the mean clock arrival,
which the SDC finds when it is read, so it came from unloaded clock wires:
the stage saw +18.3 ps on ``bcast_kind[1]`` where the final report and the
sign-off command saw -8.8 and -7.2 ps on the same database. Read after
extraction, the stage sees -8.8 ps, as the final report does.

Routing only the changed nets
-----------------------------

With the wires taken off the nets whose pins changed and off every port
net (1,625 nets), the router ran to the end and then found 4,204 nets
broken that had kept their wires ('pin not visited', then DRT-0206). The
global route of the stage's own session does not match the wires that the
route stage left, so the kept wires and the new guides disagree.

Routing every net again
-----------------------

With every wire taken off (21,549 nets), the stage routes with no marker.
On the slice of commit ecde1ac (with its wide clock leaves split,
runs/slice_cts_3.rst):

========================== =================== =================== ====================
figure, SS and FF          routed (8_route)    ECO, after repair   ECO, routed again
========================== =================== =================== ====================
setup, SS                  +38.4 ps            +27.2 ps            -59.0 ps, -187.5 TNS
hold, FF                   -1.9 ps             +8.0 ps             +7.3 ps
slew repairs               --                  196 buffers         --
========================== =================== =================== ====================

The first two columns are the stage's own extraction and repair figures,
the last the final report on the ECO's database. The new routes lost
setup on the north input ``bcast_valid`` into ``u_bcast.epoch[1]``: its
wire buffers ``wire5765`` and ``wire5764`` (``BUFx2``) took 68.6 and
96.1 ps on their new wires. The ECO's global route is its own, made
without the route stage's repair context, and that is where the long
input nets changed.

State
-----

The stage stays in the flow (``make slice_eco``), and the final database
is taken from the routed one (``SLICE_FINAL_SOURCE = 8_route.odb``). What
is left on the routed slice is a hold miss of 1.9 ps at FF and one slew
pin (``encap_slice:slack`` and ``encap_slice:electrical`` in
``signoff/pending``). Not tried for lack of time: keeping the route
stage's global routes (written by the route stage, read by the ECO) so
that only the changed nets get new guides, and repairs by threshold
voltage swaps alone, which keep every cell's footprint and need no
routing.
