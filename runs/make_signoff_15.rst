Make signoff 15
===============

Make signoff 15 builds the two repairs of runs/reg_port_3.rst: ``reg_ack``
is the acknowledge register's output, and the top's core reset stage is a
``sync_2ff`` with a second-stage copy for the top and each slice. Both
levels end SIGNOFF PASS. Every figure is at SS with 5% OCV and the clock
uncertainty unless a corner is named.

The run
-------

The top was built by ``make top_final THREADS=10`` on the clone of make
signoff 14, at commit 4d533fa, in the same build folder, from 15:28 to
16:41 on 2026-12-26. A first start at 2a79583 was stopped in the top's
placement at 15:27, because the scan stage's script then changed so that
a check could import it; its results were unchanged. The slice's
synthesis, scan and placement stages ran again, since ``rtl/sync_2ff.sv``
and ``flow/scan.py`` are among their inputs, and wrote netlist and
databases identical to make signoff 14's byte for byte, so its later
stages were kept. ``make signoff THREADS=10 SIGNOFF_THREADS=4`` then ran
on the same build at commit fb12c69 from 16:41 to 17:33, found every
stage up to date, ran both levels' sign-off with ``--record`` and the
project's checks, and ended with status 0. The commits between 4d533fa
and fb12c69 change only tests and documents. Then ``make maps maps_fails
check_budgets top_route_image`` and the release runs ran on the same
build.

Changes against make signoff 14
-------------------------------

- ``reg_ack = ack_held`` (commit 446c409). The false path from
  ``rst_reg_n`` to ``reg_ack`` is gone, and the shift-mode reset crossing
  entry names ``u_core_reset_stage.first`` in place of
  ``core_reset_stage_n`` and no longer names ``owed``.
- ``u_core_reset_stage`` (commit 2a79583): one first stage and five
  second-stage copies, in place of ``core_reset_stage_n``, ``core_rst_n``
  and the slice reset register of each ``bcast_pipe``. The top keeps 2,911
  flops. The scan stage leaves out 12 of them, the first stage added to
  the synchronizers' first stages and the reset synchronizers' registers.

Results
-------

============================================ ================= =================
figure                                       make signoff 14   make signoff 15
============================================ ================= =================
commit built                                 bbaa950           4d533fa
slice sign-off                               PASS, 27 checks   PASS, 27 checks
slice setup / hold at FF                     +56.6 / +5.4 ps   +56.6 / +5.4 ps
top sign-off                                 PASS, 28 checks   PASS, 28 checks
top mutants caught, all / control            86.7% / 95%       86.7% / 95%
top setup / hold at FF, func and mbist       +36.4 / +3.8 ps   +32.4 / +10.1 ps
top setup in shift, SS                       +797.4 ps         +784.7 ps
top static drop, VDD / VSS                   1.04% / 1.02%     1.04% / 1.01%
flat setup SS / hold FF, func                +36.4 / +3.8 ps   +32.4 / +5.4 ps
flat scan enable, setup SS / hold FF         +788.3 / +189.3   +774.6 / +192.0
insertion, both levels                       531.1 ps          541.6 ps
skew, both levels                            55.0 ps           62.0 ps
slice views against flat, SS / FF            5.0 / 5.3 ps      5.1 / 5.9 ps
flops on the scan chains                     17,632 of 17,643  17,631 of 17,643
cells, slice / top                           21,319 / 25,942   21,319 / 25,821
bench's memory test, RTL                     13,397 cycles     13,445 cycles
============================================ ================= =================

The top's worst setup, +32.4 ps, and its worst hold at FF, +10.1 ps, are
within their targets. Flat hold at FF is now set inside a slice (+5.4 ps,
the slice's own figure). The bench's memory test takes 48 cycles more
because the bench's master now samples ``reg_ack`` a flip-flop later
while it polls DONE. The top holds 15,498 BUF and HB cells in the final
netlist and 559 after synthesis.

The register port's output paths
--------------------------------

Read on the final top with OpenSTA in func mode at SS on the flow's
extraction (a session outside the flow), ``clk_reg`` reaches the
``reg_ack`` pin in 268.9 ps (228.0 ps early), through its tree,
``ack_held`` and the output buffer, and no path joins ``rst_reg_n`` to
``reg_ack``::

   clk_reg (in)                                                  22.6
   u_reg_port.ack_held$_SDFFE_PN0P_/CLK (SDFHx1)                116.7
   u_reg_port.ack_held$_SDFFE_PN0P_/QN (SDFHx1)                 192.5
   reg_ack (out)                                                268.9

``make reg_port_delays`` runs its pin delay sweep at that figure too.

The new reset copies reach the slices with room: flat timing's worst
control path through the slice pins runs from ``u_core_reset_stage.q[2]``
to ``u_slice2/u_bcast.resolve_open`` with +307.3 ps of setup at SS, and
the worst hold from ``u_core_reset_stage.q[0]`` to
``u_slice0/logic_rst_n`` is +60.9 ps at FF.

Checks
------

``make checks`` and ``make checks_fail`` passed: scan shift through every
chain at both levels (chain 8 of 2,729 flops, chain 9 of 170), the
four-state reset run, the test muxes, the SLVT share (3.0% over both
levels), the top floorplan and the gate-level memory test with a faulty
macro in a slice and at the top (DONE after 13,382 cycles). ``make
flat_timing`` passed in every mode at SS and FF, and ``make
boundary_timing`` within 5.1 ps at SS and 5.9 ps at FF; their fail runs
failed as meant. ``make maps maps_fails check_budgets`` passed and
regenerated the scan map, whose chain 8 no longer ends on
``core_reset_stage_n``.
