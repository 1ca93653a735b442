Integration
===========

This page is for the chip team that places the encapsulation template
table. It lists what is handed over, how the block is clocked, reset and
tested, and the scan and MBIST pin maps. Ports and registers are in the
interface description, and the function in the specification.

Hand-off
--------

``make signoff`` builds every view from a clean checkout.

==================================== ===========================================
view                                 file
==================================== ===========================================
top netlist, layout, GDS             ``build/encap_table/6_final.{v,odb,def,gds}``
slice netlist, layout, GDS           ``build/encap_slice/6_final.{v,odb,def,gds}``
slice abstract                       ``build/encap_slice/encap_slice.lef``
slice timing views, one a corner     ``build/encap_slice/encap_slice_{slow,typical,fast}.lib``
parasitics, each level and corner    the sign-off run's ``parasitics/`` folder
constraints, each level and mode     ``constraints/<level>_<mode>.sdc`` with
                                     ``<level>_drive.sdc`` and ``<level>_io.sdc``
==================================== ===========================================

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
shift   clk 5 ns, clk_reg 5 ns         scan_en 1, test_mode 1
======= ============================== ========================================

Port budgets
------------

The top's budgets are the requirements'. Every pipe input and output is
registered inside its slice, behind one port buffer of the top.

=============== ============ ============ ====================================
port group      input, max   output, max  clock
=============== ============ ============ ====================================
resolve0..3     375 ps       333 ps       clk
fetch0..3       333 ps       415 ps       clk
reg_*           2 ns         2 ns         clk_reg
scan_*, shift   2.5 ns       2.5 ns       clk (chain 9: clk_reg), 5 ns
scan_*, func    83 ps        83 ps        clk (chain 9: clk_reg 400 ps)
=============== ============ ============ ====================================

The scan ports carry scan data only in shift, where they take half the
5 ns period. In ``func`` and ``mbist``, where ``scan_en`` is low, they keep
setup and hold checks with a tenth of the period outside.

The slice's own budgets are the top's less the top's port buffer and wire,
45 ps, so a slice input may arrive 45 ps later and a slice output must
leave 45 ps earlier than at the top's pins (the slice's input and output
constraints give the derivation).

Scan pin map
------------

Every flip-flop except the synchronizers' first stages and the reset
synchronizers is a scan flip-flop (ASAP7 ``SDFH``), and every clock gate
takes ``SE`` from ``scan_en``. The scan flip-flop has only an inverted
output, so each stage inverts, and a chain of ``n`` flip-flops delivers
its input inverted when ``n`` is odd.

=========== ======== ======================================== ============ ============
chain       clock    path                                     flip-flops   pins
=========== ======== ======================================== ============ ============
0 to 7      clk      chain ``c`` of slices 0, 1, 2 and 3      4 x 460-461  scan_in[c]
8           clk      top registers on the core clock          2,291        scan_in[8]
9           clk_reg  register port registers                  87           scan_in[9]
=========== ======== ======================================== ============ ============

Chain ``c`` leaves on ``scan_out[c]``. Slice chains 0, 1, 3, 4 and 6 hold 460
flip-flops a slice, chains 2, 5 and 7 hold 461. The top passes ``scan_in[7:0]``
and ``scan_out[7:0]`` through an AND with ``scan_en``, so chains 0 to 7 shift
only while ``scan_en`` is high and their outputs are low otherwise; chains 8
and 9 connect straight to their pins.

The counts are from the scan stage of the rebuilt slice and of the top's
fourth routing run. The order of each chain is written by the scan stage to
``build/<level>/reports/scan_chains.txt``.

MBIST pin map
-------------

The memory test has no pins of its own. It is started and read through the
register port (MBIST_CTRL, MBIST_STATUS, MBIST_FAIL0 and MBIST_FAIL1), so
the chip's test controller needs only the register port and ``clk``. The
fail bits map to macros as follows.

============ ======================================================= ====================
fail bit     macro                                                   kind
============ ======================================================= ====================
10s + b      slice ``s``, slab bank ``b`` (0 to 7)                   fakeram_256x128
10s + 8      slice ``s``, descriptor macro for ID[9] = 0             fakeram_256x64
10s + 9      slice ``s``, descriptor macro for ID[9] = 1             fakeram_256x64
40           top, staging buffer                                     fakeram_32x46
41, 42       top, free map words 0 to 31 and 32 to 63                fakeram_32x46
43 to 46     top, master descriptor copy for ID[1:0] = 0 to 3        fakeram7_256x32
47           top, retire queue                                       fakeram7_256x32
============ ======================================================= ====================

A full run takes 13,412 cycles of ``clk`` in the bench's ``mbist`` run, with
two macros a controller tested at once.
