=====================================
Sort-and-seal sender: interface
=====================================

The sender ``ses_top`` takes row tags on a four-lane ingest port, routes each tag
by the CRC-32 of its key to one of 64 destinations, and sends each destination's
tags as sorted runs of up to 128 tags on a credit link. A tag is a 32-bit key and
a 32-bit row handle. This document defines what is seen at the ports and
registers of ``ses_top`` and at the ports of the hardened slice ``ses_slice``.

1 Clocks and resets
===================

The three clocks are asynchronous to each other. They are listed below.

=========  ========  ==========  ===================================
Clock      Port      Period      Domain
=========  ========  ==========  ===================================
clk        clk       0.909 ns    ingest, slices, egress, BIST
hclk       hclk      2.0 ns      AHB-Lite registers
tck        tap_tck   20 ns       TAP, MBIST control and status
=========  ========  ==========  ===================================

Each clock may run slower than the period given, with the clk period at most
twice the hclk period. hclk may stop between AHB transfers. The 32-cycle bound
of section 5.2 counts hclk cycles.

Each domain has its own reset, asserted low. ``tap_trst_n`` must be asserted
at power-up. Their behaviour is given in the
table below.

==========  ======================================================================
Reset       Behaviour
==========  ======================================================================
rst_n       Both edges are synchronized to ``clk`` by two flip-flops. The port
            flops (``ingest_ready``, ``egress_link_up``, ``egress_valid``) follow
            at the third ``clk`` edge after ``rst_n`` changes, and the core one
            edge later. In test mode the port flops follow ``rst_n`` at the
            second ``clk`` edge and the core at the third. ``rst_n`` must stay
            low for at least two ``clk`` edges, and ``clk`` must run while it
            is low.
hresetn     Asserted and released synchronously to ``hclk``, as AHB-Lite
            specifies. The AHB registers take it directly as a synchronous reset.
            At power-up ``rst_n`` and ``hresetn`` are both low across at least
            three ``hclk`` edges, so that the clk-domain registers of section
            5.2 read zero from the first transfer.
tap_trst_n  Resets the TAP controller, its instruction register and the
            MBIST_CTRL register at once, without a ``tap_tck`` edge.
==========  ======================================================================

A reset of one domain alone clears only that domain. What the other domains see
is given in section 7.

2 Ports
=======

The ports of ``ses_top`` are listed below. Lane ``i`` of a beat holds bits
``[32i+31:32i]`` of the key and handle buses.

=================  =====  =====  ===============================================
Port               Dir    Width  Description
=================  =====  =====  ===============================================
clk                in     1      core clock
rst_n              in     1      core reset, low active
hclk               in     1      AHB-Lite clock
hresetn            in     1      AHB-Lite reset, low active
ingest_valid       in     1      ingest beat valid
ingest_ready       out    1      ingest beat taken when valid and ready
ingest_lanes       in     4      lanes that hold a tag, any subset
ingest_key         in     128    four keys
ingest_handle      in     128    four row handles
egress_valid       out    1      egress beat valid
egress_dest        out    6      destination of the beat's run
egress_lanes       out    4      lanes that hold a tag, contiguous from lane 0
egress_first       out    1      first beat of a run
egress_last        out    1      last beat of a run
egress_key         out    128    four keys
egress_handle      out    128    four row handles
egress_link_up     out    1      link state (section 4.2)
egress_credit      in     1      one pulse returns one beat of buffer
ahb_hsel           in     1      AHB-Lite slave select
ahb_haddr          in     12     byte address
ahb_htrans         in     2      transfer type
ahb_hwrite         in     1      write
ahb_hsize          in     3      transfer size
ahb_hready         in     1      bus ready
ahb_hwdata         in     32     write data
ahb_hrdata         out    32     read data
ahb_hreadyout      out    1      always high: every transfer has no wait state
ahb_hresp          out    1      always low (OKAY)
tap_tck            in     1      test clock
tap_tms            in     1      test mode select
tap_tdi            in     1      test data in
tap_tdo            out    1      test data out, changes on the falling edge of tap_tck
tap_trst_n         in     1      test reset, low active
test_mode          in     1      scan test mode, changed only while rst_n is low
scan_en            in     1      scan shift enable
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
=================  =====  =====  ===============================================

In functional use ``test_mode`` and ``scan_en`` are held low.

3 Ingest
========

A beat is taken at a ``clk`` edge at which ``ingest_valid`` and ``ingest_ready``
are both high. While ``ingest_valid`` is high and ``ingest_ready`` is low, the
source holds the beat. The lanes set in ``ingest_lanes`` each carry one tag; a
beat with no lane set is taken and carries nothing.

The destination of a tag is bits [5:0] of the CRC-32 of its key. The CRC is the
IEEE 802.3 one (polynomial 0x04C11DB7, reflected, initial value and final XOR
0xFFFFFFFF) over the four key bytes, least significant byte first. Destination
``d`` is served by slice ``d div 8``. The CRC of the ASCII string "123456789" is
0xCBF43926.

``ingest_ready`` is low while any of the following holds: the core is in reset,
CTRL.ENABLE is low (as seen in the ``clk`` domain), MBIST_CTRL.SELECT is high (as
seen in the ``clk`` domain), a flush marker is being inserted, or the input
buffer is full. ``ingest_ready`` is driven by a flip-flop, so it depends on no
ingest input in the same cycle.

The tags of a beat are taken in lane order, lane 0 first. Each destination's
tags enter its runs in the order in which they were taken, so every run holds a
consecutive stretch of its destination's tags, and a destination's runs leave in
the order in which they were sealed.

4 Egress
========

4.1 Runs and beats
------------------

Each destination's tags are sent as runs. A run holds 1 to 128 tags in ascending
key order. The order of equal keys within a run is free. A run is sealed when it
reaches 128 tags, or by a flush (section 5.3), at its current length.

A run is sent as ``ceil(L/4)`` beats. Every beat of a run except the last carries
four tags (``egress_lanes`` = 1111); the last carries the rest, in lanes from lane
0 (0001, 0011, 0111 or 1111). ``egress_first`` marks the first beat and
``egress_last`` the last; a run of up to four tags has both in one beat. Tags
ascend by lane within a beat and from beat to beat. Beats of one run keep their
order; beats of different runs may interleave. ``egress_dest`` is constant over
a run. When ``egress_valid`` is low, the other egress outputs are don't-care.

4.2 Credit link
---------------

The receiver owns a buffer of at most 64 beats. Every beat that the sender sends
uses one credit, and one ``egress_credit`` pulse (high for one ``clk`` cycle)
returns one credit. The rules are given in the table below.

=====================================  ===============================================
Case                                   Outcome
=====================================  ===============================================
``egress_link_up`` rises               the sender holds no credit; the receiver then
                                       grants its whole buffer, at most 64 credits
credit pulse at an edge where          counted; the beat it pays for is launched at
``egress_link_up`` is high             most four edges after the capturing edge
credit pulse while ``egress_link_up``  ignored
is low
credit that would raise the count      dropped, and STATUS.CREDIT_ERROR is set
above 64
core reset                             ``egress_link_up`` and ``egress_valid`` fall at
                                       the third ``clk`` edge after ``rst_n`` falls;
                                       every credit and any run left open are lost,
                                       and the receiver discards that run
MBIST_CTRL.SELECT set                  ``egress_link_up`` and ``egress_valid`` fall
                                       within five ``clk`` edges of the falling
                                       ``tap_tck`` edge in Update-DR and stay low
                                       until the next core reset; every credit and
                                       any run left open are lost, and the receiver
                                       discards that run
=====================================  ===============================================

``egress_credit`` high in consecutive cycles returns one credit in each cycle.
``egress_link_up`` is also held low while ``test_mode`` is high.
``egress_link_up`` is low while the core is in reset and rises at the third
``clk`` edge after ``rst_n`` rises, together with ``ingest_ready``, unless
MBIST_CTRL.SELECT is still high. The core
leaves reset at the next edge, so both ports work from that cycle. A credit pulse in the first cycle in
which ``egress_link_up`` is high is counted.

5 Registers
===========

5.1 Access
----------

The AHB-Lite slave answers every transfer with no wait state and an OKAY
response. Registers are 32 bits wide at word addresses. Only word transfers
(``ahb_hsize`` = 010) write; other sizes are ignored by writes and return the
whole word on reads. Unmapped addresses read as zero and ignore writes. A read at any byte address
of a register returns the whole register, and unused bits read as zero. A read
in the transfer after a write to the same register returns the new value. A
transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high. ``ahb_hreadyout`` stays high during ``hresetn``, and a transfer whose
address phase is in the first ``hclk`` cycle after ``hresetn`` rises is taken.

5.2 Map
-------

The registers are listed below. Values that the ``clk`` domain produces are
copied to the ``hclk`` domain continuously; each value read was sampled in the
``clk`` domain at most 32 ``hclk`` cycles before the read. While the core is in
reset, those registers read as zero. After ``hresetn`` alone they read the
running core's values from the first transfer.

==========  ==============  ======  ==========  ========================================
Offset      Name            Access  Reset       Description
==========  ==============  ======  ==========  ========================================
0x000       ID              RO      0x5E500100  block identifier and version
0x004       CTRL            RW      0           bit 0 ENABLE; bit 1 FLUSH (write 1 to
                                                request a flush, reads as 0)
0x008       STATUS          RO      0           bit 0 CORE_READY, bit 1 LINK_UP,
                                                bit 2 FLUSH_PENDING, bit 3 BUSY,
                                                bit 4 CREDIT_ERROR, bits [15:8]
                                                SLICE_BUSY
0x010       TAGS_IN         RO      0           tags taken at ingest, wraps at 2^32
0x014       TAGS_OUT        RO      0           tags sent at egress, wraps at 2^32
0x018       RUNS_OUT        RO      0           runs sent (beats with egress_last)
0x020       SEAL_MAX        RO      0           bits [11:0]: largest seal time of any
                                                run of any slice, in clk cycles,
                                                saturating at 4095
0x024       SEAL_WAIT_MAX   RO      0           bits [11:0]: largest wait of a sealed
                                                run for its slice's merger, saturating
==========  ==============  ======  ==========  ========================================

STATUS bits are defined below.

=============  ===================================================================
Bit            Meaning
=============  ===================================================================
CORE_READY     the core is out of reset, as seen in the hclk domain
LINK_UP        egress_link_up, as seen in the hclk domain
FLUSH_PENDING  a flush was requested and its marker is not yet inserted at ingest;
               held in the hclk domain, so it stays high through a core reset
BUSY           a tag taken at ingest has not yet left at egress
CREDIT_ERROR   a credit above 64 was dropped; cleared by core reset
SLICE_BUSY     bit 8+s is ``stat_busy`` of slice s: the slice holds a tag of one of
               its destinations in its input queue, its presorter, an open or
               sealed run, or its merger, or a flush marker
=============  ===================================================================

A tag on its way through the router, or one that has left the slice's merger,
may be counted by BUSY alone. Once ingest has stopped and the link returns
every credit, SLICE_BUSY shows exactly the slices that still hold tags or a
flush marker, such as
those of open runs waiting for a flush or of sealed runs waiting while
CTRL.ENABLE is low.

The clk-domain values are taken together into one snapshot, which hclk copies
whenever its handshake completes. The counts, CREDIT_ERROR and LINK_UP are
registered where they arrive at the AHB block, so a snapshot shows them as
they stood one clk cycle before it was taken, and BUSY is computed from those
registered counts. SLICE_BUSY and the seal times are registered the same way.

5.3 Flush
---------

Writing 1 to CTRL.FLUSH requests a flush. The request crosses to the ``clk``
domain, where a flush marker is inserted into the ingest stream between two
taken beats (``ingest_ready`` is low in the cycle it takes). The flush covers
every tag taken before the marker: once those tags are collected, each
destination's open run is sealed at its current length (1 to 127 tags) and sent.
A destination with no open tags sends nothing. Tags taken after the marker go
into new runs. FLUSH_PENDING is high from the write until the marker is inserted.
A flush written while an earlier one is pending is merged with it if the
earlier request has not yet crossed to the ``clk`` domain, and is otherwise
carried out as a second marker after the first. Either way it covers every tag
taken before the write. Each request inserts exactly one marker, also when a
core reset comes while the request crosses or is acknowledged. A slice holds at
most eight sealed runs waiting for its merger. While ENABLE is low, a slice
whose sealed queue is full stops ingest, and a marker then waits, with
FLUSH_PENDING high, until ENABLE is high again.

Seal time is counted from the cycle in which a slice's merger takes a run to the
cycle in which the run's last tag leaves the slice, less the cycles in which the
slice held a beat of the run and had no egress credit. The wait is counted from
the cycle in which the run is sealed to the cycle in which the merger takes it.

5.4 Enable
----------

CTRL.ENABLE is synchronized to the ``clk`` domain. While it is low,
``ingest_ready`` is low and no slice starts merging a new run. A run already in
merge is finished and sent. Sealed runs wait until ENABLE is high again.

6 TAP and MBIST
===============

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The instructions
are given below; every other code selects BYPASS. The instruction register
captures 0001 in Capture-IR. After Test-Logic-Reset the instruction is IDCODE.

======  ============  =====  ======================================================
Code    Instruction   Bits   Data register
======  ============  =====  ======================================================
0001    IDCODE        32     0x15E50001
1000    MBIST_CTRL    2      bit 0 SELECT, bit 1 START
1001    MBIST_STATUS  50     bit 0 DONE, bit 1 FAIL, bit 2+6s+b fail of bank b
                             of slice s
1111    BYPASS        1      captures 0
======  ============  =====  ======================================================

Data registers shift least significant bit first. ``tap_tdo`` changes on the
falling edge of ``tap_tck`` and is low outside the Shift-IR and Shift-DR states.
The instruction register and MBIST_CTRL load on the falling edge of
``tap_tck`` in Update-IR and Update-DR, as IEEE 1149.1 specifies, so a new
value takes effect even when ``tap_tck`` stops low after that edge. MBIST_CTRL
captures its own value in Capture-DR. Both are cleared on the falling edge in
Test-Logic-Reset, and at once by ``tap_trst_n``.
MBIST_STATUS is captured in Capture-DR.

While SELECT is high, the BIST controllers drive all 48 banks, ingest stops, and
every stored tag is lost. From the ``clk``-domain SELECT until the next core
reset, ``egress_link_up`` and ``egress_valid`` are low, so the receiver discards
the runs left open and no data that the BIST has touched leaves in a run. A rising edge of START while SELECT is high runs March C- on
all 48 banks at once, also when START and SELECT rise in the same update, with
two data backgrounds (all zeros and 0x5555555555555555). A core reset starts no
run, whatever START and SELECT hold. DONE rises when every bank has finished, and FAIL is high if
any bank read a wrong value. DONE and the fail bits hold until the next start
or a core reset. BIST may be started during traffic; the core must be reset
before functional use afterwards.

6.1 BIST access procedure
-------------------------

The procedure below runs March C- on all 48 banks and reads the result through
the TAP, with the instructions MBIST_CTRL (1000) and MBIST_STATUS (1001) and the
fields of the table above. The core must be out of reset, with ``clk`` running
and ``test_mode`` low. TMS and TDI change after a falling edge of ``tap_tck``
and are sampled on the next rising edge, and TDO is read before that edge.

Every scan starts and ends in Run-Test/Idle. The TMS values of the two kinds
of scan are given below, one for each TCK cycle. An instruction or a data
value is shifted least significant bit first, and its last bit is shifted with
TMS high.

========  ============================  ==========  ===============================
Scan      TMS, one per TCK cycle        TCK cycles  States passed
========  ============================  ==========  ===============================
IR        1 1 0 0, then 0 0 0 1, then   10          Select-DR-Scan, Select-IR-Scan,
          1 0                                       Capture-IR, Shift-IR (4 bits),
                                                    Exit1-IR, Update-IR,
                                                    Run-Test/Idle
DR,       1 0 0, then n - 1 zeros and   n + 5       Select-DR-Scan, Capture-DR,
n bits    a one, then 1 0                           Shift-DR (n bits), Exit1-DR,
                                                    Update-DR, Run-Test/Idle
========  ============================  ==========  ===============================

The register is captured at the rising edge that leaves Capture-IR or
Capture-DR, and the new instruction or MBIST_CTRL value takes effect at the
falling edge of ``tap_tck`` in Update-IR or Update-DR. During an IR scan TDO returns
1, 0, 0, 0, the captured 0001, which checks the connection to the TAP.

The steps are listed below. TDI is given in shift order for the shift cycles
only and is don't-care in the others.

====  ======================================  ==============  =======  ==========
Step  Action                                  TDI, shifted    DR bits  TCK cycles
====  ======================================  ==============  =======  ==========
1     TAP reset                               --              --       6
2     IR scan, MBIST_CTRL                     0 0 0 1         --       10
3     DR scan, SELECT = 1, START = 0          1 0             2        7
4     DR scan, SELECT = 1, START = 1          1 1             2        7
5     wait in Run-Test/Idle, TMS low          --              --       240 or more
6     IR scan, MBIST_STATUS                   1 0 0 1         --       10
7     DR scan, MBIST_STATUS read              0 (any)         50       55
8     IR scan MBIST_CTRL, DR scan 00          0 0 0 1, 0 0    2        17
====  ======================================  ==============  =======  ==========

Step 1 holds TMS high for five TCK cycles and then low for one, which reaches
Run-Test/Idle from any state. A pulse of ``tap_trst_n`` with TMS high, followed
by one cycle with TMS low, does the same. Either way MBIST_CTRL is cleared.

Step 3 hands the banks to the BIST controllers, and step 4 gives START its
rising edge while SELECT is high. The BIST starts at the falling edge in
Update-DR of step 4. In step 4 TDO returns 1, 0, the value that step 3 loaded.

Step 5 covers the run, whose length is derived below. Instead of waiting, DONE
can be polled after step 6 by one-bit DR scans of six TCK cycles each, which
return DONE alone, and step 7 then follows the first scan that returns 1.

In step 7 TDO returns bit 0 (DONE) first and bit 49 last. The fail bits are
qualified by DONE, so they read as zero while DONE is low. Step 8 returns the
banks to the slices. Every bank has then been overwritten, so the core must be
reset through ``rst_n`` before functional use.

The run length follows from the March C- elements, which make ten accesses to
each address for each background: w0 ascending, r0 w1 ascending, r1 w0
ascending, r0 w1 descending, r1 w0 descending and r0 ascending. Each controller
makes one access per ``clk`` cycle to its six banks at once, and the eight
controllers run together, so one background of 256 addresses takes 2,560
cycles and the two take 5,120. The crossings add to this as listed below.

==================================================  =================
Part                                                ``clk`` cycles
==================================================  =================
START from the Update-DR edge to the controllers    7
two backgrounds of March C-                         5,120
last check to DONE gathered from the eight slices   5
DONE into the tck domain, ready for Capture-DR      132 to 154
total, from the update of step 4                    5,264 to 5,286
==================================================  =================

DONE takes six to seven TCK cycles into the tck domain: two in the
synchronizer, and four more in which the fail bits are copied and DONE is
held back, so that a core reset or a new start that clears the fail bits
before the copy also clears DONE. At 1.1 GHz and 50 MHz a TCK cycle is 22
``clk`` cycles, so the total is about 240 TCK cycles. With a wait of 240 in
step 5, the Capture-DR of step 7 comes 252.5 TCK cycles (5,555 ``clk`` cycles)
after the update, about 5% later than needed. A slower ``clk`` needs a
proportionally longer wait.

The testbench's tap_mbist run counts from the update, the falling TCK edge in
Update-DR, to the Capture-DR that returns DONE = 1, and polls with the one-bit
scans, whose captures are 132 ``clk`` cycles apart. Its count can therefore lie
from about 5,264 to 5,420. The top testbench gave
5,313 ``clk`` cycles (``bench_mbist_cycles``, bench check of ``signoff run`` at
commit 88505da), within that range and against the limit of 30,000.

The readouts of step 7 are listed below as 50-bit values, bit 0 being the
first bit out of TDO.

==========================  ======================  ===================
Result                      Bits set                MBIST_STATUS
==========================  ======================  ===================
every bank passes           0 (DONE)                0x0000000000001
bank 2 of slice 5 fails     0 (DONE), 1 (FAIL), 34  0x0000400000003
BIST still running          none                    0x0000000000000
==========================  ======================  ===================

The fail bit of bank 2 of slice 5 is bit 2 + 6 x 5 + 2 = 34. Slice 5 stands at
row 1, column 1 (instance ``g_row[1].g_column[1].u_slice``), and its bank 2 is
``g_bank[2].u_bank``. Each bank's read data is compared on its own, so a faulty
bank sets its own bit and FAIL, and no other.

7 Cases where requests meet
===========================

The outcome of each case where two requests meet on one resource is given below.

===============================================  ===================================
Case                                             Outcome
===============================================  ===================================
tags with equal keys in one run                  all are sent; their order is free
keys of all ones                                 sorted as the largest key
flush while a run of the same destination is     the merge goes on; the flush seals
being merged                                     the destination's next, open run
flush with no open tags                          nothing is sent
credit arriving during core reset                ignored
first cycle after core reset                     ``ingest_ready`` can be high, and a
                                                 credit pulse is counted, unless
                                                 SELECT is high
AHB access to clk-domain registers while the     the transfer completes with OKAY;
core is in reset                                 clk-domain values read as zero and
                                                 CTRL is written as usual
first AHB transfer after hresetn                 taken
hresetn alone                                    CTRL returns to zero, so
                                                 ``ingest_ready`` falls and no new
                                                 merge starts; the core keeps its
                                                 state, and its registers read the
                                                 running core's values from the
                                                 first transfer
rst_n alone                                      every tag in the core is lost and
                                                 the link goes down; CTRL keeps its
                                                 value, so ingest resumes at once;
                                                 MBIST_CTRL keeps its value, so a
                                                 held SELECT keeps ingest closed
                                                 and the link down, and no BIST
                                                 starts until START rises again
tap_trst_n alone                                 SELECT and START clear, the banks
                                                 return to the slices; a BIST in
                                                 progress stops
MBIST started during traffic                     allowed; stored tags are lost, the
                                                 link goes down at SELECT, and the
                                                 core must be reset afterwards
flush requested during core reset                carried out after the reset; it seals
                                                 the tags taken between the reset and
                                                 its marker, and nothing if there are
                                                 none
hresetn while a flush is pending                 the request is withdrawn unless its
                                                 marker was already inserted
core reset while a flush is acknowledged         one marker, inserted before the
                                                 reset
core reset up to four TCK cycles before the      the completed result, or zero
Capture-DR of MBIST_STATUS
===============================================  ===================================

8 Slice ports
=============

``ses_slice`` is placed eight times. Slice ``s`` stands at row ``s div 4`` and
column ``s mod 4`` and serves destinations ``8s`` to ``8s+7``. Every port except
the egress feedthrough and its credits is registered inside the slice. The
ports are listed below.

====================  =====  =====  ==============================================
Port                  Dir    Width  Description
====================  =====  =====  ==============================================
clk                   in     1      core clock
rst_n                 in     1      synchronized core reset
test_mode             in     1      scan test mode
scan_en               in     1      scan shift enable
scan_in               in     8      scan chain inputs
scan_out              out    8      scan chain outputs
slice_id              in     3      slice number s, static
ctrl_enable           in     1      CTRL.ENABLE in the clk domain
stat_busy             out    1      the slice holds a tag (STATUS.SLICE_BUSY)
seal_max              out    12     largest seal time, saturating
seal_wait_max         out    12     largest seal wait, saturating
bist_select           in     1      BIST drives the banks
bist_start            in     1      rising edge starts March C-
bist_done             out    1      BIST finished
bist_fail             out    6      one fail bit per bank
ingest_in_valid       in     4      broadcast lane valid
ingest_in_flush       in     1      flush marker
ingest_in_dest        in     24     destination of each lane, 6 bits each
ingest_in_key         in     128    keys
ingest_in_handle      in     128    handles
ingest_out_*          out           the broadcast, registered once, to the east
ingest_credit_in      in     6      credits of the three slices to the east
ingest_credit_out     out    8      own two credit bits [1:0], then
                                    ingest_credit_in, registered once
egress_in_valid       in     3      three streams of the slices to the west
egress_in_first       in     3
egress_in_last        in     3
egress_in_lanes       in     6      two bits each, 01 or 11
egress_in_dest        in     9      local destination, three bits each
egress_in_key         in     192    two keys each
egress_in_handle      in     192    two handles each
egress_out_*          out           stream 0 own, streams 1 to 3 from egress_in
egress_credit_in      in     4      bit 0 own stream, bits 3:1 to the west
egress_credit_out     out    3      egress_credit_in[3:1], buffered
====================  =====  =====  ==============================================

The router at the top holds 16 credits for each slice, one for each entry of the
slice's input queue, and sends at most two tags to one slice per cycle. A flush
marker takes one queue entry and one credit in every slice.
