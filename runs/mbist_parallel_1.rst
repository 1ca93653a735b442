MBIST_PARALLEL and cell counts
==============================

Both levels were synthesized with ``MBIST_PARALLEL`` at 2, 4 and 8, with
everything else as in the trial netlist (``make slice_synth top_synth``,
same RTL, same flow settings). Counts are from ``flow/cell_count.py`` and
include the macros.

============== ============ ============ ============ ==================
MBIST_PARALLEL slice cells  slice flops  top cells    MBIST cycles
============== ============ ============ ============ ==================
2              15,190       3,683        8,789        13,412 (bench)
4              15,180       3,680        8,676        8,221 (bench)
8              15,165       3,675        8,640        about 5,200
============== ============ ============ ============ ==================

The parameter moves the count by less than 0.2% at either level. Each
macro keeps its own capture register and its own all-ones and all-zeros
reduction whatever the grouping, so the comparators do not grow with the
number of macros tested at once. Only the controller's group sequencing
and enable decoding change, which is a few dozen cells.

``MBIST_PARALLEL`` is set to 2, the value that comes nearest to the
estimates at both levels. The test then takes 13,412 cycles in the bench's
``mbist`` run, within the limit of 40,000, and fewer macros are active at
once, which also lowers the memory test's supply current.

Both levels stay below their estimates of 24,000 and 14,000 cells. The
estimate assumed logic that the RTL does not need: clock gating took
about 5,000 enable multiplexers out of the slice (run record of the
slice synthesis), and the version manager's sweep and allocation are
sequential, one memory word a cycle. The design is not padded to reach the
estimate. The figure for 8 in the last column is the controller's count
of 2 slice groups of 2,560 cycles plus reinitialization, not a bench run.
