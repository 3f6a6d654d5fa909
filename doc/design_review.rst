=====================================
Sort-and-seal sender: design review
=====================================

The plan was reviewed against the requirements before design work started, and
again later by reading the plan and the requirements. The outline was reviewed
once more when it changed (section 3), the bank access stage when it was
added (section 4), and the reset crossings, the BIST's hold on the banks and
the TAP once the design was laid out (section 5). Each fault found is listed below with its failing case, its
severity, the fix as built or asked for and the test or run that covers it.
Bench runs are named by their ``+test`` value, and the model run is
``make model``.

1 Review table
==============

The faults of both reviews are listed below.

===  ===========================================  ========  ===========================================  ==============================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==============================
R1   Seal time counted from the last group        high      Seal time is bank time, from the merger      ``make model`` (seal at most
     written includes the wait for the one                  taking the run to its last tag leaving,      320 in every scenario),
     merger. After a cold start the eighth run              less cycles without a stream credit. The     workload prints
     of a slice scores about 1,470 cycles, and              wait is counted apart. Both maxima are       ``seal_cycles`` (279) and
     a 9-bit maximum wraps at 511.                          12 bits and saturate.                        ``seal_wait_cycles``,
                                                                                                         cold_flush asserts 320
                                                                                                         (278)
R2   Twelve fixed regions hold two waiting        high      48 segments of 32 words, four reserved as    ``make model`` (flush_127, no
     runs. At a cold start or after a flush up              merge scratch outside the free list. Runs    deadlock, ``--scratch 0``
     to seven wait, the slice queue blocks, and             take segments as they fill. A slice without  deadlocks), cold_flush,
     blocked ingest can take the freed regions              a segment stalls and never deadlocks.        workload
     and leave the merger no scratch.
R3   The load estimate left out queueing and      high      Queue model of the whole block before the    ``make model`` (3.65 cold,
     the shared link. A queue model gave 2.97               RTL, at GROUP_SIZE 8, with 16 as the         3.59 shared link, 3.55 after
     tags per cycle at 283 cycles a run with                fallback, kept at the loop lengths of the    flush), workload
     two waiting regions.                                   RTL.                                         ``tags_per_cycle`` (3.257 to
                                                                                                         3.297)
R4   Three banks stacked are 126 um tall          high      Three stacks of two banks at the south       slice floorplan check in CI
     against a 118 um slice and cannot rotate,              edge, pins facing bank channels, a band of   (33.6 um band), first slice
     and a full-height bank column leaves only              33.6 um without macros across the slice.     global route
     M5 and M6 for about 700 feedthroughs.
R5   A core reset alone zeroes the sender's       high      ``egress_link_up`` is low while the core is  credit_link, reset_core,
     link credits while the receiver still                  in reset and in test mode, and the receiver  reset_ahb
     counts its buffer as full, so the link                 then drops the open run and grants its
     never restarts. Forcing ``ahb_hreadyout``              whole buffer again. ``ahb_hreadyout`` stays
     low in reset breaks AHB-Lite.                          high in reset.
R6   Eight queue entries and credits against a    medium    16 entries and 16 credits per slice,         ``make model`` (3.78 ingest
     round trip of 6 to 12 cycles cap ingest                against a round trip of 7 cycles at column   capacity, 3.09 with
     at about 3.3 tags per cycle.                           0 and 13 at column 3 in the RTL.             ``--credits 8``), column3
R7   Stream FIFOs of about 4,352 flip-flops       medium    Streams and their credits pass through the   first top placement (east
     fill most of a 14 um east strip.                       slices as buffered feedthrough, and          strip utilization), egress
                                                            ``ses_egress`` registers each incoming       timing at placement
                                                            stream, so the credit loop is six cycles
                                                            for a pair of entries in every column.
                                                            East strip 30 um.
R8   In test mode the hclk registers form a       medium    Each tree's registers form contiguous runs   scan shift simulation, shift
     second clock tree. Placement-ordered top               in a top segment, with a lockup latch at     hold at FF in sign-off,
     segments cross between the trees without               every crossing. The TAP is not scanned.      chain check of the latches
     a lockup latch, a shift hold failure at FF.
R9   GROUP_SIZE 16 adds about 5,100 flip-flops    medium    None needed: GROUP_SIZE 8 meets throughput   ``make model`` (GROUP_SIZE 16
     a slice and about 35% of die area.                     and seal time in the queue model. 16 is      reported), first synthesis
                                                            reported alongside.                          cell counts in the run records
S1   With TCK stopped and ``tap_trst_n`` low,     high      The TAP state, instruction and MBIST_CTRL    reset_tap, tap_mbist
     TAP registers with a synchronous reset                 registers reset asynchronously from
     keep their power-up values, so BIST select             ``tap_trst_n``. They are not scanned.
     can come up high and take the banks.
S2   A flush sent on its own path overtakes       high      The flush is a marker in the ingest stream,  flush_order, cold_flush,
     tags still queued in a slice. They enter               in order through router, broadcast and       ``make model`` (every run
     new runs that nothing fills, and the                   slice queues. It covers every tag taken      checked against the
     receivers wait for them.                               before it.                                   reference)
S3   With a reset synchronizer on ``hresetn``,    high      ``hresetn`` is released synchronously to     reset_ahb, ahb_regs
     the first AHB transfer after release is                ``hclk`` and taken directly by the AHB
     answered OKAY but discarded.                           registers.
S4   Asynchronous assertion of the core reset     high      Both edges of ``rst_n`` are synchronized to  reset_core, reset timing in
     reaches the output register bits at                    ``clk`` before any register, so assertion    func sign-off
     different times, so a damaged last beat                is a timed ``clk`` path. The port flops
     can leave as complete.                                 change at the third edge, and the top logic
                                                            and the slices at the fourth.
S5   No maximum credit count is stated. A         high      The receiver grants at most 64 beats. The    credit_link (full grant of 64
     6-bit counter and a 64-beat receiver wrap              counter holds 0 to 64, and a credit above    before the first beat, and one
     to zero from a cold start, and the link                64 is dropped and sets                       above)
     hangs.                                                 STATUS.CREDIT_ERROR.
S6   A four-tag beat needs two entries and the    medium    Six entries per stream and six stream        ``make model`` (2.00 tags per
     stream has one credit wire, so four                    credits per slice, against a loop of six     cycle streamed, 1.62 with
     entries give 1.6 tags per cycle and a                  cycles for a pair of entries in the RTL      ``--entries 5``, 1.36 with
     last pass of 80 cycles.                                (six credits keep one entry per cycle, five  ``--entries 4``), workload
                                                            give 0.800), so there is no margin. East
                                                            strip 30 um.
===  ===========================================  ========  ===========================================  ==============================

2 Checked and sound
===================

The first review recomputed these and found them sound: the seal-time sums (283
cycles at GROUP_SIZE 8, about 210 at 16, about 365 at 4), one run arriving every
341 cycles per slice, 5.7% of ingest beats split, the three-cycle link credit
loop against four, MBIST at about 7,700 cycles against 30,000, the IR split of
2.4% into 0.6% and 1.8%, the die-edge pin counts, and a 380 um buffered
feedthrough wire on M6. The registered run start of the merger has since raised
the seal-time sum at GROUP_SIZE 8 to 284 cycles, and the link credit loop is
still three cycles.

3 Review of the outline
=======================

The outline was reviewed again when the slice changed from 152.9 x 118.8 um to
141.264 x 146.88 um and the die from 692.9 x 296.5 um (2.34:1) to 646.272 x
324.0 um (1.995:1), with the south strip cut from 44.4 um to 16.2 um. The review
read the requirements, the plan, the changed floorplan and grid scripts, the
locked limits and the record of the fourth pass. The faults it found are listed
below, each with the fix that the outline needs. None of these fixes is built
yet.

===  ===========================================  ========  ===========================================  ==============================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==============================
F1   The bump list at the last commit was         high      The list is written again from the new grid  ``ir`` in the top's sign-off,
     written from the grid of the 692.9 x 296.5             (the working copy now holds 91 VDD and 78    bump counts printed by
     um die. Its six VDD bumps at x = 660.28 um             VSS bumps, as computed here) and committed   ``make top-bumps``
     and six VSS bumps at x = 682.08 um lie                 with the outline. The whole sign-off build
     outside the new die, which ends at 646.272             writes it from the top grid stage before
     um, and it has no VDD row at y = 312.5 um,             the top's sign-off.
     so the north 60 um of the die have no VDD
     bump. The drop analysis then stops at a
     bump on no wire, as it did in the fourth
     pass at (32.08, 295.46). The whole sign-off
     build never writes the list, so it goes
     stale at every change of die or grid.
F2   The die of 209,392 um2 is 2,608 um2 (1.2%)   medium    The top floorplan stage stops when the die   ``goals`` in the top's
     below the locked 212,000 um2. It can widen             is above 212,000 um2 or outside 1.9 to       sign-off (die_area_um2,
     by 7.8 um or rise by 3.78 um, so a strip               2.1:1. Later growth is found inside the      die_aspect), die line of the
     widened as in the last two passes (east 30             slice, whose band is twice its 30 um         top floorplan stage log,
     to 50 um, west 8 to 16 um), or a slice five            minimum.                                     ``make utilization``
     sites wider or eight rows taller, fails. No
     stage before the whole sign-off checks the
     die, and a top floorplanned on views of the
     earlier slice comes out at 692.928 x 267.84
     um (2.59:1) without an error.
F3   The top grid now has M5 straps every 2.7 um  low       The channel between the rows has no M5       ``routing`` and ``lvs`` in the
     in the strips and channels. In the channel             straps, and its rails reach the M7 straps    top's sign-off, router
     between the rows they run to within 0.54 um            through via stacks as before. A west strip   violations of the top's
     of the slices' channel edges, where each               of 16.2 um puts the columns at 17.28 um, on  detailed route
     slice has 58 M5 pins 2.398 um apart. A                 both the site and the M5 grid, for a die of
     strap pair with its spacing covers 0.38 um             646.704 x 324.0 um.
     of every 2.7 um, so about one pin in seven
     (58 of the 464, with the straps counted
     from the core origin) has a supply strap on
     its own track and must turn to M4 or M6
     inside those 0.54 um. Every one of the 464
     pins also stands half an M5 track off the
     top's tracks, because the columns start at
     17.064 um, 355.5 pitches of 0.048 um. Scan,
     BIST and control wires can then end in
     router violations or shorts at the channel
     edges.
F4   The 841 slots on each slice side run north   medium    The egress stream slots go into the band     feedthrough bounds in
     0.171 um apart, in the order egress                    (544 slots over 58 um, 0.107 um apart, at    ``slack`` of the slice's
     streams, credits, flush and ingest                     least two tracks), and the credits, flush    sign-off, slice global route
     broadcast. Slots 0 to 500 lie below 87.2               and ingest broadcast below it (297 slots,    timing report
     um, the top of the stacks and their halo,              0.29 um apart).
     and carry every egress stream bit but the
     upper handle bits 53 to 63. The band gets
     the registered ingest broadcast, and the
     408 passed stream bits, held to 160 ps,
     still cross where only M5 and M6 pass over
     the banks and no buffer can stand for 70
     um. The routed slice of c981203 missed that
     bound by 317.9 ps, and the worst
     feedthrough of an earlier pass ran from
     ``egress_in_handle`` to
     ``egress_out_handle``, whose slots lay
     beside the stacks as they still do.
F5   With the slots as they are, the streams      low       With the slots of F4, the streams of both    top placement timing report,
     reach the east strip at 18.9 to 111.8 um               rows leave within 60 um of the channel       ``slack`` and ``clocks`` in
     from row 0 and at 228.4 to 321.3 um from               between the rows, from 104.4 to 235.8 um, a  the top's sign-off
     row 1, a span of 302.5 um against 246.3 um             span of 131.4 um.
     before. The egress read multiplexers and
     output registers, whose paths are already
     the top's worst (FIFO word to
     credit_error_q at -456.6 ps, egress_key
     outputs at -205.9 ps), spread over 23% more
     height.
F6   Section 7.1 of the specification lists 8 x   low       The table gives the slices' cells with       area lines of
     8,619.4, 33,707.5 and 8,800.9 um2 and gives            their tap cells (8,701.2 um2), and the pin   ``make utilization``, pin
     their sum as 112,117.7 um2, but they add to            distance in tracks.                          placement in the top floorplan
     111,463.6 um2. The total is the utilization                                                         stage log
     check's, which counts the slices' tap
     cells. The section also gives the 113 south
     pins about 450 um at a 4 um minimum
     distance, while the pin placer's minimum is
     four M5 tracks (0.192 um), about 22 um for
     all of them.
===  ===========================================  ========  ===========================================  ==============================

The review recomputed the following and found them sound. The die is 1,496
sites of 0.432 um by 600 pairs of rows, so rounding adds nothing to it, and it
stands at 1.995:1 with the cells and macros covering 54.08% of its core of
207,301 um2. The channels are 4.32 um between the columns and 11.88 um between
the rows. Each slice side has 841 slots 0.171 um apart, at least three M4
tracks after rounding, and the row origins of 17.28 and 176.04 um keep them
level with their neighbours' slots on the top's M4 tracks in both rows. The
channel edge has 58 pins 2.398 um apart, and the die edges carry 262 ingest and
271 egress pins over 305.6 um each. The band above the stacks is 60.6 um, the
regions beside them are 40.2 and 32.8 um, and cells and macros fill 52.4% of the
slice at the floorplan against the script's limit of 66%. The 58 rows of the
south strip that stay clear of the slices hold about 10,100 um2, more than all
of the top's own cells. The clock rises 163 um from its pin to the trunk over
slice (0,2) on M7, as before, between the M7 straps at 317.1 and 326.1 um, and
the trunk reaches column 0 in 218 um against 236 um before. A feedthrough
crosses 141.3 um of slice against 152.9 um, and the slice array is 578.0 um wide
against 624.7 um. Scan hops are 145.6 um between columns and about 500 um from
the east strip to slice (0,0), well inside the 10 ns shift cycle, with a lockup
latch at every crossing between clock trees as before. Thirteen or fourteen M7
strap pairs cross each slice's 27 M6 strap pairs, against 14 or 15 crossing 22
before, and the bumps land 2.22 um (VDD) and 5.42 um (VSS) from their M9
straps, inside the 8 um half-width of a pad. The shares of 0.6% and 1.8% of the
drop do not depend on the outline.

These figures are arithmetic on the changed scripts and the specification, and
no flow stage was run for the review. The slice floorplan stage log of this
outline places the banks at x = 41.256, 73.976 and 90.696 um, as computed here.

4 Review of the bank access stage
=================================

The bank access stage (commit e082ae9) registers each bank's functional ce, we,
addr and wdata at the bank, ahead of the BIST mux, so every functional access
reaches the macro a cycle after its grant. The merger's read return takes three
cycles instead of two, and each prefetch side has five store entries and six
credits instead of four and five. The BIST port keeps its own path. The review
read the requirements, the plan, the changed RTL with the scheduler, presorter,
run table, MBIST controller and slice around it, the specification's storage
and budget sections, the queue model and the records of the stage's runs. The
faults it found are listed below.

===  ===========================================  ========  ===========================================  ==============================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==============================
B1   The seal time of ordered keys rests on the   medium    keys reads SEAL_MAX after 128-tag runs of    keys (with the SEAL_MAX check)
     prefetch credits, and no bench run checks              equal and of ascending keys with ingest
     it. When keys are equal or arrive in order,            beside them, and fails above 320. With six
     a merge reads one side alone at one unit a             credits, as built, the same runs give 287
     cycle, which needs a credit for each of the            to 289 cycles.
     six cycles from grant to dequeue. With five
     credits (four store entries) eight 128-tag
     runs of one slice seal in 320 cycles, and
     in 324 with ingest writes beside the
     merges. The bench passed all its runs at
     four store entries, because only workload,
     cold_flush and ahb_regs hold SEAL_MAX to
     320, all with random keys.
B2   The queue model frees a prefetch credit      medium    The model holds each credit through the      ``make model``
     when the read data arrives, three cycles               store entry and the head register until the
     after the grant, while the RTL holds it                merger takes the unit, and adds a lone run
     until the unit leaves the head register,               of equal keys. ``make model`` then fails
     six cycles after. The model gives the same             with five prefetch units.
     lone run with five and with six prefetch
     units (288 cycles, and 291 with equal
     keys), so it cannot show B1, and this loop
     is not kept at the RTL's length as R3
     requires.
B3   The workload run still holds the 127-tag     low       The bound and its comment follow the         workload
     runs of one slice to 284 cycles, the                   specification's 288 cycles.
     seal-time sum before the stage, while the
     specification now gives 288. An RTL at 285
     to 288 cycles meets the specification and
     fails the bench. The run passes at 274 now.
B4   The specification says every bank registers  low       The specification states that a pair shares  ``rtl`` and ``slack`` in the
     its request at its pins. Both banks of a               its ce, we and addr registers, placed        slice's sign-off
     pair get the same ce, we and addr, so                  between its two macros. The rtl check
     synthesis keeps one register and one BIST              matches them as it matched the merged
     mux for each pair, in banks 1, 3 and 5 (30             ``read_pending`` registers of the routed
     registers a slice fewer than the RTL), and             slice at the outline pass.
     each drives the pins of both macros of its
     stack, up to 42 um apart. The pin timing of
     banks 0, 2 and 4 and the register count do
     not follow the text.
===  ===========================================  ========  ===========================================  ==============================

The review recomputed the following and found them sound. Every functional
access of a bank passes the same request register, so the macro sees them in
the order of their grants, and the scheduler never grants two accesses to one
pair in a cycle. A merge write granted in cycle t is counted by the read
interlock in t and written at the end of t+1, and the next pass's read of that
unit is granted in t+1 at the earliest, so it reaches the macro a cycle after
the write. A run is sealed when its last group write is granted, and the
merger's first read of it comes several cycles later. The run's segments return
to the free list only when every unit of the passes that read them has been
taken from the head register, which is after those reads, so an ingest write
into a freed segment is granted after them. The credit loop of one side is
listed below, cycle by cycle.

=====  ==========================================================================
Cycle  Read granted in cycle t
=====  ==========================================================================
t      granted, the side's credit taken
t+1    request register at the macro pins, the macro reads at the end of the
       cycle
t+2    macro output valid, loaded into the bank's read data register
t+3    read data returned, written into a store entry
t+4    unit loaded into the head register, head compare registered
t+5    unit taken by the dequeue select, credit returned
t+6    the same credit can be granted again
=====  ==========================================================================

Six credits therefore keep a side read alone at one unit a cycle with no spare,
as five did on the five-cycle loop before the stage. The merger's return
pipeline follows the three cycles, and the store pointers wrap at five. The
seal-time sum is now 256 + 15 + 12 + 5 = 288 cycles (section 2 gives 284), and
the merger stage carries 8 x 128 / 288 = 3.56 tags per cycle. The workload run
takes 3.268 tags per cycle (3.257 before) with a SEAL_MAX of 279 (280). MBIST
is unchanged in behaviour, because the BIST port bypasses the request register,
the read data register still loads after any read at the macro pins and the
controller still checks two cycles after its own port register. Its run takes
5,313 core cycles before and after the stage.

Reset clears the registered chip enable. The other request registers have no
reset, and the read data register loads only after a cycle with the chip enable
high and the write enable low, so an unknown write enable cannot load it after
reset. ``make reset-x`` passes on the stage (25,591 samples of control outputs,
none unknown), and reset_core passes. A write granted in the last cycle before
a core reset reaches the macro in the first cycle of reset, which is harmless
because a core reset loses every stored tag.

Synthesis of the slice goes from 40,967 to 42,052 cells and from 10,846 to
11,533 flip-flops: 414 request registers after the merges of B4, 258 in the
fifth store entries, and the longer return pipeline. The slice area rises by
224 um2 (2.2%), so the eight slices cover about 54.9% of the top's core instead
of 54.08%, within 54 +/- 2%. The 414 request registers run on the free clock.
At about 0.9 uW each at 1.1 GHz from the TT Liberty clock energy, they add
about 0.4 mW a slice to 55.5 mW, under 1% of the slice's power and static drop,
an estimate. The scanned flip-flops add about 86 to each slice chain, and the
stitch stage balances them as before. The path from a request register to a
macro pin is a flip-flop, an inverter and an AO21, about 50 ps at FF against
the macro's 50 ps hold and 8 ps uncertainty, so most of the 414 pin nets take
one delay cell in the bank channels. The fourth run of the closure pass shows
8,071 and 8,284 hold cells after the tree and after routing (7,363 and 7,849
without the stage), a detailed route with no marker, and the bank input pins at
+254.2 ps at global route (+33.3 ps without the stage). Its sign-off is not
recorded yet.

The seal times of ordered keys were measured for B1 with a directed run of the
top testbench under Verilator, kept outside the repository. One slice takes
eight 128-tag runs after a core reset, alone or with two more rounds ingested
beside the merges, and SEAL_MAX is read at the end. The RTL of 6bb6ea6, of
e082ae9 and of e082ae9 with four store entries gave the cycles below.

=======================  =======  =======  =====================
Keys of the eight runs   6bb6ea6  e082ae9  e082ae9, four entries
=======================  =======  =======  =====================
equal, alone             290      289      320
equal, with ingest       294      289      324
ascending, alone         290      289      320
ascending, with ingest   294      289      324
descending, alone        283      287      320
descending, with ingest  285      287      320
=======================  =======  =======  =====================

Every one of these runs ended in BENCH PASS, because the run checks the runs'
contents and not their seal time. The queue model of e082ae9 gave a lone run of
288 cycles with random keys, 291 with equal or ascending keys and 289 with
descending keys, for five and for six prefetch units alike. Bench, synthesis,
reset and flow figures above are those of the stage's own runs. No flow stage,
sign-off check, gate-level simulation or scan simulation was run for this
review.

The findings were closed as follows. B1: the bench's keys run now ends with two
lone-slice runs after a core reset, eight 128-tag runs of equal keys and eight
of ascending keys, each with a second round ingested beside the merges, and
fails above 320 cycles. Both give a SEAL_MAX of 294 on the RTL with each
bank's own copy of the BIST select (specification, section 5.2), and the
directed runs above gave 320 and 324 cycles with four store entries. B2: the queue model holds each prefetch credit
from its grant until the merger takes the unit, six cycles, and ``make model``
runs a lone slice of equal and of ascending keys, which gives 305 cycles with
six prefetch units and 346 with five, where it fails. The longer loop moved
the specification's seal-time sum from 288 to 296 cycles (section 6.1), and the
bench's budget for the lone 127-tag runs with it. B3: the bound follows the
specification. B4: the specification's section 5.2 now says that a pair shares
its ce, we and addr registers.

5 Review of the reset crossings and the BIST isolation
======================================================

The laid-out design was run through cases that the interface specification
and IEEE 1149.1 decide: MBIST during traffic, a reset of one domain while the
other keeps a handshake or a level, and TCK stopped low after an update. The
faults found are listed below. C1 to C7 were mended in the RTL of commit
612366d; C8 and C9 came from those mends and were mended in the RTL of commit
79e7d5f. Each bench run named fails on the RTL before its mend and passes on
it.

===  ===========================================  ========  ===========================================  ==============================
No.  Failing case                                 Severity  Fix                                          Covered by
===  ===========================================  ========  ===========================================  ==============================
C1   MBIST started during traffic: the slices'    high      egress_link_up and egress_valid stay low     mbist_traffic
     streams run on, and about 46 complete runs             from the clk-domain SELECT until the next
     of BIST data leave with the link up                    core reset, so the receiver drops the open
     (descending, repeated and foreign keys).               runs.
C2   A core reset with SELECT high clears the     medium    The clk side of SELECT, START and the start  mbist_core_reset
     clk side of SELECT and START: ingest opens             edge takes no core reset.
     for three cycles, and a held START runs
     March C- again.
C3   A core reset just before Capture-DR of       medium    tck copies the fail bits in the first cycle  mbist_status_reset
     MBIST_STATUS after a failing run reads                 of the synchronized DONE and shows DONE
     DONE with no fail bit (0x0000000000001).               three edges later.
C4   A flush written just before a core reset     medium    The clk side of the flush handshake takes    flush_core_reset
     is carried out twice.                                  no core reset, and the hclk side of its
                                                            acknowledge no hresetn.
C5   After hresetn alone, STATUS and the counts   medium    The snapshot loop and CORE_READY keep        ahb_reset_values
     read zero for three cycles while the core              running through hresetn, and are cleared
     runs.                                                  only when both domains are in reset.
C6   With TCK stopped low after Update-DR,        low       The instruction register and MBIST_CTRL      tap_update_edge
     SELECT waits for the next rising edge.                 load and clear on the falling TCK edge.
C7   scan_en is held by case analysis in every    medium    The shift mode times it on clk with the      ``slack`` in both levels'
     mode, so no path from it is timed.                     scan ports' 4 ns budget.                     sign-off (shift)
C8   After a power-up with short resets, the      medium    Both domains count as in reset while         power_up_reads (+period_ns=4.0,
     first reads of TAGS_IN to SEAL_WAIT_MAX                hresetn is low and hclk sees the rst_n pin   random start)
     and STATUS return power-up values (the                 low through a synchronizer of its own. The
     mend of C5 clears the snapshot loop only               clear holds seven hclk cycles longer, keeps
     after the core reset has lasted two hclk               CORE_READY low and the snapshot acknowledge
     edges, and takes a left-over acknowledge               high, so hclk waits for the clk side's
     as an answer).                                         acknowledge to fall. At power-up rst_n and
                                                            hresetn are both low across at least three
                                                            hclk edges (integration notes 3.2).
C9   After a BIST and a core reset of two edges,  medium    The BIST claim takes the port reset, one     bist_link_rise
     egress_link_up rises one edge after                    cycle ahead of the core reset, as the link
     ingest_ready (the mend of C1 clears the                flop does.
     claim with the core reset, and the egress
     reads a copy registered a cycle earlier).
===  ===========================================  ========  ===========================================  ==============================
