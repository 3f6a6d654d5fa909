=====================================
Sort-and-seal sender: specification
=====================================

The sort-and-seal exchange sender ``ses_top`` is the sending side of a
query-offload NIC in a distributed join. It takes row tags from the NIC's hash
stage, four per cycle, routes each tag by the CRC-32 of its key to one of 64
destination nodes, and sends each destination's tags as sorted runs of up to
128 tags on a credit link, so that every receiver only merges. A tag is a 32-bit
key and a 32-bit row handle, held as one 64-bit word ``{key, handle}``.

The block is built in ASAP7 at 1.1 GHz. It has two levels: the hardened slice
``ses_slice``, placed eight times, and the top ``ses_top``, which holds the shared
logic and the eight slices. What is seen at the ports and registers is defined
in the interface specification (Sort-and-seal sender: interface), and is not
repeated here.

1 Function
==========

The destination of a tag is bits [5:0] of the CRC-32 of its key, and slice ``s``
serves destinations ``8s`` to ``8s+7``. Each destination collects its tags into a
run in the order they were taken at ingest. A run is sealed when it reaches 128
tags, or by a flush at its current length. A flush covers every tag taken at
ingest before it. A sealed run is sent in ascending key order as ``ceil(L/4)``
beats, every beat full except the last. The order of equal keys within a run is
free.

The function is stated in executable form by the reference half of the model
(``model/ses_reference.py``): the CRC, routing, run formation, flush, sorting and
the beat format. The model checks the CRC against 0xCBF43926 for the string
"123456789" and checks every run that its queue model sends against it.

The main sizes are listed below. They are set in ``rtl/ses_pkg.sv``, which the
model also reads.

=================  =====  =============================================
Size               Value  Use
=================  =====  =============================================
GROUP_SIZE         8      tags per presorted group (16 is the fallback)
RUN_TAGS           128    tags per full run
BANKS              6      fakeram_256x64 macros per slice, 48 in all
SEGMENTS           48     segments of 32 words per slice
SCRATCH_SEGMENTS   4      segments reserved as merge scratch
SLICE_QUEUE_DEPTH  16     slice input queue entries, and router credits
STREAM_ENTRIES     6      two-tag entries per egress stream FIFO
LINK_CREDITS       64     largest receiver grant, in beats
SEAL_BITS          12     width of the saturating seal-time maxima
=================  =====  =============================================

CTRL.ENABLE gates work, not state. While it is low, ``ingest_ready`` is low and no
slice starts merging a new run. A run already in merge is finished and sent,
sealed runs wait, and flush markers are still inserted. While ENABLE is low, a
slice whose sealed queue is full stops ingest, and a marker then waits, with
FLUSH_PENDING high, until ENABLE is high again.

2 Units and pipeline
====================

2.1 Top
-------

The top units are listed below.

==============  =========================================================  ===========
Unit            Function                                                   Place
==============  =========================================================  ===========
ses_ingest      input register, CRC-32 of the four keys, three-entry skid  west strip
                buffer, flush marker insertion
ses_router      16 credits per slice with a register on the returned       west strip
                credits, at most two tags to one slice per cycle,
                broadcast register into column 0 of both rows
ses_egress      a register on each incoming stream, eight stream FIFOs of  east strip
                six two-tag entries, beat assembly, round-robin arbiter,
                link credit counter, output register
ses_ahb_regs    AHB-Lite registers, CTRL.ENABLE and flush request to clk,  south strip
                snapshot of the clk-domain counters to hclk
ses_tap         IEEE 1149.1 TAP with a 4-bit instruction register          south strip
ses_bist_seq    SELECT and START to clk, done and 48 fail bits to tck      south strip
ses_reset_sync  core reset synchronizer with test-mode bypass              south strip
ses_clock_mux   hclk or clk for the hclk registers, by ``test_mode``       south strip
==============  =========================================================  ===========

Slice ``s`` stands at row ``s div 4`` and column ``s mod 4``. The router drives the
broadcast into column 0 of both rows. Each slice registers it once, keeps the
lanes of its own slice number and forwards the registered beat east, so column
``c`` sees a beat ``c+1`` cycles after the router sent it. Column 3 leaves its
forwarded copy unconnected.

Each slice returns up to two queue credits per cycle on two wires. The credits
travel west through every slice, registered once in each, so that at column 0
``ingest_credit_out`` carries bits [1:0] for column 0, [3:2] for column 1, [5:4]
for column 2 and [7:6] for column 3. Column 3's ``ingest_credit_in`` is tied to
zero. The router registers the returned credits before it counts them. With the
slice's registered queue head (section 2.2), a credit used in one cycle is used
again at the earliest 7 cycles later at column 0 and 13 cycles later at column 3.

A beat whose tags need more than two entries of one slice, or more credits than
the router holds for it, is sent over several cycles. Tags of one slice always
leave in lane order, so each destination receives its tags in ingest order. The
router takes one beat at a time. With uniform hashing about 6% of beats take a
second cycle.

A flush is a marker in the ingest stream. The AHB request crosses to ``clk``, and
``ses_ingest`` inserts the marker between two taken beats, with ``ingest_ready`` low
in the cycle it takes. The router sends the marker in order behind the earlier
beats, once every slice has a credit for it, on ``ingest_in_flush`` with all lane
valids low, and it takes one credit in every slice. Each slice queues the marker
as an entry of its own. Slices have no other flush input.

Each slice drives its own egress stream on stream 0 of ``egress_out`` and passes
streams 0 to 2 of ``egress_in`` on as streams 1 to 3, buffered but not registered.
At the east edge of each row, stream ``k`` of column 3 is therefore the stream of
column ``3-k``. The stream credits pass west the same way, with
``egress_credit_in[0]`` for the slice's own stream. Stream destinations are local
(0 to 7), and ``ses_egress`` forms the 6-bit ``egress_dest`` from the stream's slice
number.

2.2 Slice
---------

The slice units are listed below in data-flow order.

================  ============================================================
Unit              Function
================  ============================================================
ses_slice_ingest  broadcast register and forward, lane filter on ``slice_id``,
                  16-entry queue of tags and flush markers, registered
                  queue head, credits west
ses_presorter     one collector of GROUP_SIZE tags per destination, a
                  stage-serial bitonic sorter with GROUP_SIZE/2
                  compare-exchange units, a sorted-group write buffer
ses_run_table     run descriptors, segment free list, seal queue
ses_bank (x6)     one fakeram_256x64 with a request register and the BIST mux
                  at its pins and a read data register
ses_bank_sched    one grant per bank pair and cycle: merge write, then merge
                  prefetch reads, then ingest writes
ses_merger        two-wide bitonic partial merger with a feedback register and
                  a prefetch FIFO for each input sequence
ses_slice_egress  output register and credit counter of the own stream,
                  feedthrough of three streams and their credits
ses_mbist         March C- controller for the six banks
ses_seal_monitor  seal time and seal wait of every run, saturating maxima
================  ============================================================

The merger follows the sorting architecture with a feedback datapath in the
Survey of sort acceleration on FPGAs (section on merge sorting, Fig. 10). Each
cycle it compares the heads of the two input FIFOs, takes the two-tag unit with
the smaller head, merges it with the two tags held in the feedback register, and
emits the lower two. The half-cleaner form of the merge comes from the same
survey (section on sorting networks, Fig. 9).

The interfaces between the slice units are listed below.

=======================  ====================================================  =================================================
Interface                Signals                                               Rule
=======================  ====================================================  =================================================
queue to presorter       ``head_valid[1:0]``, ``head_flush[1:0]``,             up to two entries per cycle, popped in order,
                         ``head_select`` (one-hot destination, 8 bits each,    entry 1 only with entry 0, and every popped entry
                         zero for a marker or an empty place), ``head_tag``    returns one credit. An entry reaches the head
                         (64 bits each), ``pop_count[1:0]``                    registers in the cycle after its write
merger to slice egress   ``stream_valid``, ``stream_first``, ``stream_last``,  push taken in a cycle with valid and ready,
                         ``stream_lanes[1:0]``, ``stream_dest[2:0]``,          where ready means a stream credit is held
                         ``stream_key[63:0]``, ``stream_handle[63:0]``,
                         ``stream_ready``
slice egress to monitor  ``stream_stalled``                                    a unit is held with no stream credit
bank wrapper             ``func_ce``, ``func_we``, ``func_addr[7:0]``,         functional request in cycle t, ``read_data``
                         ``func_wdata``, ``bist_*`` of the same shape,         in t+3. BIST request in t, ``read_data`` in
                         ``read_data[63:0]``                                   t+2. ``bist_select`` picks the port at the pins
MBIST controller         ``bist_ce``, ``bist_we``, ``bist_addr``,              one port shared by the six banks, one fail bit
                         ``bist_wdata``, ``bank_read_data[383:0]``,            per bank
                         ``bist_done``, ``bist_fail[5:0]``
=======================  ====================================================  =================================================

3 Clocking and resets
=====================

The three clocks (``clk``, ``hclk``, ``tck``) are asynchronous to each other, and
every crossing goes through ``ses_sync`` or a handshake built from it. A
synchronizer of another domain's level, and each side of a handshake, takes no
reset of its own domain, unless both domains are in reset, as at power-up. A
reset of one domain therefore never shows it a change of the other's state.
The AHB registers take both domains as in reset while ``hresetn`` is low and
``hclk`` sees the ``rst_n`` pin low through a synchronizer of its own.
Each clock domain has its own reset, and each reset works differently, as
listed below.

==========  ========================================================================
Reset       Implementation
==========  ========================================================================
rst_n       Both edges pass through ``ses_reset_sync`` (two plain flip-flops) before
            they reach any register, so assertion is an ordinary timed ``clk``
            path. ``clk`` must run while ``rst_n`` is low, and ``rst_n``
            must stay low for at least two ``clk`` edges. In test mode the
            second stage is bypassed, so the port reaches the core through
            the first stage. In test mode the port flops follow ``rst_n`` at
            the second ``clk`` edge and the core at the third.
hresetn     Asserted and released synchronously to ``hclk``, as AHB-Lite
            specifies, and timed as an ordinary input. The AHB registers take it
            directly as a synchronous reset, with no synchronizer, so the
            transfer in the first ``hclk`` cycle after release is taken.
tap_trst_n  Resets the TAP state, instruction and MBIST_CTRL registers
            asynchronously, with no ``tap_tck`` edge, so BIST select can never
            power up high. These are the only asynchronous resets of the design,
            and these registers are not scanned.
==========  ========================================================================

Every other register uses its domain's reset synchronously, because no ASAP7
scan flip-flop has an asynchronous reset.

The port flops (``ingest_ready``, ``egress_link_up``, ``egress_valid``) take the
synchronizer output as data, and it also drives the ``rst_n`` input of every
slice. The top's own logic takes a register copy of it one cycle later, and each
slice registers its ``rst_n`` once at its edge, so the top logic and the slices
leave reset on the same edge. The edges after a change of ``rst_n`` are counted
below.

====  ===============================================================
Edge  Event
====  ===============================================================
1, 2  the two synchronizer flip-flops take the new value
3     the port flops change, the top's reset copy and every slice's
      reset register take the new value
4     the top logic and the slices enter or leave reset
====  ===============================================================

The ports therefore change one edge ahead of the logic behind them, so no port
accepts or offers a transfer in a cycle whose edge resets that logic. The
synchronizer output reaches the east pins as a plain register input, which
keeps it out of the 590 ps egress output budget.

What a reset of one domain alone does is listed below.

==========  ====================================  ==========================================
Reset       Own domain                            Other domains
==========  ====================================  ==========================================
rst_n       Every tag, run, credit and count of   CTRL keeps its value, so ingest resumes in
            the core is lost. The link goes       the first cycle after the reset. Over AHB
            down, and the receiver drops any      the clk-domain registers read as zero, and
            open run.                             the BIST status clears. MBIST_CTRL keeps
                                                  its value, so a held SELECT keeps the
                                                  banks, and no BIST starts.
hresetn     CTRL returns to zero, and a flush     ``ingest_ready`` falls and no new merge
            whose marker is not yet inserted is   starts. The core keeps its state and
            withdrawn. The status snapshot and    finishes the run in merge.
            CORE_READY keep running.
tap_trst_n  The TAP goes to Test-Logic-Reset      SELECT falls, so the banks return to the
            with IDCODE selected, and SELECT and  slices, and a BIST in progress stops.
            START clear.
==========  ====================================  ==========================================

``egress_link_up`` is low while the core is in reset, while ``test_mode`` is
high, and from the ``clk``-domain MBIST_CTRL.SELECT until the next core reset,
so a receiver never counts scan or BIST data as beats. After a core reset the
sender holds no link credit, and the receiver counts its whole buffer as free
again once the output rises. ``test_mode`` is changed only while ``rst_n`` is
low, because a test leaves every core register arbitrary. A credit pulse above LINK_CREDITS (64) is dropped and sets the
sticky STATUS.CREDIT_ERROR, which only a core reset clears.

4 Modes
=======

Sign-off uses four modes, set by case analysis. They are listed below.
``bist_select`` is the synchronized MBIST_CTRL.SELECT driven to every slice.

=======  =========  =======  ===========  ==========  ==================================
Mode     test_mode  scan_en  bist_select  clk period  Notes
=======  =========  =======  ===========  ==========  ==================================
func     0          0        0            0.909 ns    hclk 2.0 ns and tck 20 ns run
shift    1          live     0            10 ns       scan_en timed, 4 ns budget
capture  1          0        live         0.909 ns    at-speed capture, BIST muxes timed
mbist    0          0        1            0.909 ns    tck runs, BIST drives the banks
=======  =========  =======  ===========  ==========  ==================================

In test mode the hclk registers are clocked from ``clk`` through ``ses_clock_mux``
and reset from the ``hresetn`` port, and the core reset synchronizer's second stage
is bypassed, so ``rst_n`` reaches the core through the first stage. The mux output drives a clock tree of its own, so the top has two
clock trees in the test modes. The tck domain is the TAP alone and is not
scanned, because it sets up the BIST and must keep its state through a test.

While ``bist_select`` is high, the BIST controllers drive the banks and every
stored tag is lost, and ``ingest_ready`` is low. From its rise until the next
core reset, ``egress_link_up`` and ``egress_valid`` are low. BIST may be started during
traffic, and the core must be reset before functional use afterwards.

5 Storage and merge schedule
============================

5.1 Banks, units and segments
-----------------------------

The six banks of a slice hold 1,536 words. Two banks form a pair, and a
two-word unit (two tags) is one word in each bank of a pair. Unit ``g`` of the
768 lies in pair ``g mod 3`` at row ``g div 3``, so a sequence reads or writes
two tags per cycle on one pair and consecutive units rotate over the three
pairs.

The units form 48 segments of 32 words (16 units), segment ``k`` holding units
``16k`` to ``16k+15``. Segments 44 to 47 are the merge scratch and never enter the
free list. The other 44 are given to runs as they fill, one segment per 32 tags,
so a filling run holds only the segments its length needs. A 128-tag run holds
four segments.

At a cold start all eight runs of a slice fill at about the same time. Seven
then wait (28 segments) while one merges (4 segments and the scratch), and the
eight new runs hold one segment each, 40 of the 44. A destination that finds no
free segment holds its sorted group, which stalls that slice's queue until a
merge ends. This never deadlocks. The merger needs nothing from the free list,
because its scratch is reserved, and open runs alone can hold at most 32
segments, so whenever the free list is empty a sealed run is waiting for the
merger.

5.2 Bank access
---------------

Each pair takes one access per cycle. ``ses_bank_sched`` grants them in the order
below.

========  ==============  ==================================================
Priority  Request         Note
========  ==============  ==================================================
1         merge write     one unit per cycle in passes before the last
2         merge prefetch  up to one read per side, on pairs the write leaves
3         ingest write    one unit of the sorted group in the write buffer
========  ==============  ==================================================

The merger writes one unit per cycle on one pair, so the prefetch reads have
the other two. A read blocked by the write waits one cycle, after which the
write has moved on to the next pair, and the prefetch FIFOs (a head register and
five entries per side) absorb the lost cycle. Ingest writes take what is left,
at least one pair in three cycles on average.

Every bank registers its functional request (``func_ce``, ``func_we``,
``func_addr`` and ``func_wdata``) at its pins, so only the BIST mux lies between
a flip-flop and the macro. The two banks of a pair take the same ce, we and addr,
so synthesis keeps one set of these registers for the pair, placed between its
two macros, and only the write data registers stay with each bank. A granted access therefore reaches the macro in the
cycle after its grant, and a read granted in cycle t returns its data from the
bank's read register in cycle t+3. Reads and writes pass the same register, so
each bank sees its accesses in the order of their grants, and a read granted in
the cycle after the write of its unit reads the written data. Reset clears the
registered chip enable. The BIST port bypasses the request register, so BIST
timing is unchanged. Each bank registers the BIST select once more beside its
macro and switches its mux one cycle after the slice's select register, which
is many cycles before a BIST start can arrive through the TAP.

A side's read credit is held from the grant until its unit leaves the head
register, which is at least six cycles. Each side therefore has six credits,
one for the head register and one for each of its five entries, so a side read
alone keeps one unit per cycle. A merge reads one side alone at its end, and
throughout when the keys of one sequence all sort before those of the other,
as with equal keys or keys that arrive in order. In simulation of the RTL with
128-tag runs of equal keys, five credits give a seal time of 324 cycles and six
give 294.

5.3 Presorter and runs
----------------------

The presorter pops up to two queue entries per cycle into the collector of each
tag's destination. A full collector goes to the sorter, which takes six stages
for a group of 8 (ten for 16), and the sorted group is written to the
destination's open run at one unit per cycle. A tag whose collector is full and
waiting stops the queue. A run is sealed when its 128th tag is written.

On reaching a flush marker the presorter first handles every tag ahead of it,
then sorts and writes every partial group, then seals every open run at its
current length (1 to 127 tags), and only then pops the marker. A run of 0 tags
is not sealed. A run in merge when the marker arrives is not affected.

5.4 Merge schedule
------------------

The merger takes the oldest sealed run and merges its sequences pairwise, pass
by pass, between the run's segments and the scratch. An odd sequence left over
in a pass is copied. The last pass streams to egress instead of writing. With
GROUP_SIZE 8 a 128-tag run goes through the passes listed below.

====  =========  ======  ============  =================
Pass  Sequences  Merges  Reads from    Writes to
====  =========  ======  ============  =================
1     8 to 16    8       run segments  scratch
2     16 to 32   4       scratch       run segments
3     32 to 64   2       run segments  scratch
4     64 to 128  1       scratch       own egress stream
====  =========  ======  ============  =================

The run's segments return to the free list when pass 3 ends. With GROUP_SIZE 16
there are three passes, and the segments return at the end of the last. The
merger uses each sequence's length, so no pad value is stored. Only the last unit
of a run of odd length holds one tag, and its empty slot sorts above every key.

5.5 Egress streams
------------------

The last pass pushes one two-tag unit per cycle into the slice's output register
when it holds a stream credit. The slice starts with six credits, one for each
entry of its FIFO in ``ses_egress``. The stream crosses up to three slices as a
buffered feedthrough, and ``ses_egress`` registers every incoming stream before
its FIFO logic. A four-tag beat needs two entries, so the first waits one cycle
for the second. The two entries leave together, but each stream has one credit
wire, so the second credit returns a cycle after the first. Each credit is
therefore usable again six cycles after its push, in every column, and the six
entries keep the stream at one entry (two tags) per cycle with no margin. In
simulation of the RTL, six credits keep one entry per cycle and five give 0.800.
A run's last beat may be a single entry.

The returned credit ``egress_credit_in[0]`` comes from the east strip through
the feedthroughs of the slices east of this one, so it arrives late in the
cycle (its input budget ends at 0.652 ns of the 0.909 ns cycle). The counter's
two next values, credit returned or not, are computed from the counter and the
push alone, with the reset folded in, and the credit only selects between them:
one inverter and one AND-OR gate a bit (``ses_late_select``, which synthesis
maps onto those two cells). Counted in full, the input passed four gates and
missed setup by 17.8 ps at SS in the eighth slice run (runs/eco_pass.rst).

The arbiter grants one stream per cycle in round-robin order. A stream may send
when its oldest entry ends a run or when two entries are present, and the link
holds a credit. The loop from the edge that captures ``egress_credit`` to the edge
that launches the beat lies inside the east strip and is three cycles long.

The FIFO entries spread over the east strip, so their control registers are
kept close to the registers that they drive. Each entry's write enable is a
register of its own (``entry_hold_q``, active low), loaded at the same edge as
``in_valid_q`` and ``write_allowed_q`` and equal to their AND: one
``in_valid_q`` register decoding six entries' enables (804 loads) missed setup
by 157.8 ps at SS after global route on the build of 82233c0. The registered
read selects and the bank swap are kept in four copies, one for each 34-bit
group of the entry word, which synthesis keeps apart by attribute: one copy
drove 134 read terms (the swap 268 multiplexers), and those paths missed by
62.7 ps at SS after the clock tree. Both are in runs/closure_pass.rst,
section 10; the change adds 195 registers (10,613 to 10,808 in synthesis).

The next write position (``write_allowed_q``, and with it each entry's
enable) is computed from the fill after the cycle's push, without the pops of
that cycle. Counted with the pops, the path ran from the entry words through
the arbiter, the grant and the fill count into the enables of the six entries,
and missed setup by 96.2 ps at SS on the final database of the build of
685a84f (runs/closure_pass.rst, section 12). Without them, a FIFO that is full
at a pop keeps its enables low for one more cycle. No word can arrive in that
cycle: a full FIFO holds all six of its stream's credits, so the slice sent
nothing in the cycle before, and the pop's credit leaves through
``stream_credit_q`` a cycle after the pop. Credits and throughput are
unchanged.

6 Budgets
=========

6.1 Seal time
-------------

Seal time is the bank time of the requirement, as defined in the interface
specification (section 5.3). It runs from the merger taking a run to the run's
last tag leaving the slice, less the cycles in which the slice held a unit and
had no stream credit. The wait in the seal queue is counted apart. The budget
for a 128-tag run with GROUP_SIZE 8 is derived below.

=================================  ======
Item                               Cycles
=================================  ======
four passes at two tags per cycle  256
one bubble per merge, 15 merges    15
pass turnaround, 3 x 6             18
run start and first prefetch       7
total, against the limit of 320    296
=================================  ======

A pass turnaround is the cycle in which the next pass's first reads are issued
after the last unit of the pass has gone out, the three cycles of bank read
latency through the request register, the SRAM and the read register, and the
two cycles through the store entry and the head register before the merger can
take the unit. The merger starts a run from a registered pulse in the cycle
after the take, so the first prefetch adds the take cycle and that cycle to the
same five cycles. The last
unit leaves the slice from the output register in the cycle after its push, and
that cycle ends the count.

The remaining 24 cycles (7.5% of the limit) cover bank conflicts. Merge traffic
has priority over ingest writes, so in the model conflicts cost the merger at
most one cycle a run. With GROUP_SIZE 16 the same sum is 218 cycles (three
passes, 7 merges). GROUP_SIZE 4 would need five passes and 382 cycles, so it is
not used.

The RTL is faster than the sum, because the merger starts a pass's reads as soon
as the units they read are written. The seal times measured on the RTL are
listed below.

==================================  ===============  ==============
Run                                 Traffic          Seal time
==================================  ===============  ==============
testbench workload (SEAL_MAX)       uniform          279
testbench workload, one slice       eight 127-tag    274
alone (SEAL_MAX)                    runs, flushed
testbench cold_flush (SEAL_MAX)     cold start,      277
                                    then flush
==================================  ===============  ==============

The testbench holds the lone slice's 127-tag figure to a regression bound of
278 cycles, four above the measured 274, beside the budget of 296. The RTL
stalls its output pipeline for one cycle at the end of each pass, not of each
merge, and starts the next pass's reads early; either change alone would
still meet the budget, so only the regression bound shows it. A stall at every
merge end adds eleven cycles to this run.

6.2 Throughput
--------------

The block must sustain 3 tags per cycle under uniform hashing. The capacity of
each stage is derived below.

=============================  ====================================  ============
Stage                          Derivation                            Tags / cycle
=============================  ====================================  ============
ingest and router              4 per beat, 6% of beats split         3.78
slice queue credits, column 3  16 credits per 13-cycle round trip    1.23 a slice
group sorter                   8 tags per 14 cycles                  0.57 a slice
group writer                   8 tags per 10 cycles, no grant lost   0.80 a slice
merger, eight slices           8 x 128 / 296                         3.46
egress stream of one slice     six entries, six-cycle loop           2.0 a slice
egress link                    one beat of four tags per cycle       4.0
=============================  ====================================  ============

The group sorter takes 14 cycles a group: the load, six network stages of two
cycles each (the compares are registered, the exchanges applied in the next
cycle), and the handoff to the write buffer. A collector that fills is taken
two cycles later at the earliest, because its full flag and the take are both
registered. The group writer spends a cycle each on lookup, allocation, place,
split and commit around its four unit writes, and the commit reaches the run
table a cycle later. The writer overlaps the next sort, so the sorter sets the
slice's presorter rate.

No stage is below 3 tags per cycle on its own, but the sorter is one server for
the eight collectors of its slice. At 3.26 tags per cycle a slice finishes a
group every 19.7 cycles on average, so its sorter is occupied 74% of the time.
A tag whose collector is full and waiting for the sorter stops the slice's
queue (section 5.3), and when that lasts until the slice's 16 router credits
are used, the router holds its beat and ingest stops for every slice. The block
therefore loses a cycle whenever any one of the eight slices is out of credit.
This queueing bounds the block at about 3.26 tags per cycle, below the merger's
3.56, so the mergers wait for sealed runs 4.3% of the time.

The bench's cycles were counted on the RTL of commit 0d22793 with Verilator
5.046, in the testbench's workload run (``ses_tb +test=workload
+period_ns=0.909``) with the monitor module ``tb/ses_stall_probe.sv`` bound beside the bench. The monitor samples
the design at each falling edge of ``clk`` over the bench's own window (cycles
6,024 to 18,024 after reset, 12,000 cycles), counts 39,080 tags taken, 3.257
tags per cycle as the bench prints, and leaves the run passing. The block's
counters over that window are listed below, beside the same counters taken
from the queue model over cycles 6,000 to 18,000 of its cold start (seed 2),
before and after the correction described in section 6.3.

===================================================  ======  ======  =======
Block counter, cycles of 12,000                      RTL     Model   Model
                                                             before  after
===================================================  ======  ======  =======
tags per cycle                                       3.257   3.681   3.281
``ingest_ready`` low                                 2,229   958     2,158
router holds a beat with a third tag for one slice   572     624     534
router holds a beat for a slice without a credit     1,657   333     1,624
link beats                                           9,891   10,778  9,935
three or more slices in their last pass              4,937   508     4,030
===================================================  ======  ======  =======

Every router hold for credit was caused by one slice alone. The link never
lacked a credit, because the bench's receiver returns each credit within a few
cycles, and it never stood idle while a stream held a beat. The mean of each
slice counter over the eight slices is listed below, with the range across
them for the RTL.

==============================================  ==================  ======  ======
Slice counter, cycles of 12,000                 RTL, mean (range)   Model   Model
                                                                    before  after
==============================================  ==================  ======  ======
router has no credit for a waiting lane         207 (62 to 450)     42      203
queue head stopped by a full collector          2,338               311     2,129
                                                (2,062 to 2,781)
sorter occupied, load to handoff                8,827               4,572   8,812
group writer unit written                       2,440               2,760   2,459
group writer unit lost to a merge access        1,746               1,980   1,532
of which lost to a merge read request           1,182               n/a     n/a
group writer waits for a free segment           0                   (1)     0
group writer waits for the seal queue           0                   0       0
merger holds a run                              11,444              11,958  11,663
merger idle with no sealed run                  517                 42      298
merger unit held with no stream credit          890                 42      676
read request held by the pass interlock         0                   n/a     n/a
free segments, mean                             16.6                5.2     15.3
==============================================  ==================  ======  ======

(1) The first model counted its waits for a segment among the lost units.

The counters show three findings. First, the presorter, not the merger, sets
the rate: a full collector stops each slice's queue 19.5% of the time, and
those stops reach the router as 1,657 cycles (13.8%) without a slice credit.
Second, bank conflicts are frequent but do not reach ingest: 42% of the group
writer's unit attempts lose their pair to the merger, yet the sorter waits for
the writer in only 284 cycles a slice, and no writer waited for a segment or
for the seal queue. Third, the shared link stalls the mergers' last passes for
890 cycles a slice, which stretches the mean time from take to last push to 292
cycles against a seal time of at most 280. With 16.6 free segments on average
(9 at the least) the storage absorbs that, so in this window it does not reach
ingest either. The read interlock between passes never held a request.

The queue model was 13% above the bench because it took one cycle per network
stage, loaded the sorter and handed its group over in the same cycle, took a
full collector a cycle after it filled, and started the group's unit writes in
the cycle after the handoff. Its sorter was occupied 38% of the time at a
higher rate, its mergers ran without a break, and the run in the bench's window
was storage filling while the mergers fell behind. Everything downstream of the
presorter (bank grants, merger, streams, link) was close to the RTL, and the
many link stalls of the RTL follow from the presorter: mergers that wait for
runs at random times overlap their last passes at random, where the first
model's saturated mergers settled into exactly two last passes at a time for
85% of the window.

The share of each presorter term is listed below. Each row takes one term out
of the corrected model (cold start, seed 2, cycles 6,000 to 18,000).

=====================================================  ============
Corrected model                                        Tags / cycle
=====================================================  ============
all terms                                              3.281
one cycle per network stage                            3.566
no load and handoff cycles in the sorter               3.435
full collector taken one cycle after it fills          3.303
unit writes start the cycle after the handoff          3.330
ingest writes lose only to granted reads               3.275
=====================================================  ============

A change of the bank path can be told apart from these terms by the counters.
In the corrected model, ingest writes that never lose a grant raise the rate
from 3.288 to 3.346 tags per cycle (mean of seeds 1 to 5), 1.8%. A bank path
change that leaves the presorter as it is should therefore move the bench by
about 2% at most, and it shows in the writer's lost units and in the sorter's
wait for the writer. A larger gain, or a fall in the queue stops at full
collectors, comes from the presorter. A sorter with one cycle per stage would
give 3.582 in the same runs, 9% more.

The testbench's figure is the margin on the requirement: 3.256 tags per cycle
over cycles 30,000 to 60,000, 8.5% above 3.0.

The request register at the bank pins (section 5.2) moved the bench from
3.257 to 3.268 tags per cycle over the same window, within the 2% that the
counters allow for a change of the bank path, and the model with the
three-cycle read return and six prefetch credits, each held from its grant
until the merger takes the unit, takes 3.295 over cycles 6,000 to 18,000 of
its cold start.

6.3 Queue model
---------------

``model/ses_queue.py`` is a cycle-level model of the whole block: the ingest
front and router with its credits and round trips, all eight slices (queue,
collectors, group sorter, write buffer, segments and free list, bank pairs
with the grant order of section 5.2, the merger unit by unit with its prefetch
FIFOs and read latency), the eight stream FIFOs with the pair wait and the
single credit wire, and the round-robin link. Keys are random and hashed with
the real CRC, and the merger picks its side on the real head keys. At the end
of every scenario the model stops ingest, flushes, drains the block and
compares every run it sent against the reference model. A scenario with no
progress for 4,000 cycles while tags remain is reported as a deadlock.

The model takes the loop lengths and presorter steps of the RTL, which are
listed below.

=================================  ========================================  ======
Loop or step                       Path                                      Cycles
=================================  ========================================  ======
ingest credit, column 0            router send to the same credit's next     7
                                   send, with the registered queue head
ingest credit, column 3            as above, two cycles more per column      13
collector take                     last tag into a collector to the          2
                                   sorter's load
group sort, GROUP_SIZE 8           load, six stages of two cycles, handoff   14
group write                        lookup, allocation, place and split       5
                                   before the units, commit after them
commit to seal                     commit to the run in the seal queue       1
stream credit                      push into the output register to the      6
                                   credit's next use, for each entry of a
                                   pair
run start                          take to the merger's start pulse          1
bank read                          grant of a prefetch read to its data in   3
                                   the bank's read register
prefetch credit                    grant of a prefetch read to the same      6
                                   credit's next grant, through the store
                                   entry and the head register
=================================  ========================================  ======

Like the scheduler, the model lets a read request block the requests below it
on its pair whether or not it is granted, and gives read A priority over read
B. The sorter takes the lowest full destination first. The model leaves out
the AHB, TAP and BIST logic, and holds CTRL.ENABLE high. The receiver returns
every link credit ten cycles after its beat. The model starts a pass's reads
only after the previous pass has ended, whereas the merger may start them as
soon as the units it reads are written, so the model's seal times are upper
bounds by up to six cycles a pass (296 against the RTL's 274 for a lone run).

``make model`` runs ``python3 model/ses_model.py`` (seed 1), which takes under a
minute and exits non-zero on any miss. Its figures for GROUP_SIZE 8 are listed
below. The source offers a full beat every cycle, so tags per cycle is the
accepted rate and the seal wait is that of a saturated block.

===========  ==================================  ======  ========  ========  =========  ==========
Scenario     Traffic                             Tags /  Seal max  Seal      Link busy  Result
                                                 cycle             wait max
===========  ==================================  ======  ========  ========  =========  ==========
lone run     one 128-tag run on an idle link     n/a     296       0         n/a        2.00 tags
                                                                                        per cycle
                                                                                        streamed
lone slice   eight 128-tag runs of one slice,    n/a     305       n/a       n/a        within 320
             equal keys, then ascending keys
cold_start   uniform, cycles 0 to 30,000         3.293   301       1,744     76.3%      runs match
link_shared  same run, cycles 30,000 to 60,000   3.271   299       1,318     82.3%      runs match
after_flush  flush at cycle 30,000, the 30,000   3.277   300       2,356     82.8%      runs match
             cycles after it
flush_127    all eight destinations of slice 0   3.069   299       1,863     65.0%      runs match
             at 127 tags, then flush and 15,000
             cycles of uniform traffic
column3      every tag to slices 3 and 7,        0.945   298       2,087     19.2%      runs match
             15,000 cycles
===========  ==================================  ======  ========  ========  =========  ==========

No scenario deadlocked. The model and the testbench are compared below over
the same windows of a cold start, both before the request register at the
bank pins. The testbench rows were run on commit 0d22793
with ``+warmup`` and ``+window`` set to the window, and the column 3 row is the
bench's column3 run.

==============================  =========  ============  ===========
Window                          Testbench  Model before  Model after
==============================  =========  ============  ===========
cycles 0 to 2,000 (no seal)     3.350      3.78          3.31
cycles 6,000 to 18,000          3.257      3.681         3.281
cycles 0 to 30,000              3.265      3.651         3.285
cycles 30,000 to 60,000         3.256      3.592         3.265
column 3, cycles 20 to 520      1.104      1.824         1.152
==============================  =========  ============  ===========

The model now comes within 1.2% of the testbench in the windows of uniform
traffic, and 0.1% to 2.5% above it over seeds 1 to 5 of the bench window (3.260
to 3.340). In the column 3 window it is 4% above, and seeds 6 and 7 give 1.112
and 1.128. In the
column 3 scenario the two slices' sorters (2 x 0.57) bound ingest at 1.07 tags
per cycle until storage fills, and afterwards the two mergers.

The same run reports GROUP_SIZE 16 without checking it. The RTL has not been
simulated at 16, so these figures assume the same presorter steps with ten
network stages. They are listed below.

===========  ======  ========  =============
Scenario     Tags /  Seal max  Seal wait max
             cycle
===========  ======  ========  =============
lone run     n/a     218       0
lone slice   n/a     227       n/a
cold_start   3.310   222       1,414
link_shared  3.298   221       1,158
after_flush  3.305   221       1,597
flush_127    3.126   222       1,498
column3      1.187   223       1,162
===========  ======  ========  =============

With 16 the presorter bounds the block as well, and it gains no throughput for
about 5,100 more flip-flops a slice and about 35% of die area, so GROUP_SIZE
stays at 8, where the model's margins are 9.0% on throughput and 15 cycles on
seal time.

Each check of the model has been seen to fail on a bad input.
``--prefetch-units 5`` gives the lone slice a seal time of 346 cycles and fails.
``--entries 5``
gives 1.62 tags per cycle on the idle-link stream and fails. ``--credits 8``
lowers the three checked scenarios to 2.55 to 2.58 tags per cycle and fails.
``--scratch 0``, which takes the merger's scratch from the free list, no longer
deadlocks in these scenarios, because the presorter now leaves more segments
free. With ``--credits 32`` as well it deadlocks in the after_flush scenario
and fails.

7 Floorplan
===========

7.1 Outline
-----------

The outline is derived from the frozen areas (``make utilization`` on the
routed databases of commit c981203): 8 slices of 8,619.4 um2 of cells, 48
banks of 16.72 x 42.0 um (33,707.5 um2), 8,800.9 um2 of the top's own cells
and the tap cells of both levels (654.1 um2), 112,117.7 um2 in all. At 54% that is a core of about 207,600 um2, and
at 2:1 a core of about 644.4 x 322.2 um, or a die of about 646.6 x 324.4 um
with the 1.08 um core margin. The limits are a die of at most 212,000 um2 and
an aspect ratio (width over height) from 1.9 to 2.1.

The die is two rows of four slices between strips, so each edge is a sum:

==========================================  =====================================
Item                                        Size
==========================================  =====================================
core margin, each edge                      1.08 um
west strip (ingest, router)                 16.0 um
east strip (egress arbiter, stream FIFOs)   50.0 um
channels between the columns, 3             4.32 um each
south strip (AHB, TAP, BIST, reset, pins)   16.2 um (60 rows)
channel between the rows                    11.88 um
slice width, from the die width             (646.6 - 2.16 - 16 - 50 - 12.96) / 4
                                            = 141.4, rounded to 141.264 um (327
                                            steps of 0.432 um)
slice height, from the die height           (324.4 - 2.16 - 16.2 - 11.88) / 2
                                            = 147.1, rounded to 146.88 um (544
                                            rows of 0.27 um)
die                                         646.272 x 324.0 um = 209,392 um2
aspect ratio                                1.995
areas over the core (644.1 x 321.8 um)      54.1%
==========================================  =====================================

The widths of the east and west strips are kept from the routed passes: at
30 um the east strip overflowed in global routing (58,243) and at 8 um the
west strip pushed the ingest and router cells into the channel between the
rows. The south strip of the earlier outline (46 um) was whitespace that was
added only to reach 54% at a die width fixed by 152.9 um slices; at 16.2 um
it holds the AHB, TAP, BIST sequencer, clock mux and reset logic, and the 113
south pins (clock, resets, AHB-Lite, TAP, test and scan) take about 22 um of
its 644 um edge at the pin placer's minimum distance of four tracks.

7.2 Slice
---------

The slice is 141.264 x 146.88 um (20,749 um2). Its cells and macros fill
52.4% of it at the floorplan (6,666.7 um2 of cells with the scan flip-flops
that replace the plain ones, and 4,213.4 um2 of macros), and 62% at the
areas of the routed slice of c981203 (8,619.4 um2 of cells).

The banks stand in three stacks of two at the south edge, because a bank's M4
pins keep it upright and three stacked need 126 um. Stacks 0 and 1 face each
other across a 16 um bank channel, and stack 2 faces the merger region to the
east. The read register and BIST mux of every bank are placed at its pins.
Above the stacks (84 um) a band of about 60 um holds no macro. The earlier
slice of 152.9 x 118.8 um had a band of 33.6 um, and every router violation,
deck marker and LVS short of its routed database lay in that band above the
east stack and at the outlet of the bank channel (runs/top_fourth_pass.rst).
The added height goes there: the band carries the feedthroughs (about 700
nets) from west to east on the slice's egress pins, which lie in the band
(544 slots at 0.108 um, at least two M4 tracks apart), with the stream
credit pins between the key and handle fields beside the credit counter,
while the ingest, flush and ingest credit pins lie beside the stacks, since
ingest is registered in every slice. It also holds the outlet of the bank channel, held to 40%
placement density over its first 12 um, and the merger's store and select
logic next to the read registers. The presorter lies west of the banks, the
merger and egress east of them and in the band. The west and east regions
beside the stacks are 40.1 and 32.8 um wide.

7.3 Top
-------

The slices stand in two rows of four. Row 0 is at R0 and row 1 at MX, so each
slice's channel edge faces the channel between the rows. Ingest enters at the
west edge and runs east through the slices of each row, and the streams run east
through the slices to the east strip, where the arbiter sits at the egress pins.
AHB-Lite, TAP, scan, clock and reset pins are on the south edge. Top-level wires
cannot cross a slice east to west, because M7 is vertical and the slices use M1
to M6, so all east-west traffic goes through the slices' feedthroughs and only
control, scan and clock wires use the channels. The channels between the
columns have no rows: with rows, the placer put 7,374 cells there, whose wires
to the strips crossed the slices, and 1,335 of the 1,549 overflow regions of
global routing lay over slices.

The east strip holds a register for each incoming stream, the stream FIFOs (8
streams x 6 entries x 134 bits, 6,432 flip-flops, each with its enable
multiplexer), the read multiplexer and the output register.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

8 Power plan
============

Static IR drop must stay within 3% per rail at 1.25 times the greater of the
throughput workload and BIST on all slices at once, with 3 mW for every active
macro. Static drop is linear in current, so the limit is 2.4% at the workload's
power. It is shared as 0.6% in the slice and 1.8% in the top.

The slice grid has M1 rails and M5 and M6 straps, with its supply pins on M6. The
top adds M7 straps over the slices and a mesh of M8 and M9 fed from VDD and VSS
bumps on a 50 um pitch, which are the sources of the IR check. M9 reads 0.4 ohm
a square, so the mesh holds most of the top's drop: with 1.6 um straps every
25 um the east strip dropped 2.21% against the top's 1.8%. The sign-off drop
check feeds each slice's current at the middle of the slice's M6 pin straps, so
the drop lies on the path from there through V6 to the M7 straps and the mesh:
with M7 every 10.8 um and 2.0 um M8 and M9 straps (the widest the kit allows)
every 12.5 um it read 3.34% of VDD and 2.57% of VSS. A study of grid variants
on the slices' current alone (``scripts/grid_study.sh``) gave 1.64% and
1.52% with M7 every 5.4 um, which doubles the V6 crossings with the slices'
straps, and M8 and M9 every 6.25 um, and that is the grid. M7 is the top's
only signal layer over the slices, and its straps take about a third of its
tracks there.
A bump is a 16 um pad, one conductor over its square, so it feeds every M9
strap of its net that it covers, at points 4 um apart along each strap under
it (``scripts/bump_sources.tcl``, ``make top-bumps``). Every macro is
counted at 3 mW (144 mW for the 48) while the logic runs the throughput
workload. The project's own script computes the BIST run's power as well and
shows which of the two is greater. The power figures and IR drop of the first
routed database are given in the run records.

9 Clock plan
============

``clk`` enters at the middle of the south edge, where a BUFx16f takes it from
the pin, and rises to the channel between the rows. There a balanced trunk of
three levels of BUFx16f (the root at the middle of the array, one buffer for
each half and one for each column) feeds the eight slice clock pins at the
middle of their channel edges. The slice clock pins are taken off the clock net
before the top's tree is built, so that the tree builder sees only the top's
own registers and clock gates.

The top's own clk registers are grouped by region: the west strip (ingest
and router), the east strip (egress), the south strip (AHB, TAP and BIST
sequencer, reset) and the channels. Each region has a BUFx16f tap at the
centre of its registers, a tree below the tap, and a wire from the clock entry
with a BUFx16f repeater every 60 um. Built as one tree, these registers got
branches of very different length, and two egress registers 2 um apart were
clocked 159 ps apart. The flow adds BUFx4 stages ahead of the earlier regions'
taps until every region's mean arrival lies within 20 ps of the latest.

The trunk's root is fed like the regions' taps, by a BUFx16f repeater every
60 um from the clock entry (three of them), so that both sides are repeated
wire and scale alike between corners; a single BUFx4 that once drove the
170 um to the root gave the trunk a delay that scaled 1.9 times from FF to
SS against 1.4 times for the regions' branches. The top's own clk registers
are balanced to the slices' internal insertion delay. Each slice view comes
with the mean clock arrival at its registers at SS and at FF (253.2 and
133.6 ps for the routed slice), and the flow adds stages at the root of
whichever side is early, the top's tree or the trunk, until the mean
arrival at the top's registers and at the slices' registers agree within
20 ps at SS: on the trunk a further 60 um repeater while it is more than
60 ps early, else a BUFx4. The tree stage reports both sides' means at SS
and FF. The hclk and tck trees are small and stay in the south strip. In test
mode the hclk registers move to the tree of the test clock mux.

Inside a slice the banks are taken off the clock net before the tree is built,
because the tree builder would otherwise give them a tree of their own,
clocked well ahead of the registers. Afterwards each bank's clock pin gets a
BUFx8 of its own at the pin, driven by the net of the nearest leaf buffer of
the ungated register tree, so that the macro stands at the leaves' level
without lengthening a leaf's wire (a leaf that took two banks gave its
registers 101 ps of slew at TT).

Large register arrays written by a per-entry enable (presorter collectors,
slice queue entries, run table and merger stores, the top's ingest skid buffer)
are clocked through
``ses_clock_gate``, which the flow maps to ICGx1_ASAP7_75t_R. Its test enable is
driven from ``scan_en``, so every gated register shifts. The top's stream FIFO
entries were gated too in the first pass, and their gates stood about 750 ps
ahead of the registers that drive their enables, with hold misses of 417 ps on
the scan links between gated and ungated registers after 10,323 hold buffers
(runs/top_cts.rst). Their 6,432 registers spread over the east strip, so each
gate's subtree was long. They are now enable registers on the ungated tree, for
about 1,430 um2 more area and every entry clocked in every cycle.

Setup uncertainty is 27 ps and hold uncertainty 8 ps in every mode. Setup is
closed at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV, extracted
parasitics and a 10% derate on the SRAMs. The SRAMs have a typical Liberty view
only, so every path to or from a macro pin is an estimate.

10 Scan and MBIST plan
======================

Scan is full except the TAP. Each slice has eight chains and the top eight. Top
chain ``i`` is its own top segment followed by chain ``i`` of each slice in the
order (0,0), (1,0), (1,1), (0,1), (0,2), (1,2), (1,3), (0,3) as (row, column).
Chains are stitched by placement at each level, and within a top segment the
registers of the clk tree and of the test-muxed hclk tree form contiguous runs.
A lockup latch stands at every crossing between clock trees: between those runs,
at the end of each top segment, and at the end of each slice chain. Chain lengths
are within 2% at each level, and stitching nets are at most 5% of routed
wirelength. A slice chain holds 1,357 flops and a top chain about 12,150 (a top
segment of about 1,300 and eight slice chains), so a full shift at 100 MHz takes
about 122 us. The top segments start at scan pins under the west corner (chains
0 and 1) and under the east strip (chains 2 to 7), where most top registers
are, and every chain leaves from slice (0,3) to a scan_out pin beneath it.

MBIST runs March C- (ten operations per address) with two data backgrounds, all
zeros and 0x5555_5555_5555_5555, on all 48 banks at once at 1.1 GHz. It is
started and read back through the TAP (MBIST_CTRL and MBIST_STATUS). One
background takes 2,560 cycles, so two take 5,120, and TAP start and readback at
22 core cycles per TCK add about 2,500, about 7,700 cycles against the limit of
30,000. The testbench's run through the TAP on the RTL takes 5,313 core cycles.
The BIST mux of each bank sits at its pins in the bank channel, with room for
hold buffers on the capture paths.

11 Sizes and margins
====================

The main targets and the margins derived above are collected below.

======================  ==============  ================================  =========
Target                  Limit           Derived or measured               Margin
======================  ==============  ================================  =========
throughput              3 tags / cycle  3.257 (testbench, lowest)         8.6%
                                        3.271 (model, worst)              9.0%
seal time, bank time    320 cycles      279 (testbench SEAL_MAX)          41 cycles
                                        305 (model, worst)                15 cycles
link credit loop        4 cycles        3 cycles                          1 cycle
stream rate             2 tags / cycle  six credits, six-cycle loop       none
segments at cold start  44              40                                4
MBIST                   30,000 cycles   5,313 (testbench)                 82%
IR drop, slice and top  0.6% and 1.8%   from first grid                   open
SLVT cells              32%             from first synthesis              open
slice cells             48,000          37,587 at the floorplan           22%
top cells               30,000          22,682 after synthesis            24%
outline                 2:1, 54%        1.995:1, 54.1% (section 7.1)      met by plan
======================  ==============  ================================  =========

The top's own cells rose from the 15,000 first planned to 22,682, because of the
six-entry stream FIFOs and the registers on the incoming streams, slice maxima
and credits. The slice count is before timing repair and scan stitching, which
add cells. GROUP_SIZE stays at 8. Timing figures at the SRAM pins rest on the
typical-only SRAM view, and the figures of the top placement rest on budget
views of the slice, so both are estimates.
