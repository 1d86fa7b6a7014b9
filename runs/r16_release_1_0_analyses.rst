################################################
R16 Release 1.0 rebuilt, and the hand-off checks
################################################

Release 1.0 (commit 85126c4) was built again with ``make signoff
FLOW_THREADS=8`` from a clean clone with an empty build folder. The clone
did not stand beside the locked files, so its ``lock`` check had nothing to
compare. The base gave SIGNOFF PASS with 29 checks, and every figure that
its ``--record`` run wrote equals the committed ``runs/signoff.csv``. The
run was stopped after the base's verdict, because the final revision had
already been built from the same sources in the working build (``make
REVISION=final gds``). The release 1.0.1 checks below ran on these two
layouts, which release 1.0.1 rebuilds byte for byte (R17).

::

    PASS  drc          3 of 3 items passed, 3970 s
    SIGNOFF PASS bte_base: 29 passed; not applicable: lock, frozen, levels, faults, record

The base took 5 minutes from synthesis to GDS and 65 minutes in the
sign-off command, of which DRC took 3,970 s. Other runs shared the machine
at the time (the IR runs below and the views checks), and R15 took 3,311 s
for the same DRC on the same GDS, while its release run took 1,072 s. The
time of a run therefore follows the machine's load and is no property of
the design.

Hand-off views
==============

``make views check-views`` on both revisions' final databases wrote the
plain SDCs and the ``scan_shift`` models and checked them. Every SDC passed
the plain SDC check (40 commands in ``func``, 32 in ``scan_shift``) and read
without a message. The largest port-slack differences against the project's
SDC are given below.

=====  ==========  ======  ===================  ===================
Rev.   Mode        Corner  Largest difference   Ports
=====  ==========  ======  ===================  ===================
base   func        slow    0.052 ns             AXI4-Lite, chain 7
base   func        fast    0.025 ns             core clock ports
base   scan_shift  slow    0.052 ns             AXI4-Lite, chain 7
base   scan_shift  fast    0.025 ns             core clock ports
=====  ==========  ======  ===================  ===================

The functional models of the base equal those of release 1.0 in every
line but the library's name, which now carries the mode. Both revisions
passed with 605 ports within the 0.12 ns tolerance in every
mode and corner. The check rejected a functional SDC 0.3 ns late at either
corner (1,144 faults each) and a copy with an ``if`` block (2 lines). The
Liberty port check passed on both revisions with the five models, and the
least shift margin is hold of ``scan_in[7]`` at the fast corner, 80 ps in
the base and 98 ps in the final. It rejected the slow model of either mode
given as the fast one.

SRAM model
==========

``make sram-lockstep`` compared the testbench's SRAM model with the kit's
model in lockstep, seed 1: 40,000 functional and 4,615 BIST cycles, every
address written and read, all 64 single-bit masks, 6,477 write-through
cycles, 3,720 disabled cycles with a write or read enable high, and unknown
values on every control. The 133,333 compares of A_DOUT found no mismatch,
and 95,305 of them had known data. A copy of the model that ignores the
bit mask failed with 102,949 mismatches (``make sram-lockstep-bad``).

Equivalence of the lane branch registers
========================================

Sign-off's ``rtl`` check passed with this note:

::

    note: not a full proof: 586 of 27781 compare points rest on 20000 random cycles
          (u_sched.g_lane[0].u_lane.branch[20], u_sched.g_lane[0].u_lane.branch[21],
          u_sched.g_lane[0].u_lane.branch[32] and 583 more)

The final revision's note names 337 of 29,812 points instead, in the
estimator and the intake (``u_estimator.frequency_step[7]``,
``u_estimator.slope_sum[19]``, ``u_intake.queue_chan[0]`` and 334 more, R17).
The project's own check, ``make equiv`` and ``make REVISION=final equiv``,
proves each revision's synthesized netlist equal to its RTL with the
registers free, that is, not paired one to one:

==========  ===========  ========  ==========  ==========  ===========
Revision    Verdict      Outputs   SRAM pins   Registers   Wall time
==========  ===========  ========  ==========  ==========  ===========
base        EQUIVALENT   307       3,384       8,053       40 s
final       EQUIVALENT   307       3,384       8,730       25 s
==========  ===========  ========  ==========  ==========  ===========

The proof covers every output and every SRAM pin, so no difference in the
branch registers can reach the block's ports or its memories. Sign-off's
``equiv`` then pairs the final netlist with the synthesized one register by
register. Neither proves the branch registers against the RTL one by one. A
run of the same job with ``registers: paired`` (and ``golden_x: free``,
which pairing needs) gave no answer after 60 s: 158 compare points,
starting at ``u_intake.corr_ready``, rest on registers that the reference
leaves unnamed, and the checker stopped with INCONCLUSIVE. This stays a
known weakness. A paired proof against a reference whose registers all keep
their RTL names would decide it.

IR drop at the chip's feed points
=================================

Sign-off feeds each supply over its TopMetal1 pins along their whole
length. The chip feeds them by TopVia2 only where its own TopMetal2 straps
cross. ``make ir-configs`` wrote a configuration for each assumed TopMetal2
pitch, which includes the revision's own and sets ``[power]`` sources at
those crossings alone, and ``make ir-feed`` ran ``signoff run --only
power,ir`` on each. The TopMetal2 straps are taken as horizontal, with VDD
a quarter pitch below and VSS a quarter pitch above the middle of the
TopMetal1 straps (1,448 um long). At 1,500 um each strap has one via, VDD at
y = 360 um and VSS at y = 1,110 um. Power is the workload's 89.4 mW (base)
and 92.7 mW (final) at the typical corner.

=======  ===========  ============  =================  =================
Rev.     Pitch (um)   Vias a strap  VDD drop           VSS drop
=======  ===========  ============  =================  =================
base     whole strap  \-            0.085% (1.02 mV)   0.090% (1.08 mV)
base     200          7             0.095% (1.14 mV)   0.092% (1.10 mV)
base     600          2             0.143% (1.71 mV)   0.205% (2.46 mV)
base     1,500        1             0.565% (6.78 mV)   0.418% (5.02 mV)
final    200          7             0.091% (1.09 mV)   0.081% (0.98 mV)
final    600          2             0.158% (1.89 mV)   0.215% (2.58 mV)
final    1,500        1             0.585% (7.02 mV)   0.434% (5.20 mV)
=======  ===========  ============  =================  =================

The drop grows with the spacing, and the worst points move from the west
edge's input buffers to the clock buffers and lane flip-flops farthest from
a via. One via a strap keeps both rails of both revisions below a fifth of
the 3% limit, so the block meets it at any TopVia2 spacing up to the length
of the straps. Not run: a grid that leaves some straps without a via, and
the chip's own drop above TopMetal1.

Pictures
========

``make doc-pictures`` drew the README's pictures from the two final DEFs:
the routed final revision, and both placements coloured by unit. Two runs
gave byte-identical files.
