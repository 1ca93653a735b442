Slice clock tree 2
==================

The slice's tree took 302 to 379 ps from the clk pin to the registers in
flat timing on top route run 4 (flat_timing_2), and the stock tree's own
estimate at the clock tree stage was 318 to 411 ps at SS with 93 ps of
spread. The budget in the specification's clocking section is 290 ps with
a spread of 50 ps, so the tree was taken apart from the placed slice of
slice_full_2 before anything was changed.

Where the time went
-------------------

A register behind a clock gate sat nine cells from the pin: three levels
of the tree that reaches the 23 gates, one delay buffer, the gate and
three levels below it. The ungated registers and the SRAM taps were
padded with up to seven delay buffers to match. Two further costs were not
the tree's own:

- The slice constraints drove clk from ``BUFx2_ASAP7_75t_R`` like every
  other input, which put 52.4 ps and a 121.7 ps slew at the pin. The top
  drives clk from a tap of its trunk.
- The tree builder moves each unfixed clock gate to the middle of its
  registers before it builds the gate's subtree. With the gates fixed,
  which stops the gate copies that the top suffered from, the tree grew by
  about 70 ps.

One leaf of the ungated register tree (``clkbuf_3_5__f_clk_regs``, 10
sinks) had 53.7 ps of wire and 179.8 ps of slew at SS at
``g_bank[6].u_sram.read_pending``. The signoff clock slew failures of
slice_full_2 (151.4 ps at TT against 60 ps, 94 pins) sit on the same
tree.

Trials
------

Each trial reran the clock tree stage alone on the same placement, with
``set_wire_rc -clock -layer M5``. Figures are the stage's own estimate
from placement before repair, in ps at SS.

================================= ======= ======= ======= =======
tree                              min     mean    max     spread
================================= ======= ======= ======= =======
stock, LVT (slice_full_2)         318.0   361.1   411.4   93.4
LVT, clusters of 20 within 40 um  327.9   365.1   406.6   78.8
SLVT, clusters of 20 within 40 um 289.9   319.6   349.4   59.5
SLVT, clusters of 32 within 60 um 386.6   420.5   466.2   85.4
SLVT, clusters of 12 within 25 um 402.0   434.0   487.4   85.4
SLVT, 20 in 40, gates fixed       361.0   392.8   446.0   85.0
SLVT, 20 in 40, gates centred     238.4   268.1   296.9   58.5
================================= ======= ======= ======= =======

The last two rows include the new clk driver (``BUFx8_ASAP7_75t_SL``).
Both larger and smaller clusters added levels or load and lost time.

What changed
------------

- Clock buffers are SLVT (``BUFx4``, ``BUFx8``, ``BUFx12``, with a
  ``BUFx16f`` root), in clusters of at most 20 sinks within 40 um.
  Clock nets that drive no register route on M5 and M6.
- The flow moves every clock gate to the middle of its registers and fixes
  it while the tree is built (``centre_gates`` in flow/clock_gates.tcl).
  That keeps the tree builder's gain and stops it from copying a gate. The
  stage fails if a copy appears.
- clk is driven by ``BUFx8_ASAP7_75t_SL`` in the slice constraints, with a
  matching ``clk`` entry in the sign-off configuration, because that is
  the top's tap buffer.
- The route stage's slew and capacitance margin went from 25% to 40%, for
  the 53 slew pins of slice_full_2.

After repair the stage gives 233.9 to 298.8 ps at SS (64.9 ps spread) and
152.1 to 220.2 ps at FF, with 26.6 ps of setup slack and -0.5 ps of hold
on placement parasitics. A hold margin of 20 ps in place of 10 ran out of
hold buffers (RSZ-0060 after 4,394 buffers, mostly on scan inputs), so the
margin stays at 10 ps.

Not yet checked: the extracted figures after routing, which the slice's
final report and sign-off give, and the spread, which still exceeds 50 ps
at this stage.
