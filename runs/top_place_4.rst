Top placement, run 4: netlist checks before the route
=====================================================

This run placed the top against views of the placed slice
(``make top_place TOP_SLICE_STAGE=place`` in a build folder of its own, 4
threads) to find the cause of three netlist failures of the second routed
top's whole sign-off run, without waiting for a route. The sign-off
command ran its ``structure``, ``equiv``, ``rtl`` and ``crossings`` checks
on the placed database.

Two port drivers and 57 macro inputs
------------------------------------

On the placed database of the unchanged flow, the command gave the same
failures as on the routed top:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 18 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[8]
   FAIL  equiv        5 of 6 items passed, 25 s
           fail macros: 57 of 1145 macro inputs differ from the synthesised netlist: u_vm_retire.u_queue.u_ram/wd_in[15], ...
   FAIL  rtl          5 of 6 items passed, 77 s
           fail macros: 65 of 1145 macro inputs differ from the RTL: u_vm_retire.u_queue.u_ram/wd_in[15], ...

The differing inputs are the data bits that the RTL holds at zero, such as
``wd_in[31:15]`` of the retire queue. In synthesis each goes through the
wrapper's test mux, whose functional input is the net of one ``TIELO``
cell. The same tie fed two buffers that drove ``scan_out[8]`` and
``scan_out[9]``, which the RTL ties low until the flow stitches chains 8
and 9. Reading the net of that mux input stage by stage in OpenDB:

.. code-block:: text

   3_pdn             _06773_      drivers TIELO  ports -
   4_scan            _06773_      drivers TIELO  ports -
   5_1_global_place  scan_out[8]  drivers TIELO  ports scan_out[9], scan_out[8]
   5_2_stitch        scan_out[8]  drivers TIELO  ports -

``remove_buffers`` in global placement took out the two port buffers and
gave the tie's net the port's name. The stitch then moved both ports to the
last flops of their chains, as it should, but the tie's net kept the name
``scan_out[8]``. A netlist writes that net as the port bit, so the port had
two drivers and the 57 mux inputs read the chain's last flop instead of
zero. The same fault explains the top scan shift failure of chain 8 on the
final netlist (239 unknown bits of 512), where the tie fights the chain's
end.

Fix: ``flow/top_place.tcl`` now renames, after the stitch, any net that
carries a port's name without being on that port:

.. code-block:: text

   place: net scan_out[8] is not on its port, renamed port_free_scan_out_8_

Crossings
---------

The top's configuration had no ``[[crossing]]`` entry, so the 88 crossings
of the two reset synchronizers and the register port were unlisted. Five
entries now cover them: the two resets, the three two-flop synchronizers
(request, acknowledge and the core's ready flag), and the held transfer and
read data as qualified by those synchronizers (``signoff/encap_table.toml``).
``reg_addr[1:0]``, which the register port ignores since it addresses
32-bit words, is listed as an unread input.

Result
------

On the placed database with the renaming, the new entries and the scan
port gating of the same commit:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 17 s
   PASS  rtl          6 of 6 items passed, 48 s
   PASS  crossings    9 of 9 items passed, 32 s

Placed timing with ideal clocks and placement parasitics (``reports/
5_timing_func.txt`` and ``5_timing_mbist.txt``): setup +3.1 ps, hold
+11.6 ps in both modes.

Scan ports in the functional modes
----------------------------------

The whole sign-off runs of both routed tops missed setup only on the
through-slice scan ports in ``func`` and ``mbist``: ``scan_out[0..7]`` by
up to 201.5 ps (table_full_1) and 200.9 ps (top route run 2), and
``scan_in[6]`` by 60.6 ps, all under the half-period budget of 417 ps that
holds for the scan ports in every mode. Chain ``c`` leaves slice 3, about
700 um east of its pin. Scan shifts at 200 MHz, and both functional modes
hold ``scan_en`` low by case analysis. The top now passes
``scan_in[7:0]`` into the slices and ``scan_out[7:0]`` out of them through
an AND with ``scan_en`` (``rtl/encap_table.sv``), so that in ``func`` and
``mbist`` these ports are constant and carry no path across the die, and
the pins are quiet in mission mode. The interface specification states the
behaviour, and the bench checks on every core clock that
``scan_out[7:0]`` stays low while ``scan_en`` is low.
