Top static drop, grid study 1
=============================

The top's sign-off run on route run 5 (table_full_4) failed the static
drop check at u_slice3:

.. code-block:: text

   fail drop/VDD: 3.1271 % (at most 2), 21.9 mV at u_slice3 (698.712, 55.707)
   fail drop/VSS: 3.2851 % (at most 2), 23 mV at u_slice3 (698.712, 55.323)

The slice's own drop, 0.91% on VDD and 0.81% on VSS against its 1.0%
(slice_full_2), comes on top of the top's figure, so the top must stay
under 2.0% for the specification's 3% per rail.

Each candidate grid was built on a scratch copy of route run 5's database
(build/encap_table/6_final.odb) under build/ir_exp. The VDD and VSS special
wires and pins were removed and pdngen rebuilt them from a modified copy of
flow/top_pdn.tcl. A copy of signoff/encap_table.toml whose ``odb`` names the
scratch database was then judged with ``signoff run ... --only ir --out
build/ir_exp/run_N -j 3``. Signal routing was left as it was. run_0, the
grid rebuilt without change, gave 3.1271% and 3.2851%, the same figures as
table_full_4.

Supply feed
-----------

The configuration gives no ``power.sources``. The check therefore feeds
each net as an ideal supply over all of its M9 pin shapes, which are the
block's 73 VDD and 74 VSS straps (1.6 um wide at a 10.8 um pitch, the full
height of the block). The chip is thus expected to strap its own grid onto
every M9 strap along its whole length. Bumps or straps at a coarser pitch
will add drop that no figure here contains, so chip integration must
confirm this feed, or give the bump sites as ``power.sources``.

Where the drop builds up
------------------------

Each slice counts with the 67.92 mW of its own run (slice_full_2), or
97 mA at 0.7 V. The check draws that current at the middle of each of the
slice's M6 pins, which is 19 pins a net at a 5.4 um pitch, so about 5 mA is
drawn at one point on each pin. With the top's M7 at 10.8 um, that point
lay 3.2 to 3.4 um (VDD) and 4.2 to 4.4 um (VSS) from the nearest M7 strap
over slices 1 and 3, and at most 2.3 um over slices 0 and 2.
``scripts/ir_breakdown.py`` follows the path of largest current from the
worst slice node up to M9 and prices each level with the kit's
resistances. On table_full_4 (u_slice3):

======================== ============ ========= ============ =========
Level                    VDD current  VDD drop  VSS current  VSS drop
======================== ============ ========= ============ =========
V8 array, M9 to M8       4.70 mA      0.15 mV   4.85 mA      0.16 mV
M8 strap                 3.55 mA      2.85 mV   4.27 mA      1.11 mV
V7 array, M8 to M7       5.60 mA      0.31 mV   5.04 mA      0.28 mV
M7 strap                 1.67 mA      4.25 mV   1.95 mA      4.28 mV
V6 array onto the pin    2.42 mA      0.71 mV   2.35 mA      0.69 mV
M6 pin inside the slice  2.93 mA      13.19 mV  2.76 mA      16.16 mV
Sum of the levels                     21.47 mV               22.68 mV
Solver                                21.89 mV               23.00 mV
======================== ============ ========= ============ =========

About two thirds of the drop lay on the slice's own pin, a fifth on the
M7 strap, and little on M8 or the vias. Every M7 and M6 pin crossing over a
slice carries one full V6 array of 4 by 7 cuts (28 cuts, 0.544 by
0.288 um), which is 17 straps by 19 pins, or 323 arrays a net for each
slice. u_slice1 and u_slice3 have 67 and 19 partial VSS arrays more, where
an M7 strap meets the pins' ends. The busiest array carried 2.42 mA, or
86 uA a cut. Wider arrays would therefore gain little, and M7 can't be
wider than 0.544 um (the technology LEF's width table).

The top's 32x46 memories were next, at 11.40 mV on VDD and 10.75 mV on VSS
(table_full_4). Each draws its 3.36 mW at the middle of its 14 M4 pins,
about 1 um from the nearest M5 strap, and takes it through V5 arrays of
two cuts and an M7 strap at 10.8 um.

M7 over the slices
------------------

The top routes 18 signal nets on M7, in 43 segments of 126.5 um in all
(route run 5), and none of them lies over a slice. The nearest is net5164
(``bcast_data[65]`` into u_slice2 and u_slice3), whose 26 vertical jogs of
0.9 to 1.3 um sit at y 110.2 to 111.6 um, 3 um north of the slices' top
edge at 107.19 um. The others lie beside the top's memories (x 373 to
433 um, y 144 to 186 um), apart from a 0.19 um jog of ``bcast_data[63]`` in
the channel between slices 1 and 2.

Candidates
----------

Each row adds to the one above. Drops are the worst of each kind of
instance, from the run's voltage files, in mV.

====== ======================================================== ====== ====== ============= ==============
Run    Grid                                                     VDD %  VSS %  Slice VDD/VSS Memory VDD/VSS
====== ======================================================== ====== ====== ============= ==============
run_0  unchanged (as table_full_4)                              3.127  3.285  21.89/23.00   11.40/10.75
run_1  M7 at 5.4 um over the slices, in the slices' grid        1.628  1.664  7.72/11.65    11.40/10.75
run_2  M7 pair centred on the slice, M8 at 5.4 um over the pins 1.628  1.536  7.28/7.47     11.40/10.75
run_3  M5 at 1.08 um over the memories                          1.514  1.214  7.28/7.47     10.60/8.50
run_4  M7 at 5.4 um in the core grid                            1.247  1.067  7.28/7.47     8.73/7.26
run_5  memory M5 straps 0.312 um wide                           1.041  1.067  7.28/7.47     7.29/6.21
run_6  flow/top_pdn.tcl as changed                              1.041  1.067  7.28/7.47     7.29/6.21
====== ======================================================== ====== ====== ============= ==============

In run_1 the macro grid's offset put the M7 pair 0.27 um off the slice's
centre, so the VSS pin was fed from 0.78 um away. run_2 centres the pair
and adds M8 pairs that straddle each VSS and VDD pin pair, so that V7 sits
almost above V6. Its VSS path at u_slice0 (run_5):

======================== ========= =========
Level                    Current   Drop
======================== ========= =========
V8 array, M9 to M8       3.25 mA   0.10 mV
M8 strap                 2.44 mA   1.72 mV
V7 array, M8 to M7       3.56 mA   0.20 mV
M7 strap                 2.94 mA   0.71 mV
V6 array onto the pin    3.56 mA   1.04 mV
M6 pin inside the slice  4.11 mA   2.77 mV
Sum of the levels                  6.55 mV
Solver                             7.47 mV
======================== ========= =========

The pin still takes 2.8 mV, because VDD and VSS share the slice's centre
line and each strap of the pair is 0.512 um from it. The M8 part depends on
how far each slice's centre lies from an M9 strap, so slices 0 and 2 are
1.5 mV worse on VDD than slices 1 and 3, and 0.5 mV worse on VSS.

Change
------

flow/top_pdn.tcl now builds the grid of run_6:

- The slices' macro grid has its own M7 (0.544 um, 5.4 um pitch) and M8
  (1.6 um, spaced 1.0 um, 5.4 um pitch), with offsets taken from the
  slice's width and its lowest pin pair, and joins M6 to M7, M7 to M8 and
  M8 to M9. Inside the slices' outline these replace the core's M7 and M8.
- The core's M7 runs at 5.4 um instead of 10.8 um.
- The memories' macro grid has its own M5 (0.312 um, 1.08 um pitch) joined
  to M4 and M6.

run_6 rebuilt the grid with the changed script itself. It has the same
shapes as run_5, and ``check_supplies`` passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 691 s
   drop/VDD: 1.0413 % (at most 2), 7.29 mV at u_reg_block.u_staging.u_ram (435.746, 164.64)
   drop/VSS: 1.0674 % (at most 2), 7.47 mV at u_slice0 (99, 55.323)

With the slice's own drop (slice_full_2), the drop across both levels is
at most about 1.95% on VDD and 1.88% on VSS, against 3%.

Not checked
-----------

- DRC of the new grid. The M8 spacing of 1.0 um over the slices follows the
  technology LEF's rule for straps of 1 um and wider, not the deck. pdngen
  also leaves 0.4 um M8 and M9 pieces along the die's west, east and south
  edges (for example M9 at x 1.756 to 2.636 um, y 1.07 to 117.08 um), which
  add M9 pin shapes (75 a net instead of 73 and 74). They must be checked
  or removed before hand-off.
- pdngen removed 47 groups of M4 to M5 vias at the memories' edges
  (PDN-0195), where a 0.312 um strap overhangs the pins' ends. Every pin is
  still joined.
- Routing and timing. The scratch databases kept route run 5's wiring.
  Three of its M7 nets now lie within the 0.072 um spacing of a new core M7
  strap: net5164 north of the slices and ``ram_rdata[14]`` and
  ``ram_rdata[15]`` of u_vm_sweep.g_master[1]. The top must be routed again
  on the new grid, and the broadcast bus's timing checked once more.
- Current density. ASAP7 gives no limits. The busiest V6 array at a
  slice's centre now carries 3.56 mA, or 127 uA a cut (run_5).
- The workload power and the slices' figures are those that table_full_4
  used, and every drop here is the sign-off command's static figure.
