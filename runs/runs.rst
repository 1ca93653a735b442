Runs
====

Each row is one run that decided something. Slack is at SS with 5% OCV
and the clock uncertainty, in ps. Hold is the worst hold slack with ideal
clocks. Area is the standard cell area without taps.

=========================== ========== ========= ========== ======= ========= ===== ============
run                         stage      WNS       TNS        hold    overflow  DRC   area, um2
=========================== ========== ========= ========== ======= ========= ===== ============
slice_synth_1               synthesis  --        --         --      --        --    2,183.5
slice_place_1, run 1        placement  -302.2    -58,192    --      --        --    --
slice_place_1, run 6        placement  +0.8      0          --      --        --    --
slice_grt_1                 global     -32.5     -1,334     --      0         --    --
top_place_1                 placement  -411.7    -117,299   -4.7    --        --    --
top_place_2                 placement  -15.3     -15.3      +11.7   --        --    1,941
=========================== ========== ========= ========== ======= ========= ===== ============

mbist_parallel_1 compares cell counts at three values of ``MBIST_PARALLEL``
and has no layout.
