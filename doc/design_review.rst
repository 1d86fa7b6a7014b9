###########################
SIEGENITE-BTE Design Review
###########################

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and the corrected plan was reviewed a second time.
Every finding was shown with a concrete failing case. Rows DR-1 to DR-9 come
from the first review and R2-1 to R2-5 from the second. All are serious,
because each breaks the function, the update rate or sign-off. Runs are named
by the testbench's ``test`` plusarg, and sections are those of the
SIEGENITE-BTE Specification unless the Interface Specification is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Bins never merge. At full scale the gap to a wrong bin passes 2^15 in
       the second update and the modulo compare picks the wrong bin.
     - Serious
     - Per-channel reference and floor D applied at metric load (sections
       2.5, 3.2 and 3.3).
     - ``test=long``, ``test=step``
   * - DR-2
     - With blocks sent channel by channel, each update waits for its older
       half, and the interval reached 189 cycles against 160.
     - Serious
     - Stages budgeted at 640/LANES - 32 cycles, older half released after
       the last window read (section 6).
     - ``test=workload``
   * - DR-3
     - One traceback and estimator stage of about 115 cycles did not shrink
       with lanes and missed 106.7 cycles at six lanes.
     - Serious
     - Split into C1 and C2, with four wipe paths and stage L under stage B
       (section 6.2).
     - ``test=workload``
   * - DR-4
     - The first update after reset read unwritten SRAM words, and X reached
       every later estimate of the channel.
     - Serious
     - First update from zero predecessors and equal metrics, with no
       estimate (section 2.5).
     - ``test=first_x``, gate-level runs from random states
   * - DR-5
     - An aiding mask written just after its update started was applied to
       the next eight blocks and never cleared.
     - Serious
     - AID names its update, COUNT is read-only, late masks are counted.
       The base reserves the fields (section 11).
     - ``test=axi_map``, final-revision aiding runs
   * - DR-6
     - A core reset cleared both pass-through stages and lost six words of a
       bus without a ready.
     - Serious
     - Pass-through flip-flops have no reset.
     - ``test=core_reset``
   * - DR-7
     - The spine held half of the cells at nearly 100% local density while
       the window channels were at 16%.
     - Serious
     - Intake and lag moved to the window channels, at most 65% per region
       (section 8.3).
     - Floorplan density check, placed layout picture
   * - DR-8
     - A 17 um2 mean cell does not hold in IHP. The netlist is near
       700,000 um2 and needs about 2.51 mm2 at 50%.
     - Serious
     - Outline from per-unit flip-flop counts, core near 1,940 x 1,295 um
       (section 8.1).
     - First scan-inserted netlist, floorplan check
   * - DR-9
     - With SRAM and flip-flops clocked together, about 900 SRAM inputs missed
       hold by 0.7 ns at the slow corner.
     - Serious
     - SRAM clock at least 0.75 ns ahead of its own flip-flops (section 8.5).
     - Routed timing at both corners, run record
   * - R2-1
     - Disabling a channel with both halves full left its older half held,
       and the shared link hung for all channels.
     - Serious
     - Disabled beats discarded, disable clears the channel, cancels its
       queued update and sets the first-update flag. Halves of an update in
       flight stay protected until its release (Interface Specification,
       section 2.5).
     - ``test=disable``, ``test=toggle``
   * - R2-2
     - With latency free, 1.2 ns on ``clk`` and 0.8 ns on ``axi_clk`` break
       cross-domain hold, and a new final tree moves the pass-through timing.
     - Serious
     - One published mean latency per corner for both trees, each within
       0.1 ns, both revisions held to it: 1.90 ns slow, 0.80 ns fast
       (section 8.5).
     - ``make check-latency`` on the final database (R09), sign-off clocks
       check; the final revision is not built yet
   * - R2-3
     - After a core reset in mid-block, resent beats 2 and 3 were stored as
       beats 0 and 1 and the taps stayed misaligned.
     - Serious
     - Every ``corr_last`` zeroes the beat counter, and a block counts only
       with ``corr_last`` on its fourth beat.
     - ``test=core_reset``, ``test=malformed``
   * - R2-4
     - With aiding a bin's best metric can fall, so the spread exceeds
       D + 8 bm_max.
     - Serious
     - D + 16 bm_max = 32,720 < 2^15 with D = 8192, valid flags in the aided
       trellis (section 3.2).
     - ``test=long``, final-revision aiding runs
   * - R2-5
     - An asynchronous reset of one domain changed flip-flops between the
       other domain's sampling edges.
     - Serious
     - Flip-flops read by the other domain reset through D from a fully
       synchronized reset (section 7.2).
     - ``test=axi_reset``, ``test=core_reset``

Review of the signed-off base
=============================

The layout and records of the base revision up to run R09 were read against
the requirements, and the findings below were fixed or answered. Rows L-1
to L-7 name the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - A project goal of 45,000 logic cells, which no requirement sets, kept
       the base at SIGNOFF OPEN.
     - Serious
     - Goal and its open item removed. The locked planned sizes are 60,000
       cells for the base and 67,500 for the final revision.
     - R13 sign-off size check
   * - L-2
     - The floorplan still derived the outline from the netlist, so a larger
       final netlist would have moved the published outline and pins.
     - Serious
     - The published core and pin heights stand in the flow settings, which
       the floorplan and ``make check-floorplan`` both read. The check fails
       on a die, core or pin that differs.
     - R10, ``make check-floorplan-bad``
   * - L-3
     - The flow timed nominal wires until the routed repair stage, which
       started at -0.355 ns and needed three rounds.
     - Serious
     - Placement, the clock trees and global routing time each corner with
       sign-off's capacitance scaling. The routed database starts at
       +0.219 ns.
     - R10, R13
   * - L-4
     - Two scheduler mutants that add SRAM reads survived, and no test
       counted reads.
     - Serious
     - Reads per bank per update stated (section 6) and counted by the
       testbench through its own SRAM model. Both mutants fail the
       bench.
     - ``test=workload``, R13 mutants
   * - L-5
     - The worst setup path of ``scan_shift`` had +0.073 ns against a 40 ns
       period.
     - Minor
     - The path is a reset pin through the test bypass to every clear,
       bounded by one core period. A shift-period bound was tried and is
       above the specification's cap on ``set_max_delay`` (6.982 ns), so the
       bound stays. With corner RC the path has about 0.96 ns of slack.
     - R10, R12
   * - L-6
     - The lag broadcast's wires were never read against the channels that
       the floorplan planned for them.
     - Minor
     - Read from the final DEF by ``make bus-report`` and stated in
       section 8.6.
     - R13
   * - L-7
     - A lane-count sweep target stayed in the product after the count was
       decided.
     - Minor
     - Target and its variables removed. R01 keeps the figures.
     - \-

Review of the aiding rules
==========================

Section 11 of the specification, which states the final revision's aiding,
was reviewed by a reviewer who had only the requirements and the two
specifications. No finding needed a change of the architecture or of the
RTL, which already built each rule as fixed below. Rows A-1 to A-9 give the
findings. The final revision's runs are named as in its design file.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A-1
     - The clock gate of a channel's register group opened only on a write
       or reset, so the core's clear of MASK after an aided update would
       be lost and LATE would rise at every later update.
     - Serious
     - The gate also opens for the clear (section 7.3).
     - ``test=aid_first``, ``test=aid_axi``
   * - A-2
     - Blocks -3 to -1 took "the previous update's mask", which could mean
       a mask kept for a later update.
     - Minor
     - The mask that the previous update applied, none if it was not aided
       (section 11.2).
     - ``test=aid_workload``
   * - A-3
     - A write at an update's start edge against a late mask could count
       the late mask or not.
     - Minor
     - The mask sampled at the start edge is judged and counted, and the
       written value is kept for the next start (section 11.1).
     - Not tested: a test would need either of two outcomes
   * - A-4
     - The edge at which LATE increments was not given.
     - Minor
     - LATE increments at the start edge with NEXT (section 11.1,
       Interface Specification section 7).
     - ``test=aid_first``
   * - A-5
     - The interface cleared a mask "when sampled", which contradicts a mask
       kept for a later update.
     - Minor
     - Cleared by the update that it aids or that finds it late.
     - ``test=aid_first``
   * - A-6
     - The interface gave no outcome for AID writes against the update's
       sample or the core's clear.
     - Minor
     - AID joins the sampled registers, and the conflict table has its
       rows (Interface Specification, sections 5.4 and 7).
     - ``test=aid_first``, ``test=aid_axi``
   * - A-7
     - A discarded block shifts every later prediction by one block, and
       nothing shows it.
     - Minor
     - Aiding follows stored blocks, and software rewrites AID after a gap
       that it knows of (section 11.2). No count was added.
     - \-
   * - A-8
     - Rules restated inconsistently, such as invalid states taking part in
       no compare against every state following the forced decision.
     - Minor
     - Each rule stated once, in section 11.
     - ``test=aid_step``
   * - A-9
     - The update rate with aiding was neither stated nor measured, and the
       added logic was placed on the compare path where the patch puts it in
       the register file and the scheduler.
     - Minor
     - Aiding adds no cycle (section 11.4). The aided workload measures
       114.94 x 4 = 459.8 against 640.
     - ``test=aid_workload``, R14

Review of the release 1.0 hand-off
==================================

Release 1.0 was read as chip integration receives it, and the findings
below were answered in release 1.0.1. None changes the RTL, the testbench or
the layouts, which release 1.0.1 rebuilds byte for byte. Rows H-1 to H-7
name the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H-1
     - The standalone SDCs chose the corner through ``SDC_CORNER`` and used
       Tcl variables, ``if`` and arrays, which a timing tool that reads SDC
       cannot run.
     - Serious
     - One plain SDC a mode and corner with a published latency, with the
       latency in its numbers. Each is read alone at its corner and compared
       with the project's SDC, and any line that is not SDC fails it
       (integration notes, section 6).
     - ``make check-views``, also ``check-views-sdc-plain-bad``, R16, R17
   * - H-2
     - The Liberty views held only the functional mode, so the chip could
       not time scan shift across the block.
     - Serious
     - ``scan_shift`` models at the slow and fast corners, whose scan ports
       are held to the 16 ns shift budget.
     - ``make check-views``, also ``check-views-liberty-bad``, R16, R17
   * - H-3
     - The specification said that the testbench's SRAM model behaves as the
       kit's, and no run showed it.
     - Minor
     - Lockstep test of both models on random stimulus of both ports,
       comparing A_DOUT in four states every cycle (section 6.3).
     - ``make sram-lockstep``, also ``-bad``, in CI, R16
   * - H-4
     - Static IR drop was measured with every TopMetal1 strap fed over its
       whole length, while the chip feeds it only where its TopMetal2 straps
       cross.
     - Minor
     - Sign-off's ``ir`` check run with feed points only at those crossings,
       for three TopMetal2 pitches. The largest TopVia2 spacing is stated in
       the integration notes, section 3.
     - ``make ir-feed``, R16
   * - H-5
     - Sign-off's ``rtl`` check rests 586 compare points in the base's lane
       branch registers, and 337 in the final revision's estimator and
       intake, on 20,000 random cycles instead of a proof.
     - Minor
     - The project's equivalence check proves both revisions' synthesized
       netlists equal to their RTL at every output and SRAM pin. A proof
       register by register was not reached, and the README lists it.
     - ``make equiv``, ``make REVISION=final equiv``, R16
   * - H-6
     - The README named release 1.0 by a tag, which a repository that
       carries only its main branch does not hold.
     - Minor
     - A release table names each release by commit and sign-off run.
     - README, R15, R17
   * - H-7
     - The README showed only the routed base, whose Metal5 wiring hides the
       floorplan.
     - Minor
     - Pictures of the routed final revision and of both placements coloured
       by unit, made by ``make doc-pictures``.
     - README, R16

Review of release 1.0's power
=============================

Sign-off's power report of release 1.0 (R17) was read by cell class and by
unit, and its findings P-1 to P-7 were answered in release 1.1. P-8 is a
finding of release 1.1's own sign-off. Each row names the run or test that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P-1
     - The clock pins of the flip-flops and the clock tree took about 60 of
       89.4 mW on the sustained workload. The SRAM wrappers, traceback,
       intake, lag unit and the scheduler's tables and counters ran on the
       free clock while they held their values.
     - Major
     - 69 clock gates on the register groups that hold for many cycles,
       each with ``scan_en`` as test enable (sections 7.4 and 12.1). Power
       62.3 mW (base) and 60.7 mW (final), against goals of 76.0 and 78.8 mW.
     - Sign-off ``power`` and ``goals``, R19
   * - P-2
     - Between updates nearly every clock still ran, and the block idles
       for most of every data bit. Idle power was 41.6 mW (base).
     - Major
     - The same gates. Idle power 12.6 mW (base) and 12.6 mW (final), 0.30
       and 0.28 of release 1.0's (section 13).
     - ``make idle-power``, R19, and ``make idle-power-ref``, R18
   * - P-3
     - A gate enable held on changes only power, so no run of the
       testbench can catch it.
     - Major
     - The idle-power run counts every gate's pulses against the table of
       section 7.4. A netlist with one enable tied high fails it, and each
       of the 91 enables held on in the RTL is caught.
     - ``make gate-pulses-bad``, ``make gate-mutants``, R18, R19
   * - P-4
     - The SRAMs' address and data inputs followed the intake's write data
       and the schedule in every cycle, also without an access.
     - Minor
     - The pin registers load only for an access. The SRAMs took 3.9
       instead of 7.4 mW. Enables were already raised only for an access
       (section 6.3).
     - Sign-off ``power``, R19
   * - P-5
     - Placement and setup repair inserted 8,324 buffers, 13% of the cells.
     - Minor
     - Left as it is. Liberty's fanout limit of 8 forces most of them, the
       scan enable and reset trees draw no power in the functional mode, and
       about 1.1 mW of their 7.1 mW could be saved, less than the spread
       between placement seeds.
     - R18
   * - P-6
     - The pass-through's 272 flip-flops took 3.5 mW.
     - Minor
     - Left ungated. The interface specification requires the bus to be
       copied bit for bit with no enable, and its control bits carry no
       valid flag.
     - Interface Specification, section 4
   * - P-7
     - The first gated layouts missed the published AXI latency (2.055 ns
       base, 1.774 ns final, against 1.90 +- 0.1 ns), and the base
       overflowed global routing by one edge.
     - Major
     - Both trees are steered to the published latency, and the lag
       products' cells get two sites of padding (section 8.5).
     - ``make check-latency``, R18
   * - P-8
     - The final revision's first sign-off of release 1.1 missed setup in
       shift mode by 0.72 ns, from ``axi_rst_n`` through the reset bypass
       into the register groups' load logic. The flow had timed only the
       functional mode, in which that logic sees the synchronized reset.
     - Major
     - The repair on the routed database frees ``test_mode``, so that the
       bypass is held to the resets' bound there too. The path then had
       +0.17 ns by the flow's report, and the base's layout is unchanged.
     - Sign-off ``slack``, R19

Review of release 1.1's layouts for release 1.2
===============================================

Release 1.2 answers two findings on release 1.1's layouts, S-1 and S-2;
S-3 to S-7 are findings of the work on release 1.2 itself. Each row names
the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S-1
     - Neither revision had spare cells, so a late functional fix would
       need a new set of base layers.
     - Major
     - 90 groups of spare gates, a flip-flop and their tie cells on a grid
       over every standard-cell region and beside the control units
       (section 8.7). Every cell of a unit lies within 200 um of a spare
       of each type.
     - ``make spare-report``, ``make spare-report-bad``, R21
   * - S-2
     - Global routing at the west window channel's mouth overflowed on
       some placement seeds (base: 4 and 1 edges on seeds 3 and 5 of six
       with release 1.1's flow), and the lag products' padding that routed
       differed by revision.
     - Major
     - The SRAM pin cells stand in front of their pins through global
       placement, soft blockages cover the window channels' outer 40%,
       buffers of a pass-through stage's clock, scan enable and reset join
       its fence, and one padding rule serves both revisions (sections 8.2
       and 8.3). No overflow on seeds 1 to 6 of the base and 1 to 5 of the
       final revision.
     - ``make seed-table``, R21
   * - S-3
     - With spare cells in, lane 2 put up to 3,100 cells in the east window
       channel, and their nets ran round the east end of the macro column
       outside the core, where global routing overflowed.
     - Major
     - The soft blockage of the window channels' outer ends (S-2).
     - R21
   * - S-4
     - Later legalisation and repair moved spare cells by up to 300 um, out
       of their groups.
     - Major
     - Spare cells are fixed after legal placement.
     - ``make spare-report``, R21
   * - S-5
     - With the window channels' outer ends blocked, the base's lane
       channels 0, 1 and 3 reached 65.4 to 67.9%, over their 65% budget.
     - Major
     - The lanes' cells take three sites of padding (section 8.3).
     - ``make check-floorplan``, R21
   * - S-6
     - The spare groups' tie nets had the names of their tie cells, and the
       simulator's warning on the netlist failed the idle-power run.
     - Minor
     - The tie nets are named ``spare_gNN_low_*`` and
       ``spare_gNN_high_*``.
     - ``make idle-power``, R21
   * - S-7
     - Idle power rose from 12.62 to 13.58 mW (base) and from 12.56 to
       14.07 mW (final), of which the 90 spare flip-flops take 0.54 mW, and
       the base's idle power is 0.327 of release 1.0's, close to its limit
       of a third.
     - Minor
     - Kept: a spare flip-flop on a built clock leaf keeps the tree's
       latency and hold when a fix uses it (section 8.7).
     - ``make idle-power``, R21

Review of release 1.2 for release 1.2.1
=======================================

Release 1.2.1 answers the weakness listed with release 1.2, U-1; U-2 to
U-7 are findings of the work on the fix itself. Each row names the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - U-1
     - STATUS read 0 for one core cycle while stage B handed an update to
       C1, in both revisions, so that software polling for idle could take
       a running update for idle.
     - Major
     - B_BUSY is also set while an update waits for C1 (Interface
       Specification, section 5.3), made on release 1.2's layouts by metal
       and via masks alone (section 8.8).
     - ``make status-checks`` on both ECOs, sign-off bench runs
       ``long +status_poll`` and ``step +status_poll +est_stall``, R22
   * - U-2
     - A STATUS poll at a fixed phase never met the one-cycle gap in 1,601
       reads of the workload case, because reads land only on AXI edges,
       every fourth core cycle.
     - Major
     - The poll waits 0 to 3 AXI cycles at random between reads. On
       release 1.2's RTL and routed netlists it fails 7 of 9 runs (base)
       and 6 of 9 (final).
     - ``make status-poll-bad``, ``make status-poll-netlist-bad``, R22
   * - U-3
     - Updates counted from the ports go wrong where the stream drops
       malformed blocks, and after resets or enable changes.
     - Minor
     - Kept: the poll fails a run that shows any of these, so the random,
       malformed, disable, toggle and reset cases are not polled. The rule
       is tested on the workload, first, axi, long and step cases and the
       final revision's aiding cases, with the estimate link free and
       stalled.
     - ``tests/status/status.mk``
   * - U-4
     - The router moved wires of nets that the ECO did not touch, whatever
       their wire type.
     - Major
     - Every other net is held as special wiring while the changed nets
       are routed, and their routing is spliced into the release's DEF.
     - Sign-off ``frozen``, R22
   * - U-5
     - The abstract of a database read back from DEF listed the supply pins
       first, and differed from the published one by that order.
     - Minor
     - The abstract writes supply pins after the signal pins, which leaves
       release 1.2's abstracts unchanged.
     - Sign-off ``rebuilt``, R22
   * - U-6
     - Sign-off takes at most twelve bench runs, and the poll's two runs
       made fourteen.
     - Minor
     - The ECOs' bench runs the poll on the long case and with stalls on
       the step case, in place of their plain runs.
     - Sign-off ``design``, ``bench``, R22
   * - U-7
     - In the final revision the wire of ``c1_valid``, which gains a pin,
       ran on Metal5, so the ECO changes Metal5 and Via4 there, two masks
       more than in the base.
     - Minor
     - Kept: every net whose pins change is routed anew, since the router
       can't extend a held wire.
     - Sign-off ``frozen``, R22

Review of the 163.68 MHz speed grade
====================================

Release 1.3 builds both revisions at 163.68 MHz. G-1 is the starting
finding, release 1.2's layouts timed at the new clocks; G-2 to G-8 are
findings of the work on the speed grade, and G-9 and G-10 answer the
review of release 1.2.1. Each row names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G-1
     - Release 1.2's layouts, timed at 6.109 ns, fail setup in 363 (base)
       and 440 (final) endpoints, to -0.389 and -0.700 ns, all in the
       lanes, lag products, traceback and scheduler.
     - Major
     - Both revisions are synthesized and laid out again for the new
       clocks, with the changes of G-2 to G-4 (specification, section 14).
     - ``make class-report``, sign-off ``slack``, R23
   * - G-2
     - The ACS compare of each state was a 16-bit ripple carry, and
       synthesis shared the two candidate sums as one adder behind the
       select, so the loop ran compare, select and add in series.
     - Major
     - The speed patches take the sign from a carry-save layer and a
       parallel-prefix carry and select between both complete sums. No
       register changes.
     - ``make equiv-release``, ``make same-function``, ``make
       acs-compare``, R23
   * - G-3
     - In shift mode the reset pins reach every clear through the
       synchronizers' bypass within one core period. The flow timed the
       bypass only on the routed design, and the final revision missed the
       bound by 0.094 ns.
     - Major
     - At the speed grade every repair step from placement on leaves
       ``test_mode`` free, so the bypass paths are repaired early.
     - Sign-off ``slack`` in ``scan_shift``, ``make class-report``, R23
   * - G-4
     - The final revision overflowed global routing by one track at a lane
       channel's corner on placement seeds 2 and 9 and at the west window's
       mouth on seed 3.
     - Major
     - Soft blockages keep global placement out of the spine beside the
       eight lane channel corners at the speed grade.
     - ``make seed-table``, R23
   * - G-5
     - The high synthesis effort put the clock out of reach by its own
       estimate, and synthesis then relaxed every path; the base closed at
       +0.031 ns and the final revision missed by 0.199 ns.
     - Minor
     - Not kept: the speed grade synthesizes at the default effort.
     - R23
   * - G-6
     - Sign-off's mutant run left a survivor in the new compare, a group
       propagate stuck at 1 in one state of one lane, which no estimate
       word of the locked testbench shows.
     - Minor
     - A testbench of the lane alone compares every decision with the
       specification's difference and catches it.
     - ``make acs-compare-mutant``, R23
   * - G-7
     - The speed grade's netlists are 0.8% larger, so the base fills 52.40%
       of the frozen core with spares, above the base's band of 50 +- 2%.
     - Minor
     - The speed grade keeps each revision's target with a band of 3
       points (specification, section 14.4).
     - ``make check-floorplan``, R23
   * - G-8
     - The GDS held the date of its writing, so a rebuilt layout never
       equalled an earlier one byte for byte.
     - Minor
     - The GDS is written without dates. Earlier GDS files are compared
       with their dates cleared (``scripts/gds_hash.py``).
     - R23
   * - G-9
     - ``make spare-report`` told spares by name, so on an ECO's layout it
       counted the AOI21 and inverter that the ECO used as free.
     - Minor
     - A spare is used when an input has left the tie nets or its output
       drives a load; the report lists used and free spares and measures
       distances to free ones.
     - ``make spare-report-used``, ``make spare-report-used-bad``, R23
   * - G-10
     - The ECO pictures hatched the cells over the 1-pixel nets, so the
       change could not be followed by eye.
     - Minor
     - The pictures draw the cells as faint outlines and the ECO's nets
       4 pixels wide in each layer's colour.
     - ``make eco-pictures``
