Top sign-off on route run 4
===========================

``signoff run signoff/encap_table.toml -j 6`` (build/signoff/table_full_3,
31 minutes) ran every check on top route run 4 (runs/top_route_2.rst),
with the rebuilt slice's views (runs/slice_signoff_2.rst). The verdict::

   SIGNOFF FAIL encap_table (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure, crossings, routing, power, drc, parasitics, clocks; open: mutants, ir, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Nine of the ten failures are pending rows under which nothing fails any
more, which the command reports as::

   fail pending/*: nothing fails under the pending row encap_table:gatesim: remove the row

That holds for gatesim, equiv, rtl, structure, crossings, routing, power,
drc and parasitics: the netlist now loads, the tie net no longer takes the
``scan_out[8]`` name, the crossings are listed, and the routed top has no
marker. Those rows are removed. LVS passed (the metal traced to the cells'
pins; the kit has no LVS deck), and so did the bench, coverage, goals and
the SDC checks.

What is left
------------

.. code-block:: text

   fail setup/func/SS: -0.031322 ns (at least 0), resolve2_req_valid to u_slice2/resolve_req_valid; 5 of 5924 endpoints miss, by 0.09032 ns in all
   fail hold/func/SS: -0.011658 ns (at least 0), u_reg_port.hold_word[13]$_DFFE_PP_/QN to u_reg_port.port_state[0]$_DFF_P_/SI; 1 of 5871 endpoints miss
   fail pulse_width/func/SS: -0.073987 ns (at least 0), u_reg_port.access_wdata[31]$_DFFE_PP_/CLK; 38 of 2387 endpoints miss
   fail slew/func/TT: 335.87 ps (at most 60), u_reg_port.access_wdata[31]$_DFFE_PP_/CLK; 38 of 2387 pins over
   fail slew/func/SS: 41 pins over; worst clone_1__13278_/SE 0.5088 ns (at most 0.32), u_reg_port.access_wdata[31]$_DFFE_PP_/CLK 0.4885 ns (at most 0.32)
   fail drop/VDD: 4.5383 % (at most 2), 31.8 mV at u_slice1 (298.92, 55.707)
   fail drop/VSS: 4.6801 % (at most 2), 32.8 mV at u_slice1 (298.92, 55.323)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

- Two ``u_reg_port`` clock gates had been cloned (``clone_1__13278_``,
  ``clone_1__13279_``); the clone of the second sits on no tree: it
  drives 38 flops with a 336 ps clock slew, which breaks the clock slew
  limit and the pulse width, and their ``SE`` pins hang on a long
  unbuffered branch of ``scan_en`` (509 ps). The late clock of that branch
  also gives the one hold miss in ``u_reg_port``. The global-route log
  reports one cloned instance, so the repairs were given
  ``-skip_gate_cloning`` for run 5; run 5 showed that the tree builder had
  made the clones (runs/top_route_2.rst), and the cause stays open.
- The static drop is in the top's grid: the check's current file puts up
  to 9.5 mA on M8 segments over the slices, and with M8 and M9 at a
  21.6 um pitch each M8 segment carries its current up to 10.8 um from an
  M9 crossing to the M7 straps. M8 and M9 now follow the 10.8 um pitch of
  M7 (``flow/top_pdn.tcl``).
- The setup miss on ``resolve2_req_valid`` is the port's path through the
  top's input buffer into the slice; it stays listed.
- The mutant score is the tool item of ``encap_table:mutants``.

Figures: cell area 2,274.8 um2 without the slices, wire length 250,420 um,
power 315.0 mW (with each slice's own run), setup -31.3 ps and hold
-11.7 ps at their worst corners.
