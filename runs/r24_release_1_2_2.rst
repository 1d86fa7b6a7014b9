#######################################################
R24 Release 1.2.2: the disable-edge fix in new layouts
#######################################################

Release 1.2.2 fixes, in both revisions, an update that started on the
first ``clk`` edge at which the core saw its channel's ENABLE at 0. Both
revisions were laid out anew with the fix and release 1.2.1's STATUS fix
in their RTL. This record gives the case that shows the fault, the layouts,
the reset assertion timing, the checks that CI gained, the bench runs at
other lane counts behind the specification's lane table, and the sign-off
of commit e9bec64.

The fault
=========

The intake offered the head of the update queue with ``queue_valid &
queue_pend``, where ``queue_pend`` was the registered pending flag of the
head's half. A disable clears that flag only at the edge at which the head
leaves, so in the first cycle in which the core saw ENABLE at 0 the head was
still offered and started. The update took the channel's number, sampled
SYSTEM, DOPPLER and CODE as the disabling write or the AXI reset had left
them, and sent an estimate. The fix gates ``queue_pend`` with the channel's
ENABLE of the same cycle. ENABLE goes to the intake alone, whose other
decisions (beat written or discarded, window writable) read it directly.

The case ``disable_edge`` (``tests/cases/gen_enable_cases.py``) disables
channels one ``clk`` edge before their update would leave the queue in
three ways: a posted write of CTRL = 0 one edge after the beat that
completes an idle channel's half (the final revision's bench only, since the
base's bench holds the stream during a write), a write while the update
waits behind another channel's update in stage B, and an AXI reset alone.
Each section expects no estimate for the cancelled half and the channel's
COUNT unchanged. The runs (``make enable-case``, ``enable-case-bad`` and
``enable-case-netlist``):

==================================  ===========================  ============================
Run                                 Base                         Final
==================================  ===========================  ============================
Release 1.2.2 RTL                   pass, 22 estimates           pass, 22 estimates
RTL without the ENABLE gate         estimate 17 mismatches       estimate 12 mismatches
                                    (channel 7, queued update)   (channel 1, idle channel)
Routed netlist of R24               pass, 19,560 cycles          pass, 19,528 cycles
==================================  ===========================  ============================

Without the gate the base's first miss is the queued update of channel 7,
which arrives with system 0 and update 2 where the next estimate of the
channel should carry update 3. Each section run alone also fails without
the gate, the idle-channel section on the final revision only. The speed
grade's RTL of this commit passes the case, and its copy without the gate
fails it.

The layouts
===========

Both revisions went through the unchanged flow from synthesis, the final
revision from the base's floorplan and grid. The figures of the flow and of
sign-off's slack check on the same layouts:

=======================================  ====================  ====================
Figure                                   Base                  Final
=======================================  ====================  ====================
Setup WNS, flow's final stage            +0.053 ns             +0.198 ns
Setup and hold, sign-off's slack check   +0.172 / +0.047 ns    +0.167 / +0.063 ns
Worst path, flow                         lane 1 rotation to    traceback factor to
                                         branch metric         rotated product
Shift mode, worst setup                  +0.295 ns             +0.157 ns
ACS loop, register to register           6.013 ns (+0.384)     5.960 ns (+0.395)
Mean latency core / AXI, slow            1.995 / 1.936 ns      1.945 / 1.914 ns
Mean latency core / AXI, fast            0.838 / 0.813 ns      0.830 / 0.805 ns
SRAM clock lead, slow                    0.786 ns              0.929 ns
Utilization with spares                  51.46%                54.93%
Global route overflow, seeds 1 to 3      0, 0, 0               0, 0, 0
=======================================  ====================  ====================

The base's worst path moved from R21's +0.577 ns to +0.053 ns at the flow's
last stage: a new placement of the same floorplan put lane 1's rotation
registers further from its branch metric registers. Sign-off's extraction
gives that layout +0.172 ns. The base's core tree stands 0.005 ns inside
the published latency's tolerance. Seed 1's global route was read from the
whole route's log, which ``make seed-table`` now does where the route ran in
one piece.

Reset assertion
===============

``make reset-assert`` enables the timer's clear-to-output arcs and reads the
arrival at every asynchronous clear from each reset pin, through the
synchronizer, its test-mode multiplexer and the reset tree, in ``func`` at
the slow corner on the routed layout with its parasitics:

=========================================  =====================  =====================
Figure                                     Base                   Final
=========================================  =====================  =====================
``rst_n``: clears, worst arrival, slack    1,443, 6.513, +0.469   1,443, 6.474, +0.508
``axi_rst_n``: clears, worst, slack        62, 1.731, +5.251      62, 2.234, +4.748
Clears timed, tied off, other              1,505, 6,636, 0        1,505, 7,313, 0
Registers reset through a data input       130 core, 800 AXI      260 core, 1,200 AXI
=========================================  =====================  =====================

The registers that the other clock domain reads take the reset through the
synchronous chain on the third edge of their own clock, so the integration
notes now limit the one-period promise to the asynchronous clears.
``make reset-assert-bad`` rejects a bound 50 ps below the worst arrival, a
copy with one tied clear moved onto a data flip-flop's output, and a layout
without parasitics. The base's layout timed against the speed grade's
6.109 ns misses by 0.404 ns; the grade was not laid out in this round.

CI
==

CI's flow now proves the placed netlist, after scan swap, stitching, spare
cells and placement repair, equal to the RTL (``make equiv-place``, 33 s for
the base and 1 min 44 s for the final revision on four threads), in place of
the synthesized netlist. ``make equiv-place-bad`` swaps the D inputs of two
Doppler bits of channel 3 in a copy, which the checker proves different
(about 1.5 minutes, outside CI).

The floorplan check traces every chain from ``scan_in[i]`` along the scan
inputs and outputs, through buffers and inverter pairs, to ``scan_out[i]``:

=====================================  ============================  ==========================
Item                                   Base                          Final
=====================================  ============================  ==========================
Chains, clock                          0 to 6 on clk, 7 on axi_clk   the same
Flip-flops a chain                     1,026 or 1,027, and 864       1,066 or 1,067, and 1,264
Scan flip-flops in a chain             8,051 of 8,051                8,728 of 8,728
Spare flip-flops outside the chains    90                            90
=====================================  ============================  ==========================

``make check-floorplan-bad`` adds a copy in which chains 2 and 7 trade
tails, a flip-flop leaves chain 4, chain 5 loses ``scan_out[5]`` and one
scan enable moves to ``test_mode``; the check fails it on the six chain
items alone.

Lane counts
===========

The specification's lane table now gives measured figures. The bench ran
the sustained workload and the first-update case on copies of the RTL with
``LANES`` set to 3, 5 and 6 (``make sim`` with ``BENCH_RTL`` on the copy):

=====  =====================  ========================  ==================
LANES  Interval, sustained    Interval x LANES          Stage B, first
=====  =====================  ========================  ==================
3      137.94                 413.8                     108
5      135.94                 679.7, fails the bound    108
6      124.94                 749.6, fails the bound    96
=====  =====================  ========================  ==================

Four lanes give 114.94 and 84 (R21, and this round's bench runs). The
interval with eight blocks of each channel in turn was not measured.

Sign-off
========

One ``make signoff FLOW_THREADS=8`` of e9bec64 ran in one piece from a
clean clone beside the locked files, with an empty build folder and an
empty HOME. Its layouts are those described above, with the same DEFs as
the development build's (SHA-256 beginning ``6392f10a`` for the base and
``e52c1aea`` for the final revision). Every own check and its failing case
passed, and the sign-off command gave:

=================================  ======================  ======================
Figure                             ``bte_base``            ``bte_final``
=================================  ======================  ======================
Verdict                            SIGNOFF PASS, 30        SIGNOFF PASS, 31
                                   checks                  checks
Setup slack                        +0.172 ns               +0.167 ns
Hold slack, fast / slow            +0.047 / +0.191 ns      +0.063 / +0.231 ns
Synthesized cells (logic)          63,181 (59,461)         66,948 (63,082)
Power, sustained workload          61.04 mW                60.44 mW
Static IR drop                     0.074% (0.89 mV)        0.114% (1.37 mV)
Mutants caught, all / control      30 of 30, 19 of 20      30 of 30, 19 of 20
Line and branch coverage           98.5%, 95.0%            99.6%, 95.7%
``rtl`` points on random cycles    621 of 27,844           341 of 29,875
Idle power (ratio to 1.0)          13.79 mW (0.332)        13.78 mW (0.305)
Clock gates, held enables caught   91 of 91                91 of 91
=================================  ======================  ======================

An excerpt of the base's run::

    PASS  slack        39 of 39 items passed, 214 s
    PASS  rtl          7 of 7 items passed, 778 s
    PASS  drc          3 of 3 items passed, 3884 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record

and of the final revision's::

    SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

The mutant run's survivor in the control set is the intake's beat-stored
condition of channel 4 (now line 341), as in earlier releases; ``make
intake-mutant`` catches it. The base's DRC took 65 minutes because CI ran
beside it. Both ``--record`` runs wrote ``runs/signoff.csv``.

Static IR drop with feed points only where the chip's TopMetal2 straps
cross the TopMetal1 pins (``make ir-feed``), worst rail of each pitch:

===========================  ==============  ==============
TopVia2 spacing on a strap   Base            Final
===========================  ==============  ==============
200 um (7 a strap)           0.082% (VDD)    0.118% (VSS)
600 um (2 a strap)           0.188% (VSS)    0.164% (VSS)
One via a strap              0.446% (VDD)    0.428% (VDD)
===========================  ==============  ==============

CI (``.ci/run`` on a clean clone of e9bec64) passed in 21 min 57 s while
the base's sign-off ran its DRC beside it. Its four function runs of the
sign-off command took 3 to 3.5 minutes each in their mutant check, so the
speed grade's two mutant runs were taken out of CI.

The same clone then passed the release runs, one after the other, each
comparing its figures with ``runs/signoff.csv`` as the ``--record`` runs
had written it::

    SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

Not run
=======

Placement seeds 4 to 6, the speed grade's layouts and sign-off, the
eight-block interval at each lane count, and ``make equiv-place-bad`` in
CI.
