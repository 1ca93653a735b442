Slice clock tree: SRAM clocks and insertion delay
=================================================

The clock tree stage (``make slice_cts``) starts from the placed slice. It
takes the ten SRAM clock pins off the net, builds the register tree with LVT
buffers (``BUFx4``, ``BUFx8``, ``BUFx12``) and the clock wire estimate set to
M5, hangs the SRAMs back on the ungated part of that tree, reads the
constraints again with the tree built, and repairs setup and hold at SS and
FF in one session. Figures below are from placement parasitics, at SS and FF
with the 5% derates, over the 3,683 register clock pins, SRAMs left out.

Tree
----

The tree builder found 23 clock gates, two of them with over 1,000 sinks,
and 97 ungated registers. Each gated net gets a tree of its own below its
``ICGx1``, and the ungated registers are balanced against them with a chain
of ``BUFx12`` delay buffers (eight in the trials below, about 200 ps at
SS)::

   [INFO CTS-0011]  Clock net "clk" for macros has 23 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 97 sinks.
   [INFO CTS-0010]  Clock net "_08534_" has 1032 sinks.

A typical gated path at SS is 47 ps at the port (the ``BUFx2`` driving cell
into 13.8 fF of port wire), three buffers to the gate, 35 ps through the gate
and four buffers below it. Explicit clustering gained little over the
automatic choice, which the flow keeps and which picked at most 16 sinks
within 30 um on the final netlist:

==========================================  =========  =========  =========
clustering                                  mean, SS   skew, SS   skew, FF
==========================================  =========  =========  =========
automatic                                   375.8      89.3       65.7
at most 16 sinks, 30 um                     374.9      85.9       56.7
at most 10 sinks, 20 um                     386.6      107.7      72.0
at most 30 sinks, 60 um                     379.8      109.4      78.7
automatic, ``BUFx16f`` at the clock port    501.2      81.4       76.5
==========================================  =========  =========  =========

These trials ran on the netlist before ``MBIST_PARALLEL`` was lowered to 2.
The mean insertion delay of about 370 ps at SS is well above the plan's
230 ps for the slice. It comes from the depth of the gated trees, and the
ungated registers are delayed to match them.

SRAM clocks
-----------

An SRAM clock pin loads 25 fF and stands at the north end of its macro, up
to 90 um from the only ungated tree nets, which run from the clock port
through the delay chain. Three ways of hanging the pins were tried, each
with one new ``BUFx12`` per SRAM that is fed from the tree net whose arrival
brings the SRAM nearest its window:

======================================  =================  =================  ===========  ============
SRAM clock buffers                      lead at SS, ps     lead at FF, ps     skew SS, ps  hold buffers
                                                                                           on SRAM pins
======================================  =================  =================  ===========  ============
one, beside the feeding tree buffer     30.3 to 79.9       -11.8 to 22.2      109.7        34
one, beside the SRAM pin                43.9 to 67.0       26.4 to 42.0       123.9        2
``BUFx4`` at the tree, ``BUFx12``       48.6 to 77.3       30.6 to 48.2       85.5         0
at the pin
======================================  =================  =================  ===========  ============

With the buffer at the tree end, the long wire to the pin does not scale with
the corner, so the lead at FF fell below zero for banks 6 and 7 and hold
repair put buffers on their inputs. With the buffer at the pin end, the long
wire loaded the delay chain and made every ungated register later. The flow
now places a small tap buffer beside the feeding tree buffer and a large one
beside the SRAM pin. The three rows ran on the netlist before the last RTL
changes, so their figures differ a little from the result below. The window of 40 to 60 ps is judged at FF, where hold
binds, and the lead at SS is held below 90 ps to keep setup into the
macros. Three candidate nets are tried for each SRAM and measured, since the
prediction from the tree arrivals misses by up to 20 ps.

Result
------

The final run, on the floorplan with the descriptor macros stacked 1 um
apart (see the routing record), gave:

=========================================  ==============  ==============
figure                                     SS              FF
=========================================  ==============  ==============
insertion min, ps                          318.0           180.9
insertion mean, ps                         361.1           205.2
insertion max, ps                          411.4           259.5
skew over the register clock pins, ps      93.4            78.6
SRAM clock lead over the mean, ps          42.3 to 77.6    29.2 to 49.0
=========================================  ==============  ==============

Before repair the tree alone had 78.8 ps of skew at SS and 69.0 ps at FF.
Skew grows during repair as the tree buffers are legalized among the new
cells. After repair the worst setup slack is +28.0 ps against a 25 ps repair
margin, and the worst hold slack -0.8 ps against a 10 ps margin::

   [INFO RSZ-0046] Found 971 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1287 hold buffers.
   buffers_on_macro_inputs 0

None of the hold buffers drives an SRAM input (design review R9). Most of
the hold endpoints are scan inputs, where a chain joins flops of different
gated trees. Banks 4 to 7 lead by only 29 to 33 ps at FF, below the
window, and their inputs still met hold without buffers.

On the extracted slice the sign-off run measured 151.4 ps of clock slew at
TT on the ungated register tree, whose leaves each drive a few registers
spread over up to 77 um, and 14 hold misses of up to 14.0 ps at FF into
banks 6 and 7 (see the sign-off record). Both call for another pass of this
stage: a wire length limit on the register tree's leaves, and a lead of
40 ps at FF for the east banks.

Not checked here: insertion across both levels, which needs the top's
tree.
