Slice ECO 1
===========

The timing ECO stage (``flow/slice_eco.tcl``) was run on the routed slice
of the sign-off run slice_full_4, which missed setup by 7.2 ps at SS on
``bcast_kind[1]`` into ``u_bcast.epoch[0]`` and slew by 11.2 ps on two
pins. The stage extracts the routed database, locks the routed cells,
repairs slew, setup and hold, legalizes only new and resized cells, takes
the wires off every net whose pins changed and routes them again. Its
detailed routing now runs again after a DRT-1231 stop, with the wires of
the nets on the pins without access taken off as well.

What happened
-------------

On its own extraction the stage found +18.3 ps of setup and +3.8 ps of
hold, so only slew repair changed the netlist, and 348 nets were routed
again. The detailed router then stopped with

::

   Error: checkConnectivity break, net bcast_data[61]
   make: *** [flow/flow.mk:181: build/encap_slice/8_eco.odb] Segmentation fault

The earlier attempt had stopped the same way on ``bcast_addr[4]``. Both
are input port nets of the slice whose wires were not taken off, so the
retry for DRT-1231, which names the pins without access, does not apply,
and the crash ends the process before any retry can run.

State
-----

The ECO stage stays in the flow and runs with ``make`` when
``SLICE_FINAL_SOURCE`` names ``8_eco.odb``. The slice's final database is
built from the routed database (``8_route.odb``) again. Not tried for lack
of time: taking the wires off every port net in the ECO, or running the
repair with the ports' nets marked do-not-touch.
