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

Review of the clocking change
-----------------------------

The clocking plan with the trees laid by script and the trunk's new
spacing was reviewed before it was built, from the requirements and the
specification alone. Rows C1 to C7 list what that review showed. The
measured figures come from the runs named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Worked stage by stage, the trunk has five buffers and a tap to the
       farthest slice pin (about 302 ps) and the slice's gated path six
       cells (267 to 313 ps), so the parts come to 541 to 589 ps, not
       500.
     - high
     - The budget names the six cells and holds the trunk at 280 ps,
       above the clock tree stage's 276 ps. The built slice measures
       180.8 to 220.5 ps on its own extraction, inside its 230 ps.
     - ``runs/slice_cts_4.rst``, ``runs/top_clock_3.rst``, flat timing
       in make signoff 8
   * - C2
     - A gate that drives eight leaves directly over 150 um of net has a
       209 ps slew at SS, and over 245 um it breaks the kit's 320 ps limit.
     - medium
     - None in the plan. The rule keeps the eight leaves inside a box of
       50 um half perimeter, whose net stays near 100 um. The sign-off
       command's electrical check passed on the built slice.
     - sign-off electrical, encap_slice, in slice_cts_4 and make
       signoff 8
   * - C3
     - The top's and a slice's registers share no clock path after the
       row's centre, so at FF with 5% OCV the broadcast bus, MBIST and
       count event paths miss hold by 18 to 31 ps if nothing is added.
     - high
     - No change to the clock structure. The top's hold repair reads the
       slices' early and late views at FF and buffers these paths, as it
       did on the tree builder's trees.
     - flat timing at FF in every mode, and the top's sign-off corners,
       in make signoff 8
   * - C4
     - Scan shift hold on the chain links from slice to slice misses by
       5 to 14 ps for the same reason, at any shift period.
     - medium
     - No change. The top repairs shift-mode hold with a 40 ps margin at
       global route, and the slices' scan ports keep their budgets.
     - flat timing in shift at FF, and ``make checks`` scan shift, in
       make signoff 8
   * - C5
     - The SRAM lead was stated without a corner. Set at SS, 40 to 60 ps
       shrink to 13 to 26 ps at FF, where the macros' 50 ps input hold
       binds. The reason given (room on the read path) was backwards.
     - medium
     - The specification sets the window at FF (40 to 60 ps) with at most
       90 ps at SS, as the flow does, and names the input setup paths as
       the ones that pay. The routed slice leads by 45.0 to 55.2 ps at FF.
     - ``runs/slice_cts_4.rst``, sign-off slack on the macro inputs
   * - C6
     - Taken over every clock sink, the SRAM pins' lead adds to the
       registers' spread and the skew across both levels can pass 100 ps.
     - low
     - The skew is taken over the register clock pins. The SRAM pins
       have their own window, and the specification says so.
     - flat timing's skew over the flip-flops, make signoff 8
   * - C7
     - The slice's clk pin at the middle of its north edge lies over
       bank 3, where no row can hold the root and spine buffers.
     - low
     - The buffers are legalized into the north end of the channel
       between banks 2 and 3, about 9 um west of the pin, and the
       specification says so.
     - ``runs/slice_cts_4.rst``
