Top placement, run 1
====================

The first pass of ``make top_place`` took the top through synthesis,
floorplan, grid, scan and placement, with the slice read as a hardened block.
The slice views came from a scratch placement of the slice's scan database,
because the slice flow had not yet placed it, and the top was timed against
a provisional copy of the top constraints, because the committed ones did not
exist yet. Its slack is therefore only a guide.

Placement finished with every check clean, but the functional mode read a
worst setup slack of -411.7 ps. The path ran from the memory test controller
into the data inputs of the master descriptor memories, and one NAND gate on
it showed an output slew of 7.4 ns:

.. code-block:: text

   2    6.9 7371.4   32.0   99.1 v _09420_/Y (NAND2x1_ASAP7_75t_SL)
  21   24.2  337.1  788.9  888.0 v place5927/Y (BUFx6f_ASAP7_75t_SL)
                            -411.7   slack (VIOLATED)

   max slew
   u_vm_alloc.ram_wdata[23]$_DFFE_PP_/SE  320.0 127064.6 -126744.6 (VIOLATED)

Cause
-----

The scan stage joins the SE pin of every scan flop and clock gate (2,418
pins) to ``scan_en``. The functional constraints hold ``scan_en`` and
``test_mode`` at 0 by case analysis, and the resizer leaves a constant net
alone, so the whole enable tree stayed one unbuffered net with a 127 ns slew.
The slew then entered the memory wrappers' test muxes, which take the scan
enable into their select, and from there every path through those muxes.

Fix
---

``flow/top_place.tcl`` now removes the case analysis on ``scan_en`` and
``test_mode`` before the ports are buffered and the design is repaired, and
reads the mode's constraints again before setup repair. Global placement
keeps the holds, because the free enable would otherwise weigh the
placement toward scan paths that only shift mode times. Routability-driven
global placement was also dropped: it reported 41% of the gcells overflowed
in both iterations, changed nothing and took about half of the 7 minutes
that global placement needed.

========================== ============ ============
figure                     run 1        run 2
========================== ============ ============
func setup WNS (ps)        -411.7       -15.3
func setup TNS (ps)        -117,299     -15.3
worst slew on SE (ps)      127,065      under 320
global placement (min)     7            2
========================== ============ ============

Run 2 also used the committed top constraints, so part of the change in
slack comes from them.

Not checked in this run: the mbist mode report, which the flow did not reach
because the views had been removed from the slice folder while the run was
going, and any hold figure beyond the placement estimate.
