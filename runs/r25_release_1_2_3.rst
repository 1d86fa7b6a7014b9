######################################################################
R25 Release 1.2.3: a cancelled update that came back after re-enable
######################################################################

Release 1.2.3 fixes, in both revisions, a cancelled update that was offered
again when its channel was enabled again and completed a half of the same
index before the update reached the head of the queue. Both revisions were
laid out anew with the fix in their RTL. This record gives the fault, the
case that shows it, the first sign-off of 64e42c5 and the delay buffers that
it led to, the layouts, the idle power of the new base layout, and the
sign-off of commit 12000b3.

The fault
=========

A queue entry held only its channel and half. The intake offered the head
with ``pend[queue_chan][queue_half] & enable[queue_chan]``, where ``pend``
is kept per channel and half. A disable cleared ``pend``, and so cancelled
the entry, but a half of the same index that the channel completed once
enabled again set ``pend`` anew, and ``first`` to the new half's value. The
old entry was then valid again and was offered at its old place in the
queue, where it started with the new half's window in the role of its own.
Its start cleared ``pend``, so the new entry was dropped as cancelled when it
reached the head. With the cancelled update on half 1, the channel sent an
estimate from the old signal's path metrics with the old update's number;
with it on half 0, the new first update started at the old entry's place,
before the updates of other channels that had completed halves in between.

The fix gives each entry its own cancelled flag: 31 flags in the stored
entries, set from the first cycle in which the entry's channel reads
ENABLE = 0 and cleared at the free entry under the write pointer, and one in
the head register, loaded with the entry. The head is offered only while
neither its flag nor its channel's ENABLE of the same cycle marks it
cancelled. The flags have their own clock gate,
``u_intake.u_cancel_gate``, open only when one of them changes. ``first``
is the only other value that the head takes from its channel; it belongs to
the newest half of that index, which after the fix is the only live entry of
it.

The case
========

The case ``reenable_queue`` (``tests/cases/gen_enable_cases.py``) holds
``est_ready`` low while channels 0 to 3 complete a half each, so that their
updates fill stages B, C1 and C2 and the fourth waits at the head of the
queue. In its first form channel 11, whose next half is 1, completes it
behind them, is disabled and enabled again, and completes halves 0 and 1 of
another signal; the case expects a first update that takes the cancelled
update's number and then an estimate of the new signal. In its second form
channel 13 does the same with half 0, and channel 14 completes a half
between the enable and channel 13's new half 0; ``est_ready`` then rises for
four cycles at a time, so that one estimate leaves and the queue pops once,
and COUNT of both channels is read after each step. The case
``reenable_half0`` is the second form alone. The runs (``make enable-case``,
``enable-case-bad``, ``enable-case-netlist`` and ``enable-case-final``, and
the Verilator bench of the RTL at three lanes):

==================================  ===============================  ===============================
Run                                 Base                             Final
==================================  ===============================  ===============================
Release 1.2.3 RTL                   pass, 26 estimates, 8,294        pass, 26 estimates, 8,294
                                    cycles                           cycles
Release 1.2.2 RTL (the RTL without  estimate 12 mismatches           estimate 12 mismatches
the cancelled flag)                 (channel 11, update 3 for 4)     (channel 11, update 3 for 4)
Second form alone on it             COUNT of channel 13 reads 3      COUNT of channel 13 reads 3
                                    for 2 after the second step      for 2 after the second step
Release 1.2.3 RTL at three lanes    pass, both cases                 not run
Release 1.2.2 RTL at three lanes    both cases fail as above         not run
Routed netlist of R25               pass, 8,294 cycles                 pass, 8,294 cycles
==================================  ===============================  ===============================

On release 1.2.2's RTL, channel 11's estimate carries update 3 with
channel 11's old signal's path metrics in place of update 4, the second
update of the new signal. In the second form the first step pops the
fillers' fourth update on either RTL; the second pops channel 14's update on
release 1.2.3 and channel 13's new first update, at the cancelled entry's
old place, on release 1.2.2. ``disable_edge`` is unchanged, passes on
release 1.2.3's RTL and routed netlists, and still fails on the RTL without
the head's ENABLE term, at the same estimates as in R24.

``drop_fix.py`` makes the RTL without a fix from the delivered RTL by taking
one term out of ``queue_pend``: without ``& ~queue_cancel`` it behaves as
release 1.2.2, whose intake was also run as it stood at 378412d, with the
same results in the base. A first draft of the second form held
``est_ready`` high for one cycle, which the bench, sampling the level at
``clk``'s falling edge, could miss; the case holds it for four and waits for
every stage to fill before the first step.

The layouts
===========

A first ``make signoff FLOW_THREADS=8`` of 64e42c5, the fix with the
clock-gate table of the specification, gave SIGNOFF PASS for ``bte_base``
(30 checks) and stopped in the final revision's own checks:
``make check-latency`` found its core tree at 2.005 ns at the slow corner,
0.005 ns over the published 1.90 +- 0.10 ns. The flow had put one delay
buffer of drive 4 ahead of the register tree because the SRAM clock lead at
placement, 0.969 ns, was short of its 1.05 ns target by more than half a
step. That buffer moved the tree by 0.175 ns, nearly the whole 0.2 ns window,
and routing took 0.037 ns off the tree's mean where the flow counts on 0.08
(0.069 in R24's final revision). The base's buffer moved its tree by
0.218 ns.

Buffers of drive 8 and 16 were tried on both revisions from the same
placements. Drive 8 added 0.116 to 0.117 ns a buffer and gave core trees of
1.915 ns (base, two buffers) and 1.957 ns (final, one) after routing, and
drive 16 0.102 to 0.105 ns, with a base tree of 1.930 ns after routing and
a final tree of 2.019 ns at the clock tree stage, before routing. Drive 8, whose step is the smaller one that still centres the final
revision, became the delay cell (commit 12000b3). The placement and the
clock trees below the delay buffers are unchanged by it.

The figures of the flow and of sign-off's slack check on the layouts of
12000b3:

=======================================  ====================  ====================
Figure                                   Base                  Final
=======================================  ====================  ====================
Setup WNS, flow's final stage            +0.220 ns             +0.219 ns
Setup and hold, sign-off's slack check   +0.312 / +0.036 ns    +0.246 / +0.054 ns
Worst path, flow                         lane 0 rotation to    lane 1 rotation to
                                         branch metric         branch metric
Shift mode, worst setup                  +1.159 ns             +0.733 ns
ACS loop, register to register           5.723 ns (+0.634)     5.808 ns (+0.601)
Register and AXI tree delay buffers      2 and 10              1 and 9
Mean latency core / AXI, slow            1.915 / 1.905 ns      1.957 / 1.926 ns
Mean latency core / AXI, fast            0.816 / 0.812 ns      0.804 / 0.818 ns
SRAM clock lead, slow                    0.893 ns              0.888 ns
Utilization with spares                  51.75%                55.34%
Global route overflow, seeds 1 to 3      0, 0, 0               0, 0, 1
=======================================  ====================  ====================

The final revision's placement seed 3 overflows one global-route edge at
the east end of the corridor's north edge (121% at 2174.4, 1022.4 um), and
``make seed-table`` fails on it; seeds 1, the released layout's, and 2 have
no overflow, and the base none on seeds 1 to 3. Release 1.2's final
revision overflowed one edge on its seed 6 (R21). The seed-table runs ran
in the sign-off clone, beside the base's sign-off.

Reset assertion on the same layouts (``make reset-assert``):

=========================================  =====================  =====================
Figure                                     Base                   Final
=========================================  =====================  =====================
``rst_n``: clears, worst arrival, slack    1,475, 6.016, +0.966   1,475, 5.477, +1.505
``axi_rst_n``: clears, worst, slack        62, 2.237, +4.745      62, 1.858, +5.124
=========================================  =====================  =====================

The 32 cancelled flags add 32 clears of ``rst_n`` to R24's 1,443.

Idle power
==========

``make idle-power`` gives the base 14.21 mW in idle, 0.342 of release 1.0's
41.56 mW and above the third (13.85 mW) that release 1.1 reached, against
13.79 mW (0.332) in R24. The final revision gives 13.71 mW (0.304). The new
flags' clock gate gives no pulse in the idle window, and the intake's idle
power rose by 0.01 mW. The rise is in the free-running part of
the core clock tree, the buffers of the net ``clk`` from the root to the
clock gates, the pass-through and the other flip-flops without a gate, all
of which toggle in idle:

=====================================  ==============  ==============
Base, idle window                      R24             R25
=====================================  ==============  ==============
Clock tree buffers on ``clk``          212             256
of which upper levels and leaves       76 and 135      107 and 148
Clock buffers and inverters, idle      5.65 mW         5.97 mW
Flip-flops, idle                       5.47 mW         5.58 mW
Pass-through unit, idle                3.25 mW         3.35 mW
=====================================  ==============  ==============

The tree builder built that part with 44 more buffers from a placement of
nearly the same netlist: 33 sinks more, the 32 flags behind one gate. On
R24's own RTL its placement seeds 2 and 3 gave 223 and 280 such buffers
against seed 1's 212, so the idle figure moves with the placement by about
as much as the margin to the third, which R24's base kept by 0.06 mW. The
delay buffers of drive 8 do not change it (14.20 mW with drive 4, 14.21 mW
with drive 8). Nothing in this release was changed to recover it; the
margin needs a change of the free-running tree or of the flip-flops on it,
which is power work of its own.

Sign-off
========

One ``make signoff FLOW_THREADS=8`` of 12000b3 ran in one piece from a
clean clone beside the locked files, with an empty build folder and an
empty HOME. While the base's sign-off command ran, the same clone built the
final revision's flow stages and views (``make REVISION=final gds views``)
and ran its own checks (``make REVISION=final own-checks``) ahead;
``make signoff`` found the flow stages up to date and ran the own checks
again. ``make ir-feed`` and ``make seed-table`` of both revisions also ran
in that clone beside the sign-off. The layouts are those described above,
with the same DEFs as the drive-8 trial's (SHA-256 beginning ``8bc714cd``
for the base and ``5ba8b93b`` for the final revision). Every own check and
its failing case passed, and the sign-off command gave:

=================================  ======================  ======================
Figure                             ``bte_base``            ``bte_final``
=================================  ======================  ======================
Verdict                            SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                   checks                  checks
Setup slack                        +0.312 ns               +0.246 ns
Hold slack, fast / slow            +0.036 / +0.168 ns      +0.054 / +0.185 ns
Synthesized cells (logic)          63,646 (59,882)         67,756 (63,596)
Power, sustained workload          61.40 mW                61.69 mW
Static IR drop                     0.088% (1.05 mV)        0.082% (0.99 mV)
Mutants caught, all / control      30 of 30, 19 of 20      30 of 30, 19 of 20
Line and branch coverage           98.5%, 95.0%            99.7%, 95.8%
``rtl`` points on random cycles    645 of 27,940           365 of 29,971
Idle power (ratio to 1.0)          14.21 mW (0.342)        13.71 mW (0.304)
Clock gates, held enables caught   92 of 92                92 of 92
=================================  ======================  ======================

An excerpt of the base's run::

    PASS  slack        39 of 39 items passed, 233 s
    PASS  rtl          7 of 7 items passed, 752 s
    PASS  drc          3 of 3 items passed, 4350 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record

and of the final revision's::

    PASS  drc          3 of 3 items passed, 4745 s
    SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

The ``rtl`` check's random-cycle points now include ``queue_cancel``, the
head's cancelled flag; the project's equivalence proofs cover every output
and SRAM pin. The mutant run's survivor in the control set is the intake's
beat-stored condition of channel 4 (now line 381), as in earlier releases;
``make intake-mutant`` catches it. Of the 92 held clock-gate enables, 91
were caught by the pulse check and that of the lag products' gate by the
bench, as in R24 with 91. Both ``--record`` runs wrote ``runs/signoff.csv``.

Static IR drop with feed points only where the chip's TopMetal2 straps
cross the TopMetal1 pins (``make ir-feed``), worst rail of each pitch:

===========================  ==============  ==============
TopVia2 spacing on a strap   Base            Final
===========================  ==============  ==============
200 um (7 a strap)           0.098% (VDD)    0.092% (VDD)
600 um (2 a strap)           0.176% (VSS)    0.183% (VSS)
One via a strap              0.433% (VDD)    0.456% (VDD)
===========================  ==============  ==============

CI (``.ci/run`` on a clean clone of 12000b3) passed in 17 min 52 s while
the final revision's sign-off ran its DRC beside it.

The same clone then passed the release runs, one after the other, each
comparing its figures with ``runs/signoff.csv`` as the ``--record`` runs
had written it::

    SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

Not run
=======

Placement seeds 4 to 6, the speed grade's layouts and sign-off, the
function cases at lane counts other than three and four, and ``make
equiv-place-bad`` in CI.
