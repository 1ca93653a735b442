make signoff 1
==============

``make signoff THREADS=10 SIGNOFF_THREADS=4`` in a fresh clone with an
empty build folder. The clone was made at commit ecde1ac and the command
started there; its slice came out with a setup miss of 59.0 ps from the
timing ECO (runs/slice_eco_2.rst), so it was stopped during the slice's
views. Commit 4f367fb changed only the slice's final source (back to the
routed database), pending rows and records. ``make signoff`` was then run
again at 4f367fb in the same clone: every stage through the slice's
routing was unchanged by content and was kept, and everything from the
slice's final database on was built in that run (118 minutes). The
pending file was brought up to date in the clone afterwards (commits
87dc548 and 9390959); the flow reads no pending file.

Results
-------

========================== ======================================== =========================================
check                      slice (build/signoff/encap_slice)        top (build/signoff/encap_table)
========================== ======================================== =========================================
verdict                    SIGNOFF OPEN: slack, electrical, record  SIGNOFF OPEN (rerun): slack, levels,
                                                                    mutants, record
setup, SS                  +37.6 ps                                 -11.6 ps, 1 endpoint (u_vm_retire count)
hold                       -1.9 ps at FF, 2 SRAM data inputs        +0.7 ps
clock pin slew, TT         42.4 ps (at most 60)                     passes
signal slew                1 pin, 331.7 ps at SS                    passes
static drop                0.41%                                    passes (at most 2.0%)
power, TT                  68.58 mW                                 318.47 mW
DRC, LVS, equivalence      pass                                     pass
mutants                    pass (90%)                               25 of 30 (tool row)
die area                   19,179 um2                               159,160 um2
========================== ======================================== =========================================

The top's run in ``make signoff`` (kept as build/signoff/encap_table_run)
ended SIGNOFF FAIL: it read the pending file before the row
``encap_table:macros`` was taken out, and that check now passes, so the
row had nothing to fail under. Everything else failed only under its
pending row. The top's sign-off was run again on the same build with the
pending file of commit 9390959 (build/signoff/encap_table): SIGNOFF OPEN,
25 checks passed, open on mutants, slack, levels and record.
``signoff run --release`` on the slice (build/signoff/slice_release)
fails on slack, electrical and record.

Flat timing (``make flat_timing``, both netlists linked):

================== =============== =============== ==============
mode, corner       setup           hold            insertion, skew
================== =============== =============== ==============
func, SS           -11.6 ps        +23.4 ps        657.7, 103.8 ps
shift, SS          passes          passes          657.7 ps
func, FF           passes          -1.9 ps         450.2, 60.9 ps
shift, FF          passes          passes          --
================== =============== =============== ==============

mbist gives the func figures. Own checks (``make checks checks_fail``):
scan shift through every chain at both levels, the four-state reset run,
the test-mux check at both levels, the SLVT and floorplan checks and the
gate-level memory test (48 of 48 macros in 13,382 cycles, and each faulty
macro alone reported) pass, and each fails on its bad input. ``make
boundary_timing`` gives the slice views up to 72.3 ps from flat timing
at SS and 35.5 ps at FF. ``flat_timing_fails`` and ``boundary_fails`` did
not run, because make stops a target list at its first failure.
