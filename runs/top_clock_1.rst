Top clock trunk 1
=================

Flat timing on top route run 4 gave 948.2 ps of insertion and 152.2 ps of
skew at SS against 595 and 100 ps (flat_timing_2). This record traces where
the trunk's time went on route run 5 (the database that table_full_4
signed off), and what the next trunk is built from.

Where the time went
-------------------

The stage-by-stage launch clock of a slice 3 register in flat timing, func
mode at SS, with both levels' extracted parasitics (route run 5, read with
``report_checks -format full_clock_expanded``):

============================== ====== ====== ======== ====================
stage                          slew   delay  arrival  wire into the stage
============================== ====== ====== ======== ====================
clk port                       51.2   24.9   24.9     --
clk_rise_buffer_1              13.4   30.8   55.7     M5 53 um
clk_rise_buffer_2              13.6   28.5   84.2     M5 53 um
clk_run_buffer_1               18.0   43.1   127.4    M4 98 um
clk_run_buffer_2               21.8   64.8   192.2    M4 98 um
clk_run_buffer_3               25.9   62.6   254.8    M4 98 um
clk_run_buffer_4               45.4   50.9   305.7    M6 96 um
clk_slicese_buffer_1           22.4   68.5   374.1    M4 200 um, 3 loads
clk_slicese_buffer_2           46.6   61.8   435.9    M4 99 um
clk_slicesee_buffer_1          13.5   77.2   513.2    M4 196 um, 2 loads
clk_tap_u_slice3               27.3   30.1   543.2    short
============================== ====== ====== ======== ====================

Each delay includes the wire into the stage. The trunk nets carried the
``clock_trunk`` rule, but the router put 8 of the 10 long ones on M4
(``scripts/def_wires.py`` on the final DEF), because the clock layers were
M4 to M7 and M4 needed fewer vias. M4 has 20 ohm/um against 12 on M6. A
100 um stage on M4 took 60 to 77 ps, against 29 to 31 ps for the two on
M5 near the pin.

The slice's own tree then took a further 276 ps from the tap to that
register, of which 45 ps was the slice's root buffer driving 7.3 fF.

The line measurement
--------------------

clock_line_1 routed and extracted straight lines of clock buffers on M6
and M7. ``BUFx16f_ASAP7_75t_SL`` gave 25.9 ps per 100 um at SS every
200 um and 26.3 ps every 150 um, with 75 and 48 ps of input slew, against
29.7 ps for the LVT cell at 200 um. Width makes no difference in the
extracted result, because the kit's extraction rules know one width a
layer. The extracted M6 wire is 12.0 ohm/um and 0.103 fF/um, where the
platform's estimate gives clock wires 51 ohm/um and M6 0.176 fF/um.

What changes
------------

- Trunk and tap buffers are SLVT (``BUFx16f_ASAP7_75t_SL`` every 150 um,
  ``BUFx8_ASAP7_75t_SL`` taps).
- The clock layers are M5 to M7, so no net of the trunk can fall to M4.
  With M6 and M7 only, global routing of a trial did not converge: every
  clock net that drives no register takes the clock layers, the pad chains
  and gate subtrees too, and their via stacks crowded M6 at the taps. With
  M5 to M7 the trial routed in one minute without extra iterations.
- The trunk rule keeps double spacing and drops the double width.
- Clock wires are estimated at the extracted M6 figures.

The budget that follows from it is in the specification's clocking
section: at 26 ps per 100 um the 850 um from the pin to the farthest slice
pin takes about 225 ps, plus the pin and the tap.
