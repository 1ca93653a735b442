Register port reset at the acknowledging edge: tests before and after
=====================================================================

A port reset asserted just before the ``clk_reg`` edge that raised
``reg_ack`` for a write let ``reg_ack`` rise inside the reset, and the
write that the master repeated after the release ran twice. The RTL of
fd71ae9 was repaired in f110e99 and bbaa950. The delay simulation is
``make reg_port_delays`` and the bench run is ``reg_reset`` of the
sign-off command's bench check.

Cause and repair
----------------

``reg_reset_n``, the output of the port's reset synchronizer, falls as
soon as ``rst_reg_n`` does, and ``port_state``, ``reg_ack`` and
``reg_rdata`` read it as a synchronous reset. When the assertion fell
within the spread of its arrival at those D inputs, ``port_state`` and
``reg_rdata`` took the reset at that edge while ``reg_ack`` took the value
that PORT_WAIT gives it for a finished transfer. The crossing then saw
``reg_ack`` high at the next edge and cleared ``owed``, so the repeat ran
as a new write. The core reset copy had been repaired the same way in
93bce64 with two inline flip-flops, which the scan stage did not take for
a synchronizer.

The acknowledge register is now ``ack_held``, reset with ``port_state``
and ``reg_rdata`` by ``port_live``, which is ``reg_reset_n`` through the
synchronizer wrapper ``u_port_live_sync``, so these registers take the
reset at one edge. The port drives ``reg_ack`` as ``ack_held`` masked by
``reg_reset_n`` and ``port_live``, so it falls as the reset asserts and
cannot be high at an edge inside it, and ``port_live`` rises only after
``ack_held`` has been cleared. The crossing reads ``port_state``, which
now changes only at edges, and ``owed`` reads ``reg_ack``, so an
acknowledge masked by the reset counts as not seen. The core reset copy
passes ``u_core_live_sync``. The scan stage takes the first stage of a
synchronizer whose D is a reset synchronizer's output off the chains
(fc75a47, 274fdb6).

The first form of the repair (f110e99) gave ``reg_ack`` itself an
asynchronous clear. The kit has no scan flip-flop with one, so make
signoff 13 left it off the scan chains, and bbaa950 moved to the masked
register, which behaves the same at the pins.

Results
-------

In the delay sweep a first run finds the edge that raises ``reg_ack`` (the
seventh ``clk_reg`` rising edge after the request, at each of four
``clk`` phases), and a second run asserts ``rst_reg_n`` 5 to 40 ps before
it for one and a half ``clk_reg`` cycles. The master lowers ``reg_req`` at
the assertion and repeats the transfer after the release.

=====================================================  ======================  ========
case, 32 each (4 phases, 8 leads)                      fd71ae9                 repaired
=====================================================  ======================  ========
write of COMMAND, ``reg_ack`` D 20 ps late             16 run twice,           none
                                                       16 acknowledged in
                                                       reset
read of ARG_DESC, ``reg_ack`` D 20 ps late             16 acknowledged in      none
                                                       reset
write and read, ``port_state`` and ``reg_rdata`` late  none                    none
write and read, no spread                              none                    none
=====================================================  ======================  ========

The repaired column holds for both f110e99 and bbaa950. The 16 failing
cases of each kind are the leads of 5, 10, 15 and 20 ps at every phase.
The first failure on the earlier port::

   reg_port_delays: before: first failure: write, rst_reg_n 5 ps before rising edge 7, clk phase 0.013 ns: reg_ack high at 1 rising edges in reset

The core reset and short port reset sweeps still pass on the repaired
port and still fail on release 1.2's port (a5813a9), as in
runs/reg_port_1.rst.

The bench's master now counts a transfer as complete only if it saw
``reg_ack`` high at a rising edge with ``rst_reg_n`` still high, and the
bench fails on any rising edge at which ``reg_ack`` is high while
``rst_reg_n`` is low. On the port of fd71ae9 the ``reg_reset`` run fails:
``reg_ack`` is high at 4 such edges, and three COMMITs cut at 26.45,
27.70 and 28.95 ns run twice. Those three COMMITs had been acknowledged
before the reset, and the earlier interface counted that acknowledge at
the first edge in reset as complete. They fail here because of the new
rule, not because of the split. On f110e99 and on bbaa950 all 16 bench
runs pass, and none of the 24 cut COMMITs is complete before the reset.

=====================================================  ======================  ========
``reg_reset`` bench run                                fd71ae9                 repaired
=====================================================  ======================  ========
COMMIT cut at 24 instants, repeated                    3 ran twice             none
``reg_ack`` high at a rising edge in reset             4 edges                 none
ARG_ID cut at 12 instants                              0 wrong                 0 wrong
MBIST_CTRL.START cut at 8 instants                     0 refused               0 refused
=====================================================  ======================  ========

Not covered
-----------

The delay simulation gives each flip-flop a fixed D delay and clears
asynchronously at once, so it does not show the one window the repair
leaves. When ``rst_reg_n`` falls within its delay to the ``reg_ack`` pin
before an edge at which ``reg_ack`` has been high, the master and the
port's ``owed`` register can take different values at that edge. The
interface's Register port reset section states this. The layout's delay
from ``rst_reg_n`` to the ``reg_ack`` pin was not measured.
