Clock buffer line, run clock_line_1
===================================

Run clock_line_1 measures a straight line of clock buffers on a routed and
extracted M6 or M7 wire, so that the top's clock trunk can be sized from
extracted figures rather than from the kit's wire estimate, which gives clock
wires 51 ohm/um. It was made with ``make -f scripts/clock_line.mk clock_line``
into ``build/clock_line/`` with the scripts committed beside this record, and a
second run from an empty folder gave the same figures to the hundredth of a
picosecond.

What was built
--------------

``flow/clock_line.tcl`` writes a netlist of eight buffers and a
``BUFx8_ASAP7_75t`` load of the same threshold voltage, places them at a fixed
spacing on a die 30 um across, and adds the top's straps on M5, M6 and M7
(same widths, pitches and offsets as ``flow/top_pdn.tcl``). Every net is
marked as a clock and gets a rule made with
``create_ndr -width {M6:M7 *K} -spacing {M6:M7 *2}``. It is routed with
``set_routing_layers -clock M6-M7`` by the global and detailed routers,
extracted with OpenRCX on the kit's ``rcx_patterns.rules`` and written as a
SPEF. ``flow/clock_line_sta.tcl`` then times it in OpenSTA at SS and at FF,
one corner per session, with the INVBUF NLDM library of the buffer's threshold
voltage.

The first buffer only sets a buffer's slew into the second one. Figures are
taken from the input of buffer 1 to the input of buffer 7, six spacings, and
divided by that length. Each case directory holds the per-stage cell delay,
wire delay and input slew for both edges (``timing_SS.txt``,
``timing_FF.txt``).

The line has to sit between two M6 strap pairs. In a first trial it sat under
a pair, the global router gave it M6 guides that the straps covered, and the
detailed router ran 525 um of the 810 um on M4 at default width with no
marker at all. The layer check below is there to catch that case.

Layer and width check
---------------------

``flow/clock_line.tcl`` walks each routed wire in the database and sums its
length by layer and width. ``flow/clock_line.py`` fails a case when less than
95% of its measured nets lies on the intended layer at the rule's width, when
any length of that layer has another width, or when the detailed router left
a marker. Every case passed. The lines from clock_line_1 for three cases:

.. code-block:: text

   BUFx16f_SL_150_M6_1: M3 0.018 um 0.1, M4 0.024 um 1.8, M5 0.024 um 0.3, M6 0.032 um 892.9
   BUFx16f_SL_150_M6_3: M3 0.018 um 0.1, M4 0.024 um 1.7, M5 0.024 um 0.3, M6 0.096 um 893.0
   BUFx16f_SL_200_M7_1: M3 0.018 um 1.9, M4 0.024 um 2.9, M5 0.024 um 0.4, M6 0.032 um 0.3, M7 0.032 um 1197.2
   clock_line: 48 passed, 0 failed

Between 99.5% and 99.9% of each line lies on its layer at the rule's width.
The remainder is the via stacks down to the pins.

Results
-------

Delay in ps per 100 um at SS and FF, run clock_line_1. The rise is given for
each wire width, and the fall and the largest buffer input slew (ps) at 1x.
The vertical M7 runs were made at the spacing and width of the fastest
horizontal case.

====================  =======  =====  =======  =======  =======  =======  =====  =======  =======  =======  =======  =====
Buffer                Spacing  Layer  SS rise  SS rise  SS rise  SS fall  SS     FF rise  FF rise  FF rise  FF fall  FF
                      (um)            1x       2x       3x       1x       slew   1x       2x       3x       1x       slew
====================  =======  =====  =======  =======  =======  =======  =====  =======  =======  =======  =======  =====
BUFx16f_ASAP7_75t_L   75       M6     38.68    38.69             41.81    21.4   25.62    25.62             26.72    17.3
BUFx16f_ASAP7_75t_L   100      M6     33.88    33.89             36.34    28.8   23.09    23.10             24.39    24.9
BUFx16f_ASAP7_75t_L   150      M6     30.42    30.42    30.43    32.53    49.4   21.68    21.68    21.69    23.46    45.4
BUFx16f_ASAP7_75t_L   200      M6     29.74    29.74             31.87    76.4   21.94    21.94             24.10    72.5
BUFx16f_ASAP7_75t_L   300      M6     31.10    31.10             33.46    151.4  24.15    24.15             27.23    148.1
BUFx24_ASAP7_75t_L    75       M6     44.18    44.18             49.56    21.4   29.73    29.74             31.05    17.6
BUFx24_ASAP7_75t_L    100      M6     38.01    38.02             42.17    28.1   26.21    26.22             27.64    24.7
BUFx24_ASAP7_75t_L    150      M6     33.24    33.25    33.25    36.36    47.9   24.06    24.06    24.06    25.86    45.1
BUFx24_ASAP7_75t_L    200      M6     32.22    32.22             35.16    74.7   23.97    23.97             26.14    72.2
BUFx24_ASAP7_75t_L    300      M6     33.19    33.19             36.12    149.5  25.81    25.82             28.83    147.3
BUFx16f_ASAP7_75t_SL  75       M6     33.45    33.45             36.01    20.8   23.85    23.86             24.89    17.9
BUFx16f_ASAP7_75t_SL  100      M6     29.26    29.26             31.57    28.0   21.42    21.43             22.72    25.3
BUFx16f_ASAP7_75t_SL  150      M6     26.30    26.31    26.31    28.66    48.4   20.14    20.15    20.15    22.02    45.8
BUFx16f_ASAP7_75t_SL  200      M6     25.85    25.86             28.46    75.4   20.49    20.49             22.89    73.1
BUFx16f_ASAP7_75t_SL  300      M6     27.30    27.30             30.73    150.4  22.71    22.71             26.18    148.7
BUFx24_ASAP7_75t_SL   75       M6     38.74    38.74             42.84    22.2   28.25    28.25             29.36    18.8
BUFx24_ASAP7_75t_SL   100      M6     33.42    33.43             36.80    28.6   24.73    24.73             26.02    25.8
BUFx24_ASAP7_75t_SL   150      M6     29.25    29.25    29.26    32.07    48.0   22.51    22.51    22.51    24.25    46.1
BUFx24_ASAP7_75t_SL   200      M6     28.27    28.27             31.22    74.7   22.43    22.43             24.73    73.3
BUFx24_ASAP7_75t_SL   300      M6     29.23    29.23             32.82    149.2  24.27    24.27             27.63    148.8
BUFx16f_ASAP7_75t_L   200      M7     28.77                      30.95    73.8   21.33                      23.44    70.5
BUFx24_ASAP7_75t_L    200      M7     31.28                      34.20    72.0   23.36                      25.47    70.0
BUFx16f_ASAP7_75t_SL  200      M7     25.02                      27.59    72.8   19.90                      22.25    71.1
BUFx24_ASAP7_75t_SL   200      M7     27.50                      30.38    72.3   21.88                      24.10    71.3
====================  =======  =====  =======  =======  =======  =======  =====  =======  =======  =======  =======  =====

The extracted wire in clock_line_1 has about 12.0 ohm/um and 0.103 fF/um on
M6, and 12.7 ohm/um and 0.091 fF/um on M7, via stacks included. That is a
quarter of the kit's clock wire resistance estimate and 70% of its
capacitance estimate (0.145 fF/um), so the estimate overstates a trunk's
wire delay by far.

``BUFx16f`` is faster than ``BUFx24`` in every case, by 2 to 5 ps per
100 um, because the larger input pin of ``BUFx24`` loads every stage. SLVT
saves about 4 ps per 100 um at SS and 1.5 ps at FF. Delay per length falls
up to 200 um and rises again at 300 um, where the input slew reaches
150 ps. The falling edge is 2 to 3 ps per 100 um slower than the rising
edge at SS, so a 1,000 um trunk narrows the clock's high phase by about
25 ps. At 200 um, M7 is 0.8 ps per 100 um faster than M6 through its lower
capacitance.

Wire width has no effect
------------------------

The 1x, 2x and 3x figures agree within 0.01 ps. The kit's extraction rules
hold a single width per layer (0.032 um on M6 and M7), and OpenRCX applies
that table whatever the wire's width. One 148.8 um M6 net of
``BUFx16f_SL_150`` extracts as 1768.05 ohm at 0.032 um and 1768.81 ohm at
0.096 um. The double spacing has no effect either, because the line has no
signal neighbour. OpenRCX reports no coupling capacitance at all:

.. code-block:: text

   [INFO RCX-0045] Extract 10 nets, 52 rsegs, 52 caps, 0 ccs

Since sign-off extracts with the same rules, a wider trunk rule can't
improve signed-off timing. It only takes tracks. The real effect of width
on these wires is not measured here.

Recommended trunk
-----------------

For a trunk at SS, clock_line_1 gives ``BUFx16f_ASAP7_75t_SL`` every 200 um on
M6 at the default width as the fastest horizontal setting, 25.85 ps per
100 um at SS and 20.49 ps at FF, with 75.4 ps input slew at SS. On M7 the
same setting gives 25.02 ps at SS and 19.90 ps at FF with 72.8 ps slew.
At 150 um the line costs 0.45 ps per 100 um more at SS (26.30 ps, 20.14 ps
at FF) for an input slew of 48.4 ps, which leaves more room for a
branching load at each stage and is the safer choice where the trunk also
feeds taps. The handful of trunk buffers adds nothing measurable to the
SLVT share of cells.

Not checked
-----------

- The width of the wire, as shown above, and coupling to signal neighbours,
  since the line runs alone between power straps.
- Sign-off DRC of the wider rules. M6 and M7 list 0.032, 0.16, 0.288, 0.416
  and 0.544 um in their width tables, so 0.064 and 0.096 um wires may be
  flagged by the DRC deck although the detailed router left no marker.
- A branching load. Each stage drives only the next buffer, so a trunk with
  taps will be slower per stage than these figures.
- OCV derating. All figures are nominal SS and FF arrivals.
- The SS extraction temperature. The kit has one set of rules, and the same
  SPEF serves both corners.
