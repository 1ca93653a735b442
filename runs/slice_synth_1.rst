Slice synthesis: clock gating
=============================

The first synthesis of ``encap_slice`` ran Yosys ``clockgate`` between the
coarse and the fine passes of ``synth``. At that point the registers are still
word-level cells, and the pass found nothing to gate::

   21. Executing CLOCK_GATE pass (extract clock gating out of flip flops).
   Converted 0 FFs.

Every register then kept its enable as a mux in front of D, which accounts for
about 5,000 cells of the first count. The pass was moved after ``synth``, where
the registers are single-bit ``$_DFFE_`` cells, and ahead of ``dfflibmap``::

   22. Executing CLOCK_GATE pass (extract clock gating out of flip flops).
   Converted 3450 FFs.

========================  ================  ================
figure                    before            after
========================  ================  ================
cells (with 10 macros)    19,948            14,962
flops (DFFHQNx1, LVT)     3,551             3,553
clock gates (ICGx1, LVT)  0                 21
LVT / RVT / SLVT          20 / 62 / 18 %    26 / 62 / 12 %
========================  ================  ================

The cell area after the change is 2,183.5 um2, of which 47% is in flops.

The gates are ``ICGx1_ASAP7_75t_L`` with SE tied low, which the scan stage
moves to ``scan_en``. The ``clock_gate`` wrapper is mapped to the same cell by
the flow's cell map, so the netlist holds no latch. Logic is mapped by ABC for
833 ps with no adder map, and flops and clock cells come from the LVT library
first. A trial with ABC's target at 700 ps gave the same cell count and the
same placed slack (-0.1 ps), so the target stays at the clock period.

The count is below the plan's estimate of 24,000 cells per slice. Placement
adds 187 input and 1,083 output port buffers and the repair buffers, for
16,164 placed cells.
