Top placement, run 3
====================

This run repeated the top's scan stage and placement with two changes to
``flow/scan.py``. It used the same slice views as run 2 (placed slice,
estimated parasitics, ideal clock).

Chain ends
----------

In run 2, chain 8 ended on ``u_vm_alloc.g_map[0].u_map.rdata[39]``, about
430 um from ``scan_out[8]`` on the west edge, and the path to the pin was ten
repeaters. The stitch ran down one half of the strip and back up the other,
which suits the slice, whose scan pins are on its north edge, but not the
top, whose scan pins are on the west edge. The stitch now measures the
serpentine from the edge that holds the chain's pins, so at the top it runs
east along one half of the strip and back west along the other. The flop
nearest the ``scan_out`` pin is then moved to the end of the chain. The
slice's order is unchanged except for that last move, and the slice
floorplan check still passes every chain item (count, length, cover,
clocks, wiring and ends) on a slice stitched with the new script.

Synchronizer first stages
-------------------------

Run 2 had stitched the three ``reg_port`` first stages into the chains.
Looking through buffers and inverters found them, but it also left out 47
holding registers (``access_wdata``, ``access_word`` and ``access_write``),
which take held data from ``clk_reg`` registers and feed logic, so they are
no synchronizer stages. A first stage is now a register whose D comes from
another clock through repeaters and whose output reaches the D pin of one
register of its own clock and nothing else, through at most a reset gate.
That gives exactly the three first stages:

.. code-block:: text

   scan: 2378 flops swapped for SDFH
   scan: left out u_reg_port.u_ack_sync.first$_DFF_P_
   scan: left out u_reg_port.u_request_sync.first$_DFF_P_
   scan: left out u_reg_port.u_up_sync.first$_DFF_P_
   scan: chain 8 on clk: 2291 flops
   scan: chain 9 on clk_reg: 87 flops

The six reset synchronizer flops (``DFFASRHQN``) have no scan twin and stay
out as before. Chains 8 and 9 hold no first stage. Chain 8 now ends on
``u_reg_port.access_word[8]`` and chain 9 on ``u_reg_port.hold_word[4]``,
both beside the west edge.

=========================== ============ ============
figure                      run 2        run 3
=========================== ============ ============
func setup WNS (ps)         -15.3        +4.1
func setup TNS (ps)         -15.3        0.0
hold WNS, ideal clock (ps)  11.7         11.9
flops in chains 8 and 9     2,375        2,378
first stages in chains      3            0
=========================== ============ ============

The mbist mode gave the same figures as func. A later placement of the same
scripts on the netlist with ``MBIST_PARALLEL`` at 2 ended chain 8 on
``u_reg_port.access_write``, also beside the pin.
