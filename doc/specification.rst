Specification
=============

The encapsulation template table stores the encapsulation headers that the
four 800 Gb/s pipes of a provider edge router prepend to packets. A route's
next hop carries a 10-bit encapsulation ID. On ingress a pipe resolves the
ID into a 20-bit handle, and on egress it fetches the template that the
handle names, up to 128 bytes, in one cycle. Software changes templates
while traffic runs, and the version manager makes sure that a packet always
leaves with the template it was resolved for.

The block is built in ASAP7 at 1.2 GHz (833 ps). It holds four identical
slices, one hardened partition (``encap_slice``) placed four times, and a
top (``encap_table``) with the version manager, the register port and the
memory test sequencer. Ports, registers and the outcome of every meeting
of requests are given in the interface description. This page gives the
function, the pipelines, the sequences and the physical plan.

Function
--------

Each slice holds every template. Its two 256x64 descriptor macros store one
32-bit descriptor for each of the 1,024 IDs, and its eight 256x128 slab
banks store 2,048 slabs of 16 bytes. Slab ``s`` lives in bank ``s[2:0]``,
row ``s[10:3]``. A template occupies a run of up to 8 consecutive slabs
that never crosses a multiple of 32, so its slabs always sit in distinct
banks and can be read in one cycle.

Resolve reads the descriptor of the requested ID and returns a handle
made of the slice's current epoch, the length minus one and the base slab.
Fetch reads the eight banks at once, rotates the slabs into template order
and zeroes the bytes past the length. A handle can be fetched on any slice,
because packets are resolved on their ingress pipe and edited on their
egress pipe.

Every resolve that a slice accepts, hit or miss, counts one packet in
flight for its epoch, and every fetch or drop retires one. The counts are
kept at the top, summed over the four slices, because a packet usually
retires on another slice than the one that resolved it. A run that a
commit replaces is queued and returned to the free map only once no packet
that could hold it remains in flight.

Throughput
~~~~~~~~~~

Each port accepts one request a cycle. The version manager issues at most
one broadcast command every 128 cycles, and a broadcast write takes one
cycle from the port that owns the memory it writes (a descriptor write
from resolve, a slab write from fetch). Each port therefore accepts at
least 127 requests in any 128 cycles:

   1 / 0.833 ns x 127 / 128 = 1,191 M requests per second

against the 1,190 M per second that 800 Gb/s of 64-byte packets need
(800 Gb/s over 84 bytes on the wire, preamble and gap included).

Resolve pipeline
----------------

A request accepted at edge ``n`` is sampled by the pipe as a response at
edge ``n+4``.

====== =============================================================
edge   stage
====== =============================================================
n      input register for the ID, where the epoch tag is sampled and
       the increment event is sent
n+1    the descriptor macro samples its address
n+2    read data captured beside the macro pins, with no logic before
       the register
n+3    half select, decode, handle, output register
n+4    the pipe samples the response
====== =============================================================

The epoch tag is taken before the descriptor read, and the epoch command
on the bus follows every descriptor write of a sweep by at least 128
cycles, so a packet that read an old descriptor always carries an epoch no
newer than the one in which that descriptor was replaced.

Fetch pipeline
--------------

A fetch accepted at edge ``n`` is sampled by the pipe as a response at edge
``n+5``, within the limit of 6.

====== =============================================================
edge   stage
====== =============================================================
n      input register for the handle and the drop flag
n+1    each bank samples row ``base[10:3]``, or ``base[10:3]+1`` for
       banks below ``base[2:0]``
n+2    8 x 128 read bits captured beside each bank's pins, and the decrement
       event for the handle's epoch
n+3    8:1 select of every output bit from a one-hot ``base[2:0]``,
       registered at the bit's column
n+4    bytes at and beyond the length zeroed, output register at the
       south edge
n+5    the pipe samples the response
====== =============================================================

Output slab position ``p`` takes bank ``(base[2:0] + p) mod 8``. The
template pins are interleaved by bit: bit ``b`` of positions 0 to 7 sit
side by side, so output column ``b`` draws bit ``b`` from every bank and
each bank's 128 bits cross the slice once. About 512 nets cross the
slice's midline, against 1,792 for a shifter in slab order.

A drop retires its count in the same slot and reads nothing. The decrement
is sent after the banks have been read, so a run can never be freed while a
fetch of it is still reading.

Broadcast bus
-------------

=============== ====== ======================================================
field           width  meaning
=============== ====== ======================================================
bcast_valid     1      a command this cycle
bcast_kind      2      0 slab write, 1 descriptor write, 2 epoch
bcast_addr      11     slab index, descriptor word (ID[9:1]) or epoch
bcast_data      128    slab bytes, or the two descriptors of the word
=============== ====== ======================================================

The bus is registered once above each slice at the top and once at the
slice's north port. A descriptor or slab write lowers the owning port's
``req_ready`` for exactly one cycle and reaches the macro at the edge after
that cycle. Requests accepted before the low cycle read the old contents
and requests accepted after it read the new ones.

Version management
------------------

The register port writes a template into the staging buffer (32 words)
and then issues a command.

COMMIT
   The free map is searched word by word, in order 0 to 63, for
   ``ceil(length/16)`` consecutive free slabs, taking the lowest start in
   the first word that has room. The slabs are marked used and broadcast
   one every 128 cycles, four staging words each. When the commit replaces
   an old run, the master copy is then swept, every bound ID whose base is
   the old base is given the new base and length, each changed slice word
   is broadcast, the epoch advances, and the old run is queued with the
   epoch that was left. A commit that replaces nothing leaves the epoch.

BIND
   One descriptor is written to the master copy and broadcast with its
   partner in the same slice word.

RELEASE
   The master copy is swept as for COMMIT, and every ID on the given run
   loses its valid bit. The epoch advances and the run is queued. RELEASE
   allocates nothing, so it can empty a full table.

Epochs and in-flight counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

There are four epochs, with one 32-bit count each. Each slice sends an
increment event per accepted resolve and a decrement event per accepted
fetch or drop, both tagged with the epoch. The events pass through
registers of equal depth from every slice, and up to four increments and
four decrements are added into the counts each cycle.

A count that would rise above 2^32-1 or fall below zero stays at its
limit, sets ERROR.COUNT_RANGE and marks its epoch bad until the next core
reset. A bad epoch is never reported idle, so a run that it could hold is
never freed and the version manager never re-enters it. Only a core reset
recovers from that.

Decrements are ignored from a core reset, or from the end of a memory
test, until software first sets RESOLVE_EN. Handles issued before the
reset can leave the pipes meanwhile without driving a count negative.
From the first enable on, every fetch and drop is counted whatever the
enable's value, so software can disable resolve, wait for every count to
reach zero, and then start the memory test.

Advance and retire rules
~~~~~~~~~~~~~~~~~~~~~~~~

Let ``c`` be the current epoch. The version manager

- advances from ``c`` to ``c+1`` only when ``count[c+1]`` is zero, the
  epoch is not bad, and no queued run is tagged ``c+1``,
- waits 16 cycles after it broadcasts an advance before it judges any
  count or makes the next advance, so that every increment sent under the
  old epoch has arrived,
- frees the queue's head, tagged ``t``, when every epoch from ``c+1`` up to
  ``t`` (counting forward) has a zero count, and frees runs in queue order.

A packet that can hold a queued run was resolved in epoch ``t`` or earlier,
because the run was replaced in every slice before the advance out of ``t``
was broadcast. The epochs from ``c+1`` to ``t`` are exactly the epochs that
are no newer than ``t`` and can still have packets in flight, so the rule
frees a run as soon as its own epoch and every older one have drained. It
does not wait for epochs newer than ``t``, so steady commits with long-lived
packets still free old runs. A commit that needs the retire queue while it
is full waits, with BUSY set, until the head is freed.

Retire protocol models
----------------------

The epoch, in-flight count and retire queue protocol of the version manager
decides when a run may be reused, so it is model-checked in Murphi. Two models are kept in ``model/``. ``retire_msg.m`` works at
the level of messages and commands, and ``retire_pipe.m`` steps one slice's
resolve and fetch pipelines and the top's counts cycle by cycle. You run them
with ``make model``, which needs the ``rumur`` package and is not part of CI.
Each configuration is generated with rumur, compiled with
``cc -O2 -mcx16 -lpthread``, run on two threads with a limit of 300 seconds,
and passes only when the checker reports no error. ``make model-bad`` runs
broken variants of both models and passes only when each one fails with its
expected message, so you can see that every check is able to fail.

Message model
~~~~~~~~~~~~~

The message model contains the version manager (COMMIT with and without
REPLACE, BIND, RELEASE, epoch advance, tagged retire queue, free map), two
slices, packets that hold a handle, the count events on their way to the top,
the core reset, the memory test and the software writes of CTRL. A packet is
resolved on either slice with that slice's epoch and descriptor, and is
fetched or dropped on either slice in any order. Increments and decrements
reach the counts after any delay, and the drain wait after an advance ends
once both slices hold the new epoch and every increment tagged earlier has
arrived. A fetch compares the slab contents in its slice with the template
version that the descriptor named when the packet was resolved.

The following sizes are the smallest at which two packets, two slices and
three queued runs collide across all four epochs.

================== ====== ===================================================
item               size   reason
================== ====== ===================================================
runs               3      one bound run and two queued, or three queued
packets            2      two handles in flight, enough to saturate a count
slices             2      resolve on one slice and retire on the other
epochs             4      as in the design, so the queue wraps
count range        0 to 1 a second increment saturates the count
IDs                1      the sweep repoints or clears one descriptor
================== ====== ===================================================

The model is checked in four configurations, because all features together
run past five minutes. The base configuration has traffic, every command,
resolve enable and disable, and saturation, and each of the others adds one
feature. The reset configuration has two runs instead of three, which keeps it
at 14 seconds against about 230 with three. The figures below are from two
threads.

=============== ============================================== ========== =======
configuration   contents                                       states     seconds
=============== ============================================== ========== =======
``msg_base``    traffic, commands, enable and disable          2,768,490  53
``msg_reset``   the base and one core reset, two runs          905,768    14
``msg_mbist``   the base and memory test starts                6,214,558  121
``msg_steady``  the base under steady traffic (below)          64,795     1
=============== ============================================== ========== =======

The following properties are checked.

=================================================== =====================================
property                                            kind
=================================================== =====================================
a run held by a packet resolved since the last      invariant
reset is never in the free map
a fetch reads the template it was resolved for      assertion at every fetch
no count goes below zero unless it saturated        assertion at every decrement
queued runs are tagged with consecutive epochs      invariant (order)
that end just before the current one
a queued run is neither free nor bound              invariant
commands complete and the queue empties, or a       liveness (reachable from every state)
count has saturated
under steady traffic the queue comes back to at     liveness (reachable from every state)
most one run
=================================================== =====================================

Under steady traffic a packet lives across two epoch advances, and software
issues a command only while the current epoch has a packet in flight. This is
the case in which commits come faster than packets leave. Note that the
liveness checks find a path back to the idle state from every reachable
state. They do not assume fairness, and a reset is never used as the way
back.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps one slice and the top edge by edge. Resolve takes
the epoch tag and sends its increment at edge n, the descriptor macro samples
at n+1, data is captured at n+2 and the handle is registered at n+3. Fetch
registers the handle at n, the banks sample at n+1, the decrement is sent at
n+2 and the response leaves after n+4. A drop sends its decrement at n+2 and
reads nothing. Bus commands pass four registers from the version manager.
The slice drops the ready of the owning port while the command is in the
third register and applies it at the edge after the fourth, so no read shares
an edge with a write. Count events pass two registers (slice and top) before
the count changes. The version manager issues its slab write, sweep and epoch
advance any number of cycles apart, one a cycle at most, which contains every
schedule that the bus limit of one write in 128 cycles allows. After an
advance the queue head waits ``EVENT_DRAIN_CYCLES`` (16) cycles, then is freed
when its epoch and every older one are zero. The model has two runs, two
handles and one ID.

It checks that every held run stays allocated, that every bank read finds the
contents that its handle was resolved for, and that a resolve that read a
descriptor since replaced carries the epoch that was left or an older one.
It has 80,532 states and runs in about a second.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- More than one ID, so the sweep writes at most one descriptor. Several
  descriptor writes use the same order on the bus and are not expected to
  change the result.
- Three runs in the reset configuration. It has two, which is enough for a
  pre-reset handle, one commit and one queued run.
- Allocation failure (NO_SPACE), BAD_LENGTH and refused commands, which change
  no protocol state.
- The register port, its clock and its reset. Software writes are single
  atomic steps.
- Slab data other than a version bit per run, and the 32-bit count width. The
  count saturates at 1 instead of 2^32-1.
- Four slices. The message model has two and the pipeline model one. The
  pipelines of the four slices have equal depth, so a third and fourth slice
  add no new ordering.
- In the message model, the second slice lags the first by at most one bus
  command, because bus commands are 128 cycles apart and the broadcast
  registers have equal depth. The pipeline model uses one slice for the same
  reason.
- The memory test itself. Its start conditions and the reinitialization
  after it are modelled, and every template reads as garbage afterwards.
- The core reset in the pipeline model.

Decisions made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An epoch advance also waits until the drain wait of the previous advance has
  ended. The drain wait is 16 cycles and two advances are at least 256 cycles
  apart, so this costs nothing, and without it the message model would have
  to assume the timing.
- COMMIT with REPLACE and RELEASE may name any allocated run that is not
  queued, including one that no ID uses any more after a BIND. Software may
  BIND an ID away from a run and release that run later.
- A saturated count is frozen in the model. Later increments and decrements
  of that epoch are ignored and the epoch is never idle again until a core
  reset or the memory test. The RTL lets the count move again but keeps the
  epoch marked bad, which has the same effect on every freeing and advance
  decision. Its queued runs stay queued and no advance enters that epoch, so
  commands stop. This is the intended outcome of COUNT_RANGE.
- Software sets DRAINED only when no pre-reset handle is held by a pipe.
  Decrements of those handles can still be on their way at that moment.
- A decrement reaches the top after the increment of the same packet, because
  the event pipelines have equal depth and a handle returns four cycles after
  its resolve.

Broken variants
~~~~~~~~~~~~~~~

``make model-bad`` sets one or two constants of a model and expects the
checker to stop with the message given. Every variant fails as expected.

======================== ======================================== ========================================
variant                  change                                   failure
======================== ======================================== ========================================
``bad_free_tag_only``    tag epoch alone frees the head, and a    held run is never free
                         commit without REPLACE advances
``bad_free_all_epochs``  every epoch but the current one must be  queue never grows under steady traffic
                         zero, steady traffic                     (liveness)
``bad_enable_early``     enable takes effect at once after reset  count below zero
``bad_mbist_early``      start ignores increments on their way    count below zero, or a fetch reads
                                                                  another template
``bad_saturate``         a saturated count keeps counting         held run is never free
``bad_pipe_short_drain`` ``EVENT_DRAIN_CYCLES`` of 2              held run is never free
``bad_pipe_epoch_first`` epoch command ahead of the sweep         old descriptor carries the old epoch
======================== ======================================== ========================================

Findings
~~~~~~~~

Each finding below has a bench test. The sequences are given at the top-level
ports.

**Decrement of a pre-reset handle counted after the enable.** After a core
reset, a pre-reset handle is dropped, software sets DRAINED and RESOLVE_EN,
and the drop's decrement reaches the top after COUNTING is set. The decrement
takes a count below zero, which sets COUNT_RANGE and loses one packet from the
count of an epoch that later traffic uses. The fix is that the top sets
COUNTING, and raises the resolve enable of the slices, only once
``EVENT_DRAIN_CYCLES`` have passed since DRAINED was set. Bench sequence:

#. After INIT_DONE, write CTRL with RESOLVE_EN and DRAINED set.
#. Resolve an unbound ID on ``resolve0`` and keep the handle (a miss in
   epoch 0). COUNT0 reads 1.
#. Assert ``rst_n`` alone for 4 cycles with the handle held, then wait for
   INIT_DONE.
#. Drop the handle on ``fetch2`` at edge d.
#. Write CTRL with RESOLVE_EN and DRAINED set, with ``reg_req`` rising at
   offsets from 0 to 20 ``clk`` cycles after d, one offset a pass. Software
   sets DRAINED only after the last drop has been accepted, so the transfer
   starts after d.
#. Expect ERROR.COUNT_RANGE clear and COUNT0 to COUNT3 at zero, then resolve
   and drop one handle and expect COUNT0 back at zero.

**Memory test started with an increment on its way.** A resolve is accepted
just before the enable is cleared, and the memory test start is evaluated
before its increment reaches the counts. Every count reads zero, so the test
starts. The handle then either fetches the pattern left by the test, or its
events arrive after the reinitialization and take a count below zero once
COUNTING is set again. The fix is that a start is refused until
``EVENT_DRAIN_CYCLES`` have passed since RESOLVE_ACTIVE fell. Bench sequence:

#. After INIT_DONE, write CTRL with RESOLVE_EN and DRAINED set, and request
   an unbound ID on ``resolve1`` every cycle.
#. Write CTRL with DRAINED only, and then MBIST_CTRL.START at once. Keep the
   last handle that ``resolve1`` returns.
#. Expect ERROR.MBIST_REFUSED set and STATUS.MBIST_RUNNING clear.
#. Drop every handle, write MBIST_CTRL.START again, and expect the test to run
   and pass.

**Old free rule starves under steady traffic.** With the rule that frees the
head only when every epoch other than the current one is zero, steady traffic
keeps the epoch just left busy, so no run is ever freed and the queue grows
until the free map is empty. The rule that needs only the tag epoch and older
ones to be zero frees a run once the packets of its epoch have left. The
model checks this in the steady configuration and fails with the old rule.
Bench sequence:

#. COMMIT a 128-byte template without REPLACE and BIND ID 5 to its base.
#. Repeat 300 times: resolve ID 5 on ``resolve0`` and keep the handle, COMMIT
   a new 128-byte template with REPLACE of the base that ID 5 uses, and then
   fetch on ``fetch3`` the handle kept two commits earlier and check it
   against the template it was resolved for.
#. Expect no NO_SPACE. The free map holds 256 runs of 8 slabs, so the old
   rule would run out before the 257th commit.

**Tag-only rule with advances that queue nothing.** If a commit that replaces
nothing advanced the epoch, and the head were freed when its tag epoch alone
is zero, a packet of an older epoch could still hold the freed run. This is
the first finding of the design review, and the model finds it again in that
variant. Because every advance now queues exactly one run and runs are freed
in order, the tag-only rule would also be safe in this design, since the
entries of the older epochs are ahead of it in the queue. The RTL keeps the
rule with the older epochs, so that a later change to the advance cannot bring
the fault back. Bench sequence, which is also the run of the design review
finding:

#. COMMIT template A without REPLACE and BIND ID 5 to its base.
#. Resolve ID 5 on ``resolve0`` and keep the handle.
#. COMMIT template B without REPLACE, then RELEASE the base of A.
#. COMMIT three more templates without REPLACE and one with REPLACE of B,
   keeping the handle throughout.
#. Fetch the handle on ``fetch1`` and expect template A. No COMMIT may return
   the base of A while the handle is held.

**Saturated count that is taken as idle.** If a saturated count kept
taking decrements and were judged by its value alone, it would reach zero
while packets of its epoch are still in flight, and their run would be freed.
The epoch must stay bad and never be reported idle. The unit test of the
count logic at a reduced width covers it.

**Drain wait and bus order.** In the pipeline model the queue head is freed
too early when ``EVENT_DRAIN_CYCLES`` is 2 or less. A resolve accepted in the
cycle after the advance still reads the old descriptor, and its increment
reaches the count two cycles after the head was freed. The check holds from
3 cycles on, so the value of 16 leaves 13 cycles of margin for the bus and
event registers. Note that this margin holds for four bus registers and two
event registers. If the RTL adds registers on either path, the model must be
run again with its depths. When the epoch command goes on the bus ahead of the
sweep's descriptor write, a resolve can take the new epoch and read the old
descriptor, and the model fails. The sweep must stay ahead of the advance.

The model also shows where the plan is stricter than it needs to be. Taking
the epoch tag at any resolve stage up to the output register, or sending the
decrement when a fetch is accepted, passes at these depths, because the port
whose memory is written stalls for the write cycle. The plan's choices are
kept, and they give margin if the bus timing changes.

Initialization
--------------

Core reset is asserted asynchronously and released through a two-stage
reset synchronizer at the top. A ``sync_2ff`` then brings it into the
logic as a synchronous reset. Its second stage has one copy for the top
units and one for each slice, so the top and all four slices take the
reset at the same edge. After it is released:

1. Each slice writes zero into all 256 rows of both descriptor macros.
2. The top clears the master copy, marks all 2,048 slabs free, empties the
   retire queue and sets every count and the epoch to zero.
3. INIT_DONE is set once both have finished, within 300 cycles.

Resolve stays disabled until software sets RESOLVE_EN, which is refused
until software has set DRAINED. The enable reaches the slices, and
counting starts, 16 cycles after DRAINED is set at the earliest, because
the decrement of the last handle dropped before DRAINED may still be on its
way to the counts. Fetch and drop are served meanwhile and
not counted. Slab banks are not cleared, so a handle issued before the
reset still reads the template it was issued for, as long as no COMMIT
overwrites its run. COMMIT and RELEASE are refused until DRAINED is set
for that reason. Software sets DRAINED once every handle from before the
reset has been fetched or dropped, or at power-up when there are none.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset (``rst_n``) alone clears the whole ``clk`` domain and
initializes it as above. The ``clk_reg`` side of the register port keeps
running and sees the reset through a reset synchronizer and two more
flip-flops, at most four ``clk_reg`` edges after its assertion. A transfer
whose ``reg_ack`` has not risen by then, or that starts after a core reset
and before the register port has seen INIT_DONE, is acknowledged with read
data zero and has no lasting effect. The core side only accepts a request
after it has seen the request line low once since its reset, so a request
pending across the reset is never executed.

Register port reset (``rst_reg_n``) alone resets the ``clk_reg`` side of
the handshake only, at the third or fourth ``clk_reg`` edge after the
assertion, and requests are ignored from then until the fifth ``clk_reg``
edge after the release. ``reg_ack`` changes only at ``clk_reg`` edges, so
the port and the master agree at every edge on whether a transfer was
acknowledged, in the reset too. The crossing into the core finishes a
transfer in progress, and the master repeats it after the release unless
it saw it acknowledged. A repeated write takes effect once and a repeated read
is read again, as the Register port reset section of the interface
description gives. A command or memory test that has started runs to its
end, and every core register keeps its value.

Memory test
-----------

Five controllers (``mbist_ctrl``), one in each slice and one at the top,
run March C- (up or down w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up or down r0) with solid backgrounds. Each tests ``MBIST_PARALLEL``
macros at a time, one operation a cycle, so a group of 256-row macros
takes 10 x 256 = 2,560 cycles. The top's 32-row macros take part only at
addresses below 32.

================== ======== ======== =================================
controller         macros   groups   cycles
================== ======== ======== =================================
slice (x4)         10       5        12,800
top                8        4        about 8,000
================== ======== ======== =================================

The top's initialization after the test starts once all five controllers
have reported done, and each slice reports done after its own descriptor
clear. With ``MBIST_PARALLEL`` at 2 a slice has 5 groups, so the test and
the initialization take at least 5 x 2,560 + 512 = 13,312 cycles, within
the requirement of 40,000. Each controller compares the capture register
of every macro, two edges after it issues a read, against all ones or all
zeros, and keeps one sticky fail bit a macro.

The test starts only when resolve has been disabled for 16 cycles, every
count is zero and no epoch is bad, DRAINED is set, INIT_DONE is set and no
command runs.
Otherwise it is refused with ERROR.MBIST_REFUSED. The pipes' ready
outputs are low for the whole run. RESULT and ERROR are cleared when the
test starts, as by a core reset. Afterwards the rest of what a core reset
initializes is initialized again, except DRAINED and the command argument
registers, and resolve stays disabled until software enables it.

Each SRAM wrapper holds the one test mux allowed on every macro input. Its
select is the MBIST select or'ed with ``scan_en``, and its test side holds
``ce_in`` low during scan, so a functional register reaches every macro
input through one mux. Read data goes straight to its capture register.

The macros are simulated through the project's own models, which
overwrite on write, read X while ``ce_in`` is low and start with X in every
word. The kit's models OR each write into the stored word, which would fail
March C- on every macro and leave a reused run holding two templates.

Clocks and modes
----------------

======== ============ ========================= ===============================
clock    port         period                    use
======== ============ ========================= ===============================
clk      ``clk``      833 ps (func, mbist),     core, slices, version manager
                      5 ns (shift)
clk_reg  ``clk_reg``  4 ns (func, mbist),       register port handshake side
                      5 ns (shift)
======== ============ ========================= ===============================

The two clocks are asynchronous. Uncertainty is 25 ps for setup and 8 ps
for hold in every mode, and 5% on-chip variation is applied to cells and
nets. Setup is timed at SS (0.63 V, 100 C) and hold also at FF.

======= ========================= =========================================
mode    case analysis             timed
======= ========================= =========================================
func    scan_en 0, test_mode 0    every functional path
shift   test_mode 1               scan chains, capture and ``scan_en`` paths
                                  at 200 MHz
mbist   scan_en 0, test_mode 0    functional and memory test paths
======= ========================= =========================================

Crossings between the clocks go through two-stage synchronizers
(``sync_2ff``) for the request and acknowledge levels and the core's
INIT_DONE, and through held data qualified by them for address, write data
and read data. Both resets are synchronized in their own domain, and
``test_mode`` bypasses the synchronizers so that scan controls the reset.

Scan
----

Every flip-flop is a scan flip-flop except the synchronizers' first stages
and the reset synchronizers' registers, which have asynchronous resets that
ASAP7's scan flip-flops lack. Every clock gate is an ``ICGx*`` cell with
``SE`` on ``scan_en``. There are ten chains at the top. Chains 0 to 7 pass
through the four slices in pipe order, eight chains a slice, through the
north strip, and chains 8 and 9 hold the top's ``clk`` and ``clk_reg``
registers, so no chain mixes the clocks. No chain is longer than 3,000
flip-flops or ends on a synchronizer's first stage. A register behind a
clock gate loads only when its enable says the data is stable, so it is
not a synchronizer's first stage even where its data comes from the other
clock: the register port's read data register is a scan flip-flop.

``scan_en`` reaches every ``SE`` pin through a tree laid by script
(``flow/scan_enable_tree.tcl``) in the placement stage of each level,
ahead of repair. Leaf buffers take clusters of at most 24 loads within 40
um in the slice and 50 um at the top, and each level above takes groups of
those (8 within 120 um, then 8 within 400 um in the slice; 8 within 150 um,
6 within 400 um and 4 across the die at the top), up to a root buffer
beside the port's buffer. Every load passes the same number of levels, and
a connection longer than 120 um gets a repeater every 120 um. The four
slice pins are loads of the top's tree like its own registers.

Floorplan
---------

The die is a rectangle of about 4:1 beside the pipes. The four slices
stand in a row along the south edge, all R0, pipe 0 at the west. A strip
about 5 um tall below them holds the top's port buffers, a west margin of
about 5 um carries the clock and the west pins' buffers up to the north
strip, and the north strip holds the top.

Slice
~~~~~

The slice's ten macros stand in one row along its north edge, the two
descriptor macros stacked in one column at the west end and the eight slab
banks in slab order. Every macro has its pins on one vertical edge on M4,
so neighbours face each other in pairs (MY then R0) around shared channels
that hold the capture registers and the wrapper muxes.

=========================================== ================================
item                                        size
=========================================== ================================
256x128 bank                                16.72 x 84.0 um
256x64 descriptor macro, two stacked        16.72 x 84.0 um
macro columns                               9 x 16.72 = 150.5 um
pin channels, 5 of 7 um                     35 um
slice width                                 about 185 um
macro row                                   84 um
band below the row                          about 26 um
slice height                                about 110 um
=========================================== ================================

The band holds resolve, the output select and the output registers along
the south edge. The macros block M1 to M4 only, so the select's nets cross
the slice on M5 and M6 above them. The slice routes on M1 to M6 and has its
supply pins on M6. Its outline is set from a starting utilization of 48%
once its cells are counted, because the slice is bound by wiring rather
than by cells.

Top
~~~

=========================================== ================================
item                                        size
=========================================== ================================
slices, 4 x 185 um + 3 channels of 12 um    776 um
west margin                                 5 um
south strip + slice + north strip           5 + 110 + 80 = 195 um
die, about 4:1                              about 781 x 195 um
=========================================== ================================

A die that stops at the slices' height with a 55 um strip would be 4.6:1,
so the north strip is made tall enough to bring the die to 4:1, and its
spare area takes decap. The version manager and its eight macros sit at
the strip's centre, above the channel between slices 1 and 2, so no slice
is more than two slice widths away. The register port and its
synchronizers sit at the west end beside their pins. Each ``bcast_pipe``
sits above its slice. M7 is vertical in ASAP7, so every east-west wire of
the top (clock trunk, broadcast bus, count events, MBIST control and scan
links) runs in the north strip. The top routes on M1 to M7, with power on
M8 and M9 joined to the slices' M6 pins.

Clocking
--------

The clock enters at the south-west corner, where a trunk buffer takes it
at the pin. The trunk rises through the west margin into the north strip,
runs east on M6 to the centre of the slice row and splits there into a
balanced tree of ``BUFx16f_ASAP7_75t_SL`` buffers at most 200 um apart.
Its four leaves are the slices' taps (``BUFx8_ASAP7_75t_SL``) at the
middle of each slice's north edge, so the four clock pins stay together
at every corner. The top's registers hang on a second balanced tree from
the centre, with a tap for each region's flip-flops and one for each
clock gate, and pad buffers delay each tap to the slices' mean register
arrival less a lead of 34 ps, since the top's trees come out later on
routed wires than the clock stage estimates. A tap that is still late
with no pad to take out is fed from the line ahead of its leaf buffer,
one split buffer earlier, so that no tap sets the top's latest register
by its depth alone. Clock nets that drive no register route on M5 to M7 with double
spacing at the top and on M5 and M6 in the slice.

Below each tap the tree is laid by script, not by the tree builder. Each
clock gate is an ``ICGx2_ASAP7_75t_SL`` moved to the middle of its
registers. Leaf buffers (``BUFx8_ASAP7_75t_SL``) take clusters of at most
20 registers within 40 um. A gate drives its leaf buffers directly when
there are at most eight of them within 50 um, and otherwise drives one
driver buffer beside it, which drives middle buffers on groups of leaves.
In the slice, a root buffer drives spine buffers beside it, and each
spine buffer has a wire of its own to the gates and the ungated subtrees
of one region (at most four within 60 um). A single net from the pin to
every region put 70 ps of wire delay on the far ones. The clk pin lies
over bank 3, so the root and spine buffers are legalized into the north
end of the channel between banks 2 and 3, about 9 um west of the pin.
Pads then hold every early branch back to the latest one. Flip-flops are
LVT, except where a level's swap stage sets the launch register of a
hold-critical path to RVT: the slice's worst hold paths at FF are scan
links from one register's output straight to the next one's scan input,
with no cell between them to slow. Each such swap is listed in the
level's swap report (``reports/8_swap.txt``).

=============================== ==============================================
sink in the slice               cells from the slice's clk pin
=============================== ==============================================
gated register                  root, spine, pads, gate, driver and middle
                                where the leaves spread wide, leaf
ungated register                root, spine, pads, middle where there are
                                more than eight leaves, leaf
SRAM clock pin                  root, spine or pad, SRAM tap, SRAM buffer
=============================== ==============================================

The budget at SS is derived from the routed lines of run clock_line_1
and the stage tables of run clock_stages_1. The path to the farthest
slice pin is 115 um up the margin, 390 um east to the centre and 197 and
98 um of split lines, about 800 um. At a 200 um spacing clock_line_1
gives 25.9 ps per 100 um, or 27.1 ps with the late derate, which is
217 ps. The port's driver adds 9 ps, the two branch points about 10 ps
each as in clock_stages_1, and the tap 20 ps into the slice's root, which
now stands at the pin. That is 266 ps, and the clock tree stage's
estimate on the top's placement gave 276 ps, so the trunk is budgeted
280 ps. The slice's longest path has six cells (root, spine, gate,
driver, middle, leaf) at 25 to 35 ps each with their wires, and pads
bring every other branch within 40 ps of it.

=========================================== ================================
budget at SS                                ps
=========================================== ================================
port to each slice's clock pin              280
slice clock pin to its registers            230, spread at most 40
top registers                               inside the slices' range,
                                            spread at most 40
parts summed                                510, against 570
extraction and OCV allowance                25
insertion delay, both levels                at most 595
skew across both levels                     at most 85, against 100
=========================================== ================================

The SRAM clock pins are taken off the register tree and hung on it
again 40 to 60 ps ahead of the mean register arrival at FF, and at most
90 ps ahead at SS, because the macros' inputs need 50 ps of hold at every
corner. The lead costs the macros' input paths setup time, which the
address and write data paths can afford, and gives the read path the
same time more. The skew above is taken over the register clock pins,
without the SRAM clock pins.

Port budgets
------------

The top's budgets are the requirements'. The slice's budgets are the top's
less the top's port buffer and wire, given in the constraints.

========== ================ =================
port       input delay      output delay
========== ================ =================
resolve    375 ps           333 ps
fetch      333 ps           415 ps
register   50% of 4 ns      50% of 4 ns
scan       50% in shift,    50% in shift,
           10% otherwise    10% otherwise
========== ================ =================

The scan ports carry scan data only in the shift mode at 5 ns, where
``scan_en`` is timed with the same budget to the scan flip-flops, clock
gates, SRAM inputs and scan port gates of both levels. In the core speed
modes ``scan_en`` and ``test_mode`` are low, ``scan_in[7:0]`` are gated by
``scan_en`` and ``scan_out[7:0]`` by ``test_mode``, and the ports keep their
checks with a tenth of the period. ``test_mode`` stays high for the whole
test, so no path runs from ``scan_en`` to a scan output. In shift the
slice gives its ``scan_en`` pin 70% of the period outside: the top port's
half and a fifth for the top's scan enable tree.

Power
-----

Static drop is limited to 1.0% inside a slice and 2.0% at the top, which
together meet the 3% limit on each rail, with 3 mW for each 256x128
macro and 1.5 mW for every other macro at full access.
