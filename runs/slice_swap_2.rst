Slice threshold voltage swaps 2: launch registers and a setup target
====================================================================

Make signoff 8's slice signed off with hold of +2.3 ps at FF, below
release 1.1's +2.6 ps, while its swap stage sought 3 ps and swapped
nothing for hold (runs/make_signoff_8.rst). The sign-off command's hold
report of that slice (``timing/func/FF/hold.rpt``) shows why: its two
worst paths are scan links, ``u_bcast.bus_addr[0]`` to
``u_bcast.clear_row[0]`` and ``u_bcast.bus_data[6]`` to
``u_bcast.clearing``, where one register's QN drives the next one's SI
with no cell between them. The launch registers hang on a gated branch
and the capture registers on an ungated one 31 ps later at FF. The swap
stage walks back from the endpoint and, in the slice, stopped at the
first register, so it had no cell to slow.

The change
----------

Commit 47230e5 lets the slice's swap stage try the launch register
itself as the last cell of a path, as the top's swap stage already does
(``swap_hold`` with registers allowed in ``flow/swap_procs.tcl``), and
seeks 5 ps of hold (``SLICE_SWAP_HOLD_MARGIN_PS``) instead of 3. A swap
still stands only if every path through the cell keeps 15 ps of setup at
SS.

The run
-------

A scratch clone with a copy of make signoff 8's slice folder ran
``make slice_swap THREADS=4 SLICE_SWAP_HOLD_MARGIN_PS=5`` with the
change, on 2026-12-25. Make rebuilt the swap stage alone, which
extracts the routed slice and times it at SS and FF. Its report
(``reports/8_swap.txt``):

.. code-block:: text

   swap: extracted: setup 28.7 ps, hold 2.3 ps
   swap: hold u_bcast.bus_addr[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   swap: hold u_bcast.bus_data[6]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   swap: hold input2345 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   swap: slew place2118 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   swap: swapped: setup 28.7 ps, hold 5.0 ps
   swap: slew pins left 0

The stage's extraction gave the same +2.3 ps as the sign-off command on
the unswapped slice.

The slice's setup, +28.7 ps, was also below release 1.1's +37.6 ps.
Commit c663fca therefore has the stage first seek 40 ps of setup at SS
(``SLICE_SWAP_SETUP_TARGET_PS``): each combinational cell of a path
below it goes to the next faster flavour, and the swap stands only if
every path through the cell keeps the 5 ps of hold at FF. The hold swaps
follow. The same copy ran ``make slice_swap THREADS=4`` again with it:

.. code-block:: text

   swap: extracted: setup 28.7 ps, hold 2.3 ps
   swap: setup g_bank[5].u_sram.ram_addr[6]$_MUX_.u_mux AO22x1_ASAP7_75t_L to AO22x1_ASAP7_75t_SL
   swap: setup _17422_ AO21x1_ASAP7_75t_R to AO21x1_ASAP7_75t_L
   (eight more setup swaps, R to L, and the bank 4 test mux L to SL)
   swap: hold u_bcast.bus_addr[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   swap: hold u_bcast.bus_data[6]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   swap: hold input2345 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   swap: slew place2118 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
   swap: swapped: setup 55.2 ps, hold 5.0 ps
   swap: slew pins left 0

The worst setup paths were the address paths of banks 4 and 5 through
their test muxes; ten cells on them took setup from +28.7 to +55.2 ps,
where the next path lies. The swaps change flavours only; the test mux
check of ``make checks`` runs on the final netlists in make signoff 10. The final stage, the views and the sign-off command
were not run on this copy; the one-command build of the commit, make
signoff 10 (runs/make_signoff_10.rst), judges both changes in full.

The swaps make two flip-flops RVT, so the specification's clocking
section now says that flip-flops are LVT except the launch registers
that a swap stage sets to RVT for hold.
