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
sealed runs wait, and flush markers are still inserted.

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
ses_router      16 credits per slice, at most two tags to one slice per    west strip
                cycle, broadcast register into column 0 of both rows
ses_egress      eight stream FIFOs of six two-tag entries, beat assembly,  east strip
                round-robin arbiter, link credit counter, output register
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
zero. The credit round trip is about 6 cycles at column 0 and 12 at column 3.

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
                  16-entry queue of tags and flush markers, credits west
ses_presorter     one collector of GROUP_SIZE tags per destination, a
                  stage-serial bitonic sorter with GROUP_SIZE/2
                  compare-exchange units, a sorted-group write buffer
ses_run_table     run descriptors, segment free list, seal queue
ses_bank (x6)     one fakeram_256x64 with the BIST mux at its pins and a read
                  data register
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
                         zero for a marker or an empty place), ``head_tag``    returns one credit
                         (64 bits each), ``pop_count[1:0]``
merger to slice egress   ``stream_valid``, ``stream_first``, ``stream_last``,  push taken in a cycle with valid and ready,
                         ``stream_lanes[1:0]``, ``stream_dest[2:0]``,          where ready means a stream credit is held
                         ``stream_key[63:0]``, ``stream_handle[63:0]``,
                         ``stream_ready``
slice egress to monitor  ``stream_stalled``                                    a unit is held with no stream credit
bank wrapper             ``func_ce``, ``func_we``, ``func_addr[7:0]``,         request in cycle t, ``read_data`` in t+2,
                         ``func_wdata``, ``bist_*`` of the same shape,         ``bist_select`` picks the port at the pins
                         ``read_data[63:0]``
MBIST controller         ``bist_ce``, ``bist_we``, ``bist_addr``,              one port shared by the six banks, one fail bit
                         ``bist_wdata``, ``bank_read_data[383:0]``,            per bank
                         ``bist_done``, ``bist_fail[5:0]``
=======================  ====================================================  =================================================

3 Clocking and resets
=====================

The three clocks (``clk``, ``hclk``, ``tck``) are asynchronous to each other, and
every crossing goes through ``ses_sync`` or a handshake built from it. Each clock
domain has its own reset, and each reset works differently, as listed below.

==========  ========================================================================
Reset       Implementation
==========  ========================================================================
rst_n       Both edges pass through ``ses_reset_sync`` (two plain flip-flops) before
            they reach any register or output gate, so assertion is an ordinary
            timed ``clk`` path. ``clk`` must run while ``rst_n`` is low. In test
            mode the synchronizer is bypassed to the port.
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
scan flip-flop has an asynchronous reset. The synchronized core reset also gates
``ingest_ready``, ``egress_valid`` and ``egress_link_up`` at the pins, so no port
accepts or offers a transfer while the logic behind it is in reset.

What a reset of one domain alone does is listed below.

==========  ====================================  ==========================================
Reset       Own domain                            Other domains
==========  ====================================  ==========================================
rst_n       Every tag, run, credit and count of   CTRL keeps its value, so ingest resumes in
            the core is lost. The link goes       the first cycle after the reset. Over AHB
            down, and the receiver drops any      the clk-domain registers read as zero, and
            open run.                             the BIST status clears.
hresetn     CTRL returns to zero, and a flush     ``ingest_ready`` falls and no new merge
            whose marker is not yet inserted is   starts. The core keeps its state and
            withdrawn.                            finishes the run in merge.
tap_trst_n  The TAP goes to Test-Logic-Reset      SELECT falls, so the banks return to the
            with IDCODE selected, and SELECT and  slices, and a BIST in progress stops.
            START clear.
==========  ====================================  ==========================================

``egress_link_up`` is low while the core is in reset. The sender then holds no
link credit, and the receiver counts its whole buffer as free again once the
output rises. A credit pulse above LINK_CREDITS (64) is dropped and sets the
sticky STATUS.CREDIT_ERROR, which only a core reset clears.

4 Modes
=======

Sign-off uses four modes, set by case analysis. They are listed below.
``bist_select`` is the synchronized MBIST_CTRL.SELECT driven to every slice.

=======  =========  =======  ===========  ==========  ==================================
Mode     test_mode  scan_en  bist_select  clk period  Notes
=======  =========  =======  ===========  ==========  ==================================
func     0          0        0            0.909 ns    hclk 2.0 ns and tck 20 ns run
shift    1          1        0            10 ns       every scanned register on clk
capture  1          0        live         0.909 ns    at-speed capture, BIST muxes timed
mbist    0          0        1            0.909 ns    tck runs, BIST drives the banks
=======  =========  =======  ===========  ==========  ==================================

In test mode the hclk registers are clocked from ``clk`` through ``ses_clock_mux``
and reset from the ``hresetn`` port, and the core reset synchronizer is bypassed
to ``rst_n``. The mux output drives a clock tree of its own, so the top has two
clock trees in the test modes. The tck domain is the TAP alone and is not
scanned, because it sets up the BIST and must keep its state through a test.

While ``bist_select`` is high, the BIST controllers drive the banks,
``ingest_ready`` is low and every stored tag is lost. BIST may be started during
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
four entries per side) absorb the lost cycle. Ingest writes take what is left,
at least one pair in three cycles on average.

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
entry of its FIFO in ``ses_egress``. A four-tag beat needs two entries, so the
first waits one cycle for the second. The two entries leave together, but each
stream has one credit wire, so the second credit returns a cycle after the
first. The stream's loop is therefore five cycles for every pair of entries, and
six entries keep it at two tags per cycle (four entries would give 1.6). A run's
last beat may be a single entry.

The arbiter grants one stream per cycle in round-robin order. A stream may send
when its oldest entry ends a run or when two entries are present, and the link
holds a credit. The loop from the edge that captures ``egress_credit`` to the edge
that launches the beat lies inside the east strip and is three cycles long.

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
pass turnaround, 3 x 3             9
first prefetch after the take      3
total, against the limit of 320    283
=================================  ======

A pass turnaround is the cycle in which the next pass's first reads are issued
after the last unit of the pass has gone out, and the two cycles of SRAM read
latency through the read register. The first prefetch adds the take cycle to the
same latency. The last unit leaves the slice from the output register in the
cycle after its push, and that cycle ends the count.

The remaining 37 cycles (12% of the limit) cover bank conflicts. Merge traffic
has priority over ingest writes, so in the model conflicts cost the merger at
most two cycles a run. With GROUP_SIZE 16 the same sum is 208 cycles (three passes, 7 merges). GROUP_SIZE
4 would need five passes and 366 cycles, so it is not used.

6.2 Throughput
--------------

The block must sustain 3 tags per cycle under uniform hashing. The capacity of
each stage is derived below.

=============================  ==================================  ============
Stage                          Derivation                          Tags / cycle
=============================  ==================================  ============
ingest and router              4 per beat, 6% of beats split       3.78
slice queue credits, column 3  16 credits per 12-cycle round trip  1.33 a slice
merger, eight slices           8 x 128 / 283                       3.62
egress stream of one slice     six entries, five-cycle loop        2.0 a slice
egress link                    one beat of four tags per cycle     4.0
=============================  ==================================  ============

Runs arrive at one slice every 341 cycles on average at 3 tags per cycle, so each
merger is busy about 83% of the time. The merger bounds the block, and the
queue model below shows what queueing, storage and the shared link leave of
it.

6.3 Queue model
---------------

``model/ses_queue.py`` is a cycle-level model of the whole block: the ingest
front and router with its credits and round trips, all eight slices (queue,
collectors, sorter occupancy, write buffer, segments and free list, bank pairs
with the grant order of section 5.2, the merger unit by unit with its prefetch
FIFOs and read latency), the eight stream FIFOs with the pair wait and the
single credit wire, and the round-robin link. Keys are random and hashed with
the real CRC, and the merger picks its side on the real head keys. At the end of
every scenario the model stops ingest, flushes, drains the block and compares
every run it sent against the reference model. A scenario with no progress for
4,000 cycles while tags remain is reported as a deadlock.

The model leaves out the AHB, TAP and BIST logic, and holds CTRL.ENABLE high. The
receiver returns every link credit ten cycles after its beat. The model starts a
pass's reads only after the previous pass has ended, whereas the merger may
start them as soon as the units it reads are written, so the model's seal times
are upper bounds by up to three cycles a pass.

``make model`` runs ``python3 model/ses_model.py`` (seed 1), which takes about one
minute and exits non-zero on any miss. Its figures for GROUP_SIZE 8 are listed
below. The source offers a full beat every cycle, so tags per cycle is the
accepted rate and the seal wait is that of a saturated block.

===========  ==================================  ======  ========  ========  =========  ==========
Scenario     Traffic                             Tags /  Seal max  Seal      Link busy  Result
                                                 cycle             wait max
===========  ==================================  ======  ========  ========  =========  ==========
lone run     one 128-tag run on an idle link     n/a     283       0         n/a        2.00 tags
                                                                                        per cycle
                                                                                        streamed
cold_start   uniform, cycles 0 to 30,000         3.670   284       2,213     84.0%      runs match
link_shared  same run, cycles 30,000 to 60,000   3.614   284       1,991     90.5%      runs match
after_flush  flush at cycle 30,000, the 30,000   3.583   285       2,663     89.6%      runs match
             cycles after it
flush_127    all eight destinations of slice 0   3.660   285       2,204     78.3%      runs match
             at 127 tags, then flush and 15,000
             cycles of uniform traffic
column3      every tag to slices 3 and 7,        1.015   284       2,273     21.0%      runs match
             15,000 cycles
===========  ==================================  ======  ========  ========  =========  ==========

No scenario deadlocked, and every free list ran empty at some time, so the
stall path of section 5.1 was exercised. Before the first run seals the block
takes 3.78 tags per cycle, and 5.8% of beats were split. In the column 3
scenario ingest runs at 1.92 tags per cycle until storage fills, bounded by the
router's two tags per slice and cycle, and afterwards at the two mergers'
rate.

The same run reports GROUP_SIZE 16 without checking it. Its figures are listed
below.

===========  ======  ========  =============
Scenario     Tags /  Seal max  Seal wait max
             cycle
===========  ======  ========  =============
lone run     n/a     208       0
cold_start   3.774   209       1,441
link_shared  3.780   209       988
after_flush  3.765   209       1,459
flush_127    3.733   209       1,396
column3      1.323   209       1,634
===========  ======  ========  =============

With 16 the ingest and router bound the block (3.78). It would add about 5,100
flip-flops a slice and about 35% of die area, so GROUP_SIZE stays at 8, where
the margins are 19% on throughput and 35 cycles on seal time.

Each check of the model has been seen to fail on a bad input. ``--entries 4`` gives 1.62 tags per cycle on the
idle-link stream and fails, and ``--scratch 0``, which takes the merger's scratch
from the free list, deadlocks in the after_flush and column3 scenarios and
fails. ``--credits 8`` gives 3.27 tags per cycle of ingest capacity.

7 Floorplan
===========

The outline is derived below from the planned cells. Scan flip-flops are taken
at 0.36 um2 and other cells at about 0.1 um2, and about 8,000 of the 24,000
cells of a slice are flip-flops. These are estimates until the first placement.

==========================================  ===================
Item                                        Estimate
==========================================  ===================
slice cells, with scan                      4,500 um2
slice macros, 6 x 16.72 x 42.0 um           4,213 um2
slice outline at about 60%                  123 x 118 um
top cells, with 6,432 FIFO flip-flops       4,150 um2
row of four slices, channels of 4 um        504 um
west strip (ingest, router)                 8 um
east strip (egress)                         30 um
south strip (AHB, TAP, BIST, clock, reset)  8 um
channel between the rows                    10 um
die                                         542 x 254 um, 2.1:1
utilization, all cells and macros           54%
==========================================  ===================

The east strip holds the stream FIFOs, 8 streams x 6 entries x 134 bits (6,432
flip-flops), with their clock gates, the read multiplexer and the output
register, about 3,900 um2. At 30 um by 254 um it is about half full, which
leaves room for the buffering of the eight incoming streams. The outline will be
recomputed from the first placed slice and top, and the measured figures are
given in the run records of those placements.

The slices stand in two rows of four. Row 0 is at R0 and row 1 at MX, so each
slice's channel edge faces the channel between the rows. Ingest enters at the
west edge and runs east through the slices of each row, and the streams run east
through the slices to the east strip, where the arbiter sits at the egress pins.
AHB-Lite, TAP, scan, clock and reset pins are on the south edge. Top-level wires
cannot cross a slice east to west, because M7 is vertical and the slices use M1
to M6, so all east-west traffic goes through the slices' feedthroughs and only
control, scan and clock wires use the channels.

Inside a slice the banks stand in stacks of at most two (84 um of the 118 um
height), because a bank's M4 pins keep it upright and three stacked need 126 um.
Every bank's pins face a bank channel that holds its read register and BIST mux,
and a band at least 30 um high with no macro crosses the slice from west to east
for the feedthroughs, about 700 nets. The presorter lies west of the banks, the
merger and egress east of them.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

8 Power plan
============

Static IR drop must stay within 3% per rail at 1.25 times the greater of the
throughput workload and BIST on all slices at once, with 3 mW for every active
macro. Static drop is linear in current, so the limit is 2.4% at the workload's
power. It is shared as 0.6% in the slice and 1.8% in the top.

The slice grid has M1 rails and M5 and M6 straps, with its supply pins on M6. The
top adds M7 straps over the slices and a mesh of M8 and M9 fed from VDD and VSS
bumps on a 50 um pitch, which are the sources of the IR check. Every macro is
counted at 3 mW (144 mW for the 48) while the logic runs the throughput
workload. The project's own script computes the BIST run's power as well and
shows which of the two is greater. The power figures and IR drop of the first
routed database are given in the run records.

9 Clock plan
============

``clk`` enters at the middle of the south edge and rises on M7 to the channel
between the rows, where a balanced trunk feeds the eight slice clock pins at the
middle of their channel edges. The top's own clk registers are balanced to the
slices' internal insertion delay. The hclk and tck trees are small and stay in
the south strip. In test mode the hclk registers move to the tree of the test
clock mux.

Large register arrays written by a per-entry enable (presorter collectors, slice
queue entries, skid buffer and stream FIFO entries) are clocked through
``ses_clock_gate``, which the flow maps to ICGx1_ASAP7_75t_R. Its test enable is
driven from ``scan_en``, so every gated register shifts.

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
wirelength. A slice chain holds about 1,000 bits and a top chain about 9,000, so a
full shift at 100 MHz takes about 90 us.

MBIST runs March C- (ten operations per address) with two data backgrounds, all
zeros and 0x5555_5555_5555_5555, on all 48 banks at once at 1.1 GHz. It is
started and read back through the TAP (MBIST_CTRL and MBIST_STATUS). One
background takes 2,560 cycles, so two take 5,120, and TAP start and readback at
22 core cycles per TCK add about 2,500, about 7,700 cycles against the limit of
30,000. The BIST mux of each bank sits at its pins in the bank channel, with room
for hold buffers on the capture paths. The simulated MBIST cycle counts are
given in the run records.

11 Sizes and margins
====================

The main targets and the margins derived above are collected below.

======================  ==============  =========================  =========
Target                  Limit           Derived                    Margin
======================  ==============  =========================  =========
throughput              3 tags / cycle  3.58 (model, worst)        19%
seal time, bank time    320 cycles      285 (model, worst)         35 cycles
link credit loop        4 cycles        3 cycles                   1 cycle
stream rate             2 tags / cycle  2.00 (model)               none
segments at cold start  44              40                         4
MBIST                   30,000 cycles   about 7,700                74%
IR drop, slice and top  0.6% and 1.8%   from first grid            open
SLVT cells              32%             from first synthesis open
slice cells             48,000          24,000 planned             50%
top cells               30,000          about 17,000               43%
======================  ==============  =========================  =========

The top's own cells rise from the 15,000 first planned to about 17,000 because of
the six-entry stream FIFOs. The cell counts of the first synthesis of each level
are given in the run records, and GROUP_SIZE is confirmed or moved within 8 to
16 from them.
