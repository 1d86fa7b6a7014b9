###########################
SIEGENITE-BTE Specification
###########################

========
1 Design
========

SIEGENITE-BTE is the open-loop block tracking estimator of an assisted GNSS
receiver. It serves 16 channels. For every data bit of a channel the
correlator bank sends one block of eight complex taps, and each time eight new
blocks of a channel are stored the block runs one update. An update searches
32 frequency bins, each with an eight-state trellis over the signs of the last
three bits. It traces back the best hypothesis, wipes the decided bits from the
eight older blocks and sums their taps. From the sums it reports frequency,
carrier phase, code delay and two tap magnitudes in one 128-bit estimate word.
Assisted Doppler and code phase are written through AXI4-Lite and added to the
bin and fit results.

A block lasts 20 ms on GPS L1 and 4 ms on Galileo E1, so a channel updates
every 160 ms or 32 ms. The top module is ``siegenite_bte``. Its one parameter,
``LANES``, sets the number of ACS lanes. It is 4 by default, may be 3 or 4,
which meet the update rate (section 6.2), and is fixed after the first
synthesis at the value whose cell count lies nearest 30,000. The block is built in IHP SG13G2 with twelve
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs and closed flat at 143.22 MHz.

Two revisions share one outline, one pin placement and one macro placement.
The base revision (sign-off name ``bte_base``) is specified here, and the final
revision (``bte_final``) adds known-bit aiding as section 11 states. Ports,
registers and the outcome of every conflict at them are given in the
SIEGENITE-BTE Interface Specification. The reference model follows section 2
bit for bit, and for the final revision also section 11.

===================
2 Estimation method
===================

The prompt of block n is P(n). Its lag products with the three previous
prompts, L_k(n) = P(n) conj(P(n-k)) for k = 1, 2, 3, carry the carrier rotation
between blocks and the product of two data bits. Bin b assumes a rotation of
(b - 16) pi/32 per block, so the grid spans half a turn per block. A wider grid
would gain nothing, because a rotation of pi per block cannot be told apart
from alternating bit signs. Each bin removes its rotation from the lag
products, and its trellis finds the bit sequence that best explains them. The
best state of the best bin gives the frequency and, through traceback, the bits
of the older eight blocks. Those bits are wiped from all eight taps, which are
then rotated by the best bin and summed. Without aiding, inverting every bit of
a hypothesis leaves its metric unchanged, so the phase is defined modulo half a
turn.

The arithmetic below is exact. The shift ``>>>`` is arithmetic and rounds
toward minus infinity. ``sat_N(x)`` clamps x to the symmetric range
-(2^(N-1) - 1) to 2^(N-1) - 1. Path-metric arithmetic is modulo 2^16, and
``signed(x)`` reads x as a 16-bit two's complement number. A bit value of 0
stands for the sign +1 and a bit value of 1 for -1.

2.1 Tables
----------

The rotation table holds c_m = round(127 cos(pi m/32)) and
s_m = round(127 sin(pi m/32)) for m = 0 to 63, each 8-bit signed. The CORDIC
angles A_i = round(65536 atan(2^-i) / (2 pi)) for i = 0 to 13 are listed below.

::

    8192  4836  2555  1297  651  326  163  81  41  20  10  5  3  1

2.2 Lag products
----------------

The prompt is tap 3, with I and Q 16-bit signed. Only its top ten bits are
used, P' = (I >>> 6, Q >>> 6). For block j = 0 to 7 of the new half and lag
k = 1, 2, 3, the predecessor ``pred`` is block j - k of the new half when
j >= k and block 8 + j - k of the older half otherwise. In a first update (section 2.5)
the prompts of the older half are taken as zero.

::

    Lr   = I'_j I'_pred + Q'_j Q'_pred
    Li   = Q'_j I'_pred - I'_j Q'_pred
    Lr_s = sat_12(Lr >>> 7)
    Li_s = sat_12(Li >>> 7)

2.3 Rotation and branch metrics
-------------------------------

Bin b (0 to 31) has the offset f = b - 16 and the rotation f pi/32 per block.
Its rotated lag term at step j is computed as follows.

::

    m   = (k f) mod 64
    R_k = sat_10((Lr_s c_m + Li_s s_m) >>> 9)

The state x = {b1, b2, b3} holds the three previous bits, with b1, the newest,
in bit 2. A new bit u moves x to y = {u, b1, b2} with the branch metric below,
in which u and s1 to s3 are the signs of the bits.

::

    bm(x, u) = u (s1 R_1 + s2 R_2 + s3 R_3)

Only the four sums R_1 + R_2 + R_3, R_1 + R_2 - R_3, R_1 - R_2 + R_3 and
R_1 - R_2 - R_3 occur, each with a sign. A branch metric fits 12 bits signed
(section 3.1).

2.4 Add-compare-select
----------------------

The new state y = {u, b1, b2} has two candidates, from x0 = {b1, b2, 0} and
x1 = {b1, b2, 1}. Ties go to x0.

::

    m0 = PM[x0] + bm(x0, u)                          (mod 2^16)
    m1 = PM[x1] + bm(x1, u)                          (mod 2^16)
    if signed(m0 - m1) >= 0:   PM'[y] = m0, decision 0
    else:                      PM'[y] = m1, decision 1

An update steps every bin over blocks j = 0 to 7 of the new half, in order. It
then writes the bin's eight metrics back to the path-metric SRAM and its 64
decisions to the survivor SRAM at the new half. The decision for state y at
step j is bit 8j + y of that word.

2.5 Metric floor and reference
------------------------------

Each channel keeps a 16-bit reference REF in the scheduler. The floor distance
is D = 8192 (section 3.2).

The first update of a channel, after a core reset or after the channel is
enabled, starts every metric of every bin at 0, takes REF as 0 and reads no
path metrics. Every later update applies the floor as each bin's metrics are
loaded, with Mb the bin's best metric (section 2.6).

::

    diff = signed(REF - Mb)
    if diff > D:   every metric of the bin += diff - D   (mod 2^16)

The floor moves all eight metrics of a bin together, so the bin's own
decisions do not change. After the update REF becomes the final metric of the
best state of the best bin.

2.6 Best state and best bin
---------------------------

The best state of a bin is the first maximum over s = 0 to 7. The search starts
with best = 0 and takes s whenever signed(PM[s] - PM[best]) > 0. The best bin
b* is chosen from the 32 final bin bests by the same rule over b = 0 to 31, so
a tie goes to the lower bin. The result is b*, its best state s* and their
metric.

2.7 Traceback
-------------

Traceback starts at y = s* and reads two survivor words of bin b*, first the
new half's word W_new and then the older half's word W_old. Each word is
followed from j = 7 down to 0.

::

    bit(j) = y[2]
    d      = W[8j + y]
    y      = {y[1], y[0], d}

The sixteen steps end in the older half, whose bits bit_old(j) are kept. The
wipe sign of block j is u(j) = +1 for bit_old(j) = 0 and -1 otherwise.

2.8 Wipe, rotation and sums
---------------------------

Every tap t = 0 to 7 of every block j = 0 to 7 of the older half is wiped,
rotated back by the best bin and summed, with f* = b* - 16.

::

    m   = (f* j) mod 64
    X   = (I c_m + Q s_m) >>> 7
    Y   = (Q c_m - I s_m) >>> 7
    S_t = sum over j of u(j) (X, Y)

The sums are 22-bit signed and cannot overflow. The rotation refers every
block to the first block of the older half, so the phase of S_3 is the carrier
phase of that block.

2.9 Estimator
-------------

Tap magnitudes use a max-plus-three-eighths-min approximation.

::

    mag(x, y) = max(|x|, |y|) + ((3 min(|x|, |y|)) >> 3)
    M_t       = mag(S_t)                                 t = 0 to 7

The code delay comes from the seven tap magnitudes around the prompt. Tap t
(t = 0 to 6) lies at (t - 3)/3 chip, so taps 0 to 2 sample the early slope of
the correlation triangle and taps 4 to 6 the late slope.

::

    SL  = M0 + M1 + M2
    SR  = M4 + M5 + M6
    DEN = (M2 - M0) + (M4 - M6)                          (signed)

    if DEN <= 0:   delay = 0, delay_valid = 0
    else:          q           = ((SR - SL) 2048) / (9 DEN)   (truncated toward zero)
                   delay       = clamp(q, -32767, 32767)      (2^-10 chip)
                   delay_valid = 1

The delay is the apex of a least-squares fit of two lines with slopes +s and
-s, one through taps 0 to 2 at tau = -1, -2/3 and -1/3 chip and one through
taps 4 to 6 at tau = 1/3, 2/3 and 1 chip. With the lines written as e + s tau
and l - s tau, minimizing the squared error gives e = SL/3 + 2s/3,
l = SR/3 + 2s/3 and s = 3 DEN/4. The lines meet at the delay below, which is
2048 (SR - SL) / (9 DEN) in units of 2^-10 chip.

::

    tau = (l - e) / (2 s) = 2 (SR - SL) / (9 DEN)   chip

The outer taps sit on the foot of the triangle. For a noiseless triangle with
its peak at a delay d of at most 1/3 chip either way, the fit therefore returns
10 d / (12 - 9 abs(d)). That is 0.83 d near zero and exact at abs(d) = 2/9.
The divider tests the quotient against the clamp first and then forms 16
quotient bits.

Frequency and code are the assisted values plus the bin and the fit, with
K = 50 for GPS L1 and K = 250 for Galileo E1 (section 3.4).

::

    frequency = (sext24(DOPPLER) + f* K) mod 2^24        (2^-6 Hz)
    code      = (CODE + sext24(delay)) mod 2^24          (2^-10 chip)

Note that the code sum wraps at 2^24 units (16,384 chips) and not at the code
length, so software reduces it.

The phase comes from CORDIC vectoring on (x, y) = S_3 with 26-bit internal
words. Each iteration uses the x and y of the previous one.

::

    if x < 0:   x = -x, y = -y, z = 32768
    else:       z = 0
    for i = 0 to 13:
        if y >= 0:   (x, y, z) = (x + (y >>> i), y - (x >>> i), z + A_i)
        else:        (x, y, z) = (x - (y >>> i), y + (x >>> i), z - A_i)
    phase = z mod 2^16                                   (2^-16 turn)

The prompt and noise magnitudes are M3 and M7 scaled to 16 bits.

::

    prompt_mag = min(M3 >> 6, 65535)
    noise_mag  = min(M7 >> 6, 65535)

2.10 Estimate word
------------------

The estimate word carries the channel, SYSTEM and COUNT as sampled at the start
of the update, delay_valid, b*, s*, frequency (24 bits, 2^-6 Hz), phase (16
bits, 2^-16 turn), code (24 bits, 2^-10 chip), prompt_mag and noise_mag (16
bits each). Its bit layout is given in the SIEGENITE-BTE Interface
Specification, section 3.2.

=============
3 Derivations
=============

3.1 Full scale and branch-metric scaling
----------------------------------------

Full scale is a prompt of magnitude 32,767, the largest whose I and Q fit 16
bits at every phase. Then P' has a magnitude of about 511, and a lag
product's magnitude shifted by 7 is about 2,040, inside the 12-bit
saturation. R_k in the matching bin is about 2,040 x 127 / 512 = 506. The shifts place a full-scale R_k just below the
10-bit limit, so sat_10 only acts on inputs beyond full scale, such as I and Q
both near -32,768. Whatever the input, R_k lies within +-511, so the largest
branch metric is bounded as follows.

::

    bm_max = 3 x 511 = 1,533

A branch metric therefore fits 12 bits signed. R_k scales with the prompt
power, and a prompt at half amplitude gives about 127.

3.2 Metric width and floor
--------------------------

Path metrics are 16 bits and compared modulo 2^16. A modulo compare is correct
while the true difference stays below 2^15 = 32,768.

Within a bin, every state at step t can be reached from the best state of step
t - 3 by three branches worth at least -bm_max each, and no state gains more
than 3 bm_max over three steps. The metrics of one bin therefore lie within
6 bm_max = 9,198 of each other, and the two ACS candidates differ by at most
8 bm_max = 12,264. The floor moves a whole bin and the first update starts
from equal metrics, so this bound holds at all times.

Across bins the spread depends on D. At load every bin best lies between
REF - D and REF, because REF is the largest final best of the previous update.
Without aiding, a bin's best metric never falls during a step, because one of
the two branches leaving the best state has a non-negative metric. It rises by
at most bm_max a step. After eight steps every bin best lies between REF - D
and REF + 8 bm_max, a spread of D + 8 bm_max = 20,456 in the base.

With aiding (section 11), a masked step admits one branch from each state, and
a bin's best can fall by up to bm_max a step. The final bin bests then lie
between REF - D - 8 bm_max and REF + 8 bm_max. The spread D + 16 bm_max also
bounds REF - Mb at the next load, and the floor is chosen for it.

::

    D + 16 bm_max = 8,192 + 24,528 = 32,720 < 32,768

D = 8,192 is the largest power of two that meets the bound. The base uses the
same D, so both revisions follow a frequency drift in the same way.

3.3 Drift response
------------------

The floor also limits how long a bin remembers. Take a channel that has tracked
bin b0 for many updates. Every other bin loses metric to b0 in each block, and
a bin n bins away loses about g_n per block, with A the value of R_k in the
matching bin.

::

    g_n = A (3 - cos(n pi/32) - cos(2 n pi/32) - cos(3 n pi/32))

Even the neighbours of b0 (g_1 = 0.067 A) reach the floor within about 30
updates, and from then on every other bin starts each update at REF - D. When
the frequency steps by n bins to b1 = b0 + n, b1 gains g_n per block on b0. It
is reported once its lead passes D, after about D / g_n blocks.

The table gives the response at full scale (A = 506). The rounded rotation
table raises g_1 from 34 to 36 per block. The first update after the step
gains less than the others, because its lag products straddle the step. The
figures were worked out with the arithmetic of section 2 on noiseless blocks
with random bits and the step at the start of an update. Times run to the end
of the update that first reports b1.

=======  ==========  ===========  ===========  ==============  =============
Step     g_n per     D / g_n      Reported in  GPS L1          Galileo E1
         block       blocks       update       (20 ms block)   (4 ms block)
=======  ==========  ===========  ===========  ==============  =============
1 bin    36          228          29th         4.64 s          0.93 s
4 bins   499         16.4         3rd          0.48 s          96 ms
=======  ==========  ===========  ===========  ==============  =============

The response time scales with 1/A, that is with the inverse of the prompt
power. At half amplitude the four-bin step takes the 9th update. Above five
bins the old bin's best path no longer follows the true bits, and the
neighbour of b1 nearer to b0 is reported for one update first. A step of six
or eight bins at full scale reports that neighbour in the second update and b1
in the third.

The step run of the testbench (``test=step``) covers the four-bin step at full
scale and compares every reported bin with the reference model. The one-bin
response outlasts that run and is checked through the reference model only.

3.4 Bin spacing and units
-------------------------

One bin is pi/32 per block, a 64th of a cycle. That is 1/(64 x 20 ms) =
0.78125 Hz for GPS L1 and 1/(64 x 4 ms) = 3.90625 Hz for Galileo E1. The
frequency unit of 2^-6 Hz makes a bin exactly 50 or 250 units. The 32 bins
(f = -16 to 15) cover -12.5 Hz to +11.72 Hz around the assisted Doppler on GPS
L1 and -62.5 Hz to +58.59 Hz on Galileo E1. The 24-bit signed DOPPLER covers
about +-131 kHz. The code unit is 2^-10 chip, and the clamped delay covers
+-32 chips.

=======
4 Units
=======

Each unit is one module in its own file. The table gives the flip-flop and
cell counts of the synthesized netlist at the slow corner for LANES = 4, the
built lane count (run R08 of the run records), with the plan's cell
estimates beside them. Buffers and tie cells are counted with their unit.

==========================  ================  ======  ======  =======
Unit                        Module            Flops   Cells   Planned
==========================  ================  ======  ======  =======
Correlation intake          bte_intake        580     2,346   1,500
Lag products                bte_lag           372     6,683   3,500
ACS lane (four copies)      bte_acs_lane      2,404   28,300  14,000
Scheduler                   bte_sched         609     3,379   1,000
Traceback and wipe          bte_traceback     801     8,255   2,500
Estimator                   bte_estimator     444     4,182   4,000
Registers                   bte_regs          860     4,255   3,000
Pass-through                bte_passthru      272     272     300
SRAM and reset wrappers     see below         1,688   4,031   1,500
Top-level glue                                0       693     \-
Total                                         8,030   62,396  31,300
==========================  ================  ======  ======  =======

The netlist is about twice the planned size. A lane holds six 12 x 8
rotation multiply-adds and 601 flip-flops, the lag products three complex
10 x 10 multipliers, and the traceback eight 16 x 8 multipliers for its four
wipe paths. The first synthesis (R01) counted 58,418 cells at three lanes,
77,585 at five and 84,330 at six, and three lanes, the count nearest 30,000,
were built first. At three lanes every lane reaches all four path-metric and
survivor banks through the scheduler's crossbar, and the crossbar's buses
overflowed the mouths of the lane channels at global route however the lanes
were placed (R04 to R07). With four lanes each lane uses its own pair of
banks, as the plan draws them, and the design routes with no overflow, so the
block is built with four lanes (R07, R08). The final revision's aiding logic
lies mostly in the register file and the scheduler (section 11.4), and it adds
no crossbar traffic.

The functions and the main flip-flop groups are listed below.

- ``bte_intake`` holds the two-entry skid buffer (138), the beat and half
  state of 16 channels (256) and the 32-entry update queue (192, with each
  entry's cancelled flag). It writes the correlation window.
- ``bte_lag`` holds the prompt buffer of 11 blocks (220) and forms the lag
  products of one block a cycle with three complex 10 x 10 multipliers. It
  broadcasts them to every lane.
- ``bte_acs_lane`` rotates the lag products by its bin, forms the branch
  metrics and runs eight ACS cells in one cycle. It holds eight metrics (128),
  a prefetch and a write-back word (128), the lag inputs (72) and the decisions
  of one group (64), and it applies the floor.
- ``bte_sched`` pops the update queue, samples the channel registers, runs the
  stages and arbitrates the SRAMs. It holds REF (256), the update counts (128)
  and the handoff to C1 (70), and it picks the best bin.
- ``bte_traceback`` traces back 16 steps and runs four wipe-and-rotate paths,
  one per window SRAM, into the 16 tap sums (352).
- ``bte_estimator`` forms the magnitudes, the code-delay fit with its divider,
  the CORDIC phase and the estimate word (129).
- ``bte_regs`` is the AXI4-Lite slave with the channel registers (800), status
  and identification.
- ``bte_passthru`` holds the two stages of the 136-bit bus.
- ``bte_sram`` holds the pin and read-capture flip-flops of one SRAM (140 each).
  ``bte_clock_gate`` wraps the clock-gate cell and ``bte_reset_sync`` the
  two-stage reset chains.

==========
5 Memories
==========

The twelve SRAMs are single-port, 256 words of 64 bits. Each sits behind
``bte_sram``, and the top names them ``u_corr_sram_0`` to ``_3``,
``u_pm_sram_0`` to ``_3`` and ``u_sv_sram_0`` to ``_3``. The scheduler's
packed SRAM ports number them 0 to 3 (correlation window), 4 to 7 (path
metrics) and 8 to 11 (survivors).

A request presented in cycle t is registered at the end of cycle t into the
pin flip-flops. The macro, whose clock arrives early (section 8.5), performs it
at the end of cycle t + 1. Its output is captured at the end of cycle t + 2
into ``rd_data`` with no logic in between. ``rd_data`` therefore shows the read
of cycle t during cycle t + 3 and holds it until the next read is captured, so
the read latency is exactly 3. A write requested in cycle t is seen by a read
requested in cycle t + 1 or later. A_DLY is tied to 1, A_BM to all ones and
the BIST inputs to 0. In test mode the enable pin flip-flops load 0.

The word maps below are for channel c and bin b.

=====  ==========  ====================  =========================================
Group  SRAM        Address               Word
=====  ==========  ====================  =========================================
corr   k = 0..3    {c, half, blk[2:0]}   Beat k of the block: tap 2k in [31:0],
                                         tap 2k+1 in [63:32], I in the low and Q
                                         in the high 16 bits of each tap
pm     b mod 4     {c, b[4:2], w}        w = 0 holds states 0 to 3, w = 1 states
                                         4 to 7, state s in bits
                                         [16(s mod 4)+15 : 16(s mod 4)]
sv     b mod 4     {c, b[4:2], half}     Bit 8j + y is the decision for state y
                                         at step j (block j of that half)
=====  ==========  ====================  =========================================

Each group is filled exactly. The window holds 16 channels x 16 blocks x 4
beats, the path metrics 16 channels x 32 bins x 2 words and the survivors 16
channels x 32 bins x 2 halves, each 1,024 words in four SRAMs of 256. The
contents are not reset. The intake writes the window and reads nothing. Stage L
and C1 read the window, the lanes alone read and write the path metrics, and
the lanes write the survivors that C1 reads. The priority of each pair is
given in the SIEGENITE-BTE Interface Specification, section 7.

=================
6 Update schedule
=================

6.1 Stages
----------

A channel's update is queued when its eighth new block is stored. The intake
pushes {channel, half} onto the update queue, which keeps arrival order.
Each entry also holds a cancelled flag, set from the first cycle in which its
channel's ENABLE reads 0, and the head is offered only while neither its flag
nor its channel's ENABLE of that cycle marks it cancelled. A cancelled entry
is dropped when it reaches the head. A half that the channel completes once
enabled again is an entry of its own, further back (Interface Specification,
section 2.5). The scheduler pops the head when stage B is idle and its handoff register to C1 is
empty. At the pop it samples SYSTEM, DOPPLER and CODE of the channel, AID in
the final revision (section 11.1), and its update number COUNT, which then
increments modulo 256. The update then runs through the overlapped stages
below.

- **L** reads the prompts from window SRAM 1 (beat 1, bits [63:32]) at blocks
  5 to 7 of the older half and 0 to 7 of the new half. A first update reads
  only the new half and uses zeros for the rest. The lag products are formed
  one block a cycle just ahead of each bin group and broadcast to every lane,
  so stage L adds no cycles to stage B.
- **B** runs ceil(32/LANES) bin groups. In group g lane i takes bin
  g LANES + i where that is below 32. The lanes run in lockstep, one trellis
  step a cycle. The metrics of the next group are prefetched, and those of the
  previous group written back, while the current group steps. With LANES = 4
  lane i uses bank i alone. Other lane counts use a registered lane-to-bank
  crossbar and stall while two lanes need one bank. After the last group the
  scheduler picks the best bin and state and updates REF. A first update then
  ends with no handoff and no estimate. Any other update is handed to C1.
- **C1** reads the two survivor words of bin b* and traces back 16 steps. It
  then reads blocks 0 to 7 of the older half from all four window SRAMs in
  lockstep, wipes and rotates them and sums. Each of the four paths forms one
  real dot product a cycle, so the four paths take two taps a cycle. It releases
  the older half to the intake as soon as its last window read is granted.
- **C2** computes the estimator of section 2.9 and loads the estimate
  register. The CORDIC runs one iteration a cycle beside the divider.

Estimates leave in the order in which updates start. A low ``est_ready`` holds
the estimate and stalls C2, then C1, then stage B and finally the intake.

STATUS takes one flip-flop from each part of the pipeline. QUEUE follows the
live entries of the queue, the OR over the channels of ENABLE and the pend
flags of both halves. A channel's pend flag of a half is set with its entry
and cleared when that update starts or when ENABLE reads 0, so cancelled
entries, which leave the head one a cycle, never count. B_BUSY covers stage B
and its handoff register to C1, C1_BUSY stage C1, and C2_BUSY stage C2 and
the estimate register.

6.2 Cycle counts
----------------

A bin group costs 8 steps, or 10 where two lanes share a bank. Stage B adds a
fill of about 12 cycles for the first prompts, lag products and metric
prefetch, the last write-back and the best-bin search, and about 14 behind the
crossbar. C1 takes about 56 cycles from one accepted update to the next, of which
about 32 are the wipe of 64 taps at two a cycle. C2 takes
about 30 cycles for the magnitudes, the sums, 16 divider steps and the output,
with the 15 CORDIC cycles alongside. Stages L, C1 and C2 do not depend on
LANES.

The sustained workload enables all 16 channels and sends one block of each in
turn at full link rate, with ``est_ready`` high. Each update then
loses about 32 cycles while its channel's next blocks wait for a released half.
The mean interval between estimates is therefore about the longest stage plus
32 cycles. Requirement 2 allows 160 cycles an update with four lanes, in
inverse proportion to the lane count, which gives the bound below and a budget
of 640/LANES - 32 cycles per stage.

::

    update_cycles x LANES <= 640

The table gives the estimated stage counts for three to six lanes beside the
bench's measured figures: stage B of the first-update case and the mean
interval of the sustained workload (bench runs of R24 at three, five and six
lanes, R21 at four).

=====  ======  ========  =========  ========  =========  ========  ========
LANES  Groups  Groups    Stage B,   Stage B,  Stage      Interval  Interval
               on one    estimate   measured  budget     measured  x LANES
               bank
=====  ======  ========  =========  ========  =========  ========  ========
3      11      0         102        108       181        137.94    413.8
4      8       0         76         84        128        114.94    459.8
5      7       6         82         108       96         135.94    679.7
6      6       5         72         96        74         124.94    749.6
=====  ======  ========  =========  ========  =========  ========  ========

The stage B estimate is 11 x 8 + 14 for three lanes, 8 x 8 + 12 for four,
6 x 10 + 8 + 14 for five and 5 x 10 + 8 + 14 for six. Three consecutive bins
always fall in three banks, while every full group of five or six lanes puts
two lanes on one bank. Five and six lanes miss the bound on the sustained
workload, so LANES is limited to 3 and 4.

At the built lane count the sustained workload measured stage B at 84 cycles,
C1 at 56 and C2 at 32, and a mean of 114.94 cycles an update over whole
rounds of 16 updates: 114.94 x 4 = 459.8, against the bound of 640 (sign-off
bench run of R09).

6.3 Memory reads
----------------

Only the stages of an update read the SRAMs, and every read feeds a result,
so each bank takes a fixed number of reads per update. Stage L reads the
prompts of blocks 5 to 7 of the older half and 0 to 7 of the new half from
window SRAM 1. Stage B reads both words of each of the eight bins that a
path-metric SRAM holds, once per update, because bin b always lies in bank
b mod 4. C1 reads the new and the older survivor word of bin b* from its bank
and then the eight blocks of the older half from all four window SRAMs. A
first update reads only the eight new prompts, takes no path metrics and has
no C1. The table gives the reads of each bank per update, at every lane
count.

==========================  =============  ============
Bank                        Update         First update
==========================  =============  ============
Window SRAM 0, 2 and 3      8              0
Window SRAM 1               11 + 8 = 19    8
Path-metric SRAM 0 to 3     16 each        0
Survivor SRAM b* mod 4      2              0
The other survivor SRAMs    0              0
==========================  =============  ============

A read beyond these counts changes no result but costs SRAM power, so the
testbench counts the reads at every macro and compares each update's counts
with the table. The counts come from the testbench's own model of the SRAM
macro, which counts the reads of each instance, so the testbench never
reaches into the design. All twelve runs of the testbench meet the table at
four lanes, on the RTL in Verilator and in the four-state simulator and on
both netlists at sign-off (R12).

Every simulation, sign-off's included, runs this model in place of the
kit's. A lockstep test (``make sram-lockstep``, in CI) shows that the two
agree at the output. Both models take the same random stimulus on the
functional and BIST ports, with A_BIST_EN changed only while both clocks are
low, and their A_DOUT is compared in four states after every edge of either
clock. The stimulus writes and reads every address with all-zero, all-one,
random and single-bit masks, and covers write-through, a disabled macro with
A_WEN or A_REN high, and unknown values on A_MEN, A_WEN, A_REN, A_ADDR, A_DIN,
A_BM and A_BIST_EN. With seed 1, 40,000 functional and 4,615 BIST cycles gave
133,333 compares and no mismatch (R16). A copy of the model that ignores the
bit mask fails the same test (``make sram-lockstep-bad``). Note that both
models treat an unknown write enable or address as no write, which the
silicon need not do. The lockstep test shows only that the two models agree.

================================
7 Clocks, resets, modes and DFT
================================

7.1 Clocks
----------

The block has two functional clocks and two scan clocks, as the table shows.
The AXI clock is the core clock divided by two outside the block, with its
rising edges aligned with every other core edge. All paths between the two
domains are therefore timed synchronously, as paths of one core period, and
there are no synchronizers between them.

=========  =========  =========  ==========  ==================================
Clock      Port       Period     Mode        Domain
=========  =========  =========  ==========  ==================================
core_clk   clk        6.982 ns   func        Datapath, SRAMs, pass-through
axi_clk    axi_clk    13.964 ns  func        AXI4-Lite slave and registers
scan_clk   clk        40 ns      scan_shift  Scan chains 0 to 6
scan_aclk  axi_clk    40 ns      scan_shift  Scan chain 7
=========  =========  =========  ==========  ==================================

7.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for the core and
``axi_rst_n`` for AXI, each through its own ``bte_reset_sync``. The
synchronizer has two outputs.

- ``rst_async_n`` is asserted asynchronously and released after two clock
  edges. It clears the ordinary flip-flops of the domain.
- ``rst_sync_n`` comes from a separate two-stage chain without asynchronous
  clear, so both its assertion and its release are synchronous. Every
  flip-flop that the other domain reads is reset through its D input from this
  output. These are the channel registers of ``bte_regs``, read by the core,
  and the update counts and status flip-flops of the core, read by AXI, to
  which the final revision adds the late counts and the request that clears
  MASK. An asynchronous clear of those would change them between the reading
  domain's edges.

In test mode both outputs follow the raw reset. The pass-through flip-flops
have no reset. SRAM contents survive a reset, and a per-channel flag makes the
next update of every channel a first update.

A core reset alone clears the intake, the update queue, every stage, REF and
the update counts, while the registers keep their values and the pass-through
keeps flowing. An AXI reset alone returns every register to its default, which
disables every channel, and the datapath runs on. The outcome at each port is
given in the SIEGENITE-BTE Interface Specification, section 6.

7.3 Modes and DFT
-----------------

The two modes are ``func`` (test_mode = 0, scan_en = 0) and ``scan_shift``
(test_mode = 1, scan_en = 1). Every flip-flop becomes a scan flip-flop
(sg13g2_sdfrbpq_1). The eight chains are stitched in the flow, chains 0 to 6
in the core domain and chain 7 in the AXI domain, so no chain crosses a clock
and no lockup latch is needed. Chain 7 cannot share flip-flops with the core
chains, so the longest chain sets the load time. In the base chain 7 holds 864
flip-flops and each core chain 1,023 or 1,024 (R09), and one load takes about
41 us at 25 MHz. The final revision's AID flip-flops lengthen chain 7 to
1,264, against 1,063 or 1,064 in each core chain (R14, section 11.4), so
chain 7 is then the longest and one load takes about 51 us. In the RTL ``scan_in`` is
unused and ``scan_out`` is tied to 0.

The floorplan check traces the chains of the placed design from each
``scan_in`` pin along the SCD and Q pins of the flip-flops, through the
buffers and inverter pairs of placement repair, to a ``scan_out`` pin. It
requires eight chains, chain i from ``scan_in[i]`` to ``scan_out[i]``, chains
0 to 6 clocked from ``clk`` and chain 7 from ``axi_clk``, each chain within
two flip-flops of its domain's flip-flop count divided by the domain's chains,
every scan flip-flop other than the spares in a chain, and every SCE pin
driven from ``scan_en``. The placed base gives 1,026 or 1,027 flip-flops in
each core chain and 864 in chain 7, and the final revision 1,066 or 1,067
and 1,264.

In test mode the reset synchronizers are bypassed and the SRAM enables are
held off, so shifting never writes an SRAM. ``scan_en`` drives the test enable
of every clock gate.

7.4 Clock gates
---------------

Every register group that holds its value for more than a few cycles at a
time has its own clock gate, a ``sg13g2_slgcp_1`` cell inside
``bte_clock_gate``, so that its flip-flops and the clock tree below the gate
stop while the group holds. A gate is enabled in every cycle in which a
flip-flop of its group can load a new value, so it changes power only. The
gates of groups with an asynchronous clear also open while the clear is
asserted, so that a simulation sees the clear at a clock edge. The gates,
their enables and the pulses that each must pass are given in the table
below, for an idle window (clocks running, reset done, no block and no update
pending, AXI quiet) and for the window of one normal update that starts from
idle. In the pulse columns "0" means no pulse at all, "1 or more" at least
one, and "any" is not judged. The base revision has 91 gates with four lanes,
and the final revision has the same gates.

======================================  ========================================  ====  =========
Clock gate                              Enabled by                                Idle  Update
======================================  ========================================  ====  =========
u_sched.g_lane[*].u_lane.u_clock_gate   Lane busy in stage L or B                 0     1 or more
u_sched.g_lane[*].u_lane.u_factor_gate  Rotation factor load                      0     1 or more
u_sched.g_lane[*].u_lane.u_shadow_gate  Shadow swap or metric load                0     1 or more
u_sched.g_lane[*].u_lane.u_offset_gate  Floor offset load                         0     1 or more
u_sched.g_lane[*].u_lane.u_result_gate  Bin result load                           0     1 or more
u_sched.u_lag.u_clock_gate              Prompt load                               0     1 or more
u_sched.u_lag.u_select_gate             New window, or a prompt load before       0     1 or more
u_sched.u_lag.u_product_gate            Operand change in the cycle before        0     1 or more
u_sched.u_sample_gate                   Update start (queue pop)                  0     1 or more
u_sched.u_count_gate                    Update start, synchronous reset           0     1 or more
u_sched.u_table_gate                    End of stage B (REF write)                0     1 or more
u_sched.u_handoff_gate                  Handoff to C1, reset                      0     1 or more
u_traceback.u_context_gate              Update accepted by C1                     0     1 or more
u_traceback.u_word_gate                 Window word capture and its products      0     1 or more
u_traceback.u_product_gate              Products of the cycle before              0     1 or more
u_traceback.u_sum_gate                  Sum clear or accumulate                   0     1 or more
u_estimator.u_clock_gate                C2 busy or estimate register load         0     1 or more
u_intake.g_skid[*].u_gate               Beat written to that skid entry           0     1 or more
u_intake.u_store_gate                   Queue entry at the write pointer changes  0     any
u_intake.u_cancel_gate                  A queue entry's cancelled flag changes    0     any
u_intake.g_chan[*].u_gate               Channel's beat, update or release,        0     any
                                        enable change, reset
u_regs.g_chan[*].u_gate                 Register group write, synchronous reset   0     0
u_corr_sram_*.u_pin_gate                Memory access                             0     1 or more
u_pm_sram_*.u_pin_gate                  Memory access                             0     1 or more
u_sv_sram_*.u_pin_gate                  Memory access                             0     1 or more
u_corr_sram_*.u_capture_gate            Read data capture, reset                  0     1 or more
u_pm_sram_*.u_capture_gate              Read data capture, reset                  0     1 or more
u_sv_sram_*.u_capture_gate              Read data capture, reset                  0     any
======================================  ========================================  ====  =========

In the final revision the register groups' gates also open for the core's
clear of the group's MASK, and the aiding registers of the scheduler share
the gates of the update start (the carried masks and the run masks) and of
the update counts (the late counts). The flip-flops that stay on the free
clock are the control state of each unit, the SRAM pin controls, the reset
synchronizers and the pass-through. The interface specification requires
the pass-through to copy its bus bit for bit with no enable, and its control
bits carry no valid flag, so its two stages are not gated.

===========================
8 Floorplan and clocking
===========================

8.1 Outline
-----------

The outline is a rectangle, 3:2 wide. Utilization is the standard-cell area of
the scan-inserted netlist, before placement buffering, over the core area less
the macro area. It is 50% for the base and near 54% for the final revision.

Every IHP flip-flop has a reset pin, and a scan flip-flop is 63.5 um2. The
plan estimated 7,050 flip-flops and 22,950 gates at a mean of about 11 um2,
about 700,000 um2, and a core near 1,940 x 1,295 um. The scan-inserted
netlist at four lanes measures 1,022,001 um2 with 8,030 flip-flops. Each SRAM
is 784.48 x 118.78 um (93,181 um2), and the twelve take 1,118,166 um2. The
core was derived from these figures.

::

    1,022,001 / 0.50 + 1,118,166 = 3,162,168 um2
    width = sqrt(1.5 x 3,162,168) = 2,178 um,   height = 1,452 um

Rounded to the placement grid, the core is 2185.44 x 1447.74 um at
(10.08, 11.34) um and the die 2205.60 x 1470.42 um, with an aspect ratio of
1.500. Utilization is 49.96%. This outline was frozen with the RTL
(section 12). The floorplan no longer derives it from the netlist but takes
the published die, core and pass-through pin heights from the flow settings,
and stops if the grid would move them. The floorplan check reads the same
settings and fails on any other die, core or pass-through pin height. The
final revision adds 8.3% of cells (section 11.4), which gives about 54% in the
same outline.

8.2 Arrangement
---------------

R0 macros have their pins on the bottom edge and MX macros on the top edge, so
each pair of macros faces a shared channel that holds the logic using them.
The sketch shows the arrangement.

::

                         north: corr_* pins
     +------------------------+---------+------------------------+
     | u_corr_sram_0   R0     |         | u_corr_sram_2   R0     |
     |   window channel W     |         |   window channel E     |
     | u_corr_sram_1   MX     |         | u_corr_sram_3   MX     |
     |===== pass-through corridor  pt_in_* west ... pt_out_* east ===|
     | u_pm_sram_0     R0     |  spine  | u_pm_sram_2     R0     |
     |   lane 0               |         |   lane 2               |
     | u_sv_sram_0     MX     |         | u_sv_sram_2     MX     |
     | u_pm_sram_1     R0     |         | u_pm_sram_3     R0     |
     |   lane 1               |         |   lane 3               |
     | u_sv_sram_1     MX     |         | u_sv_sram_3     MX     |
     +------------------------+---------+------------------------+
              south: est_*, s_axi_*, clocks, resets, test pins

Each macro column is one macro (784.48 um) wide and sits against the core's
west or east edge, and the spine between them is 616.16 um wide. From north
to south the stack holds a window pair with its 193.28 um channel, the
85.76 um corridor (927.28 to 1013.04 um), two lane pairs with 193.28 um
channels and a 40.40 um gap between them. Macros keep halos of 7.68 um across and 7.56 um along their
rows. The corridor is wider than the plan's 60 um so that the bus takes at
most a third of the Metal3 and Metal5 tracks in it.

The window channels hold the intake, the lag products and the pin and capture
flip-flops of their SRAMs. From north to south the spine holds the broadcast
root, the scheduler, traceback and estimator, and the registers and the
estimate output. Each lane sits in the channel between its path-metric and
survivor banks, with its ACS cells near the spine end. The pass-through's
first stage stands near the west edge and its second near the east edge, and
the corridor carries the bus on Metal3 and Metal5.

Placement at four lanes (R08) puts most of each lane in its own channel and
the rest in the spine beside it, the lag products in the west window and most
of the traceback in the east window; the spine holds the scheduler,
registers, intake, estimator and the rest. The 40 um gaps between the lane
pairs carry soft placement blockages, because logic there could only leave
through the channel mouths, and the pass-through's port buffers stand inside
their stages' fences.

From release 1.2 (R21) the outer 40% of each window channel also carries a
soft blockage, which global placement leaves to the SRAM pin and capture
cells, and those cells stand in front of their pins through global
placement. The lag products then stand in the spine, north of the
corridor. The inner parts of the window channels hold the traceback in the
base and lanes 0 and 2 in the final revision. Buffers that serve only the clock, scan enable and reset pins of
a pass-through stage stand in its fence. Logic at a window's outer end that
belonged to a unit below the corridor could reach the rest of it only
round the end of the macro column, through the 10 um between the SRAMs and
the die's edge, where global routing overflowed (R21).

8.3 Region density
------------------

Density is budgeted per region as well as in total. No region may exceed 65%
with the base's scan-inserted netlist, which leaves room below 70% for the
final revision's extra logic, most of it in the spine (section 11.4). The
table gives each region's free area and its density after placement at four
lanes (run R08), counting the cells of the scan-inserted netlist only. Lane channel N lies
between u_pm_sram_N and u_sv_sram_N, and every channel also holds the pin and
capture flip-flops of its two SRAMs.

==================  ==========  ============================  ========
Region              Free (um2)  Main contents                 Density
==================  ==========  ============================  ========
Window west         136,405     Lag products                  53.9%
Window east         136,461     Traceback                     57.2%
Lane channel 0      136,405     Lane 0                        58.6%
Lane channel 1      136,405     Lane 1                        58.3%
Lane channel 2      136,461     Lane 2                        57.5%
Lane channel 3      136,461     Lane 3                        57.8%
Spine               878,941     Scheduler and the rest        55.4%
Corridor            106,774     Pass-through                  16.3%
==================  ==========  ============================  ========

One site of placement padding on the cells of the lag products, lanes,
traceback, estimator and intake keeps the channels under the limit, because
the placer's own view of the free area, without the corridor and the gaps,
is fuller than the regions' share of the core.

From release 1.2 the window channels' outer ends are left to the SRAM pin
cells (section 8.2), and the lanes take three sites of padding, which keeps
their channels within the budgets of both revisions. The densities of
release 1.2's layouts (R21), counted the same way, without the spare cells:

==================  ==========  ==========  ==========
Region              Free (um2)  Base        Final
==================  ==========  ==========  ==========
Window west         136,405     45.6%       44.0%
Window east         136,461     44.6%       43.8%
Lane channel 0      136,405     61.1%       64.3%
Lane channel 1      136,405     62.1%       66.2%
Lane channel 2      136,461     60.1%       64.0%
Lane channel 3      136,461     62.7%       67.2%
Spine               878,941     60.1%       65.3%
Corridor            106,774     18.5%       18.7%
Gap west            17,792      4.2%        4.3%
Gap east            17,799      5.5%        4.2%
==================  ==========  ==========  ==========

Each pass-through stage (136 flip-flops, about 8,800 um2) is spread over at
least 230 um of the corridor's length, so its end of the corridor also stays
below 65%.

8.4 Pins
--------

The correlation link (71 pins) enters on the north edge. The estimate link,
AXI4-Lite, clocks, resets and test pins (264 pins) leave on the south edge.
The pass-through enters on the west edge and leaves on the east edge, and bit
i leaves at the height at which it enters. Its 136 pins per side lie within
the corridor, one track (0.42 um) apart and alternating between Metal3 and
Metal5, so each layer's 68 pins are 0.84 um apart, and the 136 pins span
941.64 to 998.34 um (56.7 um) of the 85.76 um corridor. The pass-through pin heights
were published at the RTL freeze (section 12), both neighbours adopt them,
and the floorplan places every pin at its published height.

8.5 Clocking
------------

Each functional clock has one tree. The read access of the SRAM is long and
its input hold is large. At the slow corner the clock-to-output is 5.15 to
5.29 ns, and A_DIN needs about 1.05 ns of hold and A_ADDR about 0.85 ns (0.41
and 0.34 ns at the fast corner), while setup is negative. A write flip-flop
has a clock-to-output of about 0.35 ns. With a hold uncertainty of 50 ps, the
SRAM clock pin must lead its own write and capture flip-flops by the amount
below at the slow corner.

::

    lead >= 1.05 - 0.35 + 0.05 = 0.75 ns

The lead also adds to the read path, which then has about 1.6 ns of slack
after a 5.3 ns access, setup uncertainty and 5% OCV. At the fast corner the
earliest A_DOUT change comes about 1.85 ns after the macro clock, so the lead
is kept below about 1.5 ns to leave hold margin at the capture flip-flop. The
SRAM figures are taken from the macro's slow and fast Liberty models. The
slack is a design estimate until the routed timing replaces it.

The clock latency is not left free. For each corner one mean latency target is
published for both trees, and the mean latency of ``clk`` and of ``axi_clk``
at their registers, SRAM clock pins excluded, must each lie within 0.1 ns of
it. Port budgets count from that mean arrival, and the hold of every path
between the domains is checked with the two trees at their published
latencies. The final revision's trees are held to the same targets and
tolerance, so the timing that the neighbours see at the ports and on the
pass-through does not move.

The targets, published after the base's clock trees (R09), are below. The
flow's clock report measured the means on the final database with the
extraction of each corner; ``make check-latency`` holds each tree to its
target and fails on targets 0.3 ns off.

=======  ============  ==============  ==============
Corner   Target (ns)   core_clk (ns)   axi_clk (ns)
=======  ============  ==============  ==============
slow     1.90 +- 0.1   1.893           1.894
fast     0.80 +- 0.1   0.780           0.799
=======  ============  ==============  ==============

From release 1.1 the flow steers both trees to the slow target. Delay
buffers go in ahead of each tree's root while its mean at placement, less
what routing takes off it, falls short of 1.90 ns by more than half a
buffer. Routing took 0.08 ns off the core tree and 0.02 ns off the AXI tree
in both revisions of release 1.0 (R18). The register tree also takes delay
buffers while the SRAM clock lead falls short. From release 1.2.3 the delay
buffers have drive 8 and add about 0.12 ns each at the slow corner; those of
drive 4 added 0.17 to 0.22 ns, and the final revision's core tree, given one
to reach the lead, came out at 2.005 ns after routing (R25).

8.6 Routing
-----------

The SRAMs block Metal1 to Metal4, and signals may not use TopMetal1. The spine
is therefore the only vertical path for signals, and Metal5 is the only signal
layer over a macro. Two wide buses compete for it. The lag broadcast (72 bits)
runs from the spine root to every lane's input register in one full cycle, and
the 136-bit pass-through crosses about 1,900 um between its stages in one
full cycle. Both use repeaters along the corridor and the channels. Where
either misses setup after routing, timing-driven layer reassignment, checked
against hold, is an available means (Novel Airgap Insertion and Layer
Reassignment for Timing Optimization Guided by Slack Dependency, introduction,
problem formulation).

At four lanes the base routes with the router's layer adjustments at 0.1 on
every layer, no global-route overflow and no router violation (R08 to R12).
From release 1.2 the margin is judged over placements as well: global
route has no overflow on the placer's seeds 1 to 6 of the base and 1 to 5
of the final revision, and one edge on the final revision's seed 6 (R21),
where release 1.1's flow overflowed the base on two of six seeds at the
west window channel's mouth and at the die's edge beside the macro
columns (section 8.2).
``make bus-report`` reads both buses from the final DEF. It traces each
receiving register's input back through repeaters to the register that
drives it, and sums the routed length by layer and region. The figures below
are those of R12's layout.

The lag registers stand at the north end of the spine, near the west window
channel. The placer puts each lane's 72 lag input registers in the spine as
well, lanes 0 and 2 beside the lag registers (y = 1,032 to 1,406 um) and
lanes 1 and 3 further south (y = 775 to 1,195 um). The broadcast therefore
never enters a lane channel or crosses a macro. Its wires run in the spine,
mostly on Metal4 (23,000 to 29,000 um for the nets of one lane, shared trunk
included) and Metal5 (15,000 to 19,000 um), with 7,000 to 10,000 um on Metal3
and under 2,000 um on Metal2. The step from the input registers into the
lanes' branch-metric products also stays in the spine, on Metal2 to Metal4.

The pass-through's wires between its two fenced stages run on Metal5 (187,000
um) and Metal3 (80,000 um), as planned, with 7,800 um on Metal2 and Metal4.
Of its 399 nets, 21 leave the corridor (927.28 to 1013.04 um). These are
scan connections between stage flip-flops and repeaters that repair placed
in the spine, up to about 150 um north of the corridor. The stages' port
buffers stand inside their fences (R07). Both buses met setup after
routing, so layer reassignment was not used. The worst routed paths lie
inside the lanes and the lag products, with positive slack after routing
(R10).

8.7 Spare cells
---------------

From release 1.2 both revisions carry spare cells, so that a late
functional fix can be made by a metal-only change: new metal and via masks
on the released base layers. A fix in this design's control logic, such as
the one that the STATUS gap needs (Interface Specification, section 5.3), takes
a few two-input gates, an and-or term, a multiplexer or an exclusive-or,
an inverter or a buffer, and sometimes a flip-flop. One group holds:

================  =====  ==========  ============================================
Cell              Count  Area (um2)  Use
================  =====  ==========  ============================================
sg13g2_nand2_2    2      21.77       and, or with inverted inputs, and any logic
sg13g2_nor2_2     2      21.77       or, and with inverted inputs
sg13g2_nand3_1    1      9.07        three-input terms, such as a qualified enable
sg13g2_a21oi_2    1      14.52       and-or with inversion, a hold or set term
sg13g2_o21ai_1    1      9.07        or-and with inversion
sg13g2_a22oi_1    1      10.89       two-way select without a multiplexer
sg13g2_mux2_2     1      19.96       a select or a load enable ahead of a register
sg13g2_xor2_1     1      14.52       a compare or a parity bit
sg13g2_inv_2      2      14.52       polarity
sg13g2_buf_4      1      14.52       a long wire or several loads
sg13g2_sdfrbpq_1  1      63.50       a register, of the design's own kind
sg13g2_tielo      4      29.03       inputs tied low, at most 8 pins each
sg13g2_tiehi      1      7.26        the flip-flop's RESET_B tied high
Group                    250.38
================  =====  ==========  ============================================

The gates that take part in most fixes (NAND2, NOR2, AOI21, MUX2) and the
buffer come at drive 2 or 4, because a spare drives a wire of up to about
200 um to the logic it mends (below); the others at drive 1. The flip-flop is
the scan flip-flop with an asynchronous active-low reset that every register
of the design becomes.

Groups stand on a grid of about 157 um laid over every standard-cell
region, and beside the control units (scheduler, registers, intake,
traceback and estimator):

==============================  ==========================  ======
Region                          Grid                        Groups
==============================  ==========================  ======
Six macro channels, 784 x 178   5 along, 1 across           30
Spine south of the corridor     4 across, 6 along           24
Spine north of the corridor     4 across, 3 along           12
Corridor between the fences     11 along                    11
Gaps between the lane pairs     3 along each, at twice the  6
                                pitch
Pass-through fences             1 in each, in the fence     2
Control units                   1 at the middle of each     5
                                unit's cells
Total                                                       90
==============================  ==========================  ======

90 groups take 22,535 um2: 2.2% of the base's scan-inserted standard-cell
area (1,033,300 um2) and 2.1% of the final revision's. That is above the
usual 1 to 2%, by choice: the corridor and the gaps between the lane pairs
hold few cells, but legal placement puts some cells of the lanes and the
scheduler there despite their soft blockages, so they get groups too (17
groups, 0.4%), and every control unit gets a group of its own beside its
registers. Without groups in the gaps, a lane cell there lay 240 um from
the nearest spare. With the spares the utilization is 51.6% (base) and
54.6% (final), inside the bands of section 8.1.

A cell of a unit lies within half a grid step along and half the region's
height across of its group, so the largest Manhattan distance from a unit's
cell to the nearest spare of every type is set by the channels:

::

    784.48 / 5 / 2 + 178.16 / 2 = 78.4 + 89.1 = 167.5 um

The spine (151.7 um), the corridor (122 um), the gaps (149.8 um) and the
fences (145.5 um) stay below that. Legal placement moves the group's cells and packs unit cells
into halos' edges, so the limit is 200 um. ``make spare-report`` reads the
routed DEF and gives, for each type, the count, the area and the largest
distance from any cell of a unit to the nearest spare of that type; it
fails where a group is missing or incomplete, or a distance exceeds 200 um.
``make spare-report-bad`` runs it on a copy of the DEF without the first
group, which it must reject.

The script ``flow/spares.tcl`` inserts the groups in the placement stage,
after global placement and after the scan chains are stitched, and before
repair and legal placement. It finds the regions by query: the macro
channels between an R0 macro above and an MX macro below in one column,
the bands between an MX macro above and an R0 macro below (the corridor
and the two gaps), the spine between the columns, the corridor's ends from
the pass-through fences, and each control unit's cells. A group's gates have their inputs on the
group's own tie cells, their outputs open and ``dont_touch`` on them, their
ties and their tie nets. Groups in a fence join its group. After legal
placement every spare cell is fixed in place, so that later legalisation
and repair leave the groups whole.

The spare flip-flop's clock pin is joined, before the clock trees are built,
to the clock port net of the register nearest its group (``clk`` or
``axi_clk``), through any clock gate above that register. The tree builder
then gives it a leaf like any free-running register, and its D, SCD and SCE
pins are tied low and RESET_B high. A metal-only change that uses it
reconnects D, RESET_B and Q only: its clock pin, its leaf and that leaf's
latency stay as built and timed, so the new register's clock latency is
one of the tree's balanced arrivals and its hold is that of any register on
its leaf. A spare flip-flop with its clock tied would need a wire into a
built clock leaf, which adds load after the tree was balanced and moves the
latency of every register on that leaf. The price is the clock pin power of
90 flip-flops, which the idle power of section 13 includes. The tree
builder needs them free: ``dont_touch`` stays off them.

No spare flip-flop is in a scan chain. The chains are stitched before the
spares are inserted, and SCD and SCE are tied low, so a flip-flop that a
fix uses stays outside the chains unless the fix also stitches it. Spare
cells change no function: their outputs drive nothing, so equivalence,
structure and the chains are those of the netlist without them.

8.8 Metal-only ECO
------------------

Release 1.2.1 fixed the STATUS gap (section 12.1) in both revisions by a
metal-only change of release 1.2's routed layouts. From release 1.2.2 both
revisions are laid out anew with the fix in their RTL, so the ECO is no
longer built. Its scripts stay in the tree and run at commit 68b450a, where
the build applies ``eco/status_rtl.patch`` to a copy of each revision's
sources (``REVISION=base_eco1`` and ``final_eco1``), synthesizes the copy
and then changes the routed 1.2 database in five steps:

1. ``scripts/eco_diff.py`` drives every register output, macro output and
   input port of release 1.2's netlist and of the new netlist with the same
   1,024 random bits, and compares every register, clock gate and macro
   input and every output port. For each one that differs it tabulates
   both cones over their joint support and writes the change as the old
   input ORed with a cube, or ANDed with a clause, of at most two literals
   taken from the support or from the old cone. It then finds, in a
   netlist written from the routed database, the nets that carry each
   literal, by the random bits first and by an exact truth table over the
   support after. Any other form of change fails the step.
2. ``flow/metal_eco.tcl`` takes the nearest spare group that holds the
   cells (an AOI21 or OAI21, or a NAND2 or NOR2, then an inverter), wires
   each literal to its net with the nearest pin, and moves the register's
   input onto the inverter. The old wires of every net whose pins change
   are removed.
3. ``flow/eco_route.tcl`` reads that layout from DEF, makes every other net
   special with its wires as fixed shapes, and routes the changed nets no
   higher than the highest layer that their old wires used.
4. ``scripts/def_splice.py`` puts their routing into the edited DEF, and the
   finishing stage of the flow checks, extracts and reports it as it does
   a new layout. Filler placement finds no free site.
5. ``make eco-timing`` gives the slack at each changed input before and
   after.

No cell is added, removed, moved or resized. In both revisions one compare
point changes, the D input of ``status_b_busy``, which becomes its old
input ORed with ``c1_valid`` AND the core's synchronized reset. It maps onto
the AOI21 and an inverter of spare group 40, between the scheduler and the
traceback, and seven nets are routed: the two new ones, three signal nets
that gain a pin and two tie nets that lose one. The table gives the figures
of each revision:

======================================  ==================  ==================
Figure                                  Base                Final
======================================  ==================  ==================
Compare points                          24,861              26,892
Spares' distance to the register        98.5 and 111.4 um   54.8 and 51.1 um
Nearest pin of ``c1_valid``'s net       246.7 um            320.8 um
Layers whose masks change               Metal1 to Metal4,   Metal1 to Metal5,
                                        Via1 to Via3        Via1 to Via4
Setup at the D pin, slow, before/after  4.852 / 4.404 ns    4.473 / 4.006 ns
Hold at the D pin, fast, before/after   0.313 / 0.305 ns    0.391 / 0.356 ns
======================================  ==================  ==================

The masks above the table's layers are those of release 1.2, which each
ECO's sign-off configuration holds under ``[frozen]`` together with the
cells, the fill, the pins and the outline. The final revision changes
Metal5 and Via4 as well, because the wire of ``c1_valid``, which gains a
pin, ran on Metal5 in release 1.2 and is routed anew.

=======================
9 Power grid and layers
=======================

Signals use Metal1 to Metal5. The grid uses the Metal1 rails of the cell rows,
horizontal Metal5 straps and vertical TopMetal1 straps, and the block's supply
pins are the TopMetal1 straps. TopMetal2 is left to the chip. Over each SRAM
the Metal5 straps cross its Metal4 VDD!, VDDARRAY! and VSS! pins and connect
to them. Metal5 is the only signal layer there, so the strap pitch over a
macro leaves at least two thirds of its tracks free. A strap pair that blocks
n tracks is repeated no closer than every 3n tracks.

Static IR drop stays within 3% on VDD and within 3% on VSS, which is 32 mV at
the slow corner's 1.08 V. The limit is this block's share, counted from its
TopMetal1 pins, because the chip's grid adds its own drop above them. The drop
is measured at sign-off with the activity of the sustained workload.

==================
10 Timing budgets
==================

The slow corner is 1.08 V and 125 C with 5% OCV, and hold is also checked at
the fast corner. Setup uncertainty is 0.21 ns and hold uncertainty 50 ps.
Budgets at the ports count from the mean clock arrival of section 8.5, and
every minimum external delay is 0 ns. The table gives the budget of each class
of path at the slow corner. The figures inside the block are design estimates
until placed timing replaces them.

============================================  ==================================
Path                                          Budget
============================================  ==================================
Correlation inputs to the first flip-flop     2.8 ns outside, about 3.5 ns inside
Pass-through inputs to stage 1                3.1 ns outside, about 3.5 ns inside
``corr_ready`` and pass-through outputs       Straight from a flip-flop, 2.8 and
                                              3.1 ns outside
Estimate link                                 3.5 ns outside, about 3.2 ns inside
AXI4-Lite                                     6.3 ns outside, about 7.4 ns inside
Core to AXI and AXI to core                   One core period, hold at the
                                              shared edge
SRAM read into its capture flip-flop          5.3 ns access, about 1.6 ns slack
                                              with the 0.75 ns lead
Flip-flop into an SRAM input                  Hold up to 1.05 ns, met by the
                                              lead at both corners
ACS loop, register to register                At most 4.9 ns in the base
Lag broadcast, spine to lane input register   One full cycle
Pass-through middle stage, west to east       One full cycle over about 1,900 um
Scan ports in scan_shift                      16 ns outside, 40 ns period
============================================  ==================================

The ACS loop is held to 4.9 ns so that the final revision's multiplexer on
each decision (section 11.2) fits the same cycle. Placed timing at the slow
corner, with scan flip-flops, clock gates, OCV and uncertainty included, must
be within 5% of the period (0.35 ns) before routing starts.

From placement on, every stage times each corner with the wire capacitance
that sign-off uses there: the kit's wire values with the capacitance times
1.12 at the slow corner and times 0.88 at the fast corner, resistance
unchanged. Repair on the routed database times the extraction with the same
scaling.

============
11 Revisions
============

There are no partitions. The one level has two sign-off configurations,
``bte_base`` and ``bte_final``, each with the modes ``func`` and
``scan_shift``. The final revision is built from the base's RTL and the aiding
patch, inside the base's outline, pins and macro placement. It adds no port,
because the register map already reserves each channel's aiding register.

The final revision adds known-bit aiding. Software writes the predicted signs
and a mask for the eight blocks of one update of a channel into its AID
register (section 11.1). At a masked block the trellis admits only the
predicted bit (section 11.2), and traceback and wipe then use it (section
11.3). Without an aiding mask the final revision behaves exactly as the base,
except that ID reads REVISION = 2.

The final revision's utilization is near 54%, its region densities stay below
70% (section 8.3), and its clock trees meet the latency targets of the base
(section 8.5). Its size and update rate are given in section 11.4.

11.1 Aiding register
--------------------

An update samples the AID register of its channel at its start edge, together
with SYSTEM, DOPPLER and CODE, and compares it with its own number n. A mask
is pending while MASK is not zero. The table gives the outcome for a pending
mask, with d = (UPDATE - n) mod 256. An update without a pending mask is not
aided, and a first update samples the register like any other.

==========  ==========================  =======================================
d           Update                      Mask
==========  ==========================  =======================================
0           Aided by SIGN and MASK      Cleared
1 to 127    Not aided                   Kept for a later update
128 to 255  Not aided                   Cleared, and LATE increments modulo 256
==========  ==========================  =======================================

A mask written after its update has started therefore stays pending until the
next start of its channel, which counts it as late. LATE increments at the
start edge, together with NEXT.

The clear acts on MASK alone, and SIGN and UPDATE keep their values. It takes
effect at the first ``axi_clk`` edge after the start edge. Each write of the
MASK byte (``s_axi_wstrb[1]``) toggles a mark bit, which the update samples
with the register, and the clear acts only while the mark still has the
sampled value. A MASK byte written at the start edge was not sampled, so the
update judges the old mask by the table (a late one is counted), and the mark
stops the clear. A MASK byte written at the clear edge is loaded in place of
the clear. Either written value is kept and judged at the next start. A write
of the other bytes alone does not stop the clear.

The outcome of other events is listed below.

- A write of the MASK byte whose handshake edge comes before the start edge
  replaces a pending mask, and the replaced mask is neither used nor counted.
- A core reset keeps AID, as it keeps every register, and clears LATE with
  NEXT. A pending mask is then judged against the update numbers that follow
  the reset. A mask sampled by an update that the reset stops stays cleared.
- An AXI reset returns AID to 0, which drops a pending mask without counting
  it. LATE keeps its value.
- Disabling a channel leaves AID unchanged. A queued update that the disable
  cancels samples nothing.

11.2 Aided trellis
------------------

The sampled mask and signs apply to blocks 0 to 7 of the new half, with bit j
for the block stored at position j. The mask that a channel's previous update
applied (none if it was not aided) and that update's signs stay in force for
its blocks 5 to 7, which the next update counts as blocks -3 to -1. A first
update takes blocks -3 to -1 as unmasked. A bit value v is admitted at block i
when mask bit i is clear or v equals sign bit i.

Aiding follows the stored blocks and not the data bits. A block that the
intake discards takes no position, and the next stored block takes its place
(Interface Specification, section 2.3). Every later masked block then meets
the prediction made for the data bit before it, in this half and in every
later one. Software must therefore rewrite AID after any gap in the blocks
that it knows of. Where an unknown gap shifts a prediction onto a bit of the
other sign, the outcome is that of a wrong predicted sign (section 11.3).

After step j, state y = {b_j, b_(j-1), b_(j-2)} is valid when each of its
three bits is admitted at its block, and with j = -1 the same rule gives the
states valid at the start of the update. A state that no admitted branch
reaches is exactly one with a bit that is not admitted. The valid flags are
therefore the same in every bin, and at least one state is always valid.

The candidates x0 and x1 of state y at step j differ only in their bit of
block j - 3. Where that block is masked, only the candidate whose bit equals
the sign is valid, and the compare of section 2.4 is skipped, with s the sign
bit of block j - 3.

::

    if mask(j - 3):   PM'[y] = m_s, decision s
    else:             section 2.4

Every state follows this rule, valid or not, so the compare of section 2.4
still runs on an invalid state's candidates at an unmasked step. The metric
and decision of an invalid state are never used, because no valid state takes
it as a candidate and the searches below pass it over. The mask bit and sign
of block j - 3 are registered ahead of step j, so the ACS loop gains one
multiplexer on each decision, between the compare and the metric select. The
valid flags enter only the searches.

The best state of a bin (section 2.6) is the first maximum over its valid
states. The search starts with the lowest valid state and takes a later valid
state s whenever signed(PM[s] - PM[best]) > 0. The floor (section 2.5) takes
Mb over the states valid at the start of the update and moves all eight
metrics, valid or not. The final best of a bin is taken over the states valid
after step 7. A first update starts with every state valid and every metric 0.

Every valid state after step t is reached from every valid state after step
t - 3 through admitted branches, so the valid metrics of a bin stay within
6 bm_max of each other. Every valid state keeps at least one admitted branch,
so the bin's best falls by at most bm_max a step, and the bound D + 16 bm_max
of section 3.2 holds.

11.3 Traceback, wipe and estimate
---------------------------------

Traceback (section 2.7) is unchanged. It starts at a valid state, whose bits
are the signs of its masked blocks, and every decision at a step whose block
j - 3 is masked names that block's sign. Traceback therefore gives the
predicted sign at every masked block, in both halves, and the wipe (section
2.8) uses it. The older half's blocks 5 to 7 are taken through the masks of
the previous update that the new half's steps 0 to 2 apply.

A wrong predicted sign is not corrected, because a masked block admits only
the predicted bit and the wipe uses it. The block then enters the sums with the
wrong sign, and the forced path disagrees with the data there, which on
noiseless blocks lowers the metric gain of the right bin. Where every update of
a channel, from its first update on, is aided at all eight blocks with every
sign inverted, every admitted path is the complement of a path admitted with
the right signs and has the same branch metrics (section 2). Every valid
state's metric then equals that of its complement with the right signs, so the
best bin is the same, while the best state and every wiped bit are inverted.
The tap sums are negated, so the estimate differs only in its state and its
phase, which moves by half a turn (exactly 32,768 units unless the real part
of S_3 is 0).

The estimate word keeps its layout (Interface Specification, section 3.2) and
carries no aiding field. An aided update is known by its update number.

11.4 Size and rate
------------------

Aiding adds no cycle to an update. The mask and sign of each step are
registered ahead of it, and the valid flags enter the searches that stage B
already runs, so the cycle counts of section 6.2 hold for both revisions. The
final revision's sustained workload, with aiding on every channel at some
updates, measures 114.94 cycles an update, or 459.8 with four lanes against
the bound of 640, as the base's does.

Synthesis of the final revision at four lanes and the slow corner gives the
counts below, beside the base's counts from the same synthesis (R13, R14).

===========  ======  ======  ==========
Count        Base    Final   Difference
===========  ======  ======  ==========
Cells        62,408  67,575  +8.3%
Logic cells  59,171  63,909  +8.0%
Flip-flops   8,030   8,707   +677
===========  ======  ======  ==========

The register file gains 2,133 cells, most of them the 400 AID flip-flops with
their read and sample multiplexers. The scheduler gains 1,511, among them the
128 flip-flops of the late counts and the 96 of the table that carries blocks
5 to 7 into the next update. A lane gains only the registered mask and sign
bits, one multiplexer on each decision and the valid flags in its best-state
search, and its count falls by 77 cells. The added logic therefore lies mostly
in the spine (section 8.2) and not on the compare path. The AID flip-flops
lengthen scan chain 7 (section 7.3).

=============
12 RTL freeze
=============

The base revision's RTL is frozen at commit 57be84c, which set LANES = 4. The
frozen outline is the die of 2205.60 x 1470.42 um (3:2) with its core of
2185.44 x 1447.74 um at (10.08, 11.34) um, at a utilization of 49.96% of the
scan-inserted netlist (section 8.1). The pass-through pins stand at
y = 941.64 + 0.42 i um for data bit i and y = 995.40 + 0.42 j um for control
bit j, on both edges (Integration Notes, section 2). After the freeze an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

12.1 Change record
------------------

Release 1.1 changes the RTL of both revisions for power alone. Its reason is
sign-off's power report of release 1.0 (run R17), in which the clock pins
of the flip-flops and the clock tree took 60 of 89.4 mW on the sustained
workload, while most register groups held their values. Every change below
adds a clock gate with ``scan_en`` as its test enable (section 7.4) and
leaves each flip-flop's next value as it was, so that every port and every
SRAM pin behaves as in release 1.0 in every cycle. The savings are those of
the base revision's units on the sustained workload, release 1.0 (R17)
against release 1.1 (R19), both from sign-off's power check.

=========================  =============================================  ============
Unit                       Change                                         mW saved
=========================  =============================================  ============
SRAM wrappers and SRAMs    Address and data registers load only for an    10.7
                           access, read capture only for read data, so
                           the SRAM inputs stay still between accesses
Traceback                  Context, word, product and sum registers       2.8
Scheduler                  Samples, update counts, REF table, handoff     2.7
Intake                     Skid entries, queue store, each channel's      2.4
                           state
ACS lanes                  Factor, shadow, floor offset and result        2.6
                           registers, within the lane's own gate
Lag products               Operand and product registers, only after a    0.4
                           new window or prompt
Top level                  Clock tree below the gates                     5.3
=========================  =============================================  ============

In the final revision the aiding registers of the scheduler take the gates
of the update start and of the update counts. The final revision's RTL
differs from the base's by the aiding patches alone.

Release 1.2.1 changes the function of both revisions. Its reason is a
weakness listed with release 1.2 and the failing test that shows it: STATUS
reads 0 for one core cycle while stage B hands an update to C1, because B's
busy falls at the edge at which ``c1_valid`` rises and the traceback's busy
rises one edge later, so software that polls STATUS for idle can take a
running update for idle. The STATUS poll of the testbench (``+status_poll``,
the patch ``eco/status_tb.patch``) fails on release 1.2's RTL and routed
netlists of both revisions. The fix sets B_BUSY also while an update waits
for C1 (``status_b_busy <= busy || c1_valid`` in the scheduler), which gives
the rule of the Interface Specification, section 5.3. It is the patch
``eco/status_rtl.patch``. Release 1.2.1 made the change on release 1.2's
layouts by metal and via masks alone (section 8.8). From release 1.2.2 it
is part of the RTL, and the patch only makes the copy without the fix on
which the STATUS poll must fail.

Release 1.2.2 changes the function of both revisions. Its reason is a
failing case: an update whose start fell on the first ``clk`` edge at which
the core saw ENABLE at 0, after a write of CTRL or an AXI reset, still
started, took the channel's update number and sent an estimate with the
disabling write's SYSTEM, against the Interface Specification, sections 2.5
and 3.3. The intake offered the update queue's head by its registered
pending flag, which a disable clears only at the edge at which the head
leaves. The fix gates that flag with the channel's ENABLE of the same
cycle (``queue_pend`` in the intake), so the head is neither offered nor
started and is dropped as cancelled. ENABLE reaches no other unit, and every
other decision of the intake reads it directly. The case ``disable_edge``
of ``tests/cases/gen_enable_cases.py`` fails on release 1.2.1's RTL and
passes on both revisions' RTL and routed netlists. Both revisions are laid
out anew (run R24).

Release 1.2.3 changes the function of both revisions. A cancelled update
whose channel was enabled again before it reached the head of the queue,
and which then completed a half of the same index, was offered again at its
old place with the new half, against the Interface Specification, sections
2.4, 2.5 and 3.3. Each queue entry now keeps its own cancelled flag
(section 6.1), so a disable cancels the entries that are queued when it
acts and no later one. ``first``, the only other value that the head takes
from its channel, belongs to the newest half of that index, which is then
the only live entry of it. The case ``reenable_queue`` of
``tests/cases/gen_enable_cases.py`` fails on release 1.2.2's RTL and passes
on both revisions' RTL and routed netlists. Both revisions are laid out
anew (run R25).

Release 1.2.4 changes the function of both revisions. STATUS QUEUE is taken
from the queue's live entries (section 6.1) in place of the head's offer,
which was 0 while a cancelled entry left the head, so STATUS read 0 for a few
cycles while a live update waited behind cancelled ones (Interface
Specification, section 5.3). The case ``status_cancelled`` of
``tests/cases/gen_enable_cases.py`` fails on release 1.2.3's RTL and passes
on both revisions' RTL and routed netlists. Both revisions are laid out anew
(run R26), and synthesis now keeps the best of four builds of each netlist,
because the single build of the fixed base came out 0.5% larger than
release 1.2.3's and over the utilization band.

The speed grade (section 14) changes the RTL of both revisions for timing
alone. Its reason is the path report of release 1.2's layouts at 6.109 ns,
in which the ACS loop failed by up to 0.354 ns and the compare of each
state was a 16-bit ripple carry, with the two candidate sums shared as one
adder behind the select. The patches ``eco/speed_base.patch`` and
``eco/speed_final.patch``, which the build applies to a copy of each
revision's sources, rewrite that compare as a carry-save
layer and a parallel-prefix carry and select between both complete sums
(section 14.3). They change no register, so every port and every SRAM pin
behaves as in the revision in every cycle, and the equivalence checker
proves each speed grade netlist equal to its revision's RTL. The revisions'
RTL stays as it is.

13 Power
========

13.1 Method
-----------

Sign-off's ``power_mw`` is the power of the routed netlist on the
sustained workload (bench run ``workload``), at the typical corner with
extracted parasitics, the specification's port loads of 20 fF and the
activity of a simulation without cell delays. Its goals are at most 76.0 mW
for the base and 78.8 mW for the final revision, 15% below release 1.0.

Idle power is the block's power with the clocks running, reset done, no
block and no update pending and AXI quiet. ``make idle-power`` runs the
case ``idle`` with the unchanged testbench on the routed netlist of the
views and dumps two windows. The idle window is 3,040 cycles of a quiet
stretch after two updates of one channel, and the update window runs from
the first beat of a third update to the handshake of its estimate plus 16
cycles (215 cycles). The power of each window is computed with the same
corner, parasitics, loads and activity method as sign-off's, by the same
timer. The testbench drives a random word onto the pass-through bus in
every cycle, and its power is part of both windows.

The energy of one update is the power of the update window less the idle
power, times the window's length. In the receiver the block idles between
updates, so its average power is the idle power plus that energy times the
update rate. A channel updates every eight blocks, which is every 160 ms
for GPS L1 (20 ms blocks) and every 32 ms for Galileo E1 (4 ms blocks), so
16 channels give 100 and 500 updates a second.

13.2 Figures
------------

The table gives both releases from their sign-off runs, R17 for release
1.0 and R19 for release 1.1. Idle power, update energy and receiver
average come from ``make idle-power``, on release 1.0's views in R18 and on
release 1.1's signed-off views in R19, all with the timer of sign-off's
power check.

===============================  ===========  ===========  ===========  ===========
Figure                           Base 1.0     Base 1.1     Final 1.0    Final 1.1
===============================  ===========  ===========  ===========  ===========
Power, sustained workload        89.4 mW      62.3 mW      92.7 mW      60.7 mW
Idle power                       41.56 mW     12.62 mW     45.13 mW     12.56 mW
Update energy                    37.6 nJ      38.8 nJ      37.8 nJ      37.8 nJ
Receiver average, GPS L1         41.56 mW     12.62 mW     45.13 mW     12.56 mW
Receiver average, Galileo E1     41.58 mW     12.64 mW     45.15 mW     12.58 mW
===============================  ===========  ===========  ===========  ===========

Release 1.2 adds 90 spare flip-flops on the free clock (section 8.7), and
its layouts are placed anew. From its sign-off run R21 and ``make
idle-power`` on its views:

===============================  ===========  ===========
Figure                           Base 1.2     Final 1.2
===============================  ===========  ===========
Power, sustained workload        61.3 mW      60.9 mW
Idle power                       13.58 mW     14.07 mW
Update energy                    37.2 nJ      36.7 nJ
Receiver average, GPS L1         13.58 mW     14.07 mW
Receiver average, Galileo E1     13.60 mW     14.09 mW
===============================  ===========  ===========

The spare flip-flops take 0.54 mW of the idle power in either revision.
Release 1.2's idle power is 0.327 (base) and 0.312 (final) of release
1.0's.
Release 1.2.3's layouts give 14.21 mW (base, 0.342 of release 1.0's) and
13.71 mW (final, 0.304) from ``make idle-power`` (R25). The base's rise over
release 1.2's is in the free-running part of the core clock tree, which its
placement left larger, and the base is above a third of release 1.0's.

At these rates the updates add less than 0.03 mW, and the receiver's
average is the idle power. The idle power of release 1.1 is 0.304 (base)
and 0.278 (final) of release 1.0's. About 5 mW of it is the pass-through's
flip-flops, ports and repeaters under the testbench's random words, and
about 4.7 mW the clock tree from the root to the gates and to the 583
flip-flops that run on the free clock (R18).

=================================
14 Speed grade at 163.68 MHz
=================================

The faster receiver runs the front end's sample clock of 20.46 MHz times
eight. Both revisions are built for it as two further levels,
``bte_base_164`` and ``bte_final_164``, with the function, outline, pins,
pin order, macro placement, power grid, published abstract and published
clock latency of the revisions at 143.22 MHz. The grade's layouts and
figures in this section are those of run R23, built from release 1.2.1's
RTL; the grade has not been laid out from the RTL of release 1.2.2 or
1.2.3.

14.1 Clocks and budgets
-----------------------

The constraints take the grade from ``SDC_GRADE`` (143 or 164), which make
sets for each level. Each neighbour keeps its share of the core period, so
every port budget is scaled by 7/8, as the table gives.

=======================  ============  ============
Item                     143.22 MHz    163.68 MHz
=======================  ============  ============
core_clk period          6.982 ns      6.109 ns
axi_clk period           13.964 ns     12.218 ns
Correlation link         2.8 ns        2.45 ns
Estimate link            3.5 ns        3.06 ns
AXI4-Lite                6.3 ns        5.51 ns
Pass-through, each way   3.1 ns        2.71 ns
Scan ports in func       3.5 ns        3.06 ns
Reset bound              6.982 ns      6.109 ns
Scan shift               40 ns         40 ns
=======================  ============  ============

Uncertainty, derates, corners and the scan shift budget of 16 ns are those
of section 10. The AXI clock is still the core clock divided by two with
aligned rising edges, so the paths between the domains are one core period.

14.2 SRAM clock lead
--------------------

The lead of section 8.5 moves the SRAM clock pin ahead of its own
flip-flops. It adds to every read path and takes from every path into an
SRAM input. At 6.109 ns the bounds are these, with the slow corner's 5.15
to 5.46 ns access time and 5% OCV.

- Hold into the SRAM inputs needs at least 0.75 ns at the slow corner, as
  before. It does not depend on the period.
- A read needs 5.46 x 1.05 = 5.73 ns of access, a short wire and about
  0.3 ns of setup and uncertainty, against 6.109 ns plus the lead. On the
  routed ``bte_base_164`` the worst read (``u_corr_sram_0``, mean lead
  0.98 ns) has 0.625 ns of slack, so a read needs about 0.4 ns of lead.
  At 6.982 ns a read needed none.
- Address, enable and data setup are at most 0.97 ns (A_MEN and A_WEN at
  the slowest slew) and come from flip-flops beside the SRAM. The worst
  such path has 3.809 ns of slack (3.594 ns in the final revision), so
  the lead could grow by that much.
- At the fast corner the earliest A_DOUT change comes about 1.85 ns after
  the SRAM clock, so the lead stays below about 1.5 ns for hold at the
  capture flip-flop.

The window is therefore 0.75 to 1.5 ns, and hold still sets its lower end.
The flow keeps release 1.2's target and check: a lead of 1.05 ns at the
tree, and at least 0.75 ns at the slow corner on the final database
(``make check-latency``).

14.3 Changes
------------

Release 1.2's routed layouts, timed at 6.109 ns with their own extraction
(``make REVISION=base_164 class-report CLASS_SOURCE=build/base/final``),
fail setup in 363 endpoints (base) and 440 (final). Every one lies in the
ACS lanes, the lag products, the traceback or the scheduler's fan-out into
the lanes. The SRAM, port, pass-through and reset paths still pass.

=================  =================  =================
Class              Base, worst        Final, worst
=================  =================  =================
ACS loop           -0.354 ns (79)     -0.253 ns (44)
Others             -0.389 ns (284)    -0.700 ns (396)
SRAM reads         passes             passes
SRAM writes        passes             passes
Ports              passes             passes
Pass-through       passes             passes
Resets             passes             passes
=================  =================  =================

Their netlists were synthesized for 6.982 ns. The speed grade's changes,
each with the path that gave its reason, are these.

1. Synthesis for the new clock. The same RTL synthesized and laid out at
   6.109 ns closed the base (+0.165 ns) and took the ACS loop from 5.853
   to 5.083 ns register to register. The final revision missed by 0.112 ns
   on the lag products and by 0.094 ns on the shift mode's reset bound.
2. The shift mode's reset paths. In ``scan_shift`` the reset pins reach
   every clear through the synchronizers' bypass, bounded to one core
   period. The flow had timed the bypass only on the routed design, where
   repair could no longer rebuild the buffer chains. At the speed grade
   placement, the tree and global route leave ``test_mode`` free, and the
   bound then had 0.94 and 1.34 ns of slack.
3. The ACS compare. The compare of each state was a 16-bit ripple carry
   (2.9 ns of the loop in the final revision), and synthesis had shared the
   two candidate sums as one adder behind the select. The speed patches
   (``eco/speed_base.patch`` and ``eco/speed_final.patch``) take the sign
   of the three-operand difference from a carry-save layer and a
   parallel-prefix carry, and select between both complete sums. Against
   the same flow without them, the final revision's ACS loop went from
   5.337 to 5.009 ns; the base's stayed near 5.24 ns.
4. Routing margin and the last paths. Soft blockages at the lane
   channels' corners (section 14.4) keep global routing free of overflow,
   and repair on the routed database aims for 0.1 ns of setup slack at the
   speed grade, where release 1.2 aims for 0.03 ns. In the base it changed
   three cells on the path of one traceback product bit, whose last gate
   drove a long wire at 1 ns of slew, and the worst path went from +0.038
   to +0.134 ns.

No register was added or removed, and no cycle changed. The released
layouts have ACS loops of 5.045 ns (base) and 5.074 ns (final) register to
register, still above the 4.9 ns of section 10.

14.4 Floorplan
--------------

The speed grade's netlists are larger than release 1.2's: the base fills
51.30% of the frozen core (52.40% with spares) against 51.61% with spares
in release 1.2, and the final 54.85% (55.95%). The floorplan check keeps
each revision's target of section 8.1 with a band of 3 points for the
speed grade. Spares follow the plan of section 8.7.

The lane channels' corners at the spine are the tightest vertical edges of
the speed grade. Lane 3's cells grew from 59,119 to 62,947 um2, and the lane
nets that turn round the SRAM corners met spine logic packed beside them:
the final revision overflowed one vertical Metal2 edge there by one track on
placement seeds 2 and 9 of 1 to 12 (and the west window's mouth on seed 3).
At the speed grade a soft blockage of 36 x 43.2 um stands in the spine at
each of the eight corners where a lane channel opens, 12,400 um2 in all,
which global placement leaves to the routing; legal placement may still
put a few cells there. Release 1.2's levels are placed as before.
