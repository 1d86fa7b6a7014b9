######################################################################
R26 Release 1.2.4: STATUS read 0 behind cancelled queue entries
######################################################################

Release 1.2.4 fixes, in both revisions, STATUS reading 0 for a few cycles
while a live update waited in the update queue behind cancelled entries
that were leaving its head. Both revisions were laid out anew with the fix
in their RTL. This record gives the fault, the case that shows it, the
synthesis change that the new base needed, the layouts and the sign-off of
commit 3ab8ded.

The fault
=========

STATUS[0] came from ``status_queue <= upd_valid`` in the scheduler, and the
intake gives ``upd_valid = queue_valid & queue_pend``, which is 0 while the
head holds a cancelled entry. Cancelled entries leave the head one a cycle.
When a first update's stage B ended in the same cycles, C1 and C2 had
nothing to do, so all four bits read 0 for as many cycles as cancelled
entries left while stage B was idle, although a live update waited behind
them. The rule of the Interface Specification, section 5.3, asks for a
value other than 0 from the third edge after that update's completing beat
until its estimate.

The fix takes QUEUE from the queue's live entries: the OR over the 16
channels of ENABLE and the pend flags of both halves (``queue_live`` in the
intake). A channel's pend flag of a half is set with its entry and cleared
when that update starts or when the channel reads ENABLE = 0, the same
condition that cancels the entry, so the OR counts exactly the entries that
are not cancelled. Where the head is live the OR equals the head's offer,
so STATUS changes only in the cycles in which a cancelled entry is at the
head and a live one behind it.

Taking QUEUE from the queue's occupancy (``queue_valid | ~store_empty``)
also removes the failure, but reads 1 while cancelled entries drain after
the last pending update has ended, against the other end of the same rule
("once no update is pending, STATUS reads 0 from the second ``clk`` edge
after..."). A run of a stream without the live update, generated for the
purpose and not committed, at four lanes on a copy of the base RTL with
that form, showed its STATUS flip-flops back at 0 up to 12 edges after the
first update's stage B ended, where those of the delivered RTL were back
at 0 after 2 or 3 edges in every trial. No committed case separates the
two forms (README, Known weaknesses).

The case
========

``status_cancelled`` (``tests/cases/gen_enable_cases.py``) runs 18 trials.
In each, channel 15 (H) and channel 4 (C) are disabled and enabled again so
that their next halves start first updates, and H, C, eight channels D
(14, 7, 3, 5, 0, 1, 2 and 6) and channel 8 (Y), whose updates are never
first updates, each send seven blocks and three beats; the last beats follow in
that order, one an edge. H's first update occupies stage B, C waits at the
head, the D updates and Y's queue behind it. Writes of CTRL = 0 cancel the
eight D updates, and after a wait that grows by two cycles from trial to
trial a write of CTRL = 0 disables C. The stream then polls STATUS until it
reads 0 (the bench's wait operation) and reads it once more, which must
give 0. C's update is a first update, so it sends nothing whether it
starts or is cancelled, and a COUNT read of C after each trial tells the
bench which. In 5 trials at four lanes (waits 0 to 8) and 5 at three lanes
(waits 22 to 30) C's disable lands within the nine cycles before stage B
ends, so cancelled entries are still leaving the head when stage B goes
idle; the case was sized by a run with monitors of stage B's end, the pops
and the drops, on copies of the RTL that were not committed.

==================================  ===============================  ===============================
Run                                 Base                             Final
==================================  ===============================  ===============================
Release 1.2.4 RTL, four lanes       pass, 18 estimates, 36,130       pass, 18 estimates, 36,130
                                    cycles                           cycles
Release 1.2.4 RTL, three lanes      pass, 36,314 cycles              pass, 36,314 cycles
Release 1.2.3 RTL (0858108), four   second read gives 0x2 at cycle   second read gives 0x2 at cycle
lanes                               2,063 (first trial)              2,063 (first trial)
Release 1.2.3 RTL, three lanes      second read gives 0x2 at cycle   second read gives 0x2 at cycle
                                    25,491 (thirteenth trial)        25,491 (thirteenth trial)
RTL without the fix (drop_fix.py    as release 1.2.3 at four lanes   as release 1.2.3 at four lanes
``--fix status``)
Routed netlist of R26               pass, 36,130 cycles              pass, 36,130 cycles
==================================  ===============================  ===============================

The second read finds Y's update in stage B, which the poll took for idle.
``disable_edge`` and ``reenable_queue`` are unchanged and pass on the new
RTL at three and four lanes and on both routed netlists, and each still
fails on the RTL without the term that it needs.

Synthesis
=========

The first layout of the fix, at f30fb01 and 53d05e9, stopped in the base's
floorplan check: utilization with spares 52.23%, over the band of
50 +- 2%. The single build of synthesis had given the base 65,240 cells and
2,046,487 um2 where release 1.2.3 had 63,658 and 2,036,691 um2 (the same
synthesis of 12000b3 again gave 63,658). Every module had grown, the SRAM
wrappers by 580 to 730 um2 each with about 100 more inverters, and the
estimated miss of the clock rose from 1.51 to 1.80 ns, with the latest path
moving from the estimator to the traceback: a new draw of the whole
netlist, which synthesis makes on any change of the text. The final
revision's build came out 0.07% smaller than release 1.2.3's.

Synthesis now keeps the best of four builds by its own estimate of period
and area (commit 3ab8ded). The default build rated 7.0% worse than the
best of four for the new base and 5.1% worse for the final revision:

=====================================  ===============  ===============
Synthesis                              Base             Final
=====================================  ===============  ===============
Release 1.2.3, one build               63,658 cells,    67,768 cells,
                                       2,036,691 um2    2,100,231 um2
Fix, one build                         65,240 cells,    67,571 cells,
                                       2,046,487 um2    2,098,660 um2
Fix, best of four                      64,088 cells,    67,717 cells,
                                       2,038,590 um2    2,098,348 um2
Estimated miss, best of four           0.83 ns          0.87 ns
=====================================  ===============  ===============

Synthesis takes about 40 s a revision at eight threads in place of 16 s.

The layouts
===========

A trial clone of 3ab8ded built both revisions with ``FLOW_THREADS=8`` and
ran their own checks ahead of the sign-off clone. The figures of the flow
and of sign-off's slack check:

=======================================  ====================  ====================
Figure                                   Base                  Final
=======================================  ====================  ====================
Setup WNS, flow's final stage            +0.392 ns             +0.442 ns
Setup and hold, sign-off's slack check   +0.118 / +0.077 ns    +0.094 / +0.050 ns
Shift mode, worst setup, flow            +0.102 ns             +0.080 ns
ACS loop, register to register           5.875 ns (+0.439)     5.758 ns (+0.584)
Register and AXI tree delay buffers      1 and 11              0 and 9
Mean latency core / AXI, slow            1.914 / 1.969 ns      1.988 / 1.906 ns
Mean latency core / AXI, fast            0.814 / 0.842 ns      0.830 / 0.812 ns
SRAM clock lead, slow                    0.833 ns              0.819 ns
Utilization, without and with spares     50.75%, 51.85%        54.15%, 55.25%
Densest region                           lane 3, 63.1%         lane 3, 67.7%
Global route overflow, seeds 1 to 3      0, 0, 0               0, 0, 0
=======================================  ====================  ====================

The shift mode's worst path runs from ``rst_n`` to a clock gate's enable in
the base and to an SRAM wrapper's read register in the final revision,
both through the reset bypass. Routing took 0.069 ns off the base's core
tree and 0.051 ns off the final revision's, where the flow's delay stage
assumes 0.08 ns; the final revision's tree needed no delay buffer and ends
0.012 ns inside the published window.

Reset assertion on the same layouts (``make reset-assert``):

=========================================  =====================  =====================
Figure                                     Base                   Final
=========================================  =====================  =====================
``rst_n``: clears, worst arrival, slack    1,475, 6.715, +0.267   1,475, 6.808, +0.174
``axi_rst_n``: clears, worst, slack        62, 2.231, +4.751      62, 2.272, +4.710
=========================================  =====================  =====================

The base's worst clear is a queue entry of the intake (``store_entry[18]``)
and the final revision's an SRAM wrapper's read register, 0.70 and 1.33 ns
later than in R25. No repair is aimed at reset assertion, and both stay
inside the core period.

Idle power
==========

``make idle-power`` gives the base 13.99 mW in idle, 0.337 of release
1.0's 41.56 mW, still above the third (13.85 mW) though below R25's
14.21 mW, and the final revision 14.10 mW (0.312), against 13.71 mW in
R25. The new OR gates and the STATUS flip-flop add nothing that toggles in
idle; the figures move with the clock tree that each placement gets:

=====================================  ==============  ==============
Idle window                            Base            Final
=====================================  ==============  ==============
Idle power                             13.99 mW        14.10 mW
Clock buffers and inverters            5.85 mW         6.00 mW
Flip-flops                             5.56 mW         5.47 mW
Pass-through unit                      3.33 mW         3.22 mW
Update energy                          36.9 nJ         36.5 nJ
Receiver average, GPS L1 / Galileo E1  13.99 / 14.00   14.11 / 14.12
                                       mW              mW
=====================================  ==============  ==============

In R25 the base's clock buffers and inverters took 5.97 mW and in R24
5.65 mW. Every clock gate of the specification's table gave its pulses in
both revisions (92 gates), and of the 92 held enables 91 were caught by
the pulse check and that of the lag products' gate by the bench.

Sign-off
========

One ``make signoff FLOW_THREADS=8`` of 3ab8ded ran in one piece from a
clean clone beside the locked files, with an empty build folder and an
empty HOME, from 11:24 to 14:13. While the base's sign-off command ran,
the same clone built the final revision's flow stages, views and view
checks and ran its own checks ahead (``make REVISION=final own-checks views
check-views``), which ``make signoff`` then found up to date or ran again.
The DEFs are those of the trial clone (SHA-256 beginning ``99751553`` for
the base and ``35d26158`` for the final revision), from which ``make
seed-table``, ``make ir-feed`` and ``make doc-pictures`` ran. Every own
check and its failing case passed, and the sign-off command gave:

=================================  ======================  ======================
Figure                             ``bte_base``            ``bte_final``
=================================  ======================  ======================
Verdict                            SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                   checks                  checks
Setup slack, worst                 +0.118 ns (shift,       +0.094 ns (shift,
                                   setup)                  recovery)
Setup slack, func                  +0.237 ns               +0.376 ns
Hold slack, fast / slow            +0.077 / +0.225 ns      +0.050 / +0.206 ns
Synthesized cells (logic)          64,076 (60,593)         67,705 (63,885)
Power, sustained workload          61.32 mW                60.54 mW
Static IR drop                     0.088% (1.06 mV)        0.075% (0.90 mV)
Mutants caught, all / control      30 of 30, 19 of 20      30 of 30, 19 of 20
Line and branch coverage           98.5%, 95.0%            99.7%, 95.8%
``rtl`` points on random cycles    637 of 27,940           371 of 29,971
Idle power (ratio to 1.0)          13.99 mW (0.337)        14.10 mW (0.312)
Clock gates, held enables caught   92 of 92                92 of 92
=================================  ======================  ======================

An excerpt of the base's run::

    PASS  slack        39 of 39 items passed, 229 s
    PASS  rtl          7 of 7 items passed, 666 s
    PASS  drc          3 of 3 items passed, 4044 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record

and of the final revision's::

    PASS  drc          3 of 3 items passed, 4588 s
    SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

Both worst setup-side paths run in ``scan_shift`` from ``rst_n`` through
the reset bypass: to a channel clock gate's enable in the base and to the
clear of an SRAM wrapper's read register in the final revision. In R25
the worst setup-side slacks were +0.312 and +0.246 ns on other paths, and
the flow gave the shift paths +1.159 and +0.733 ns. The mutant run's
survivor in the control set is the intake's beat-stored condition of
channel 4 (now line 392), as in earlier releases; ``make intake-mutant``
catches it. Both ``--record`` runs wrote ``runs/signoff.csv``.

Static IR drop with feed points only where the chip's TopMetal2 straps
cross the TopMetal1 pins (``make ir-feed``), worst rail of each pitch:

===========================  ==============  ==============
TopVia2 spacing on a strap   Base            Final
===========================  ==============  ==============
200 um (7 a strap)           0.095% (VDD)    0.085% (VDD)
600 um (2 a strap)           0.173% (VSS)    0.166% (VSS)
One via a strap              0.425% (VDD)    0.421% (VDD)
===========================  ==============  ==============

CI (``.ci/run`` on a clean clone of 3ab8ded) passed in 16 min 35 s while
the base's sign-off ran beside it.

The same clone then passed the release runs, one after the other, each
comparing its figures with ``runs/signoff.csv`` as the ``--record`` runs
had written it (the kit's extra DRC rules are left out of a release run of
this size)::

    SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

Not run
=======

Placement seeds 4 to 6, the speed grade's layouts and sign-off, the
function cases at lane counts other than three and four, random traffic
with frequent disables, and ``make equiv-place-bad`` in CI.
