Slice global route
==================

Global routing of the placed slice (run 6 of the placement) used M2 to M6 for
signals, with a 0.25 track adjustment on every layer. It finished with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              153413         60011           39.12%             0 /  0 /  0
   M3              206337         92415           44.79%             0 /  0 /  0
   M4              163416         62181           38.05%             0 /  0 /  0
   M5              290096         51941           17.90%             0 /  0 /  0
   M6              304642        119207           39.13%             0 /  0 /  0
   Total          1117904        385755           34.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 261410 um

The template select is interleaved at the pins (design review R8), so each
bank's bits cross the slice once. Across the vertical midline (x = 93.96 um)
the route guides give:

=====  ==========  ===========  ======
layer  nets        free tracks  use
=====  ==========  ===========  ======
M4     199         343          58.0%
M6     572         1,359        42.1%
=====  ==========  ===========  ======

M4 is free across the midline only in the band below the macros, since the
macros block M1 to M4. Free M6 tracks exclude those under the supply straps.
The 771 nets on the two horizontal layers compare with about 512 template
nets that the plan expects to cross, plus the broadcast, MBIST and scan nets.

With parasitics from the global routes, setup slack at SS fell from +0.8 ps
to -32.5 ps (TNS -1,334 ps), still within the 42 ps of the target. The floorplan
check passed on the placed slice, and it failed as it should on a copy of the
chain order with two flops swapped and a chain limit lowered to 400::

   check: chain length: longest 445 flops, at most 400: FAIL
   check: chain wiring: SI follows the listed order from scan_in to scan_out; broken: ['0:u_resolve.rsp_hit$_SDFFE_PN0P_']: FAIL
   check: FAIL (chain length, chain wiring)

Not checked here: detailed routing, extraction and hold.
