#####################################
SIEGENITE-BTE Interface Specification
#####################################

=======
1 Ports
=======

1.1 Interfaces
--------------

SIEGENITE-BTE is reached through five interfaces, each with its own port
prefix, edge and budget. Budgets count from the mean clock arrival at the
block's registers, which is published per corner (SIEGENITE-BTE
Specification, section 8.5). Every minimum external delay is 0 ns. Both
neighbours are modelled by an ``sg13g2_buf_2`` driver and a 20 fF load. Every
output comes straight from a flip-flop, except ``scan_out``, which the scan
chains drive after stitching. The table gives edge, clock and external delay
of each interface.

=================  =====  ===========  ==========================
Interface          Edge   Clock        Input and output delay
=================  =====  ===========  ==========================
Correlation link   North  clk          2.8 ns
Estimate link      South  clk          3.5 ns
AXI4-Lite          South  axi_clk      6.3 ns
Pass-through in    West   clk          3.1 ns
Pass-through out   East   clk          3.1 ns
Clocks and resets  South
Test               South  scan clocks  16 ns in scan_shift
=================  =====  ===========  ==========================

``axi_clk`` is ``clk`` divided by two outside the block, with its rising edges
aligned with every other rising edge of ``clk``. The AXI4-Lite ports are timed
against ``axi_clk`` at the boundary.

1.2 Port list
-------------

The ports of each interface are listed below.

====================  ===  =====  ===========================================
Port                  Dir  Width  Function
====================  ===  =====  ===========================================
``corr_valid``        in   1      Beat offered
``corr_ready``        out  1      Skid buffer has room
``corr_data``         in   64     Two taps of the beat (section 2.2)
``corr_chan``         in   4      Channel of the beat
``corr_last``         in   1      Last beat of a block
``est_valid``         out  1      Estimate offered
``est_ready``         in   1      Estimate taken
``est_data``          out  128    Estimate word (section 3.2)
``s_axi_awvalid``     in   1      Write address valid
``s_axi_awready``     out  1      Write address ready
``s_axi_awaddr``      in   12     Write byte address
``s_axi_awprot``      in   3      Ignored
``s_axi_wvalid``      in   1      Write data valid
``s_axi_wready``      out  1      Write data ready
``s_axi_wdata``       in   32     Write data
``s_axi_wstrb``       in   4      Write byte enables
``s_axi_bvalid``      out  1      Write response valid
``s_axi_bready``      in   1      Write response ready
``s_axi_bresp``       out  2      Write response
``s_axi_arvalid``     in   1      Read address valid
``s_axi_arready``     out  1      Read address ready
``s_axi_araddr``      in   12     Read byte address
``s_axi_arprot``      in   3      Ignored
``s_axi_rvalid``      out  1      Read data valid
``s_axi_rready``      in   1      Read data ready
``s_axi_rdata``       out  32     Read data
``s_axi_rresp``       out  2      Read response
``pt_in_data``        in   128    Pass-through data, west
``pt_in_ctrl``        in   8      Pass-through control, west
``pt_out_data``       out  128    Pass-through data, east
``pt_out_ctrl``       out  8      Pass-through control, east
``clk``               in   1      Core clock, 143.22 MHz
``rst_n``             in   1      Core reset, active low, asynchronous
``axi_clk``           in   1      AXI clock, 71.61 MHz
``axi_rst_n``         in   1      AXI reset, active low, asynchronous
``scan_in``           in   8      Chain inputs, chain 7 on the AXI clock
``scan_out``          out  8      Chain outputs, chain 7 on the AXI clock
``scan_en``           in   1      Scan shift enable
``test_mode``         in   1      Test mode
====================  ===  =====  ===========================================

==================
2 Correlation link
==================

2.1 Transfers
-------------

A beat transfers at a rising edge of ``clk`` at which ``corr_valid`` and
``corr_ready`` are both high. ``corr_ready`` is a flip-flop that is high while
the two-entry skid buffer has room. A sender keeps a beat unchanged from the
cycle in which it raises ``corr_valid`` until the beat transfers.

2.2 Beats and taps
------------------

A block is four beats of one channel, and beat k carries taps 2k and 2k + 1.
Each tap is a complex value with I in its low 16 bits and Q in its high 16
bits, both signed. Tap t (t = 0 to 6) lies (t - 3)/3 chip from the prompt, a
positive offset being late. Tap 3 is the prompt and tap 7 is the noise
reference. The table gives the layout.

====  ====================  =====================
Beat  ``corr_data[31:0]``   ``corr_data[63:32]``
====  ====================  =====================
0     Tap 0, -1 chip        Tap 1, -2/3 chip
1     Tap 2, -1/3 chip      Tap 3, prompt
2     Tap 4, +1/3 chip      Tap 5, +2/3 chip
3     Tap 6, +1 chip        Tap 7, noise reference
====  ====================  =====================

2.3 Blocks
----------

Each channel has its own beat counter, so beats of different channels may
interleave in any order. The beat of a channel is stored as beat k of that
channel's current block, where k is the channel's counter, and then one of the
rules below applies.

- With ``corr_last`` on beat k = 3 of a block that is not marked bad, the block
  is stored and the channel moves to its next block.
- With ``corr_last`` on any other beat, or on a block marked bad, the block is
  discarded.
- Every ``corr_last`` returns the channel's counter to 0.
- A fourth beat without ``corr_last`` marks the block bad and returns the
  counter to 0. The block is discarded at its ``corr_last``, however late.

A block therefore counts only if ``corr_last`` comes on its fourth beat. A
discarded block leaves the channel's window position unchanged, and the next
block overwrites it. The missing block is not replaced, so the trellis takes
the next stored block as its successor. In the final revision the aiding
masks also follow the stored blocks (SIEGENITE-BTE Specification, section
11.2).

The window holds 16 blocks per channel in two halves of eight. Blocks fill
half 0 and then half 1 and so on. A half is complete when its eighth block is
stored, and its channel's update is then queued (section 3.3).

2.4 Stalls
----------

Only the beat at the head of the skid buffer is written, so a waiting head
holds back every beat behind it, of any channel. Once two beats wait,
``corr_ready`` falls. The head waits in four cases.

- The half it would write is held. After a half completes, the channel's
  next blocks go into the other half, which is the older half of the update
  just queued. They wait until that update's last window read of it is
  granted. A first update has no older half, so it holds none.
- Its channel is protected after a disable (section 2.5).
- Its window SRAM is read in that cycle. The head then waits one cycle
  (section 7).
- The beat completes a half while the update queue is full. The queue holds
  32 updates, and a cancelled update keeps its entry until it reaches the
  head.

The sustained channel-by-channel workload stalls the link in the first way.
Every such stall ends when the update releases the half, unless ``est_ready``
is held low (section 3.1).

2.5 Disabled channels
---------------------

A beat of a channel whose ENABLE is 0 is accepted and discarded, so a disabled
channel never stalls the link. ENABLE is read in every core cycle. A beat is
written or discarded while it is at the head of the skid buffer, by its
channel's ENABLE as the core sees it in that cycle. Clearing it
clears the channel in the following way.

- The beat counter returns to 0, the window position to block 0 of half 0,
  and both halves are freed.
- A queued update of the channel is cancelled. It never starts, takes no
  update number and sends no estimate. It stays cancelled when the channel
  is enabled again before it reaches the head of the queue, also when the
  channel then completes a half of the same index: that half queues an
  update of its own, in the order in which it completes (section 3.3).
- The next half that completes starts a first update (section 3.3).
- An update of the channel that has already started runs to completion,
  and sends its estimate unless it is a first update. Until it releases its
  older half, or ends if it is a first update, the channel's halves stay
  protected, so beats of a channel enabled again in that time wait at the
  head of the link.

Once the protection ends, a channel enabled again behaves as after a core
reset, except that COUNT keeps counting.

===============
3 Estimate link
===============

3.1 Transfers and order
-----------------------

An estimate transfers at a rising edge of ``clk`` at which ``est_valid`` and
``est_ready`` are both high. ``est_valid`` and ``est_data`` are flip-flops.
While ``est_valid`` is high and ``est_ready`` low, both hold unchanged. C2
starts only once the estimate register is free or taken in the same cycle, so
after a handshake the next estimate is offered at the 30th ``clk`` edge at the
earliest, and two estimates never transfer in consecutive cycles. Estimates
leave in the order in which their updates started.

``est_ready`` may stay low for any time. C2 then stalls, then C1, then stage
B, and finally the correlation link, once a channel needs a half that is not
yet released or a half completes while the update queue is full (section
2.4). No estimate is lost or reordered, and the block resumes when
``est_ready`` rises.

3.2 Word format
---------------

The estimate word is laid out as the table shows. The arithmetic of each field
is given in the SIEGENITE-BTE Specification, section 2.9.

==========  ===========  ===================================================
Bits        Field        Content
==========  ===========  ===================================================
[3:0]       channel      Channel of the update
[4]         system       SYSTEM sampled at the start of the update
[5]         delay_valid  1 when the code delay fit found a peak
[7:6]                    0
[15:8]      update       COUNT of the channel at the start of the update
[20:16]     bin          Best bin b*
[23:21]     state        Best state s*
[47:24]     frequency    Assisted Doppler plus bin, 2^-6 Hz, signed
[63:48]     phase        Carrier phase at the first block of the older half,
                         2^-16 turn
[87:64]     code         Assisted code phase plus delay, 2^-10 chip
[103:88]    prompt_mag   Prompt magnitude
[119:104]   noise_mag    Noise reference magnitude
[127:120]                0
==========  ===========  ===================================================

Without aiding the phase is defined modulo half a turn.

3.3 Updates and first updates
-----------------------------

Every completed half starts one update, in the order in which halves
complete, unless its channel is disabled before the update starts. An update
takes the channel's COUNT as its number when it starts, and COUNT then
increments modulo 256.

An update starts no earlier than the second ``clk`` edge after the handshake
edge of the beat that completes its half. Starts are at least
8 ceil(32/LANES) cycles apart, and an estimate leaves at least
8 ceil(32/LANES) + 48 cycles after its update starts. Within these bounds the
start edge is free.

A first update sends no estimate. It runs from equal metrics with zero
predecessors and leaves metrics and survivors for the next update. The first
update of a channel follows a core reset, or the enabling of the channel after
it was disabled. After a core reset a channel's first estimate therefore comes
from its second completed half, 16 blocks after the reset, and carries update
number 1. A channel's estimates carry consecutive numbers, with a gap of one
at each first update.

==============
4 Pass-through
==============

The pass-through carries the 136-bit bus from the west edge to the east edge
through exactly two register stages, stage 1 near the west edge and stage 2
near the east edge. ``pt_out_data`` and ``pt_out_ctrl`` in cycle t + 2 equal
``pt_in_data`` and ``pt_in_ctrl`` in cycle t, bit for bit.

The stages have no reset and no enable. The bus keeps flowing through a core
reset, an AXI reset or both, so no word is lost or delayed by a reset of this
block. After power-up the outputs are unknown until two ``clk`` cycles after
the inputs are known. In scan_shift the stages are part of the core's scan
chains, and the outputs then carry chain data. Bit i leaves the east edge at
the height at which it enters the west edge.

===========
5 Registers
===========

5.1 Transfers
-------------

The slave uses 12-bit byte addresses and 32-bit data. Address bits [1:0] are
ignored, and so are ``s_axi_awprot`` and ``s_axi_arprot``.

A write is accepted only as a pair of address and data. ``s_axi_awready`` and
``s_axi_wready`` are flip-flops that rise together for exactly one cycle. They
do so in the cycle after one in which ``s_axi_awvalid`` and ``s_axi_wvalid``
are both high and no write response is outstanding, so the earliest write
handshake is in the second cycle of valid. An address without data, or data
without an address, waits. The register takes the new value at the handshake
edge. ``s_axi_bvalid`` is high from the cycle after the handshake until the
cycle in which ``s_axi_bready`` is high, and the response stays outstanding until then.

``s_axi_arready`` is a flip-flop that is high whenever no read response is
outstanding. At the read handshake edge ``s_axi_rdata`` and ``s_axi_rresp``
are registered. ``s_axi_rvalid`` is high from the cycle after the handshake
until the cycle in which ``s_axi_rready`` is high, and ``s_axi_arready`` is low meanwhile.

The response is OKAY (00) for every mapped or reserved address and SLVERR (10)
for an unmapped one. A byte enable i of ``s_axi_wstrb`` writes bits
[8i+7:8i] of a read-write register. Bits above a field are not stored and read
0. A write to a read-only or reserved register changes nothing and responds
OKAY.

5.2 Map
-------

Channel c (0 to 15) has a group of eight words at 0x100 + 0x20 c, so the
groups span 0x100 to 0x2FF. The table gives the map.

===============  ========  ========  ==========================================
Address          Name      Access    Reset or response
===============  ========  ========  ==========================================
0x000            ID        RO        Constant
0x004            STATUS    RO        0 after a core reset
0x008 to 0x0FF   Unmapped  None      Reads 0, writes ignored, both SLVERR
0x100 + 0x20 c   CTRL      RW        0
0x104 + 0x20 c   DOPPLER   RW        0
0x108 + 0x20 c   CODE      RW        0
0x10C + 0x20 c   AID       Reserved  Reads 0 in the base, RW 0 in the final
0x110 + 0x20 c   COUNT     RO        0 after a core reset
0x114 + 0x20 c   Reserved  Reserved  Offsets 0x14 to 0x1C read 0
0x300 to 0xFFF   Unmapped  None      Reads 0, writes ignored, both SLVERR
===============  ========  ========  ==========================================

5.3 Fields
----------

The fields are given below. Unused bits read 0.

========  =======  ===========  ================================================
Register  Bits     Field        Meaning
========  =======  ===========  ================================================
ID        [7:0]    LANES        Number of ACS lanes
ID        [15:8]   REVISION     1 in the base, 2 in the final revision
ID        [31:16]  KEY          0xB7E5
STATUS    [0]      QUEUE        An update queued and not cancelled
STATUS    [1]      B_BUSY       Stage B busy, or its update waiting for C1
STATUS    [2]      C1_BUSY      C1 busy
STATUS    [3]      C2_BUSY      C2 busy or an estimate waiting at the port
CTRL      [0]      ENABLE       Channel enabled
CTRL      [1]      SYSTEM       0 for GPS L1, 1 for Galileo E1
DOPPLER   [23:0]   DOPPLER      Assisted Doppler, signed, 2^-6 Hz
CODE      [23:0]   CODE         Assisted code phase, unsigned, 2^-10 chip
AID       [7:0]    SIGN         Final revision. Predicted bit of stored block j
                                in bit j, 0 for +1
AID       [15:8]   MASK         Final revision. Bit j set aids stored block j.
                                Cleared by the update that it aids or that
                                finds it late (SIEGENITE-BTE Specification,
                                section 11.1)
AID       [23:16]  UPDATE       Final revision. Number of the update to aid
COUNT     [7:0]    NEXT         Number of the channel's next update, modulo 256
COUNT     [15:8]   LATE         Late aiding masks, modulo 256, 0 in the
                                base
========  =======  ===========  ================================================

STATUS and COUNT are flip-flops of the core domain, and a read returns their
value at the read handshake edge. Each STATUS bit follows its stage one cycle
late.

An update is pending from the handshake edge of the beat that completes its
half until the handshake edge of its estimate. A read whose handshake edge
lies from the third ``clk`` edge after that beat's handshake edge up to and
including the estimate's handshake edge returns STATUS[3:0] other than 0. A
first update sends no estimate and is pending until its stage B ends. A
cancelled update stops being pending at the first ``clk`` edge at which the
core sees its channel's ENABLE at 0, although its entry stays in the queue
until it reaches the head. Once no update is pending, STATUS reads 0 from the
second ``clk`` edge after the last estimate's handshake edge. Software can
therefore take a read of 0 as idle, provided that no beat completed a half in
the two cycles before it. Releases 1.0 to 1.2 read 0 for one core cycle while
stage B hands an update that is not a first update to C1, and releases 1.0
to 1.2.3 read 0 while cancelled entries leave the head ahead of a live one
(SIEGENITE-BTE Specification, section 12.1).

5.4 When a written value acts
-----------------------------

The core sees a written value from the first ``clk`` edge after the write
handshake edge. ENABLE acts in every core cycle. SYSTEM, DOPPLER, CODE and, in
the final revision, AID are sampled when an update starts, and that update and
its estimate use the values present at its start. A value written while an
update runs applies from the channel's next update. How an update judges and
clears the sampled AID is given in the SIEGENITE-BTE Specification, section
11.1.

========
6 Resets
========

Each domain has its own asynchronous, active-low reset. A reset must be held for
at least three rising edges of its own clock. While the logic behind a port is in
reset, the port accepts no transfer.

6.1 Core reset alone
--------------------

While ``rst_n`` is low, ``corr_ready`` and ``est_valid`` are low from the
moment of assertion. Beats in the skid buffer, partial blocks, the update
queue and every update in progress are lost, and so is an estimate that was
waiting at the port. COUNT and STATUS reach 0 at the third ``clk`` edge after
assertion, through their synchronous reset, and read 0 until release. The
registers keep their values, and AXI transfers complete as usual. The
pass-through keeps flowing.

After ``rst_n`` rises, ``corr_ready`` rises at the third ``clk`` edge. A beat
offered earlier waits and is then accepted. Every channel starts at block 0 of
half 0, and its first completed half starts a first update, so window and
metric contents from before the reset are never used. A block whose beats
straddle the reset is discarded at its ``corr_last`` (for example beats 2 and
3 sent again after the reset), and the channel's next block is stored
normally.

6.2 AXI reset alone
-------------------

While ``axi_rst_n`` is low, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low from the
moment of assertion. A transfer in progress ends without a response, and a
response not yet taken is lost. At the third ``axi_clk`` edge after assertion
every register returns to its default through its synchronous reset, which
also undoes every earlier write. From the next ``clk`` edge
every channel is disabled and cleared as section 2.5 states. The correlation
link goes on accepting beats and discards them, updates already started finish
and send their estimates with the values they sampled, and COUNT and STATUS
keep following the datapath.

After ``axi_rst_n`` rises, ``s_axi_arready`` rises at the third ``axi_clk``
edge, and ``s_axi_awready`` and ``s_axi_wready`` no earlier, so the first
handshake comes at the fourth edge. The
registers then read their defaults. Every channel stays disabled until it is
written, and its first update after enabling is a first update.

6.3 Both resets
---------------

With both resets asserted, the outcomes of sections 6.1 and 6.2 both apply.
The pass-through keeps flowing.

========================
7 Conflicts and ordering
========================

A value read at a clock edge is the one held before that edge, so a write and
a read that meet at one edge return the old value. The table gives the outcome
of every case in which requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Intake write and window read on one correlation SRAM in one cycle
     - The read wins. The head beat waits one cycle, and the link stalls only
       once the skid buffer is full.
   * - Stage L prompt read and C1 window read on window SRAM 1
     - Stage L wins. The C1 read of all four SRAMs waits one cycle.
   * - Lane survivor write and traceback read on one survivor SRAM
     - The lane wins. The traceback read waits one cycle.
   * - Two lanes on one path-metric or survivor bank (LANES not 4)
     - The group takes 10 cycles instead of 8. Results do not change.
   * - Intake write to a held half
     - Never made. The head beat waits until the half is released.
   * - AXI write to SYSTEM, DOPPLER, CODE or AID while an update of the
       channel starts
     - The update uses the values present at its start edge. A write whose
       handshake edge is that edge is not seen by it, and the next update
       uses the new value. A MASK byte written at that edge is not cleared,
       and the next start judges it (SIEGENITE-BTE Specification, section
       11.1).
   * - AXI write to AID at the edge at which the core clears MASK, the first
       ``axi_clk`` edge after the start edge
     - A written MASK byte is loaded and not cleared. A write of the other
       bytes alone is loaded, and MASK is cleared.
   * - Read of AID at the edge at which the core clears MASK
     - The read returns MASK before the clear.
   * - AXI write to ENABLE
     - The core sees it from the first ``clk`` edge after the handshake edge.
   * - AW, W and AR valid in the same cycle
     - The paths are independent. With both idle, the read handshake comes at
       the end of that cycle and the write handshake one cycle later, so a
       read of the written register returns the old value.
   * - Write and read of one register at one handshake edge
     - The read returns the old value.
   * - Update start and a read of COUNT at one edge
     - The read returns NEXT, and LATE in the final revision, before the
       increment.
   * - ``corr_last`` on a beat other than the fourth
     - The block is discarded at that ``corr_last``. The counter returns to 0
       and the window position is unchanged.
   * - Fourth beat without ``corr_last``
     - The block is discarded at its ``corr_last``, however late.
   * - Channel change inside a block
     - Every beat counts for the channel that ``corr_chan`` names. In each
       channel involved, the blocks up to and including its next
       ``corr_last`` are discarded unless they happen to be well formed, and
       later blocks are stored normally.
   * - Beats of several channels interleaved
     - Allowed. Each channel's count is its own.
   * - Beats of a disabled channel
     - Accepted and discarded. The link does not stall.
   * - Channel disabled while its update is queued
     - The update is cancelled. It takes no number and sends no estimate.
       This holds also for an update that would start at the first ``clk``
       edge at which the core sees ENABLE at 0, and for one that is still
       queued when the channel, enabled again, completes new halves.
   * - Channel disabled while its update is in flight
     - The update finishes and sends its estimate unless it is a first
       update. The channel's halves stay protected until it releases its
       older half, and beats of the channel enabled again wait until then.
   * - Disable in the cycle in which the update in flight releases its half
       or ends its first update
     - The release takes effect, and the channel is cleared without
       protection.
   * - ``est_ready`` held low
     - The estimate is held. C2, C1 and stage B stall in turn, and the link
       stalls once a channel needs an unreleased half or a half completes
       while the update queue is full. Nothing is lost or
       reordered.
   * - Core reset during an AXI transfer
     - The transfer completes. A read of COUNT or STATUS returns 0 from the
       fourth ``clk`` edge after assertion.
   * - AXI reset during correlation or estimate traffic
     - Section 6.2. Beats are discarded from the core edge after the
       registers reset, and estimates of started updates still leave.
   * - STATUS read against an estimate leaving
     - The order is free within the rule of section 5.3. A read at the
       estimate's handshake edge or at the next ``clk`` edge still returns
       C2_BUSY.
