Integration
===========

This page is for the chip team that places the encapsulation template
table. It lists what is handed over, how the block is clocked, reset and
tested, and the scan and MBIST pin maps. Ports and registers are in the
interface description, and the function in the specification.

Hand-off
--------

``make handoff`` writes the views of both levels from their final
databases (``build/<level>/6_final.odb``) into ``build/handoff/<level>/``.
It reruns no stage of the flow, so run it once both levels are routed.

=============================== =========================================== ==========================================
view                            file                                        written by
=============================== =========================================== ==========================================
layout                          ``<level>.gds``                             a copy of the flow's final GDS
abstract                        ``<level>.lef``                             ``write_abstract_lef``
netlist                         ``<level>.v``                               ``write_verilog``, without fillers, decaps
                                                                            and taps
parasitics                      ``<level>.spef``                            ``extract_parasitics``, as in the final
                                                                            stage
timing model, SS, TT and FF     ``<level>_{ss,tt,ff}.lib``                  ``write_timing_model``, one session a corner
early and late timing models    ``<level>_{ss,tt,ff}_{early,late}.lib``     the same session, the early model with each
                                                                            output's arcs moved to its earliest arrival
constraints, each mode          ``<level>_{func,shift,mbist}.sdc``          the mode's constraints with the drive and
                                                                            I/O constraints
=============================== =========================================== ==========================================

``build/handoff/manifest.csv`` lists every file with its level, kind,
corner or mode, size, SHA-256, the final database it was written from, and
the commit it was built from, marked ``dirty`` when the work tree had
changes. Note the following before you use the views.

* The kit has one set of extraction rules (``rcx_patterns.rules``, one
  model), so one extraction serves the SS, TT and FF corners, and the
  manifest gives ``ss tt ff`` as its corner.
* Each timing model is characterized on the extracted wires with
  propagated clocks, from the ``mbist`` and I/O constraints without
  driving cells, case analysis or derates on its delay arcs. Apply your
  own derates, hold ``test_mode`` in your modes and ``scan_en`` in the
  core speed ones, and time ``scan_en`` in shift.
* The slice's models are written as the top's flow writes the views it
  is built and signed off with (``flow/views.tcl``, ``flow/view_merge.py``).
  The clock pin is taken at 25 ps of slew, the slew of the top's taps.
  Each data input's setup and hold arcs are tables over its own slew (0,
  40, 80 and 150 ps), each point with the slack that the slice's 5%
  derates (10% on its SRAMs) take from that input added, since a Liberty
  check arc takes no derate from the reader. Every data input carries a
  150 ps slew limit and every output the kit's 320 ps. The
  clock-to-output arcs carry no derate.
* A Liberty model has one clock-to-output arc at each output, so each
  corner has two models beside the one named for the corner: the late
  model, with each output's latest arrival, and the early model, with
  its earliest. Read the late one for setup and the early one for hold
  (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min`` of the same
  corner). The model named for the corner is the late one at SS and TT
  and the early one at FF, the corner that decides hold; the top was
  built and signed off with the slice's models named for the corner,
  since the sign-off command reads one model a corner. Read alone, such
  a model times the other check through an output with the other
  arrival: at SS hold through a slice output was up to 21.8 ps
  optimistic, at FF setup 13.6 ps, both at the corner that decides
  neither check (runs/slice_views_3.rst). With the early and late slice
  models, slack through every slice pin on a register path agrees with
  flat timing within 5.1 ps at SS and 5.9 ps at FF (``make
  boundary_timing`` in make signoff 15, runs/make_signoff_15.rst).
* The top's models are written with the slice's late and early models of
  the same corner bound to the four slice instances, and its early model
  moves each clock-to-output arc by the earliest less the latest arrival
  from its clock (``scripts/handoff_early.py``); its combinational arcs,
  through the scan port gating to ``scan_out[7:0]``, have one value.
* The SRAM views exist only at the typical corner, so every arc through a
  macro is an estimate at SS and FF.
* The I/O constraints take the mean clock arrival from the sign-off
  installation's ``sdc.tcl`` (``at_mean_arrival``). Outside it, replace
  those words with ``-clock clk`` or ``-clock clk_reg``.

``make check_handoff`` reads each level's LEF and its nine timing models
beside the kit's technology LEF and SS libraries in OpenROAD, and fails
unless every Liberty pin and its direction match a port of the netlist and
a pin of the LEF. ``make handoff_fails`` flips ``reg_ack`` to an input in a
copy of the top's SS model and passes only when the check fails on it.

Clocks, resets and modes
------------------------

``clk`` enters at the lowest pin of the west edge, at the south-west
corner, where the chip's tree delivers it. ``clk_reg`` is asynchronous to
it. Both resets are asserted asynchronously and released synchronously
inside the block, so the chip may drive them from any domain. Hold
``test_mode`` and ``scan_en`` low in functional operation.

======= ============================== ========================================
mode    clocks                         inputs held
======= ============================== ========================================
func    clk 833 ps, clk_reg 4 ns       scan_en 0, test_mode 0
mbist   clk 833 ps, clk_reg 4 ns       scan_en 0, test_mode 0
shift   clk 5 ns, clk_reg 5 ns         test_mode 1, scan_en timed
======= ============================== ========================================

Clock tree
~~~~~~~~~~

A trunk buffer takes ``clk`` at its pin, so the chip's driver sees one
buffer input and no wire. The sign-off constraints drive ``clk`` from
``BUFx2_ASAP7_75t_R``, as every other input. The trunk rises through the
west margin and runs east in the north strip to one tap above each slice.
The top's registers hang on a second tree, whose taps are balanced with
pad buffers to come out within the slices' register arrivals. The
figures below are flat timing of both levels on their extraction in func
mode, in make signoff 15 (runs/make_signoff_15.rst), except the slice
pins' arrival, which is the top's final stage on its own extraction with
the slices' views, in the same build.

================================== ================ ================
from the ``clk`` pin, ps           SS               FF
================================== ================ ================
to each slice's clock pin          307.6 to 322.4   233.4 to 246.7
to the slices' registers           488.3 to 537.3   350.1 to 392.1
to the top's registers             479.6 to 541.6   348.8 to 397.5
insertion delay, both levels       541.6            397.5
skew, both levels                  62.0             48.7
================================== ================ ================

``clk_reg`` enters on the west edge beside the register port and clocks
only the port's own side, about 180 flip-flops, on a tree of its own. Its
latency is not balanced against ``clk``, because every path between the
two clocks goes through a synchronizer.

Resets
~~~~~~

Each reset may be asserted alone. ``rst_n`` may be a pulse of any width,
and a one-cycle pulse resets the block fully. It clears the ``clk``
domain, so every pipe stops accepting requests and drops the responses in
flight. The register port keeps answering on its ``clk_reg`` side and
recovers without ``rst_reg_n``, and a transfer that meets the reset is
answered as the Core reset section of the interface description gives.
``rst_reg_n`` resets only the ``clk_reg`` side of the register port, and
the pipes keep running. ``reg_ack`` changes only at ``clk_reg`` rising
edges, also in the reset, and may still rise at the first four of them
after the assertion. A transfer is complete when the chip's register
master sees ``reg_ack`` high at a ``clk_reg`` rising edge after raising
``reg_req``, whether ``rst_reg_n`` is high or low at that edge, so the
master must keep sampling ``reg_ack`` for four edges after it asserts the
reset, and raise no request before the fifth. It must repeat any other
transfer it had in progress, as the Register port reset section of the
interface description gives.

Keep ``clk`` running while ``rst_n`` is asserted and released, and
``clk_reg`` while ``rst_reg_n`` is, because each reset passes synchronizer
stages of its own clock. In the test modes ``test_mode`` bypasses the
synchronizers, so both resets act directly.

Power and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps, 1.6 um wide at a 10.8 um pitch
over the whole height of the block, for both ``VDD`` and ``VSS``. The drop
budget is 1.0% inside a slice and 2.0% at the top, 3% in all, and both
figures are computed with every M9 strap fed as an ideal supply along its
whole length. The chip must therefore strap its own grid onto every M9
strap; a coarser feed, such as bumps at a larger pitch, adds drop that
neither figure contains. The measured drops are in the README.

The block uses M1 to M9 over its whole outline: signals on M2 to M7, with
clock nets that drive no register on M5 to M7, and power on M1, M2 and M5
to M9. Route nothing of the chip's over the block below M9, and keep the
chip's M9 off the block except for the supply straps.

Pins
~~~~

``clk`` is the lowest pin of the west edge, on M4 at the south-west
corner. The other west pins are on M4 beside the north strip, in this order
from the south: ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``, ``clk_reg``, ``rst_reg_n`` and the register port. Every pipe
pin (``resolve<p>_*``, ``fetch<p>_*``) is on M5 on the south edge, on the
track nearest the slice pin it joins, so each pipe's pins lie under its own
slice in the slice's pin order.

SRAM views
~~~~~~~~~~

The kit's SRAM views exist only at the typical corner. Every timing figure
that passes through a macro, at SS and FF alike, is the typical view with
a 10% derate, and the macros' power and the drop near them are estimates
of the same kind.

Port budgets
------------

The top's budgets are the requirements'. Every pipe input and output is
registered inside its slice, behind one port buffer of the top. The scan
ports carry scan data only in ``shift``, where they take half the 5 ns
period. In ``func`` and ``mbist``, where ``scan_en`` is low, they keep
setup and hold checks with a tenth of the period outside.

``scan_en`` is timed in ``shift`` against the same budget, so a change of
``scan_en`` may come up to 2.5 ns after a rising edge of ``clk`` and must
reach every scan flip-flop, clock gate and SRAM input by the next one: the
tester leaves at least 2.5 ns between a change of ``scan_en`` and the next
rising edge, and changes it no earlier than the edge itself (both as the
constraints place them, at the registers' mean clock arrival). Each level
distributes ``scan_en`` through a tree of its own (specification, Scan),
and inside a slice the pin has 70% of the period outside, so the top's
tree may take a fifth of the period. In make signoff 15 flat timing meets
this with +774.6 ps of setup at SS, to an SRAM write data input in
``u_slice3``, and +192.0 ps of hold at FF, to a top register's ``SE`` pin:
the routed design needs 1.73 ns between a change of ``scan_en`` and the
next edge at SS. ``scan_out[7:0]`` are gated by ``test_mode``, which is
constant through the test, so they follow only the chains.

The slice's own budgets are the top's less the top's port buffer and wire,
45 ps, so a slice input may arrive 45 ps later and a slice output must
leave 45 ps earlier than at the top's pins (the slice's input and output
constraints give the derivation).

``scripts/check_budgets.py`` reads each mode's constraints in a Tcl
interpreter whose SDC commands only record what they set, and fails unless
every port delay, driving cell and load equals the budget of the sign-off
configuration (``[[timing.port]]`` in ``signoff/<level>.toml`` and its
limits) exactly. ``make check_budgets`` runs it on both levels, and ``make
check_budgets_fails`` shows it failing on a copy of the slice configuration
with a resolve budget 5 ps later. The tables below are written by the same
script (``make maps``). Delays are given as maximum and minimum against the
clock named, and the entry column names the configuration's entry that
binds the ports.

.. include:: generated/budgets.rst

Scan pin map
------------

Every flip-flop except the synchronizers' first stages and the reset
synchronizers is a scan flip-flop (ASAP7 ``SDFH``), and every clock gate
takes ``SE`` from ``scan_en``. The scan flip-flop has only an inverted
output, so each stage inverts, and a chain of ``n`` flip-flops delivers
its input inverted when ``n`` is odd. The top passes ``scan_in[7:0]`` and
``scan_out[7:0]`` through AND gates, the inputs with ``scan_en`` and the
outputs with ``test_mode``, so chains 0 to 7 take their inputs only while
``scan_en`` is high and their outputs are low unless ``test_mode`` is
high.

``scripts/scan_map.py`` traces every chain in the final databases from its
``scan_in`` port to its ``scan_out`` port, through the four slices for
chains 0 to 7, and writes the tables below (``make maps``). It fails
unless the traced order equals the scan stage's chain reports
(``build/<level>/reports/scan_chains.txt``) and the flops on the chains
equal the netlist's scan flops. ``make scan_map_fails`` shows it failing on
a chain report one flop short. ``make check_scan`` shifts a pattern
through the same chains in simulation.

No chain has a lock-up latch. Every chain stays on one clock and its
flops all capture on the rising edge, so the links between slices are
ordinary paths whose hold is timed in the ``shift`` mode of the flat
timing. The column of cells between flops counts the buffers and gates on
a chain, at the top only for chains 0 to 7. The last column tells whether
``scan_out`` shows the chain's input true or inverted.

.. include:: generated/scan_map.rst

MBIST pin map
-------------

The memory test has no pins of its own. It is started and read through the
register port (MBIST_CTRL, MBIST_STATUS, MBIST_FAIL0 and MBIST_FAIL1), so
the chip's test controller needs only the register port and ``clk``.

=============================================== ==================================================
instance                                        holds
=============================================== ==================================================
``u_slice<s>/g_bank[b].u_sram.u_ram``           slab bank ``b`` of slice ``s``
``u_slice<s>/g_desc[0].u_sram.u_ram``           descriptors of slice ``s`` for ID[9] = 0
``u_slice<s>/g_desc[1].u_sram.u_ram``           descriptors of slice ``s`` for ID[9] = 1
``u_reg_block.u_staging.u_ram``                 staging buffer
``u_vm_alloc.g_map[0..1].u_map.u_ram``          free map words 0 to 31 and 32 to 63
``u_vm_sweep.g_master[k].u_master.u_ram``       master descriptor copy for ID[1:0] = ``k``
``u_vm_retire.u_queue.u_ram``                   retire queue
=============================================== ==================================================

``scripts/mbist_map.py`` follows each macro's ``bist_sel`` connection
through the RTL to its controller slot, takes the fail bit and its
register from the sequencer and the register block, and reads the
placement from the final databases (``make maps``). The position is the
lower left corner of the macro's placed box in the top's coordinates, and
a slice macro's position and orientation pass through its slice
instance's placement. The script fails unless the 48 macros take the fail
bits 0 to 47 once each and every 32-row macro sits in a slot that its
controller tests over 32 rows. ``make mbist_map_fails`` shows it failing on
a copy of the RTL in which two macros share a slot. The cycle count below
is derived from the March C- sequence and the group rules of
``mbist_ctrl`` and from the clears that follow the test. In the sign-off
bench's ``mbist`` run, the fetch ports were ready again 13,340 cycles after
the start, and DONE was read after 13,469 cycles with the status polled
every 64 cycles.

.. include:: generated/mbist_map.rst
