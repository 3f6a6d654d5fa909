=====================================
Sort-and-seal sender: design review
=====================================

The plan was reviewed against the requirements before design work started, and
again later by reading the plan and the requirements. Each fault found is listed
below with its failing case, its severity, the fix as built and the test or run
that covers it. Bench runs are named by their ``+test`` value, and the model run
is ``make model``.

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
