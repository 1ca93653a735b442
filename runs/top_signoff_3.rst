Top sign-off on route run 5
===========================

``signoff run signoff/encap_table.toml -j 7`` (build/signoff/table_full_4)
on top route run 5, whose grid has M8 and M9 at a 10.8 um pitch. The
verdict::

   SIGNOFF OPEN encap_table (not signed off): 23 passed; open: mutants, ir, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Every failure is on the pending list. DRC passed (the deck on a drawn
subset of windows, markers of stock-block rules not judged) and the
router's checker found no marker.

.. code-block:: text

   PASS  drc, structure, equiv, rtl, crossings, gatesim, power, parasitics, lvs, routing, grid, placement, sdc, constrained, exceptions, corners, macros, size, bench, coverage, design, lock
   OPEN  ir           0 of 2 items passed, 558 s
           fail drop/VDD: 3.1271 % (at most 2), 21.9 mV at u_slice3 (698.712, 55.707)
           fail drop/VSS: 3.2851 % (at most 2), 23 mV at u_slice3 (698.712, 55.323)
   OPEN  clocks       21 of 24 items passed, 251 s
           fail slew/func/TT: 335.83 ps (at most 60), u_reg_port.access_wdata[31]$_DFFE_PP_/CLK; 38 of 2387 pins over
   OPEN  slack        50 of 63 items passed, 151 s
           fail setup/func/SS: -0.031217 ns (at least 0), resolve2_req_valid to u_slice2/resolve_req_valid; 5 of 5924 endpoints miss
           fail hold/func/SS: -0.011699 ns (at least 0), u_reg_port.hold_word[13]$_DFFE_PP_/QN to u_reg_port.port_state[0]$_DFF_P_/SI
           fail pulse_width/func/SS: -0.073912 ns (at least 0), u_reg_port.access_wdata[31]$_DFFE_PP_/CLK; 38 of 2387 endpoints miss
   OPEN  electrical   10 of 19 items passed, 151 s
           fail slew/func/SS: 41 pins over; worst clone_1__13278_/SE 0.5033 ns (at most 0.32)

The denser M8 and M9 took the static drop from 4.68% to 3.29%, still
above 2%; the worst node moved from slice 1 to slice 3. The clock slew,
pulse width and most slew pins remain, since their cause is the tree
builder's gate cloning (runs/top_route_2.rst, run 5), not setup repair.
