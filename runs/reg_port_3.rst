Register port reset against the reg_ack pin, and the core reset stage
=====================================================================

Two faults of release 1.4 (commit 49183fb, make signoff 14) are repaired
here. A port reset asserted within the ``reg_ack`` pin delay before the
first edge at which the master sees ``reg_ack`` high let the master and
the port disagree on whether a write was acknowledged, so a later
identical write was acknowledged without being run. And the top's core
reset stage was a synchronizer's first stage written inline, on a scan
chain. The RTL changes are 446c409 and 2a79583. The tests are ``make
reg_port_delays``, the bench's ``reg_reset`` run and ``make
sync_wrappers``, each with a fail run on the design of 49183fb.

Cause and repair
----------------

At 49183fb the port drove ``reg_ack = ack_held && reg_reset_n &&
port_live``. ``reg_reset_n`` falls as soon as ``rst_reg_n`` does, so
``reg_ack`` fell between ``clk_reg`` edges. ``owed``, which keeps a write
owed until the master has seen its acknowledge, read ``reg_ack`` inside
the block, while the master read it at the pin 275.5 ps later at SS. An
assertion inside that window before the edge left the master with
``reg_ack`` high and ``owed`` with it low, so the next identical write
after the release matched the owed write and took over its result.

``reg_ack`` is now ``ack_held`` itself, a ``clk_reg`` flip-flop with no
gate after it, so it changes only at edges and the master and ``owed``
read one value at each edge. It is reset with ``port_state`` and
``reg_rdata`` by ``port_live``, at the third or fourth edge after the
assertion. Until then the port may still raise it, and the interface now
says that a transfer is complete when the master sees ``reg_ack`` high at
an edge, with ``rst_reg_n`` high or low, and that the master raises no
request before the fifth edge after the assertion. The false path from
``rst_reg_n`` to ``reg_ack`` and the note that asked to assert
``rst_reg_n`` only while ``reg_ack`` is low went with the mask, and the
shift-mode crossing entry no longer names ``owed``.

``core_reset_stage_n`` sampled the core reset synchronizer's output and
fed five second stages: ``core_rst_n`` and the slice reset register of
each ``bcast_pipe``. It is now ``u_core_reset_stage``, a ``sync_2ff``
whose new parameter ``COPIES`` gives its second stage five copies that
synthesis keeps apart. One is ``core_rst_n`` and one goes to each
``bcast_pipe``, which passes it to its slice. The number of flip-flops
from ``rst_n`` to every register is unchanged, so the core reset's
figures hold. Wrapping the stage as it was would have added a cycle, and
the bench's ``r5_reset`` run then failed: a pipe responded 5 cycles into
a core reset asserted late in a cycle, against the interface's 4. The
scan stage takes a register that samples a reset synchronizer's output and
feeds only D pins of its own clock as a first stage, so
``u_core_reset_stage.first`` is left off the chains.

Results
-------

The delay simulation's new sweep raises a write of COMMAND = 1 at a
falling ``clk_reg`` edge, asserts ``rst_reg_n`` 25 to 375 ps before the
eighth rising edge for one and a half cycles, lets the master repeat the
write only if it did not see ``reg_ack`` high at the pin, and writes
COMMAND = 1 again eight cycles after the release. Two writes must run.
Each case runs at four ``clk`` phases and at each pin delay of the
script's list.

=====================================  ========================  ========
ack pin sweep, 32 cases a delay        49183fb                   repaired
=====================================  ========================  ========
pin delay 0                            0 failed                  0 failed
pin delay 275.5 ps (make signoff 14)   24 failed, one write run  0 failed
pin delay 268.9 ps (make signoff 15)   20 failed, one write run  0 failed
=====================================  ========================  ========

The first pin delay is make signoff 14's from ``rst_reg_n`` to the
``reg_ack`` pin at SS, the path through the mask. The second is make
signoff 15's from the ``clk_reg`` pin to the ``reg_ack`` pin at SS,
through the clock tree, ``ack_held`` and the output buffer, read in
OpenSTA on the final top (228.0 ps early). No path joins ``rst_reg_n`` to
``reg_ack`` in make signoff 15. The 24 failures of 49183fb at 275.5 ps
are the leads of 25 to 275 ps at every phase. With 325 and 375 ps it ran
two writes. The first failure::

   reg_port_delays: 49183fb: first failure: ack pin, reg_ack pin +275.5 ps, rst_reg_n 25 ps before rising edge 8, clk phase 0.013 ns: acknowledged in reset, COMMAND writes executed 1, expected 2, repeat ok 1, new command ok 1

The repaired port also passed at pin delays of 500 to 3,999 ps in a run
outside the script. The acknowledge edge sweep of runs/reg_port_2.rst now
follows the new rule. The ports of fd71ae9 (16 reads acknowledged in the
reset with zero) and a5813a9 still fail it, and the repaired port and
49183fb pass it.

The bench's master samples ``reg_ack`` as a flip-flop does and counts an
acknowledge at any edge. Its old check that ``reg_ack`` is never high at
an edge in a port reset is replaced by two monitors: ``reg_ack`` changes
only at ``clk_reg`` rising edges, and it is low at every edge more than
four edges into a port reset.

=====================================================  ====================  ========
``reg_reset`` bench run                                49183fb               repaired
=====================================================  ====================  ========
``reg_ack`` changes away from a ``clk_reg`` edge       7                     0
``reg_ack`` high more than 4 edges into a port reset   0                     0
COMMIT cut at 24 instants, repeated, ran twice         0                     0
COMMIT cut at 24 instants, request held, ran twice     0                     0
=====================================================  ====================  ========

A copy of the port whose handshake ignores ``port_live`` failed the second
monitor at 18 edges. All 12 bench runs pass on the repaired RTL.

``make sync_wrappers`` finds, with the scan stage's own functions, every
register of the synthesized top that samples another clock or a reset
synchronizer's output, and fails unless each is a ``sync_2ff``'s first
stage. The repaired top has six, all in ``sync_2ff`` instances. The top of
49183fb fails on ``core_reset_stage_n`` alone (``make
sync_wrappers_fails``).

Not covered
-----------

The bench's first monitor compares time steps, so it holds only in
zero-delay simulation. Its second saw ``reg_ack`` high at most 3 edges
into a reset, so the fourth-edge case is never reached. The check of
synchronizer wrappers recognizes a ``sync_2ff`` by its register names and
connections, and sees only crossings through repeaters and resets
through up to three gates, as the scan stage does.
