Top threshold voltage swaps 1
=============================

The top's repair works on global routes, and its detailed routes can end
a few ps short on the extracted wires. ``flow/top_swap.tcl`` (``make
top_swap``) is the top's scripted ECO on the routed database. It uses
the same procedures as the slice's swap stage (flow/swap_procs.tcl), since
a cell's L, R and SL flavours share one footprint and every wire stays:

- For each setup miss at SS within 5 ps, every combinational cell of the
  path goes to the next faster flavour (R to L, L to SL), one at a time,
  while every path through the cell keeps 3 ps of hold at FF.
- For each hold miss at FF within 3 ps, the data path cell nearest the
  endpoint goes to the next slower flavour while setup keeps 5 ps.
- Each driver of a pin over its slew limit goes to the next faster flavour.
- Shift-mode hold is timed last and written to the report. A miss left is
  reported, and the database is written for sign-off to judge.

The final stage now reads ``TOP_FINAL_SOURCE = 8_swap.odb``.

Trial
-----

Scratch run e7 ran the stage on make signoff's routed top of commit
4f367fb (flow of commit 7d45316), then the final stage, and the sign-off
command's slack, electrical and clocks checks on the result, with the
slice of that build. The stage took under a minute.

================================ ==================== ====================
figure                           4f367fb (encap_table) e7, swapped
================================ ==================== ====================
flow, setup at SS                -11.6 ps             +12.8 ps
flow, hold at FF                 +0.7 ps              +3.1 ps
flow, shift-mode hold            --                   +19.8 ps
sign-off slack, func SS setup    -11.6 ps             +15.5 ps
sign-off slack, worst hold       +0.7 ps              +3.1 ps
sign-off electrical, clocks      pass, pass           pass, pass
================================ ==================== ====================

Nine cells went faster on the counter path (four ``MAJx2``, ``AO211x2``,
``XNOR2x2``, ``OA21x2`` and the two hold buffers ``hold13534`` and
``hold14033``, all R to L). Eight went slower for hold on the
``u_vm_sweep`` master write data and the ``place38xx`` buffers (L to R).
The slack check failed only on its stale pending row, which then came
out. The GDS was not written in the trial, so DRC and LVS on a swapped
top are left to the next make signoff.

Later fixes
-----------

Two faults showed in make signoff at commit 7d45316 (runs/make_signoff_2.rst):

- The stage wrote its database from the session that it had extracted,
  and extraction drops the router's patches. The slice's sign-off then
  failed routing, DRC and LVS (41,325 patch shapes missing from its
  DEF). The stage now writes a list of the swapped instances, and
  ``flow/swap_apply.tcl`` applies it to the routed database read fresh;
  its DEF then differs from the routed one only in the swapped masters.
  The trial above judged timing only and could not see this.
- On the top of that build the combinational swaps left hold at -4.9 ps
  at FF, on paths whose cells were all R already (``u_vm_ctrl.bind_id[2]``
  to the SI of ``u_reg_block.stage_addr[1]``, launch at 346.1 ps and
  capture at 417.3 ps). A hold miss now swaps its launch register to a
  slower flavour as the last resort, with the same setup check. On that
  routed top (scratch run e9) hold went to +2.1 ps with setup +8.8 ps
  unchanged, with 35 instances swapped: 25 launch registers (SDFHx1,
  L to R), five BUFx6f, four AO22x1 and one AND4x1.

