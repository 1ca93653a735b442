Top placement, run 2
====================

This run took the top from synthesis to detailed placement with the
committed top constraints and with the slice views written by
``flow/views.tcl`` from the slice flow's placed database. Those views carry
estimated parasitics and an ideal clock, so the top's slack here is an
estimate until the slice is routed and its views are written again.

Synthesis gave 8,676 cells, of which 2,381 are flip-flops (2,288 on ``clk``
and 93 on ``clk_reg``) and 48 are clock gates (47 and 1), beside the four
slices and eight memories. The die is 797.688 by 199.530 um (aspect 4.00),
with the slices 187.92 by 100.44 um as the slice flow set them, 12 um
channels, a 5.13 um port strip below them and a 93.4 um strip above.
Every one of the 4,360 pipe pins lies on the same track as the slice pin it
feeds, and ``clk`` is the lowest of the 109 pins on the west edge.

.. code-block:: text

   floorplan: die 797.688 x 199.530 um, aspect 4.00, north strip 93.420 um
   scan: chain 8 on clk: 2286 flops
   scan: chain 9 on clk_reg: 89 flops
   [INFO RSZ-0028] Inserted 4271 BUFx2_ASAP7_75t_L output buffers.
   macros: 12 macros fixed inside the core, none overlapping
   supply: every supply pin connected
   timing: func setup WNS -15.3 ps, TNS -15.3 ps, hold WNS 11.7 ps
   timing: mbist setup WNS -15.3 ps, TNS -15.3 ps, hold WNS 11.7 ps

Both modes miss on one endpoint only, ``scan_out[8]``, which takes the last
flip-flop of chain 8 with half a core period outside. The chain ends at
``u_vm_alloc.g_map[0].u_map.rdata[39]`` in the version manager, about
430 um from its west-edge pin, so the path is ten repeaters and no logic.
The fix belongs to the stitch order, which should end each chain near its
``scan_out`` pin. The miss is within the -42 ps allowed at this stage.

============================ ============ ============ ============
figure                       target       func         mbist
============================ ============ ============ ============
setup WNS at SS (ps)         -42 or more  -15.3        -15.3
setup TNS at SS (ps)                      -15.3        -15.3
hold WNS, ideal clock (ps)                11.7         11.7
failing endpoints                         1            1
============================ ============ ============ ============

After placement the top holds 14,185 cells (1,941 um2) without taps, of
which 4,426 are port buffers. The stages took 1 minute for synthesis and
floorplan, 5 for the grid, 2 for global placement and 5 for repair and
legalization. ``check_power_grid`` takes 2 minutes a net on this die, so it
is most of the grid stage and of the last placement step.

Open and unchecked:

- Three synchronizer first stages (``u_reg_port.u_request_sync.first``,
  ``u_up_sync.first`` and ``u_ack_sync.first``) were swapped for scan
  flip-flops and stitched into chains 8 and 9, because the scan stage
  recognizes a first stage only when its D pin is driven straight by a
  register of the other clock, and here an inverter stands between them.
- The clock is ideal, so no figure here covers insertion delay or skew.
- Global routing of the top has not been run.
