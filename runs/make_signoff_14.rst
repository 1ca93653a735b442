Make signoff 14
===============

Make signoff 14 builds the register port's reset repair in its final
form (runs/reg_port_2.rst): the acknowledge register ``ack_held`` is reset
by ``port_live`` with the rest of the handshake, and ``reg_ack`` is
``ack_held`` masked by both reset copies, so it stays on the scan chains.
Both levels end SIGNOFF PASS. Every figure is at SS with 5% OCV and the
clock uncertainty unless a corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` ran on the clone of make
signoff 13, at commit bbaa950, in the same build folder, from 12:02 to
13:42 on 2026-12-26, and ended with status 0. No input of the slice had
changed, so its stages were kept and only its sign-off run was repeated.
The top was built again from synthesis. Its sign-off run took the
configuration of commit 13a5a0e, which adds ``owed`` to the shift-mode
reset crossing entry: the crossings check on the placed top had found
``rst_reg_n`` reaching ``owed`` through the mask in shift. Then ``make
maps maps_fails check_budgets``, the layout pictures and the release runs
ran on the same build.

Changes against make signoff 13
-------------------------------

- ``reg_ack = ack_held && reg_reset_n && port_live`` replaces the
  asynchronous clear of ``reg_ack`` (commit bbaa950). The scan stage
  swaps 2,900 flops at the top and leaves out 11, the synchronizers'
  first stages and the reset synchronizers' registers.
- ``constraints/encap_table_io.sdc`` has a false path from ``rst_reg_n``
  to ``reg_ack``, a path from pin to pin through the reset synchronizer's
  bypass in the test modes.
- The top's mutants check proved mutant 29 (``u_vm_sweep.state[2]`` stuck
  at 0) equivalent, which the runs since the top gained the scan port
  gating had left undecided, and caught 26 of 30 with the four survivors studied before.
  Nothing failed under the pending row ``encap_table:mutants``, which
  commit f34172e removed.

Results
-------

============================================ ================= =================
figure                                       make signoff 13   make signoff 14
============================================ ================= =================
commit built                                 274fdb6           bbaa950
slice sign-off                               PASS              PASS
slice setup / hold at FF                     +56.6 / +5.4 ps   +56.6 / +5.4 ps
top sign-off                                 OPEN, mutants     PASS
top mutants caught, all                      83.3%             86.7%
top setup / hold at FF, func and mbist       +43.7 / +7.5 ps   +36.4 / +3.8 ps
top setup in shift, SS                       +798.9 ps         +797.4 ps
top static drop, VDD / VSS                   1.04% / 1.02%     1.04% / 1.02%
flat setup SS / hold FF, func                +32.9 / +5.4 ps   +36.4 / +3.8 ps
flat scan enable, setup SS / hold FF         +783.7 / +193.3   +788.3 / +189.3
insertion, both levels                       533.6 ps          531.1 ps
skew, both levels                            60.0 ps           55.0 ps
slice views against flat, SS / FF            4.2 / 4.6 ps      5.0 / 5.3 ps
flops on the scan chains                     17,631 of 17,643  17,632 of 17,643
cells, slice / top                           21,319 / 26,231   21,319 / 25,942
buffers at the top                           15,853            15,594
============================================ ================= =================

The top's worst hold at FF, +3.8 ps from ``u_vm_ctrl.old_base[3]`` to
``u_vm_retire.ram_wdata[3]``, is the lowest of the recent builds and
within its target. The worst setup at SS in func and mbist, +36.4 ps,
runs from a broadcast pipe's in-flight register to ``u_vm_retire``.

The register port's paths through the mask
------------------------------------------

The sign-off command's timing does not follow a path through a reset
synchronizer's asynchronous clear. Read on the final top with OpenSTA's
preset and clear arcs enabled and without the new false path, in func
mode at SS on the sign-off extraction (a session outside the flow),
``rst_reg_n`` reaches the ``reg_ack`` pin in 275.5 ps and the D pin of
``owed`` in 289.8 ps::

   rst_reg_n (in)                                                   2.1
   u_reg_port.u_reg_reset_sync.synced$_DFF_PN0_/QN (DFFASRHQNx1)  128.4
   _13478_/Y (AND3x1)                                             236.3
   reg_ack (out)                                                  275.5

This is the window that the interface's Register port reset section
describes, in which the master and the port can take different values
of ``reg_ack`` at one edge. With the asynchronous clear of make signoff
13 the same delay was 359.7 ps.

Checks
------

``make checks`` and ``make checks_fail`` passed: scan shift through every
chain at both levels (chain 9 of 170 flops), the four-state reset run,
the test muxes, the SLVT share (3.1% over both levels), the top
floorplan and the gate-level memory test with a faulty macro in a slice
and at the top (DONE after 13,382 cycles). ``make flat_timing`` passed in
every mode at SS and FF, and ``make boundary_timing`` within 5.0 ps at SS
and 5.3 ps at FF; their fail runs failed as meant. ``make maps maps_fails
check_budgets`` passed and regenerated the scan map.
