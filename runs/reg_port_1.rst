Register port and memory test repairs: tests before and after
=============================================================

Four faults of release 1.2's RTL (a5813a9) were repaired in 93bce64 and
4b3411a. Each has a test that fails on the earlier RTL and passes on the
repaired one. The bench runs are ``reg_reset`` and ``r7_mbist`` of
``make bench``, and the delay simulation is ``make reg_port_delays``.

Causes
------

The register port's core half outlived its ``clk_reg`` half. A port reset
cleared the request flop, while the core side, which had already taken
the request through its synchronizer, executed it anyway. Its acknowledge
then reached a ``clk_reg`` side that had forgotten the transfer, so a
repeated command ran twice, and a one-cycle acknowledge pulse could answer
the next request with the old read data. Separately, the copy of
``rst_n`` that the reset synchronizer clears asynchronously entered the
next-state logic of ``port_state`` and ``reg_ack`` as data, so one edge
could split the state into PORT_HOLD with ``reg_ack`` low, which waits for
a request fall that never comes.

The crossing now runs its handshake to the end whatever the master side
does, and the port reset clears only the master side. A write stays owed
until the master has seen its ``reg_ack``, and a repeat of it takes over
its result instead of running again. The core reset copy passes two
flip-flops after its synchronizer before any logic reads it. The memory
test's reinitialization left RESULT and ERROR, which only a core reset
cleared, and the test's start now clears both.

Results
-------

============================================================  ====================  ========
case                                                          a5813a9               repaired
============================================================  ====================  ========
COMMIT cut at 24 instants (0.20 to 28.95 ns), repeated        11 ran twice,         none
                                                              2 repeats refused
MBIST_CTRL.START cut at 8 instants (2.10 to 23.80 ns)         6 set MBIST_REFUSED   none
ARG_ID cut at 12 instants, repeated or followed by another    0 wrong               0 wrong
RESULT and ERROR after a memory test                          0x80000006, 0x10      0, 0
ERROR after a START written during a test                     0x18                  0x08
core reset 5 to 60 ps before an edge, 24 cases                4 hung                none
read after a 300 ps port reset, crossings of 300 to 800 ps    870 of 1,632 stale    none
============================================================  ====================  ========

In the COMMIT sweep, transfers that the master saw acknowledged before
the reset are complete and not repeated: 9 of 24 on the earlier RTL and
3 on the repaired one, whose transfer takes one ``clk_reg`` cycle longer.
The stale reads per crossing delay were 30, 90, 150, 210, 225 and 165 of
272 at 300, 400, 500, 600, 700 and 800 ps. The first hang on the earlier
port::

   reg_port_delays: earlier: first failure: rst_n 5 ps before the edge: no reg_ack after 3000 clk_reg cycles, port_state 0010, reg_ack 0

Limits of the delay simulation
------------------------------

The netlist is Yosys's generic one, not the flow's ASAP7 netlist. Each
flip-flop delays its D input by a set amount. The request and acknowledge
crossings always get the same delay, the data buses crossing between the
clocks get none, and the core side is a stand-in that answers four
``clk`` cycles after each access. ARG_ID passes on both versions and is
kept as a guard. The layout's own crossing delays are bounded by the
constraints (833 ps) and not simulated.
