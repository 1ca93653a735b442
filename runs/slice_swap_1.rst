Slice threshold voltage swaps 1
===============================

The routed slice of commit 4f367fb (run encap_slice of that commit's
``make signoff``) misses hold by 1.9 ps at FF on two SRAM data inputs and
slew by 11.7 ps on one pin. Its timing ECO routes every net again and
loses setup (runs/slice_eco_2.rst). A cell's L, R and SL flavours share
one footprint and pin layout in the kit, so swapping flavours needs no
routing at all. ``flow/slice_swap.tcl`` (``make slice_swap``) does that
on the routed database:

- It extracts the routed database and reads the constraints on the
  extracted wires.
- For each hold miss at FF within 3 ps, it walks the data path back from
  the endpoint and swaps the first cell to the next slower flavour (SL to
  L, L to R). The swap stands only if every path through the cell keeps
  15 ps of setup at SS.
- For each pin over its slew limit, it swaps the net's driver to the next
  faster flavour.
- It stops with an error if any miss is left.

Trial
-----

The stage ran in a scratch copy of that build (run s6_swap), the final
database was written from its output, and the sign-off command's slack,
clocks and electrical checks judged it.

======================== ======================= =======================
figure                   routed (encap_slice)    swapped (s6_swap)
======================== ======================= =======================
setup, SS                +37.6 ps                +37.6 ps
hold, FF                 -1.9 ps, 2 endpoints    +2.6 ps
signal slew over 320 ps  1 pin, 331.7 ps         none
clock checks             pass                    pass
======================== ======================= =======================

Three cells changed:

- ``g_bank[4].u_sram.ram_wdata[112]$_MUX_.u_mux`` went from
  ``AO22x1_ASAP7_75t_L`` to ``_R`` (hold);
- ``g_bank[4].u_sram.ram_wdata[113]$_MUX_.u_mux`` went the same way
  (hold);
- ``place2072`` went from ``BUFx3_ASAP7_75t_L`` to ``_SL`` (slew on
  ``_19299_/A``).

The slack and electrical checks fail in this trial only because their
pending rows had nothing left to fail under. The slice's abstract and its
three timing views written from the swapped database equal those of the
routed one, apart from their dates. The top therefore reads the same
slice views either way; only its GDS merge and the slice netlist change.

State
-----

The stage is in the flow. The final database is still taken from the
routed one (``SLICE_FINAL_SOURCE = 8_route.odb``), because the one-command
``make signoff`` that gave the README's figures ran at commit 4f367fb
without this stage. Taking the final from ``8_swap.odb`` is the next
build's change.
