Make signoff 13
===============

Make signoff 13 is the first build with the register port's reset
repaired (runs/reg_port_2.rst): ``reg_ack`` clears asynchronously with
``rst_reg_n``, the rest of the port takes that reset through the
synchronizer ``u_port_live_sync``, and the core reset copy passes
``u_core_live_sync``. It signed off as make signoff 12 did, but its scan
stage left ``reg_ack`` off the chains, since the kit has no scan
flip-flop with an asynchronous clear. Commit bbaa950 replaced the clear
by a mask on the acknowledge register, and make signoff 14
(runs/make_signoff_14.rst) built that. Every figure is at SS with 5% OCV
and the clock uncertainty unless a corner is named.

The run
-------

``make signoff THREADS=10 SIGNOFF_THREADS=4`` started on a fresh clone of
commit 87a1b81 with an empty build folder at 09:58 on 2026-12-26. Its
first top scan stage left ``u_port_live_sync``'s first stage on a chain,
because the scan rule looked through one gate and synthesis had mapped
the reset synchronizer's test bypass to two, so the run was stopped in
the top's placement. Commit 274fdb6 widened the rule, and the same
command on the same folder, at 274fdb6, ran from 10:28 to 11:57 and ended
with status 0. The slice had been built to GDS in the first attempt. In
the second its scan and placement stages ran again and wrote the same
databases, so its later stages were kept. The top's sign-off run took the configuration of commit
7ed5868, whose only change is the shift-mode reset crossing entry. Then
``make maps maps_fails check_budgets`` and the layout pictures ran on
the same build. The release runs were started and stopped when the scan
count was read.

Changes
-------

- ``reg_ack`` has an asynchronous clear from the port's reset
  synchronizer output, and ``port_state``, ``reg_rdata`` and ``reg_ack``'s
  synchronous reset read ``port_live`` (commit f110e99).
- The scan stage takes as a synchronizer's first stage a register whose D
  comes from a register with an asynchronous reset through up to three
  gates, with the one-load rule (commits fc75a47 and 274fdb6). The top
  swaps 2,899 flops and leaves out 12: the nine of make signoff 12, the
  first stages of ``u_core_live_sync`` and ``u_port_live_sync``, and
  ``reg_ack``, which has an asynchronous clear and no scan twin. The
  slice still swaps all 3,683.

Results
-------

============================================ ================= =================
figure                                       make signoff 12   make signoff 13
============================================ ================= =================
commit built                                 fbd9f68           274fdb6
slice sign-off                               PASS              PASS
slice setup / hold at FF                     +56.5 / +5.0 ps   +56.6 / +5.4 ps
slice shift setup, SS                        +497.8 ps         +487.0 ps
slice static drop, VDD                       0.95%             0.95%
slice worst slew, SS                         317.9 ps          311.0 ps
top sign-off                                 OPEN, mutants     OPEN, mutants
top setup / hold at FF, func and mbist       +39.7 / +7.2 ps   +43.7 / +7.5 ps
top setup in shift, SS                       +772.9 ps         +798.9 ps
top static drop, VDD / VSS                   1.04% / 1.01%     1.04% / 1.02%
flat setup SS / hold FF, func                +34.6 / +5.0 ps   +32.9 / +5.4 ps
flat scan enable, setup SS / hold FF         +759.1 / +212.1   +783.7 / +193.3
insertion, both levels                       531.8 ps          533.6 ps
skew, both levels                            68.2 ps           60.0 ps
slice views against flat, SS / FF            4.1 / 5.0 ps      4.2 / 4.6 ps
flops on the scan chains                     17,632 of 17,641  17,631 of 17,643
cells, slice / top                           21,319 / 26,131   21,319 / 26,231
buffers at the top                           15,870            15,853
============================================ ================= =================

The slice's netlist is unchanged, and its layout differs from make
signoff 12's only in the route and swap stages' results, by a few
picoseconds: the two builds ran the same stages on the same inputs and
did not repeat exactly. The sign-off command's bench figures changed
with the bench (resolve 1,197.6 M/s and fetch 1,194.2 M/s at the worst
pipe), and its mutants check of the top found 25 of 30 again, with the
same five survivors.

The register port's paths through ``reg_ack``'s clear
-----------------------------------------------------

The sign-off command's timing and flat timing do not follow a path
through an asynchronous clear to a register's output. Read on the final
top with OpenSTA's preset and clear arcs enabled, in func mode at SS on
the sign-off extraction (a session outside the flow), ``rst_reg_n``
reaches the ``reg_ack`` pin in 359.7 ps and the D pin of ``owed`` in
368.6 ps::

   rst_reg_n (in)                                                   2.1
   u_reg_port.u_reg_reset_sync.synced$_DFF_PN0_/QN (DFFASRHQNx1)  126.6
   u_reg_port.reg_ack$_DFFE_PN0P_/QN (DFFASRHQNx1)                297.1
   reg_ack (out)                                                   359.7

This is the window that the interface's Register port reset section
describes, in which the master and the port can take different values
of ``reg_ack`` at one edge. The sign-off command times the recovery of
``reg_ack``'s clear in shift, where the bypass takes ``rst_reg_n`` to it
directly (+4,931.8 ps at SS).

Checks
------

``make checks`` and ``make checks_fail`` passed: scan shift through every
chain at both levels (chain 9 now 169 flops, so its output is the
inverted input), the four-state reset run, the test muxes, the SLVT share
(3.1% over both levels), the top floorplan and the gate-level memory
test with a faulty macro in a slice and at the top (DONE after 13,382
cycles). ``make flat_timing`` passed in every mode at SS and FF, and
``make boundary_timing`` within 4.2 ps at SS and 4.6 ps at FF; their fail
runs failed as meant. ``make maps maps_fails check_budgets`` passed and
regenerated the scan map.
