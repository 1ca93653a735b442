Flat timing on top route run 4
==============================

``make flat_timing`` (``scripts/flat_timing.tcl``) linked the final
netlists of top route run 4 and of the rebuilt slice, read the top's SPEF
and the slice's SPEF under each of the four instances, and timed every
mode at SS and FF with the modes' SDC and propagated clocks.

Parasitics
----------

The first pass counted 1,193 drivers without parasitics, as run 1 had
counted 1,181. Listing them (``report_parasitic_annotation
-report_unannotated``) showed 968 clock-tree dummy loads in the slices and
221 at the top, two trunk end buffers (``clk_topeee_buffer_1``,
``clk_topwew_buffer_1``) and the unread ``reg_addr[1:0]``. None drives a
load, so they have no net in a SPEF. The script now counts only loaded
drivers without parasitics as a miss, and reports the others::

   flat: 1193 drivers without a load have no parasitics

It still fails on a slice SPEF cut after its first 100 nets
(``make flat_fail_annotation``), as on a missing SPEF and on a cut
insertion limit. Every loaded driver of both levels was annotated.

Results
-------

=========== ======== ========== ========== ============= ==========
mode        corner   setup WNS  hold WNS   insertion     skew
=========== ======== ========== ========== ============= ==========
func        SS       -139.4     -11.7      948.2         152.2
func        FF       +176.5     -22.8      622.7         84.3
mbist       SS       -139.4     -11.7      948.2         152.2
mbist       FF       +176.5     -22.8      622.7         84.3
shift       SS       +1,970.7   +30.8      930.5         102.7
shift       FF       +2,183.6   -3.6       622.7         70.1
=========== ======== ========== ========== ============= ==========

All in ps; insertion and skew across both levels from the ``clk`` port.

Across the boundary at SS in ``func``:

.. code-block:: text

   flat: func slow boundary bcast    setup -139.4 ps (g_pipe[2].u_bcast_pipe.bcast_data[124]$_DFFE_PP_/QN to u_slice3/u_bcast.bus_data[124]$_DFFE_PP_/D)
   flat: func slow boundary resolve  setup -11.1 ps (resolve2_req_valid to u_slice2/_19050_/ENA)
   flat: func fast boundary fetch    ... hold -22.8 ps (fetch1_req_handle[18] to u_slice1/u_fetch.accepted_handle[18]$_DFFE_PP_/D)
   flat: func fast boundary resolve  ... hold -16.5 ps (resolve1_req_valid to u_slice1/u_resolve.accepted_valid$_SDFF_PN0_/D)

The broadcast bus from the top's pipe registers into slice 3 misses setup
by 139.4 ps here, while the sign-off run, which times the slice by its
Liberty view, finds no miss on that bus (runs/top_signoff_2.rst). In flat
timing the slice's registers are clocked earlier than the view assumes:
at SS they span 796.0 to 902.7 ps from the port, against 846.4 to
926.9 ps in the top's final stage, which adds the slice view's latency to
its clock pin. The view's clock latency and the slice's real tree in the
top's context therefore differ by up to about 50 ps, and the rest is the
bus's wire to the far slice. The hold misses at FF are on pipe inputs,
which the top passes to the slices through one port buffer. These stay
listed under ``flat_timing``, ``clock_insertion`` and ``clock_skew``.
