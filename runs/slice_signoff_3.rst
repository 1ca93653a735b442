Slice sign-off 3
================

Run slice_full_3 is the sign-off command's whole run on the slice rebuilt
with the new clock tree (runs/slice_cts_2.rst), with a second hold repair
after the incremental route and the clk driver of the top's tap. The
flow's own final report gave +16.6 ps of setup and +2.8 ps of hold, and
233.9 to 294.1 ps from the clk pin to the registers at SS (58.5 ps spread)
on its extraction.

======================== ===================== =====================
item                     slice_full_2          slice_full_3
======================== ===================== =====================
setup, SS                +2.6 ps               +18.6 ps
hold, FF                 -14.0 ps, 14 ends     +2.8 ps
port register skew, SS   43.8 ps (41.65)       passes
clock pin slew, TT       151.4 ps, 94 pins     137.3 ps, 96 pins
signal slew over 320 ps  53 pins               2 pins, 374.0 ps
static drop, VDD         0.91%                 1.14%
power, TT                67.92 mW              68.37 mW
verdict                  SIGNOFF OPEN          SIGNOFF FAIL
======================== ===================== =====================

The verdict is FAIL only because the drop, now over its 1.0% limit, had
no pending row, and because the slack row had nothing left to cover.

Causes
------

- Clock slew. The widest leaves of the sparse register trees
  (``clknet_3_5__leaf_clk_regs``, 11 sinks) span up to 146 um at the
  clock tree stage, and 26 leaf nets span more than 50 um. The slowest pin
  is ``u_mbist.fail[8]``.
- Signal slew. The two pins are the SE inputs of the clock gates
  ``_19048_`` and ``_19049_`` on the scan enable's tree, which
  ``repair_design`` skipped after placement because the enable is held by
  case analysis in the flow's modes.
- Static drop. The lowest node is the M1 rail at (19.4, 55.9) um among
  the SRAM input muxes west of the macros, where the M5 straps stood
  5.4 um apart.

Fixes for the next run
----------------------

- ``repair_design`` runs with the scan and test enables freed at the
  clock and route stages, as it already did after placement.
- M5 straps stand 2.7 um apart.

Two ways to shorten the wide clock leaves were tried at the clock tree
stage on the rebuilt placement, and neither was kept. Figures are the
stage's estimate at SS before repair.

================================== ======== ======== ======== ===============
tree                               mean     max      spread   leaves > 50 um
================================== ======== ======== ======== ===============
as built                           268.1    296.9    58.5     26
clusters of 12 within 25 um        265.7    296.9    60.0     26
leaf buffers copied above 70 um    319.1    360.6    115.6    19
``repair_clock_nets``, 40 um       288.9    352.2    118.9    2
``repair_clock_nets``, 60 um       277.0    351.1    117.9    20
================================== ======== ======== ======== ===============

The wide leaves belong to the sparse trees, the 103 ungated registers and
two gates whose registers lie across the slice, where the tree builder
does not cluster. Smaller clusters leave them unchanged. Copies of a leaf
buffer load the net above it, and repeaters on the long wires add up to
55 ps to the branches they sit on. Both cost more insertion and skew than
the budget has, so the clock pin slew stays open with this cause.

Run slice_full_5
----------------

The slice was rebuilt from the power grid with M5 at 2.7 um and the
enables freed for ``repair_design``, and routed again after its timing
ECO crashed (runs/slice_eco_1.rst). Run slice_full_5 judges that final
database; slice_full_4 had judged the first route of the same build with
the same figures.

======================== ===================== =====================
item                     slice_full_3          slice_full_5
======================== ===================== =====================
setup, SS                +18.6 ps              -7.2 ps, 2 ends
hold, FF                 +2.8 ps               passes
clock pin slew, TT       137.3 ps, 96 pins     120.3 ps, 87 pins
signal slew over 320 ps  2 pins, 374.0 ps      2 pins, 331.2 ps
static drop              1.14%                 passes (at most 1.0%)
======================== ===================== =====================

The setup miss is on the north input ``bcast_kind[1]``, whose budget is
half the period. The flow's own extraction of the same database gives
+18.3 ps there, so neither the route stage nor the ECO repairs it. The
flow's final report gives 229.1 to 297.9 ps from the clk pin to the
registers at SS, 68.8 ps apart.
