Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each fault that could be shown is listed with its failing case, its
severity, the fix and the test or run that covers it. Rows R13 to R16 come
from a second review of the plan, made after the first rows were fixed.
Test names are the bench runs (``+test=NAME``) and the flow's run records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A run is freed once the epoch it was queued in drains, while a
       packet of an older epoch still holds it and then fetches another
       template.
     - high
     - No advance for a commit that replaces nothing. The head is freed
       only when its epoch and every older one are zero, after the event
       pipelines have emptied. Runs free in order.
     - run ``r1_epochs``, protocol models ``retire_msg`` and
       ``retire_pipe``
   * - R2
     - A miss was not counted, but its drop retires a count that a live
       hit still needs.
     - high
     - Every accepted resolve is counted, hit or miss, and a miss
       returns its epoch.
     - run ``r2_r3``
   * - R3
     - Per-slice counts go negative on one slice and never drain on
       another when packets retire on their egress pipe.
     - high
     - Equal-depth event pipelines into one count per epoch, summed over
       the slices.
     - run ``r2_r3``
   * - R4
     - 65,536 hits in one epoch wrap a 16-bit count to zero and free a
       live run.
     - high
     - 32-bit counts that saturate, set a sticky error and mark the
       epoch bad, never idle.
     - unit test of ``vm_retire`` at 4 bits, model ``retire_msg`` with
       a saturated count
   * - R5
     - Handles from before a core reset retire afterwards and underflow
       or drain the new counts.
     - high
     - Resolve stays disabled after reset. Fetch and drop are served but
       not counted until the first enable.
     - run ``r5_reset``
   * - R6
     - The kit's SRAM models OR writes, so March C- fails, the clear
       leaves X and a reused run holds two templates.
     - high
     - Project SRAM models that overwrite, read X with ``ce_in`` low and
       start with X, named as the macros' models.
     - runs ``mbist`` and ``workload`` on the project models
   * - R7
     - MBIST started during traffic and a sweep destroys live templates
       and a queued run is later freed while live.
     - high
     - Start only when idle, drained and every count zero, else refused.
       Ready is low during the run, and everything is initialized again
       afterwards.
     - run ``r7_mbist``
   * - R8
     - A slab-order shifter sends 1,792 nets across the slice's midline
       against about 2,000 tracks.
     - high
     - Bit-interleaved template pins and an 8:1 select at each column,
       about 512 nets across the midline.
     - slice global route run record
   * - R9
     - SRAM clocks 60 ps late need about 6,000 hold buffers a slice.
     - medium
     - SRAM clock pins 40 to 60 ps early, set after the tree is built.
     - fast-corner hold at macro inputs after the clock tree (not run
       yet)
   * - R10
     - 800 um of trunk in RVT gives about 650 ps of insertion against
       595.
     - medium
     - LVT clock buffers and flip-flops, an M6 trunk, 330 ps to each
       slice and 230 inside.
     - insertion and skew across both levels after the clock tree (not
       run yet)
   * - R11
     - A transfer acknowledged just before ``rst_n`` asserts is completed
       or repeated, depending on whether a short acknowledge is caught.
     - medium
     - The ``clk_reg`` side decides the outcome from its own copy of the
       reset, and the core side never executes a request pending across
       its reset.
     - run ``r11_offsets``
   * - R12
     - The die at the slices' height is 4.6:1, not 4:1.
     - low
     - The north strip is sized to bring the die to 4:1, with decap in
       its spare area.
     - top floorplan check of width over height
   * - R13
     - After a core reset, the first COMMIT, or an MBIST run, overwrites
       a slab that a handle from before the reset still fetches.
     - high
     - A software-set DRAINED bit, cleared by core reset. COMMIT,
       RELEASE, MBIST start and resolve enable are refused until it is
       set.
     - run ``r5_reset``
   * - R14
     - Packets that retire while resolve is disabled are never
       subtracted, so MBIST is refused forever and a later advance hangs.
     - high
     - Decrements are ignored only from reset until the first resolve
       enable. After that every fetch and drop is counted.
     - run ``r5_reset``
   * - R15
     - With long-lived packets and steady commits, the epoch just left
       is never zero, so no old run is freed and COMMIT runs out of
       space.
     - high
     - Each queue entry keeps the epoch that was left, and the head is freed
       when that epoch and every older one are zero.
     - run ``r1_epochs``, model ``retire_msg``
   * - R16
     - A full slab table can't be changed or emptied, since a replacing
       COMMIT must allocate first and BIND frees nothing.
     - high
     - A RELEASE command that invalidates the run's IDs, advances the
       epoch and queues the run without allocating.
     - run ``alloc_full``

Faults found later
------------------

These were found by the protocol models, the flow and the project's own
checks after the review, and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - After a core reset, a handle from before the reset is dropped just
       before software sets DRAINED and RESOLVE_EN. Its decrement arrives
       after counting starts and takes a count below zero.
     - high
     - The enable and counting start 16 cycles after DRAINED is set.
     - model ``retire_msg`` (``bad_enable_early`` fails), bench runs
       ``drop_enable`` and ``r5_reset``
   * - L2
     - A resolve accepted just before resolve is disabled has its
       increment on the way when MBIST starts with every count at zero.
     - high
     - A start within 16 cycles of resolve being disabled is refused.
     - model ``retire_msg`` (``bad_mbist_early`` fails), bench run
       ``r7_mbist``
   * - L3
     - The slice's readies were gated by its reset input, a port-to-port
       path of -207 ps against the north and south budgets.
     - medium
     - The readies come straight from registers that take the reset one
       cycle ahead of the pipelines.
     - ``runs/slice_place_1.rst``
   * - L4
     - Flat synthesis merged the wrappers' test select into the functional
       decode, putting two or three test gates on a macro input.
     - medium
     - Wrappers are kept apart until mapping and each test multiplexer is
       one AO22 cell.
     - ``make check_test_mux`` on the synthesized and final netlists
