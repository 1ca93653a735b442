Slice placement: repair and held test inputs
============================================

The slice was placed six times while its RTL was still changing. Each run
used the same floorplan (187.92 x 100.44 um die, 47.8% starting utilization
of the rows) and was timed at SS with the 5% derates and placement
parasitics. Slack below is the worst setup slack in func and mbist.

===  ==========================================  ============  ============
run  flow change                                 func WNS, ps  func TNS, ps
===  ==========================================  ============  ============
1    repair_design only                          -302.2        -58,192
2    repair_timing added                         -208.9        -441
3    scan and test inputs left free in the flow  -239.1        -39,318
4    flow in mbist mode, held ports buffered     -206.7        -361
5    RTL with registered ready                   -548.3        -8,353
6    held ports freed for buffering and repair   +0.8          0
===  ==========================================  ============  ============

Run 1 placed with ``repair_design`` alone. The MBIST write bit fans out to
1,280 macro data inputs, and its tree was left with a 265 ps buffer::

   10  264.9  419.3 ^ place6229/Y (BUFx2_ASAP7_75t_L)
   ...
   -145.3   slack (VIOLATED)

``repair_timing -setup`` after ``repair_design`` fixed every register path
but two in run 2. Those two went from ``rst_n`` through one AND gate to
``fetch_req_ready`` and ``resolve_req_ready``, a port-to-port path that can
never fit between the north input budget (416.5 ps) and the pipe output
budgets. The RTL now drives both readies straight from registers.

Run 3 left ``scan_en`` and ``test_mode`` free in the flow, so that the ports
are buffered and the shift paths are seen. Repair then worked on 3,552 scan
enable endpoints at core speed instead of the real paths (WNS -1,634 ps at
the start of repair). The flow was switched to the mbist mode's SDC, whose
paths include the functional ones.

In run 5 the scan enable net was left with one BUFx2 driving 3,579 pins,
because ``buffer_ports`` and ``repair_design`` skip nets held by case
analysis. The 39.5 ns slew on that net reached every gate it shares with a
timed path, through the slew of the gate's output::

   u_fetch.rsp_template[265]$_DFFE_PP_/SE  320.00 39549.42 -39229.42 (VIOLATED)
   1   2.3 10384.5   19.3  131.4 v _23590_/Y (NOR3x1_ASAP7_75t_SL)

The place step now lifts the case analysis on ``scan_en`` and ``test_mode``
for ``buffer_ports`` and ``repair_design`` and sets it again for
``repair_timing``. Run 6 met 833 ps at placement in both modes, against the
target of -42 ps. Its worst path is the byte mask of the fetch output stage,
15 cells deep::

   Startpoint: u_fetch.select_length[0]$_DFFE_PP_
   Endpoint: u_fetch.rsp_template[523]$_DFFE_PP_
   ... seven AND5x1 in series ...
   0.8 slack (MET)

ABC builds the 128 comparisons against the length as one chain. Computing
the mask from ``capture_length`` one stage earlier would leave a single gate
in front of the output register.

A count on the database of run 6 found 13,794 supply pins on no net. The
scan flops replace the synthesized ones as new instances, and the repair
cells are new too, so neither had been joined to VDD and VSS. The place step
now runs ``global_connect`` after legalization and stops if any supply pin
is left open::

   place: every supply pin is connected

Not checked here: the shift mode (timed only at sign-off), hold, and the
clock tree, which the following stages build.
