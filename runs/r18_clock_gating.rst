##########################################
R18 Clock gating and the layouts of 1.1
##########################################

Release 1.0's power report (sign-off's ``power/instances.tsv`` of R17, base
revision, sustained workload, typical corner) gave 89.4 mW, of which the
clock pins of 8,030 flip-flops took 43.3 mW and the clock tree 16.8 mW.
Apart from the lanes, the estimator, the lag unit's prompt buffer and the
register groups, every flip-flop ran on the free clock. R18 gated the
register groups that hold for many cycles (commit 05b7cfb, specification
sections 7.4 and 12.1), laid out both revisions with the flow's settings of
1.0, and changed the flow where the first layouts missed. All figures below
are from the working build at 4 to 8 threads.

First gated layouts
===================

Both revisions closed timing at slow and fast in both modes, with the ACS
loop at 5.957 ns (slack +0.442 ns), but each missed the published AXI
latency. The flow matched the AXI tree to the core tree at placement, while
the core tree's mean now moved by its own amount:

==========  ==============  ==============  ============
Revision    core_clk slow   axi_clk slow    SRAM lead
==========  ==============  ==============  ============
base        1.928 ns        2.055 ns        0.900 ns
final       1.818 ns        1.774 ns        0.791 ns
==========  ==============  ==============  ============

Routing took 0.08 ns off the core tree's placement estimate and 0.01 to
0.02 ns off the AXI tree's in both revisions of release 1.0 and in these
layouts. Commit 5862683 steers each tree to the published 1.90 ns at slow,
less that shift, one delay buffer at a time (settings ``core_route_shift``,
``axi_route_shift``). The final revision then met 1.946 / 1.903 ns slow and
0.830 / 0.803 ns fast.

Global route overflow
=====================

With one AXI delay buffer fewer, the base overflowed global routing by one
track edge on Metal5, at the mouth of the west window channel in front of
``u_corr_sram_0`` (capacity 26, usage 26 over the adjusted capacity; the
router noted free tracks). The congested nets were the lag products', the
SRAM pin registers' and their new gated clock nets. Three placements were
taken to global route, each for a reason read from the report:

==========================================================  ========
Change                                                      Overflow
==========================================================  ========
placement's kept repair buffers dropped
(``-keep_resize_below_overflow 0``)                         1
that, and two sites of padding on the lag products' cells    1
two sites of padding on the lag products' cells alone       0
one site of padding on the SRAM wrappers' cells             3
==========================================================  ========

The west window channel holds the lag products and was the densest region
already (68.4% with placement cells). Commit 3b39c08 keeps the two sites of
padding, and both revisions then routed with no overflow, no router
violation and no timing violation:

==========  ==============  ==============  ============
Revision    core_clk        axi_clk         SRAM lead
==========  ==============  ==============  ============
base        1.976 / 0.805   1.897 / 0.800   0.933 ns
final       1.859 / 0.798   1.904 / 0.803   0.806 ns
==========  ==============  ==============  ============

Means are at slow / fast in ns, each within 0.1 ns of 1.90 / 0.80 ns. The
base's core mean has 0.024 ns left to its bound.

Power
=====

Sign-off's power check alone (``signoff run --only power``) on the base of
3b39c08 gave 61.884 mW, and on the final revision of 5862683 59.894 mW,
against goals of 76.0 and 78.8 mW. The classes and units of the base, from
``scripts/power_table.py`` on the two ``instances.tsv`` files:

::

    Cell class                          Cells 1.0  mW 1.0  Cells 1.1  mW 1.1
    Flip-flops                              8,030    43.3      8,051    24.7
    Clock tree buffers and inverters        1,561    16.8      1,658    10.7
    Clock gates                                22     0.1         91     0.3
    Placement and setup repair buffers      8,324     7.1      7,949     6.8
    Other repair and port buffers           2,415     1.1      2,614     1.3
    Other logic                            53,264    13.7     54,682    14.2
    SRAMs                                      12     7.4         12     3.9

The SRAMs' own power fell by half because their address and data inputs no
longer move between accesses.

Idle power
==========

``make idle-power`` runs the new ``idle`` case on the views' netlist and
reports power over its idle window (3,040 cycles) and over the window of one
update that starts from idle (215 cycles). ``make idle-power-ref`` runs the
same script on release 1.0's views (R17's build). With the timer that
sign-off's power check runs:

==========  ============  ============  =======  ============  ============
Revision    1.0 idle      1.1 idle      Ratio    1.0 energy    1.1 energy
==========  ============  ============  =======  ============  ============
base        41.558 mW     12.432 mW     0.299    37.58 nJ      38.67 nJ
final       45.129 mW     12.906 mW     0.286    37.78 nJ      37.62 nJ
==========  ============  ============  =======  ============  ============

The energy of an update is the power above idle over the update window, so
gating moves the clocks of the gated groups from the idle figure into it.
The whole window took 66.6 mW at 1.0 and 38.2 mW at 1.1 in the base.

With the router's own timer (``POWER_ENGINE=layout``), which counts a
flip-flop's clock-pin power once where the other timer adds the cell's
unconditional clock-pin power to the power of the state, the same runs give
28.874 to 10.894 mW (base, ratio 0.377) and 31.615 to 11.355 mW (final,
0.359), which miss one third. The pass-through, which the bench drives with
a random word every cycle, and its ports and repeaters take about 5 mW of
the idle figure by either timer, and the clock tree from the root to the 91
gates and the 583 free-running flip-flops about 4.7 mW.

Every gate passed exactly the pulses that the specification's table
allows, in both windows and both revisions. ``make gate-pulses-bad`` tied the
enable of ``u_corr_sram_0.u_capture_gate`` high in a copy of the base's
netlist: the bench still passed and the check failed that gate with 3,040
idle pulses. ``make gate-mutants`` held each of the 91 enables on in turn:

::

    no gate held: BENCH PASS, GATE PULSES PASS: 91 gates
    u_sched.u_lag.u_clock_gate                   BENCH FAIL   caught by the bench
    91 held enables: 90 caught by the pulse check, 1 by the bench
    survivors: none

A gate above the datapath
=========================

A further gate, whose enable covered every datapath gate's, was tried with
the datapath gates on its clock, to stop the tree above them between
updates. A check bound into every gate found no gate open below a closed
datapath gate in any of the 13 runs, and a copy without stage B's term
failed it. The tree builder, however, put the core tree's mean at 2.236 ns
(base) and 2.428 ns (final) at the clock tree stage with the gate on a
leaf, and 2.357 ns with the gate moved to the port net, against the
published 1.90 ns. The change was left out and is not in any commit.

Repair buffers
==============

All 8,324 placement and setup repair buffers of 1.0's base stand in the
placed database already. Liberty's fanout limit of 8, which sign-off also
holds, forces at least 4,777 of the 9,473 repair buffers at the clock tree
stage: the scan enable's tree (1,493 buffers in 25 levels against a floor of
1,150), the core reset's (473 against 203) and about 810 select and enable
nets. Both trees are constant in the functional mode and draw no power.
Nets of 8 loads or fewer carry 2,212 buffers, and the pass-through's 136
nets two repeaters each.

By instance, 85% of the buffers' 7.1 mW is the switching of the wires and
pins that they drive, which moves to the drivers if they go, so about 1.1 mW
can be saved this way. Placement trials of 1.0's base (density, kept repair,
crosstalk repair off, scan enable and reset trees rebuilt at the floor)
moved the count by up to 1,600 buffers and inverters. Three placement seeds
of the unchanged flow, however, moved it by 300, the clock tree by 100
buffers and the power estimate by 2.7 mW, and global-route overflow from 0
to 34 edges. No trial was taken past global route, and none was kept.

Published pins
==============

Every layout above placed the ports other than the pass-through with the
pin placer, which put them elsewhere for the gated netlist: the base's
rebuilt abstract differed from ``views/siegenite_bte.lef``, and the first
sign-off of release 1.1 was stopped at its ``rebuilt`` check. Commit e32d30c
places each port at its published layer and shape. The padding of two
sites then overflowed the base by one edge at the same mouth, three sites
routed the base but overflowed the final revision by two, and two or four
sites routed the final revision. The base keeps three sites and the final
revision two. Both then reached GDS with no violation at slow or fast, and
the base's abstract equals the published one:

==========  ==============  ==============  ============  ==============
Revision    core_clk        axi_clk         SRAM lead     ACS loop
==========  ==============  ==============  ============  ==============
base        1.855 / 0.791   1.946 / 0.817   0.820 ns      5.903, +0.448
final       1.944 / 0.819   1.920 / 0.806   0.895 ns      5.737, +0.615
==========  ==============  ==============  ============  ==============

The power and idle figures above are those of the layouts with the
unpublished pins. Sign-off's power check alone on the layouts of e32d30c
gave 62.3 mW (base) and 60.7 mW (final). Idle power was not measured
again on them, and no whole sign-off of release 1.1 has run.

Not checked
===========

- The power of each unit's free-running control flip-flops was not
  optimised further. They take 0.7 mW at idle.
- STATUS reads zero for one cycle between stage B and C1, in 1.0 and 1.1.
  The idle case waits 512 cycles before each drain, so that the bench's
  drain does not poll in that cycle.
