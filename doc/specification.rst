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
n      input register for the ID; the epoch tag is sampled here and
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
n+2    8 x 128 read bits captured beside each bank's pins; decrement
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
  epoch is not bad, and no queued run is tagged ``c+1``;
- waits 16 cycles after it broadcasts an advance before it judges any
  count, so that every increment sent under the old epoch has arrived;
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

Initialization
--------------

Core reset is asserted asynchronously and released through a two-stage
synchronizer at the top, then passed to each slice through registers of
equal depth as a synchronous reset. After it is released:

1. each slice writes zero into all 256 rows of both descriptor macros;
2. the top clears the master copy, marks all 2,048 slabs free, empties the
   retire queue and sets every count and the epoch to zero;
3. INIT_DONE is set once both have finished, within 300 cycles.

Resolve stays disabled until software sets RESOLVE_EN, which is refused
until software has set DRAINED. Fetch and drop are served meanwhile and
not counted. Slab banks are not cleared, so a handle issued before the
reset still reads the template it was issued for, as long as no COMMIT
overwrites its run. COMMIT and RELEASE are refused until DRAINED is set
for that reason. Software sets DRAINED once every handle from before the
reset has been fetched or dropped, or at power-up when there are none.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset (``rst_n``) alone clears the whole ``clk`` domain and
initializes it as above. The ``clk_reg`` side of the register port keeps
running. A transfer that has not been acknowledged when ``rst_n`` is
asserted, or that starts before INIT_DONE, is acknowledged with read data
zero and has no lasting effect. The ``clk_reg`` side decides this outcome
from a copy of ``rst_n`` asserted asynchronously in its own domain, and
the core side only accepts a request after it has seen the request line
low once since its reset, so a pending request is never executed twice.

Register port reset (``rst_reg_n``) alone clears the ``clk_reg`` side only.
``reg_ack`` falls, and a transfer in progress is abandoned. A command that
has started runs to its end, and every core register keeps its value. The
core side lowers its acknowledge when it sees the request fall, and the
next request is accepted from the first ``clk_reg`` cycle after the reset.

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
slice (x4)         10       3        7,680
top                8        2        5,120
================== ======== ======== =================================

With ``MBIST_PARALLEL`` at 4 the run takes about 7,700 cycles and the
reinitialization that follows about 300 more, within the requirement of
40,000. Each controller compares the capture register of every macro, two
edges after it issues a read, against all ones or all zeros, and keeps one
sticky fail bit a macro.

The test starts only when resolve is disabled, every count is zero and no
epoch is bad, DRAINED is set, INIT_DONE is set and no command runs.
Otherwise it is refused with ERROR.MBIST_REFUSED. The pipes' ready
outputs are low for the whole run. Afterwards everything that a core reset
initializes is initialized again, except DRAINED, and resolve stays
disabled until software enables it.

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

======= ========================= ===================================
mode    case analysis             timed
======= ========================= ===================================
func    scan_en 0, test_mode 0    every functional path
shift   scan_en 1, test_mode 1    scan chains at 200 MHz
mbist   scan_en 0, test_mode 0    functional and memory test paths
======= ========================= ===================================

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
flip-flops or ends on a synchronizer's first stage.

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

The clock enters at the south-west corner, rises through the west margin
into the north strip and runs east on M6 as a balanced trunk with one tap
at the middle of each slice's north edge and taps for the top's clusters.
Clock buffers and flip-flops are LVT.

=========================================== ================================
budget                                      ps
=========================================== ================================
port to each slice's clock pin              330
slice clock pin to its registers            230
insertion delay, both levels                at most 595
skew across both levels                     at most 100
=========================================== ================================

The SRAM clock pins are taken off the macro tree and placed on the
register tree 40 to 60 ps early, because the macros' inputs need 50 ps of
hold at every corner and the read path has room for the difference.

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
========== ================ =================

Power
-----

Static drop is limited to 1.0% inside a slice and 2.0% at the top, which
together meet the 3% limit on each rail, with 3 mW for each 256x128
macro and 1.5 mW for every other macro at full access.
