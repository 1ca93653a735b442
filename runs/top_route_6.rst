Top route 6: shift-mode hold buffers on the SI pins
===================================================

The top's sign-off in make signoff at commit 4f367fb missed setup by
11.6 ps at SS on one endpoint inside the top, from
``u_vm_retire.g_count[3].value[0]`` to ``value[31]`` of the same counter.
The path carries two hold buffers in series right at the launch flop's
output, 64 ps between them:

.. code-block:: text

    57.9  708.6 v u_vm_retire.g_count[3].value[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    33.0  741.6 v hold14033/Y (BUFx2_ASAP7_75t_R)
    31.0  772.6 v hold13534/Y (BUFx2_ASAP7_75t_R)
    24.1  796.7 v _12198_/Y (OR2x2_ASAP7_75t_SL)
    ...
   -11.6   slack (VIOLATED)

Cause
-----

``hold13534`` comes from the func hold repair, which keeps the setup
margin. ``hold14033`` comes from the shift-mode hold repair that route
run 5 added (runs/top_route_5.rst). The flop's output had one load, the
func buffer, so the repair put its buffer at the driver, ahead of the whole
counter. In shift mode the func paths are not timed, so the repair's setup
margin did not protect them. The stage's log shows the cost: setup was
-8.8 ps after the setup repair and -38.4 ps after both hold repairs.

Fix
---

The route stage now buffers the SI pins themselves in shift mode
(``repair_si_hold`` in flow/top_route.tcl): each round puts one
``BUFx2_ASAP7_75t_R`` on every SI pin under the 40 ps margin, at its flop,
with ``insert_buffer -load_pins``. The stock repair then runs in shift
mode at the func margin for the endpoints that are not SI pins.

Trial
-----

Scratch run e6 ran the route stage's global route and repair from make
signoff's clock tree database of commit 4f367fb, with the flow of commit
7d45316 at 8 threads. The first try found no SI pin at all, since it gave
``-slack_max`` in seconds where the timer takes ps; that is fixed.

======================================= ================= =================
figure, global routes                    4f367fb           e6
======================================= ================= =================
shift-mode hold buffers                  1,222 (stock)     724 on SI pins
SI pins under 40 ps after the repair     0                 0
shift-mode hold after the repair         +40.0 ps          +16.5 ps
func setup after repair                  -38.4 ps          -23.6 ps
func TNS after repair                    -150.6 ps         -90.6 ps
func hold after repair                   -0.7 ps           +3.3 ps
======================================= ================= =================

The shift-mode hold of +16.5 ps after the repair belongs to an endpoint
that is not an SI pin, which the func repair had already taken past its
15 ps margin. Without any shift-mode repair, func setup was -16.6 ps in
the same session, so the SI buffers still cost 7 ps somewhere; that path
was not traced. Detailed routing gained 27 ps of setup over the global
routes on 4f367fb's build, and the swap stage (runs/top_swap_1.rst) takes
what is left. The trial was not routed in detail; the next make signoff
judges the whole.
