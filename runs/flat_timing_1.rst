Flat timing, run 1
==================

``make flat_timing`` (scripts/flat_timing.tcl, one OpenSTA session a mode
and corner) linked run 1 of the routed top with four copies of the
slice's final netlist, 493,623 instances, and read each level's own SPEF.
All six sessions ran; each ends with a MISS line.

.. code-block:: text

   flat: func slow setup WNS -257.5 ps, TNS -4019.8 ps, hold WNS -2.8 ps
   flat: func slow clock both   insertion min 821.2 mean 880.5 max 940.5 ps, skew 119.3 ps over 17026 flops
   flat: func slow MISS 1181 unannotated drivers, 53 partially unannotated drivers, setup -257.5 ps,
         hold -2.8 ps, insertion 940.5 ps above 595, skew 119.3 ps above 100
   flat: shift slow setup WNS 2011.0 ps, TNS 0.0 ps, hold WNS 19.0 ps
   flat: func fast setup WNS -108.4 ps, TNS -309.4 ps, hold WNS -16.5 ps
   flat: func fast clock both   insertion min 559.5 mean 593.9 max 634.5 ps, skew 75.0 ps over 17026 flops
   flat: shift fast setup WNS 2240.3 ps, TNS 0.0 ps, hold WNS -4.7 ps

The mbist mode gives the func figures at both corners. The worst setup
path across the boundary is ``g_pipe[2].u_bcast_pipe.bcast_data[108]``
into slice 3's ``u_bcast.bus_data[108]`` (-257.5 ps at SS, against -42.4 ps
that the sign-off command gives with the slice's timing view). At FF the
worst hold is ``fetch3_req_handle[18]`` into slice 3 (-16.5 ps).

The run is not a valid measure yet: 1,181 drivers have no parasitics and 53
only part. The 51 clock nets whose names clash in run 1's netlist are
among them; the rest were not traced in this run. The skew of 119.3 ps at
SS runs from the slices' earliest registers (821.2 ps) to the top's latest
(940.5 ps).

Not run: flat timing on run 2 of the top.
