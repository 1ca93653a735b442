Top sign-off: first whole run
=============================

The whole sign-off of ``encap_table`` (``signoff run
signoff/encap_table.toml -j 8``, 50 minutes) ran on run 1 of the routed top
(runs/top_route_1.rst) with the slice's final views, GDS and netlist from
runs/slice_signoff_1.rst. The verdict was::

   SIGNOFF FAIL encap_table (not signed off): 15 passed; failed: gatesim, equiv, rtl,
   structure, crossings, routing, power, ir, drc, parasitics, clocks, electrical,
   record; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults

Netlist
-------

Every check that reads the final netlist (rtl, structure, crossings, equiv,
power, ir and the gate-level bench) stopped on one error::

   ERROR: Cannot add cell `\clk_pad_flops_0_0' because a signal with the same
   name was already created

The clock stage named each pad buffer and its output net alike. The
parasitics check failed on the same 51 nets (``clk_pad_top_0`` and 50
more), whose wires the SPEF could not tie to the netlist. Run 2 of the top
names the nets ``clk_padnet_*``; its netlist has no such clash.

Layout
------

.. code-block:: text

   fail rules/Rect_Only/M5: 3 ... clk_topeww_1 at 414.726 151.428 um, ...
   fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (414.72, 151.42) ...
   fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer
        multiple of its minimum width' at (414.73, 151.76), (208.62, 110.05)

All are double-width M5 on the clock trunk. Run 2 keeps M5 at the default
width and its router reported no violation. The deck ran on 320 of the
die's 1,600 windows; lvs, grid, placement and macros passed.

Timing
------

=================== ============ ============ ============
check               SS           TT           FF
=================== ============ ============ ============
setup, func, regs   -42.4        pass         pass
output setup, func  -201.5       -134.2       -91.4
hold, func          -2.8         -6.7         -9.0
=================== ============ ============ ============

The register miss is ``g_pipe[2].u_bcast_pipe.bcast_data[108]`` into
``u_slice3/bcast_data[108]`` (10 endpoints). The output misses are
``scan_out[0]`` to ``[7]``, driven by slice 3's chain ends 700 um from the
pins, against the half-period scan budget that the I/O constraints give in
every mode. Hold misses are shift paths in ``u_vm_sweep`` (39 endpoints at
FF). The mbist mode gives the same figures as func; shift passes setup.
Signal slew: 42 pins over 320 ps at SS, worst ``place5346/Y`` at 453.4 ps.

The clocks check passed: the sign-off command's clock limits at the top
hold. Its pending row is removed. Insertion and skew across both levels
are the project's own measure (runs/flat_timing_1.rst).

Not checked here: anything on run 2 of the top, whose whole run was
started after this record was written.
