Slice sign-off: first whole run
===============================

The whole sign-off of ``encap_slice`` ran on run 3 of the routed slice
(``signoff run signoff/encap_slice.toml -j 8``), with the final database,
its GDS and the synthesized netlist as the configuration names them. The
GDS is the final DEF merged with the kit's cell layouts. The fakeram macros
have no layout in the kit, so they stay empty cells, which drc and lvs take
as black boxes with their LEF pins. The verdict was::

   SIGNOFF FAIL encap_slice (not signed off): 22 passed; failed: routing, rebuilt, goals;
   open: gatesim, slack, clocks, electrical, record; not applicable: frozen, antenna, levels, faults

Routing, rebuilt and goals failed only because their pending rows now cover
nothing. Placement, grid, macros, lvs, drc (15,584 markers in 14 rules that
stock blocks break too, none beyond them), ir, power, equiv, rtl,
crossings, structure, coverage, mutants and every timing check other than
slack and clocks passed.

Timing by mode and corner
-------------------------

Setup and hold slack in ps, on the extracted parasitics with 5% OCV:

======  ======  ======  ======  ======  ======  ======
mode    setup                   hold
------  ----------------------  ----------------------
..      SS      TT      FF      SS      TT      FF
======  ======  ======  ======  ======  ======  ======
func    +2.6    +118.2  +165.1  +11.5   +0.7    -14.0
mbist   +2.6    +118.2  +165.1  +11.5   +0.7    -14.0
shift   +2086   +2202   +2249   +11.5   +3.6    +0.4
======  ======  ======  ======  ======  ======  ======

Setup TNS is zero everywhere. Hold misses at FF in func and mbist on 14 of
8,641 endpoints, by 52.6 ps in all::

   fail hold/func/FF: -0.013988 ns (at least 0), u_bcast.bus_data[94]$_DFFE_PP_/QN
        to g_bank[6].u_sram.u_ram/wd_in[94]; 14 of 8641 endpoints miss

The misses are broadcast data into banks 6 and 7, whose clocks lead the
registers by only 30 to 33 ps at FF (see the clock tree record) against the
macros' 50 ps hold. The flow's own extraction gave the same -14.0 ps.

Open items
----------

=====================  ============================================  ==================
item                   figure                                        limit
=====================  ============================================  ==================
hold, func and mbist   -14.0 ps at FF, 14 endpoints                  0
clock slew at TT       151.4 ps at ``u_mbist.fail[8]``, 94 pins      60 ps
port register skew     43.8 ps at SS, 24 of 1,251 port registers     41.65 ps
signal slew            332.9 ps at SS (15 pins), 333.6 ps at FF      320 ps
                       (36 pins)
gatesim                run ``mbist_fault`` fails on both netlists    pass
record                 ``runs/signoff.csv`` has no row               a row
=====================  ============================================  ==================

The clock slew comes from the ungated register tree. Its 97 registers are
spread over the slice, and a leaf such as ``clknet_3_7__leaf_clk_regs``
drives 11 of them over 41 by 77 um. The worst port register,
``u_bcast.bus_data[91]``, arrives 43.8 ps ahead of the mean at SS. Signal slew
fell from 78 pins (worst 404 ps) to 15 once global-route repair used a 25%
slew margin. The worst at SS and TT are scan enable pins (``_19049_/SE``),
and at FF logic inputs (``_11823_/A1``). The gatesim failure is the bench's
fault-injection run. On both netlists the injected fault is not seen::

   ERROR cycle 14418: fail bits 0x000000000000, PASS 1, expected 0x000002000000
   ERROR cycle 14462: MBIST_STATUS after a failing test read 0x00000006, expected 0x00000002 under mask 0x00000007

Gate-level fault run
--------------------

The netlist names the macro ``u_g_bank[5].u_sram.u_ram`` where the RTL has
``g_bank[5].u_sram.u_ram``, so the plain substring matched nothing. The SRAM
models now take ``*`` in the pattern, and the run passes
``+sram_fault=u_slice2.*g_bank[5].u_sram.u_ram``. A gatesim-only run on the
same databases (``--only gatesim``, build/signoff/slice_gatesim_2) then
passed on both netlists::

   FAIL  gatesim      24 of 25 items passed, 458 s
           fail pending/*: nothing fails under the pending row encap_slice:gatesim: remove the row

The row was removed.

Timing ECO
----------

The ECO stage (``flow/slice_eco.tcl``, ``make slice_eco``) repaired the
routed database on its extracted parasitics. Before routing it found the
same hold misses and the slew::

   eco: extracted: setup 30.7 ps, tns 0.0 ps, hold -14.0 ps
   [INFO RSZ-0038] Inserted 68 buffers in 64 nets.
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco: 223 nets to route again

Detailed routing of the 223 nets then stopped with a segmentation fault::

   Error: checkConnectivity break, net bcast_addr[4]
   make: *** [flow/flow.mk:181: build/encap_slice/8_eco.odb] Segmentation fault

The final stage therefore reads ``8_route.odb``. The ECO stays in the flow,
not used, until its routing step is mended.

Not checked here: flat timing with the top, insertion and skew across both
levels, and the DRC deck on the 167 windows that this run did not draw.
