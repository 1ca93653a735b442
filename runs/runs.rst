Runs
====

Each row is one run that decided something. Slack is at SS with 5% OCV
and the clock uncertainty, in ps. Hold is the worst hold slack with ideal
clocks. Area is the standard cell area without taps.

=========================== ========== ========= ========== ======= ========= ===== ============
run                         stage      WNS       TNS        hold    overflow  DRC   area, um2
=========================== ========== ========= ========== ======= ========= ===== ============
slice_synth_1               synthesis  --        --         --      --        --    2,183.5
slice_place_1, run 1        placement  -302.2    -58,192    --      --        --    --
slice_place_1, run 6        placement  +0.8      0          --      --        --    --
slice_grt_1                 global     -32.5     -1,334     --      0         --    --
top_place_1                 placement  -411.7    -117,299   -4.7    --        --    --
top_place_2                 placement  -15.3     -15.3      +11.7   --        --    1,941
top_place_3                 placement  --        --         --      --        --    --
slice_cts_1                 clock      +28.0     0          -0.8    --        --    --
slice_route_1, run 1        global     -80.2     -1,030     -1.5    0         --    --
slice_route_1, run 2        detailed   -27.6     --         +5.0    0         1     2,906.9
slice_route_1, run 3        detailed   -5.3      -8.0       +2.4    0         0     --
slice_signoff_1             sign-off   +2.6      0          -14.0   0         0     2,991
top_cts_1                   clock      -239.5    -2,212.5   -8.5    --        --    --
top_route_1, run 1          detailed   --        --         --      0         3     --
top_signoff_1               sign-off   -201.5    --         -9.0    0         7     2,175.6
top_route_1, run 2          detailed   -200.9    -1,135.4   +1.4    0         0     --
flat_timing_1               flat       -257.5    -4,019.8   -16.5   --        --    --
top_place_4                 placement  +3.1      0          +11.6   --        --    --
slice_signoff_2             sign-off   +2.6      0          -14.0   0         0     2,991
top_route_2, run 3          global     -30.1     -261.7     -22.0   0         --    --
top_route_2, run 4          detailed   -30.7     -87.9      -11.7   0         0     --
top_signoff_2               sign-off   -31.3     -90.3      -11.7   0         0     2,274.8
top_route_2, run 5          detailed   -31.1     -90.2      -11.7   0         0     --
top_signoff_3               sign-off   -31.2     -90.6      -11.7   0         0     2,275
slice_cts_2                 clock      +26.6     0          -0.5    --        --    --
slice_signoff_3             sign-off   +18.6     0          +2.8    0         0     3,052
top_route_3, run 6          detailed   +1.1      0          -5.6    0         0     --
slice_signoff_3, full_5     sign-off   -7.2      -13.2      +3.8    0         0     3,068
top_route_4, run 7          detailed   +2.0      0          -8.9    0         0     --
top_signoff_4               sign-off   +1.0      0          -8.9    0         0     2,757
flat_timing_3               flat       +19.1     0          -8.9    --        --    --
slice_cts_3                 clock      +21.2     0          -0.5    --        --    --
slice_cts_3, s5_split       sign-off   +37.6     0          -1.9    --        --    --
slice_eco_2                 detailed   -59.0     -187.5     +7.3    0         0     --
top_route_5, trial          global     -23.8     -164.5     +5.3    --        --    --
top_clock_2, t9             flat       -28.6     -104.9     +0.3    --        --    --
make_signoff_1, slice       sign-off   +37.6     0          -1.9    0         0     3,041
make_signoff_1, top         sign-off   -11.6     -11.6      +0.7    0         0     2,840
make_signoff_1, flat        flat       -11.6     -11.6      -1.9    --        --    --
top_route_6, e6             global     -23.6     -90.6      +3.3    0         --    --
top_swap_1, e7              sign-off   +15.5     0          +3.1    --        --    --
make_signoff_2, slice       sign-off   +37.6     0          +2.6    0         0     3,041
make_signoff_2, top         sign-off   +8.8      0          +1.3    0         0     2,817
make_signoff_2, flat        flat       +8.8      0          +1.3    --        --    --
make_signoff_3, slice       sign-off   +37.6     0          +2.6    0         0     3,041
make_signoff_3, top         sign-off   +22.7     0          -2.0    0         0     2,872
make_signoff_3, flat        flat       +20.0     0          -2.0    --        --    --
make_signoff_4, top         global     -21.9     -634.7     +11.9   0         --    --
make_signoff_4, top swap    detailed   +16.1     0          +3.9    0         0     --
make_signoff_4, top         sign-off   +15.2     0          +3.9    0         0     3,158
make_signoff_4, flat        flat       +17.8     0          +2.6    --        --    --
make_signoff_5, top, 1      global     -41.9     -136.0     +7.8    0         --    --
make_signoff_5, top, 2      global     -68.7     -2,747.9   -3.6    0         --    --
make_signoff_5, top, locks  global     -66.5     -2,632.6   +12.4   0         --    --
top_route_7, as the stage   global     -65.7     -2,555.1   +8.6    0         --    --
top_route_7, M2 M3 derated  global     -8.4      -15.7      +7.6    0         --    --
top_route_7, by resistance  global     -2.5      -4.9       +7.8    0         --    --
make_signoff_6, A, route    global     -7.4      -22.9      +9.6    0         --    --
make_signoff_6, A, top      sign-off   +21.5     0          +6.7    0         0     3,160
make_signoff_6, A, flat     flat       +20.2     0          +2.6    --        --    --
make_signoff_6, B, slice    sign-off   +37.6     0          +2.6    0         0     3,041
make_signoff_6, B, top      sign-off   +21.5     0          +6.7    0         0     3,160
make_signoff_6, B, flat     flat       +20.2     0          +2.6    --        --    --
make_signoff_7, slice       sign-off   +37.6     0          +2.6    0         0     3,041
make_signoff_7, top         sign-off   +21.5     0          +6.7    0         0     3,160
make_signoff_7, flat        flat       +20.2     0          +2.6    --        --    --
clock_stages_1              flat       --        --         --      --        --    --
slice_cts_4, clock          clock      +27.8     0          +8.9    --        --    --
slice_cts_4, sign-off       sign-off   +28.2     0          +0.8    0         0     2,987
top_clock_3, trial 2        clock      +15.3     0          +7.3    --        --    --
make_signoff_8, slice       sign-off   +28.7     0          +2.3    0         0     2,988
make_signoff_8, top         sign-off   +36.9     0          +11.0   0         0     3,030
make_signoff_8, flat        flat       +28.7     0          +2.3    --        --    --
top_route_8, top            final      +36.6     0          +3.4    0         --    --
top_route_8, flat           flat       +28.7     0          +2.3    --        --    --
top_clock_4                 clock      -76.2     --         -39.3   --        --    --
slice_swap_2                swap       +55.2     0          +5.0    --        --    --
make_signoff_9, slice       sign-off   +28.7     0          +2.3    0         0     2,988
make_signoff_9, top         sign-off   +36.6     0          +3.4    0         0     3,045
make_signoff_9, flat        flat       +28.7     0          +2.3    --        --    --
make_signoff_10, slice      sign-off   +54.3     0          +4.7    0         0     2,988
make_signoff_10, top        sign-off   +28.3     0          +11.1   0         0     3,070
make_signoff_10, flat       flat       +28.3     0          +5.0    --        --    --
slice_place_2, first        placement  -27.2     -48.9      --      --        --    --
slice_place_2, last         global     +53.8     0          --      0         --    --
top_clock_5, first top      global     -102.0    -3,102.3   -83.6   0         --    --
top_clock_5, reach 60 um    global     -51.8     -1,346.7   -34.3   0         --    --
make_signoff_11, slice      sign-off   +48.3     0          +5.9    0         0     2,997
make_signoff_11, top        sign-off   -2,340.3  --         +3.8    0         0     3,099
make_signoff_11, flat       flat       -2,323.5  --         -11.0   --        --    --
make_signoff_12, slice      sign-off   +56.5     0          +5.0    0         0     3,009
make_signoff_12, top        sign-off   +39.7     0          +7.2    0         0     3,088
make_signoff_12, flat       flat       +34.6     0          +5.0    --        --    --
make_signoff_13, slice      sign-off   +56.6     0          +5.4    0         0     3,009
make_signoff_13, top        sign-off   +43.7     0          +7.5    0         0     3,064
make_signoff_13, flat       flat       +32.9     0          +5.4    --        --    --
make_signoff_14, slice      sign-off   +56.6     0          +5.4    0         0     3,009
make_signoff_14, top        sign-off   +36.4     0          +3.8    0         0     3,069
make_signoff_14, flat       flat       +36.4     0          +3.8    --        --    --
make_signoff_15, slice      sign-off   +56.6     0          +5.4    0         0     3,009
make_signoff_15, top        sign-off   +32.4     0          +10.1   0         0     3,050
make_signoff_15, flat       flat       +32.4     0          +5.4    --        --    --
=========================== ========== ========= ========== ======= ========= ===== ============

The slice's clock tree row is repaired slack with placement parasitics.
Route runs 1 and 3 give the repaired slack on global routes, and run 2 and
slice_signoff_1 the sign-off command's figures on its extraction, with hold
at FF. The top's route run 2 row is its final stage on its own extraction,
hold at FF; top_signoff_1 is the sign-off command on route run 1 (DRC
counts the router's and the deck's markers); flat_timing_1 is both levels
linked on route run 1, with 1,181 drivers unannotated. top_place_4 is
placed with ideal clocks against the placed slice's views. Route run 3
stopped at the gate before detailed routing, with its figures after repair
at global route; route run 4 is its final stage. slice_signoff_2 and
top_signoff_2 are whole sign-off runs on the rebuilt slice and on route
run 4 (hold at its worst corner); top_signoff_3 is the whole run on route
run 5.

The rows from slice_cts_2 on come from this round of clock and grid work.
slice_cts_2 is the clock stage's estimate, top_route_3 and top_route_4 the
flow's final report on its own extraction, and top_signoff_4 and
flat_timing_3 the sign-off command and the project's flat timing on route
run 7 (hold at FF). clock_line_1 and top_ir_1 have no row here, since they
time a buffer line and a rebuilt grid.

The rows from slice_cts_3 on come from the round of commits ecde1ac and
4f367fb.
slice_cts_3 is the clock stage's estimate with the wide leaves split, and
s5_split the sign-off command's slack, clocks and electrical checks alone
on that slice routed (its clock pin slew passes). slice_eco_2 is the final
report on the timing ECO's database, which routes every net again.
top_route_5 is the shift-mode hold trial on route run 7's global routes,
with func figures after it. top_clock_2 is flat timing of route run 7's
top rebuilt with its taps aimed 44 ps ahead (hold at FF). The
make_signoff_1 rows are the one-command build at commit 4f367fb: both
levels' sign-off runs (hold at their worst corner) and its flat timing.

top_route_6 is the route stage's global route and repair on make_signoff_1's
clock tree database with the shift-mode hold buffers on the SI pins, and
top_swap_1 the sign-off command's slack, clocks and electrical checks on
make_signoff_1's routed top after the swap stage (hold at its worst
corner). The make_signoff_2 rows are the build at commit cab5e18.
The make_signoff_3 rows are the build at commit 20912be, the top rebuilt
from its clock stage on the slice views of runs/slice_views_1.rst, which
has no row of its own since it compares views with flat timing.
The make_signoff_4 rows are the top's route stage after repair on its
global routes and its swap stage on its own extraction (hold at its
worst corner), in the build from an empty folder at commits a989612 to
9b9d82a, whose slice sign-off repeated make_signoff_3's figures; its top
and flat rows are the same build finished after 8a1ba9e, the top's
whole sign-off run with ``--record`` at commit 439583a (SIGNOFF OPEN, only
the mutant tool row open) and its flat timing. The make_signoff_5 rows
are the top's route stage in the build from an empty folder at 439583a
(1) and again from the top's placement at fa6e5c0 (2), and a trial of
fa6e5c0 with the unchanged cells locked while legalising (locks), each
after the SI passes, legalisation and the setup repair where there was
one, at which the detailed routing gate stopped it.
The top_route_7 rows are make_signoff_5's second route stage database
routed again, without repair, with the stage's layer settings, with M2
and M3 derated, and with resistance-aware layer assignment, the critical
nets first and M2 and M3 derated.
The make_signoff_6 A rows are make signoff 5's build taken again from
the top's route stage at commit ab26251: the route stage after its
repairs, the top's whole sign-off run (without ``--record``; hold at its
worst corner) and flat timing. The B rows are the one-command build of
ab26251 from an empty folder.
The make_signoff_7 rows are the one-command build of 5e6acd5 from an
empty folder on a new machine, with the slice's early and late views;
they equal make_signoff_6's B rows.
The make_signoff_8 rows are the one-command build of 140d1fe from an empty
folder, the first with the trees laid by script. top_route_8 rebuilt the
top from its clock tree stage at f884e84 on make signoff 8's slice; its
top row is the top's final stage on its own extraction.
slice_cts_4 is the slice with the clock tree laid by script, from make
signoff 7's placed slice, at its clock stage and in a whole sign-off run
without ``--record``. top_clock_3's trial 2 is the top's clock stage on
make signoff 7's placed top with the trunk's new spacing, after repair on
placement parasitics; its other trials were stopped before repair.
clock_stages_1 takes the launch clock paths of make signoff 7's flat
timing apart stage by stage at SS in func, with the routed wire into each
stage, and has no slack of its own.

top_clock_4 is the top's clock stage with late taps fed from the line
ahead of their leaf, on top_route_8's placed top, stopped in repair; its
row gives the slack before repair on placement parasitics. slice_swap_2
is the slice's swap stage with the setup target and launch register
swaps on make signoff 8's routed slice, on the stage's own extraction
(hold at FF). The make_signoff_9 rows are the one-command build of
2ba96a8, which repeats top_route_8, and the make_signoff_10 rows the
one-command build of c663fca, release 1.2 (hold at FF).

top_clock_5 gives the top's route stage on global routes before repair,
with the first clock stage and with the 60 um reach. The make_signoff_11
rows are the build with the repaired register port and ``scan_en`` timed
in shift; its top and flat setup are the shift mode's scan enable paths
(func and mbist: +36.6 ps), and its flat hold is at FF in shift (func:
+3.8 ps).
The make_signoff_12 rows are the build with the scan enable trees, the
scan outputs gated by ``test_mode`` and the register port's read data
register on the chains; every mode passes, and each row gives the worst
of all modes (shift: +772.9 ps at the top and +759.1 ps flat at SS),
hold at FF. The make_signoff_13 rows are the build with the register port's
reset repaired (reg_port_2), in the same form, and the make_signoff_14 rows
the build of its final form, with both levels signed off. The
make_signoff_15 rows are the build with ``reg_ack`` driven by its register
and the core reset stage behind the synchronizer wrapper (reg_port_3),
with both levels signed off and the slice's databases those of
make_signoff_14.

slice_place_2 is the slice's place stage in the 105.30 um outline, first
with the placement that diverged and last with ``-max_phi_coef 1.03``,
whose row gives its global route.

mbist_parallel_1 compares cell counts at three values of ``MBIST_PARALLEL``
and has no layout.
