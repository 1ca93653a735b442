Top clock 3: trunk shape and the top's trees laid by script
===========================================================

Run clock_stages_1 found the trunk 52 ps over its 280 ps budget at the
slice pins (331.3 to 333.3 ps at SS in make signoff 7), from two branch
points, a leaf buffer in series with each slice's tap, a buffer spacing
of 100 to 132 um and the derate. Five trials of the top's clock tree
stage decided the trunk's shape and the trees below the top's taps. Each
ran ``flow/top_cts.tcl`` directly on the top's placed database of make
signoff 7 (commit 5e6acd5) at four threads. Trials 1 and 2 read the
slice views of make signoff 7, trials 3 to 5 those of run slice_cts_4.
Every figure is the stage's own estimate, not an extraction.

Trunk
-----

Trial 1 ran the trunk east along the slices' north edges with a buffer
at each slice's pin, which fed that slice's tap and the next length, and
padded the nearer slices to the last. The pins came out 128.7 to
288.4 ps before padding. Pads balanced them at SS but not at FF, since
the pads are all cell delay and the trunk partly wire:

================== ============= =============
slice pin, ps      SS, padded    FF, padded
================== ============= =============
u_slice0           282.1         174.6
u_slice1           288.7         190.2
u_slice2           292.5         204.2
u_slice3           287.9         213.9
================== ============= =============

The 39.3 ps at FF would fall on every path between the top and a slice,
so this shape was dropped. Trial 2 kept the balanced split of make
signoff 7 with buffers up to 200 um apart, the split tree's last buffer
made the slice's tap and no other change. The pins came out at 282.0 to
282.7 ps at SS and 207.0 to 207.7 ps at FF, 49 ps earlier than in make
signoff 7 at SS. On the slice views of slice_cts_4, whose root stands at
the pin, trial 3 gave 276.0 to 276.7 ps at SS and 203.5 to 204.1 ps at
FF.

The top's trees
---------------

Below the top's taps the trees are laid by ``flow/clock_tree.tcl`` as in
the slice, and the tree builder is left only the register port clock.
With a lead of 34 ps (``TOP_REGISTER_LEAD_PS``), trial 3 balanced the
top's registers to 427.3 to 492.9 ps at SS against the slices' 456.8 to
497.2 ps. The two largest taps (305 and 252 registers at the strip's
centre) came out 32 to 40 ps late against the target with no pad to take
out, so the trees reach the slices' mean without a lead, and the lead is
now 0.

The top's SRAMs
---------------

The SRAM clock buffers were hung on the pad chains ahead of the
flip-flop taps and on the nets below them. In trial 3 those taps had no
pads, and the SRAMs led the top's mean by 5.3 to 17.3 ps at SS and -2.4
to 8.7 ps at FF. Trial 4 also offered the two last lines of the top's
tree. The leads grew to 51.4 to 71.8 ps at SS and 28.7 to 39.4 ps at FF,
but the SRAM buffers' wires loaded those lines and made the taps below
them late:

.. code-block:: text

   cts: tap flops_3 has 0 pad buffers, mean 524.4 ps against 485.3
   cts: tap gate_3_13596 has 0 pad buffers, mean 529.7 ps against 485.3

Trial 5 gave each SRAM a ``BUFx4_ASAP7_75t_SL`` tap beside the tree
buffer it hangs on, which drives the wire to the SRAM's clock buffer.
The taps were back at their means (``flops_3`` at 491.8 ps), and the
SRAMs led by 27.1 to 49.4 ps at SS and 20.2 to 35.3 ps at FF, against
25.0 to 40.5 ps and 13.8 to 24.9 ps in make signoff 7. The flow now
offers three lines of the tree, which no trial ran before make signoff 8.

============================= ============== ============== =============
trial                         slice pins, SS top spread, SS SRAM lead, FF
============================= ============== ============== =============
make signoff 7                331.3 to 333.3 87.9 (flat)    13.8 to 24.9
2, 200 um split, old views    282.0 to 282.7 42.7           --
3, slice_cts_4 views, lead 34 276.0 to 276.7 65.6           -2.4 to 8.7
5, lead 0, SRAM taps          276.0 to 276.7 --             20.2 to 35.3
============================= ============== ============== =============

Not checked here: routing, extraction and hold repair of any trial. Trial
2 ran its repair to the end (setup +15.3 ps and hold +7.3 ps on
placement parasitics), the others were stopped after the SRAMs were hung.
