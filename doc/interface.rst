Interface
=========

The encapsulation template table (``encap_table``) serves four packet
pipes. Each pipe has a resolve port, which turns a 10-bit encapsulation ID
into a handle, and a fetch port, which turns a handle into a template of up
to 128 bytes. A register port on its own clock loads templates, binds IDs to
them and runs the memory test. This page gives every port of both levels and
every register, and the outcome wherever two requests can meet.

All core ports are sampled and driven on the rising edge of ``clk``. A
transfer on a valid and ready pair happens at an edge where both are high.
Latencies are counted from that edge to the edge at which the pipe samples
the response.

Data formats
------------

A descriptor is 32 bits.

========= ======= ====================================================
bits      field   meaning
========= ======= ====================================================
[31]      valid   the ID is bound
[30:19]   --      reserved, written as zero, read as written
[18:11]   length  template length in bytes, 1 to 128
[10:0]    base    first slab of the template's run
========= ======= ====================================================

A handle is 20 bits.

========= ======= ====================================================
bits      field   meaning
========= ======= ====================================================
[19:18]   epoch   epoch in which the packet was resolved
[17:11]   len_m1  length minus one (0 to 127)
[10:0]    base    first slab of the run
========= ======= ====================================================

A slab is 16 bytes. A run of ``ceil(length/16)`` slabs, at most 8, holds one
template, with byte ``i`` of the template in slab ``base + i/16``, bits
``[8*(i%16)+7 : 8*(i%16)]``. A run never crosses a multiple of 32 slabs.
Template bytes are numbered the same way on the fetch response, byte ``i``
at ``rsp_template[8*i+7 : 8*i]``, and in the staging buffer, byte ``i`` at
word ``i/4``, bits ``[8*(i%4)+7 : 8*(i%4)]``.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= ==================================================
port            dir   width   description
=============== ===== ======= ==================================================
clk             in    1       core clock, 833 ps in ``func`` and ``mbist``, 5 ns in ``shift``
rst_n           in    1       core reset, active low, asynchronous assertion
clk_reg         in    1       register port clock, 4 ns, asynchronous to ``clk``
rst_reg_n       in    1       register port reset, active low, asynchronous assertion
test_mode       in    1       high in the test modes, where it bypasses the reset synchronizers
scan_en         in    1       scan shift enable
scan_in         in    10      scan chain inputs
scan_out        out   10      scan chain outputs
=============== ===== ======= ==================================================

Chains 0 to 7 run through the four slices in order, chain 8 holds the top's
``clk`` registers and chain 9 its ``clk_reg`` registers. The chain lengths and
order are given in the scan pin map. ``scan_in[7:0]`` pass only while
``scan_en`` is high: with ``scan_en`` low, the slices see their chain inputs
low. ``scan_out[7:0]`` pass only while ``test_mode`` is high: with
``test_mode`` low they are low, and in test mode they show the last register
of chains 0 to 7 whatever ``scan_en`` is. ``scan_out[9:8]`` show the last
register of chains 8 and 9 in every mode.

Resolve port, pipe ``p`` (0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ======= ==========================================
port                    dir   width   description
======================= ===== ======= ==========================================
resolvep_req_valid      in    1       request
resolvep_req_ready      out   1       the slice accepts a request at this edge
resolvep_req_id         in    10      encapsulation ID
resolvep_rsp_valid      out   1       response, exactly 4 cycles after acceptance
resolvep_rsp_hit        out   1       the ID's descriptor is valid
resolvep_rsp_handle     out   20      handle, or on a miss the epoch with zero elsewhere
======================= ===== ======= ==========================================

Responses come back in request order, one for each accepted request, and the
pipe must always take them. A request accepted at edge ``n`` gives its
response at edge ``n+4``. Every accepted request is counted in flight for the
handle's epoch, hit or miss, so the pipe must retire every handle through
a fetch or a drop on some fetch port, misses included.

``resolvep_req_ready`` is low while the core is in reset or initializing,
while resolve is disabled, while the memory test runs, and for exactly one
cycle for each descriptor write of the broadcast bus. Otherwise it is high,
so the port accepts at least 127 requests in any 128 cycles.

Fetch port, pipe ``p`` (0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ======= ==========================================
port                    dir   width   description
======================= ===== ======= ==========================================
fetchp_req_valid        in    1       request
fetchp_req_ready        out   1       the slice accepts a request at this edge
fetchp_req_drop         in    1       retire the handle without reading
fetchp_req_handle       in    20      handle from any resolve port
fetchp_rsp_valid        out   1       response, exactly 5 cycles after acceptance
fetchp_rsp_length       out   8       template length in bytes, 1 to 128
fetchp_rsp_template     out   1024    template, bytes at and beyond the length are zero
======================= ===== ======= ==========================================

A fetch accepted at edge ``n`` gives its response at edge ``n+5``. A drop
gives no response. Both retire one packet of the handle's epoch. A handle can
be fetched or dropped on any pipe, not only the one that resolved it.

``fetchp_req_ready`` is low while the core is in reset, while the memory test
runs, and for exactly one cycle for each slab write of the broadcast bus.
Otherwise it is high, so the port accepts at least 127 requests in any 128
cycles. Fetches are served during initialization, because the slab banks are
not cleared by a reset.

Register port
~~~~~~~~~~~~~

=============== ===== ======= ========================================================
port            dir   width   description
=============== ===== ======= ========================================================
reg_req         in    1       request level, ``clk_reg`` domain
reg_write       in    1       high for a write
reg_addr        in    16      byte address, bits [1:0] ignored
reg_wdata       in    32      write data
reg_ack         out   1       acknowledge level
reg_rdata       out   32      read data while ``reg_ack`` is high, zero for a write
=============== ===== ======= ========================================================

The port uses a four-phase handshake in the ``clk_reg`` domain. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
holds them until ``reg_ack`` is high. It then lowers ``reg_req``, and the port
lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low.
``reg_ack`` and ``reg_rdata`` come from flip-flops clocked by ``clk_reg``
and change only after its rising edges. With ``clk_reg`` at 4 ns and
``clk`` at 833 ps, the port sets ``reg_ack`` at the seventh ``clk_reg``
rising edge after ``reg_req`` rises, so the master sees it high from the
eighth, and clears it at the first ``clk_reg`` rising edge after
``reg_req`` falls.

Slice ports
-----------

The slice (``encap_slice``) has the pipe ports of the top without the pipe
number (``resolve_*``, ``fetch_*``) on its south edge, and the following on
its north edge. Every north input is driven by a register at the top, and
every north output comes from a register in the slice.

======================= ===== ======= ==========================================
port                    dir   width   description
======================= ===== ======= ==========================================
clk                     in    1       core clock
rst_n                   in    1       synchronous core reset, active low
test_mode               in    1       test mode
scan_en                 in    1       scan shift enable
scan_in                 in    8       scan chain inputs
scan_out                out   8       scan chain outputs
resolve_enable          in    1       resolve may accept requests
init_done               out   1       descriptor clear finished
bcast_valid             in    1       broadcast command
bcast_kind              in    2       0 slab write, 1 descriptor write, 2 epoch
bcast_addr              in    11      slab index, descriptor word or epoch
bcast_data              in    128     slab data, or two descriptors in [63:0]
inflight_inc_valid      out   1       one resolve accepted
inflight_inc_epoch      out   2       its epoch
inflight_dec_valid      out   1       one fetch or drop accepted
inflight_dec_epoch      out   2       its handle's epoch
mbist_start             in    1       one-cycle start of the slice's memory test
mbist_run               in    1       memory test in progress at the top
mbist_done              out   1       the slice's test has finished
mbist_fail              out   10      per-macro fail, sticky until the next start
======================= ===== ======= ==========================================

A descriptor word holds IDs ``2w`` (bits [31:0]) and ``2w+1`` (bits [63:32])
for word ``w`` = ID[9:1]. An epoch command sets the slice's epoch to
``bcast_addr[1:0]``. The increment event follows acceptance by one cycle and
the decrement event by three, and both are registered once at the top, so
they reach the counts through the same depth from every slice.

Slice macros are numbered 0 to 7 for the slab banks and 8 and 9 for the
descriptor macros (ID[9] = 0 and 1).

Registers
---------

Registers are 32 bits wide at word addresses. Undefined addresses read as
zero and ignore writes, and COMMAND and MBIST_CTRL read as zero. Reserved
bits read as zero and are ignored when written. ARG_DESC is the exception,
because it holds a whole descriptor.

========= =============== ==== ===============================================
address   name            type description
========= =============== ==== ===============================================
0x0000    VERSION         RO   0x454E_0001
0x0004    CTRL            RW   [0] RESOLVE_EN, [1] DRAINED
0x0008    STATUS          RO   state, below
0x000C    COMMAND         WO   [2:0] opcode: 1 COMMIT, 2 BIND, 3 RELEASE
0x0010    ARG_LENGTH      RW   [7:0] new template length for COMMIT
0x0014    ARG_OLD         RW   [31] REPLACE, [18:11] old length, [10:0] old base
0x0018    ARG_ID          RW   [9:0] ID for BIND
0x001C    ARG_DESC        RW   descriptor for BIND
0x0020    RESULT          RO   [31] valid, [10:0] base of the last COMMIT
0x0024    ERROR           W1C  sticky errors, below
0x0030    COUNT0          RO   packets in flight in epoch 0
0x0034    COUNT1          RO   epoch 1
0x0038    COUNT2          RO   epoch 2
0x003C    COUNT3          RO   epoch 3
0x0040    MBIST_CTRL      WO   [0] START
0x0044    MBIST_STATUS    RO   [0] RUNNING, [1] DONE, [2] PASS
0x0048    MBIST_FAIL0     RO   fail bits of macros 0 to 31
0x004C    MBIST_FAIL1     RO   [15:0] fail bits of macros 32 to 47
0x0100    STAGING0..31    RW   staging buffer words 0 to 31, to 0x017C
========= =============== ==== ===============================================

STATUS

===== ================ ===================================================
bit   name             meaning
===== ================ ===================================================
0     INIT_DONE        initialization after reset or memory test finished
1     BUSY             a command runs
2     MBIST_RUNNING    the memory test runs
3     COUNTING         decrements are counted (set by the first resolve enable)
4     RESOLVE_ACTIVE   the slices accept resolve requests
5     QUEUE_EMPTY      no run waits in the retire queue
6     EPOCH0           current epoch, bits [7:6]
8     WAIT_DRAIN       a command's epoch advance waits
===== ================ ===================================================

STATUS bits [7:6] give the current epoch. WAIT_DRAIN is set while the epoch
advance of a command waits for the next epoch's count to reach zero, for
the run queued with that epoch to be freed, or for a free in progress.

ERROR, each bit sticky until written with 1

===== ================ ===================================================
bit   name             set when
===== ================ ===================================================
0     COUNT_RANGE      a count would leave 0 to 2^32-1
1     NO_SPACE         a COMMIT found no free run
2     REFUSED          a command, staging access or enable was refused
3     MBIST_REFUSED    a memory test start was refused
4     BAD_LENGTH       a COMMIT or RELEASE length was 0 or above 128
===== ================ ===================================================

Macros are numbered for MBIST_FAIL as follows: slice ``s`` has macros
``10s`` to ``10s+9`` in the slice order above, and the top has 40 (staging),
41 and 42 (free map), 43 to 46 (master descriptors, ID[1:0]) and 47 (retire
queue).

Commands
~~~~~~~~

A write to COMMAND starts a command and sets BUSY until it ends. Argument
registers are read when the command starts. A COMMIT writes its slabs in
ascending order, and a sweep writes the changed descriptor words in
ascending word order.

A command ends, and BUSY falls, one cycle after its last broadcast leaves
the version manager (two cycles after, for BIND). A broadcast reaches the
slices' macros 4 cycles after it leaves the version manager, and the slices
take up an epoch 2 cycles after it leaves. The last write of a command
therefore lands up to 3 cycles after BUSY falls, which is before a STATUS
read that shows BUSY clear can be acknowledged.

COMMIT
   Allocates a run of ``ceil(ARG_LENGTH/16)`` slabs within one 32-slab word
   of the free map, copies the staging buffer into it on the broadcast bus
   and writes its base to RESULT. With ARG_OLD.REPLACE set, every bound ID
   whose base equals ARG_OLD's base is then repointed to the new run and
   length, the epoch advances and the old run, of ARG_OLD's length, is
   queued for retirement. Without REPLACE, no descriptor changes and the
   epoch stays. With no free run, NO_SPACE is set, RESULT.valid is cleared
   and nothing changes.

BIND
   Writes ARG_DESC as the descriptor of ARG_ID in the master copy and in
   every slice. It frees nothing and does not advance the epoch.

RELEASE
   Clears the valid bit of every ID whose base equals ARG_OLD's base,
   advances the epoch and queues that run, of ARG_OLD's length, for
   retirement. It allocates nothing, so a full table can be emptied.

An epoch advance waits until the next epoch has a zero count and no queued
run is tagged with it. A queued run is tagged with the epoch that was left,
and is returned to the free map once that epoch and every older one have a
zero count, in queue order, after the count events of the last advance have
arrived. Runs are freed between commands and while an advance waits,
within 256 cycles of the last count reaching zero or of the end of a
command running then, whichever is later. A run is therefore never freed
while a packet that can hold it is in flight, and steady commits still
free old runs.

Refusals and errors
~~~~~~~~~~~~~~~~~~~

==================================================================== =========================================
case                                                                 outcome
==================================================================== =========================================
command with opcode 1 to 3 while BUSY or while the memory test runs  ignored, REFUSED
COMMIT or RELEASE while DRAINED is clear                             ignored, REFUSED
COMMIT or RELEASE with a length of 0 or above 128                    ignored, BAD_LENGTH
RESOLVE_EN set while DRAINED is clear                                RESOLVE_EN stays clear, REFUSED
staging access while BUSY or during the memory test                  write ignored, read returns 0, REFUSED
MBIST start unless idle, drained, every count zero and no epoch bad  ignored, MBIST_REFUSED
MBIST start within 16 cycles of resolve being disabled               ignored, MBIST_REFUSED
RESOLVE_EN set during the memory test                                RESOLVE_EN stays clear, REFUSED
COMMAND with opcode 0 or 4 to 7, also while BUSY or in the test      ignored, no error
==================================================================== =========================================

A refusal or length error is set in ERROR before the write that raised it
is acknowledged. A transfer after a core reset and before INIT_DONE is not
refused but answered as the Core reset section says, so it sets no error
bit. A command is checked for refusal before its lengths. COMMIT with
REPLACE checks both ARG_LENGTH and the old length, and RELEASE checks the
old length. RESULT is written when the command ends. After NO_SPACE,
RESULT.valid is clear and the base field keeps its old value.
STATUS.INIT_DONE reads low for the whole memory test and the initialization
after it, while the register port keeps serving transfers.

A count that would leave its range stays at its limit for that cycle, and
its epoch is marked bad until the next core reset. Later events move the
count again, but a bad epoch is never taken as drained.

Writing CTRL with both RESOLVE_EN and DRAINED set is accepted. The enable
reaches the slices, and STATUS.COUNTING is set, 16 cycles after DRAINED is
set at the earliest. DRAINED is
set by software and cleared only by a core reset. Software sets it once
every handle issued before the reset has been fetched or discarded by the
pipes.

Where requests meet
-------------------

====================================================== ==================================================
meeting                                                outcome
====================================================== ==================================================
resolve against a descriptor write in the same slice   ready is low for one cycle. Requests accepted
                                                       before that cycle read the old descriptor, those
                                                       after it the new one
fetch against a slab write in the same slice           the same, with ``fetch_req_ready``
resolve and fetch of the same ID or run                independent. A fetch reads the run its handle names
epoch advance against resolve                          requests accepted after the slice applies the epoch
                                                       carry the new epoch, and every ID whose descriptor
                                                       changed was written before that
two commands                                           the second is refused while the first is BUSY
register access during a command                       registers other than staging are served,
                                                       staging accesses are refused
register access during the memory test                 as during a command, and commands are refused
memory test against traffic                            refused unless resolve is disabled, every count is
                                                       zero, no epoch is bad, DRAINED is set and no command
                                                       runs. During the test both pipe readies are low
four pipes retiring in one cycle                       every event is counted in that cycle
fetch or drop while COUNTING is clear                  served and not counted
transfer meeting a core reset                          see below
transfer meeting a register port reset                 see below
====================================================== ==================================================

Core reset
~~~~~~~~~~

``rst_n`` clears the whole ``clk`` domain. All four pipes stop accepting
requests at once, within 4 cycles of the assertion, and drop their
responses in flight. After ``rst_n`` is
released, each slice clears its descriptors and the top clears the master
copy, marks every slab free, empties the retire queue and sets every count
and the epoch to zero. This takes at most 300 cycles, after which INIT_DONE
is set. Fetch ports accept requests again at most 8 cycles after the reset is
released, and are served from the unchanged slab banks without counting.
The staging buffer contents are undefined after a core reset.

The register port sees ``rst_n`` at most four ``clk_reg`` rising edges
after it is asserted, through a reset synchronizer and two more
flip-flops, and all of its ``clk_reg`` logic sees it at the same edge. A
transfer whose ``reg_ack`` has not risen by then is acknowledged with
``reg_rdata`` zero and has no lasting effect, and software must repeat it
after INIT_DONE. A transfer that starts after a core reset and before the
register port has seen INIT_DONE is answered the same way. The port sees
INIT_DONE at most 3 ``clk_reg`` cycles after it is set. The core side never
acts on a request that was pending across its reset, and the port never
needs ``rst_reg_n`` to recover.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` resets only the ``clk_reg`` side of the register port. It
is caught asynchronously by a reset synchronizer and passes two more
flip-flops, so the port takes the reset at the third or fourth ``clk_reg``
rising edge after the assertion. Until then it may go on with a request
that is still high, and may raise ``reg_ack``. It ignores ``reg_req`` from
then until the fifth ``clk_reg`` rising edge after the release. From that
edge on, a request that is high starts a transfer.

``reg_ack`` changes only at ``clk_reg`` rising edges during a port reset
too, so the port and the master take the same value at every edge. A
transfer is complete when the master sees ``reg_ack`` high at a
``clk_reg`` rising edge after raising ``reg_req`` for it, whether
``rst_reg_n`` is high or low at that edge, and ``reg_rdata`` then holds
the read data. This holds after the release too, since a short reset can
end before the port takes it. The master must therefore keep sampling
``reg_ack`` until the fifth rising edge after the assertion, and raise no
request before that edge. From it, ``reg_ack`` is low until the port
takes requests again. At power-up, ``reg_ack`` is low from the fifth
``clk_reg`` rising edge after ``rst_reg_n`` is asserted.

The master must repeat any other transfer that was in progress as its
first transfer after the release, with the same address, direction and
data. An abandoned write may already have taken effect. Its repeat is then
not executed again but is acknowledged once the abandoned write has
finished, so every write takes effect exactly once and any error it raised
is in ERROR. A read is executed again. If the first transfer after the
release is not that repeat, it waits until the abandoned transfer has
finished in the core, which may then have taken effect. A command or
memory test already started runs to its end.

Memory test
-----------

A write of MBIST_CTRL.START runs March C- on all 48 macros, with
MBIST_PARALLEL (2) macros a controller at once. The pipes' ready outputs
are low from the start until the test and the following initialization
end. Each macro's
fail bit is sticky until the next start, and PASS is set when DONE is set
and no fail bit is. The test destroys every template, so software reloads
them afterwards. The top's initialization after the test starts once all
five controllers have reported done, and a slice reports done only after
its own descriptor clear, so the test and the initialization after it take
at least 10 x 256 x ceil(10 / MBIST_PARALLEL) + 512 cycles from the start
(13,312 with MBIST_PARALLEL at 2).

RESULT and ERROR are cleared when the test starts, as by a core reset, so
ERROR reads zero after the test unless a transfer during it was refused. A
MBIST_REFUSED raised by a START written during the test stays set. The rest
of what a core reset initializes is initialized again after the test,
except DRAINED, which stays set, and the command argument registers.
Resolve stays disabled until software sets RESOLVE_EN.
