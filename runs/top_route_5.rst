Top route 5: hold on the scan shift paths
=========================================

The top's sign-off on route run 7 (table_full_5, runs/top_signoff_4.rst)
missed hold by 8.9 ps at FF on 38 SI pins between neighbouring
``u_vm_ctrl.slab_data`` flops, and by 1.6 ps at TT, in shift mode only.

Cause
-----

The route stage repaired hold with the func constraints, where scan_en is
held low and no SI path is timed; the clock stage's repair, with the
enables free, was the last to see them, on placement parasitics. In the
worst path (``slab_data[55]`` to the SI of ``slab_data[14]``, shift, FF)
launch and capture hang on different clock gates, ``_13617_`` and
``_13618_``, whose taps the extraction put 77 ps apart at the capture's
late derate (39 ps of it given back as reconvergence pessimism); the pad
buffer ``clk_pad_gate_3_13618_0`` alone took 41.6 ps on a 1.2 fF load at
the end of a long wire from its trunk buffer.

Trials on route run 7's database
--------------------------------

Both started from route run 7's clock stage database (or its global
route stage database) in a scratch copy, with the flow of commit ecde1ac.

============================================ ========== ========== =========
step                                         shift hold func setup func hold
============================================ ========== ========== =========
global route, repaired, func only (run 7)    --         -33.8 ps   +4.8 ps
shift mode, as the global routes give it     +15.1 ps   --         --
shift repair, margin 15 ps (the func margin) +15.1 ps   -33.8 ps   +4.8 ps
shift repair, margin 40 ps                   +40.0 ps   -23.8 ps   +5.3 ps
============================================ ========== ========== =========

With the func margin the shift repair finds nothing to do, since the
global routes already show +15.1 ps: the 24 ps that the SI paths lost came
after them. A margin of 40 ps for shift mode alone put 1,885 buffers on
SI pins in 658 s and left func setup and hold no worse (the last row's
func figures come from a fresh global route in the trial's own session).
The route stage now repairs shift-mode hold with
``TOP_SHIFT_HOLD_MARGIN_PS = 40`` after the func repair. Whether 40 ps
covers the extraction is decided by the sign-off run on the next full
build of the top.
