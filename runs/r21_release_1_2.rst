########################################################
R21 Release 1.2: spare cells and routing over placements
########################################################

Release 1.2 adds spare cells to both revisions and gives global routing a
margin that holds over placement seeds. Function, outline, pins, macro
placement, power grid, published abstract and published clock latency are
those of release 1.1. This record gives the congestion diagnosis with its
figures before and after, the trials that led to the committed settings,
the spare cells on the routed layouts, and the sign-off of both revisions.

Seeds and how they were run
===========================

The placer takes a seed for its random choices (``tools/README.rst``),
whose default, 1, every released layout uses. ``make PLACE_SEED=N
global-route`` places, builds the
trees and routes globally under ``build/REVISION/seeds/N`` from the usual
placement input, and ``make seed-table`` (seeds 1 to 3 by default) lists
the overflowing edges of each seed with ``scripts/seed_overflow.py``, which
fails on any overflow or a log without a result. For the global-route-only
runs, ``flow/route.tcl`` reports a setup miss after the tree instead of
stopping, so that every seed reaches global route.

The "before" rows ran release 1.1's committed flow (9009df6) with only the
seed given to the placer and that stop relaxed, from copies of its scripts
in a scratch folder; the trials below ran the same way from copies with
one change each. The "after" rows are the committed flow of a1f6a8b (the
released settings; later commits change only names and checks), run with
``make PLACE_SEED=N global-route``. Every run started from the same
scan-inserted floorplan of its revision.

Before
======

==========  ==========================================  =================
Revision    Overflowing edges on seeds 1 to 6           Where
==========  ==========================================  =================
base        0, 0, 4, 0, 1, 0                            west window mouth
                                                        (seeds 3, 5), die
                                                        edge west of
                                                        u_corr_sram_1
                                                        (seed 3)
final       0, 0, 0, 0, 0, 0                            \-
==========  ==========================================  =================

Release 1.0's flow had given 0, 1 and 34 edges on three seeds of the base
(R18).

Diagnosis
=========

Every overflow was a single track over the adjusted capacity, with real
tracks free by the router's own report, at three kinds of place.

West window channel's mouth. The overflowing gcells stood at x = 784.8 to
792.0 um, in the top rows of the channel just below ``u_corr_sram_0``
(y = 1,296 to 1,317 um), on horizontal edges with a capacity of 22 to 26
tracks where the channel has about 30: the TopMetal1 straps at x = 772.05
and 790.95 um drop a via stack to every Metal1 rail, and its pads on
Metal2 to Metal5 take tracks in that gcell column. On seed 3, 611 nets
crossed the mouth (x = 794.56 um, y = 1,134 to 1,330 um), counted from
their pins:

==========================================================  =====
Nets                                                        Count
==========================================================  =====
lag products' own nets, driver in the channel               116
lag products' nets through repair buffers                   95
repair and port buffer nets, driver in the channel          102
lag products' nets, driver in the spine                     24
``u_corr_sram_0/1`` write data and address from the spine   76
``u_corr_sram_0/1`` read data and capture to the spine      107
scan enable, clock, reset and scan chain                    41
others                                                      50
==========================================================  =====

The lag broadcast itself was not among them: it runs in the spine, as
section 8.6 of the specification describes. The lag products' cells stood
on both sides of the mouth (47,000 um2 in the channel and 32,500 um2 in the
spine), so that their own wiring crossed it. The SRAM buses leave the pin
rows, which are the channel's top and bottom rows, for the spine, so they
meet the mouth at its corners. Up to release 1.1 the flow moved the pin and
capture cells in front of their pins only after global placement, so the
placer's routability passes never saw these buses and filled the corners
with lag products.

Die edge beside the macro columns. The 10 um between the SRAMs' outer ends
and the die's edge are the only way from a window channel to the bands
below it other than the spine. On seed 3 of the base the first
pass-through stage's clock leaves and scan-enable buffers, which the
exclusive fence keeps out, were legalised into the window channel and the
lane channel, and their wires ran round ``u_corr_sram_1``'s west end. With
spare cells in (below), lane 2 put 2,300 to 3,100 of its 6,800 cells in
the east window channel, across ``u_pm_sram_2``, the corridor and
``u_corr_sram_3`` from the rest of the lane, and its branch registers'
nets ran round the east end of the column (seeds 1 to 3 of the base: 0, 1
and 1 edges there).

Lane channels' mouths. After the changes below, one edge at the mouth of
lane channel 3, vertical, at the spine's east edge (x = 1,396.8 um), on
seed 6 of the final revision.

Trials
======

All at global route, from copies of the flow. "Spares" is the flow with
the spare cells and the fence rule below; every trial had 84 groups, before
the six groups of the gaps between the lane pairs were added.

=======================================================  =========================  =========================
Change                                                   Base, seeds                Final, seeds
=======================================================  =========================  =========================
spares, fence rule                                       0, 1, 1 (1 to 3)           \-
spares, routability target 0.9                           0, 0, 0, 1, 1, 0 (1 to 6)  2, 0, 0 (1 to 3)
lag products held in the spine by a region               placement stops            \-
partial blockage of 35% over the west window             11,613 to 12,351 (2, 3)    \-
mouth corner at 25%                                      2 (3)                      \-
SRAM pin cells fixed in global placement, target 0.9     2, 0, 1 (1 to 3)           0, 0, 1 (1 to 3)
that, and the die edges closed to the router             1, 0 (1, 3)                \-
that, starting from the plan's arrangement               64, 16, 197 (1 to 3)       4, 2, 0 (1 to 3)
pin cells first, target 0.9, soft blockage of windows'   0, 0, 0, 0, 0, 0 (1 to 6)  0, 0, 0 (1 to 3)
outer 40%
that, without target 0.9                                 0, 0, 0 (1 to 3)           \-
that, with the lag products' padding at one site         0, 0, 0 (1 to 3)           0, 0, 0 (1 to 3)
=======================================================  =========================  =========================

The region for the lag products failed because the placer closes a region
that holds cells to all others, so the spine could not take the
rest. The partial blockage over the west window pushed its cells into the
corridor. The router's region adjustments left the gcells outside the core
unchanged; routing obstructions there instead took the overflow to the
east window's mouth and the global-route setup to -0.910 ns. None of these
was kept.

Fix
===

Committed in 8c3bd9b and a1f6a8b, one setting for both revisions:

- The SRAM pin and capture cells are put in front of their pins before
  global placement and held there through it (``flow/place.tcl``), so that
  its routability passes see the SRAM buses at the channels' corners.
- A soft blockage covers the outer 40% of each window channel: global
  placement leaves it to the SRAM pin cells, and no logic of a unit below
  the corridor stands where it could only reach the rest of its unit round
  the column's end.
- Buffers that drive only clock, scan-enable and reset pins of a
  pass-through fence's cells join the fence before each legalisation.
- The lag products take the one site of padding of the other units, in
  both revisions (release 1.1 had three in the base and two in the final
  revision); the lanes take three, which keeps their channels within the
  density budgets (section Density below).

The routability target of 0.9, the share of a gcell's tracks that the
placer's routability passes aim at, was not kept, because the rows without
it routed alike.

After
=====

``make PLACE_SEED=N global-route`` of a1f6a8b, seeds 1 to 6, tabulated by
``scripts/seed_overflow.py`` from each seed's log. The tightest area is the
router's 29 um window with the highest use of what detailed routing can
fill; the setup figures are the flow's estimates before the repair on
global routes.

::

    Global route over placement seeds: base
    Seed  Overflowing edges  Setup WNS, tree (ns)  Setup WNS, global route (ns)  Tightest area            Result
    1     0                  0.260                 -0.210                        105% at (835.2, 504.0)   pass
    2     0                  0.320                 -0.299                        115% at (777.6, 360.0)   pass
    3     0                  0.455                 -0.285                        113% at (777.6, 360.0)   pass
    4     0                  0.281                 -0.242                        102% at (1382.4, 331.2)  pass
    5     0                  0.317                 -0.237                        111% at (777.6, 374.4)   pass
    6     0                  0.292                 -0.317                        104% at (1324.8, 216.0)  pass
    SEED OVERFLOW PASS: 6 seeds

    Global route over placement seeds: final
    Seed  Overflowing edges  Setup WNS, tree (ns)  Setup WNS, global route (ns)  Tightest area             Result
    1     0                  0.362                 -0.188                        112% at (1195.2, 187.2)   pass
    2     0                  0.325                 -0.205                        118% at (2174.4, 806.4)   pass
    3     0                  0.249                 -0.337                        111% at (777.6, 1296.0)   pass
    4     0                  0.339                 -0.247                        117% at (2174.4, 1022.4)  pass
    5     0                  0.345                 -0.257                        112% at (1396.8, 360.0)   pass
    6     1                  0.235                 -                             112% at (705.6, 1252.8)   OVERFLOW
    SEED OVERFLOW FAIL: 1 of 6 seeds overflow or have no result

The same script on release 1.1's flow, which it fails; the final
revision's seeds 1 to 3 (0, 0 and 0 edges, tightest areas of 121, 121 and
122% at the east die edge) ran before the script's table existed and their
logs were not kept:

::

    Global route over placement seeds: base, release 1.1's flow
    Seed  Overflowing edges  Setup WNS, tree (ns)  Setup WNS, global route (ns)  Tightest area             Result
    1     0                  0.271                 -0.364                        117% at (2174.4, 1094.4)  pass
    2     0                  0.227                 -0.360                        121% at (2174.4, 806.4)   pass
    3     4                  0.249                 -                             121% at (2174.4, 1022.4)  OVERFLOW
    4     0                  0.262                 -0.380                        121% at (2174.4, 1080.0)  pass
    5     1                  0.205                 -                             121% at (2174.4, 1094.4)  OVERFLOW
    6     0                  0.086                 -0.328                        120% at (2174.4, 1094.4)  pass
    SEED OVERFLOW FAIL: 2 of 6 seeds overflow or have no result

    Global route over placement seeds: final, release 1.1's flow
    Seed  Overflowing edges  Setup WNS, tree (ns)  Setup WNS, global route (ns)  Tightest area             Result
    4     0                  0.219                 -0.399                        121% at (2174.4, 1022.4)  pass
    5     0                  0.287                 -0.400                        121% at (2174.4, 1094.4)  pass
    6     0                  0.396                 -0.155                        118% at (2174.4, 1094.4)  pass
    SEED OVERFLOW PASS: 3 seeds

Release 1.1's tightest area was always the die's east edge beside the
macro column, at 117 to 121%; release 1.2's lies at 102 to 118%, on four
of the twelve seeds at that edge. The one overflowing edge of the final
revision's seed 6 is vertical, at the spine's east edge beside lane
channel 3 (x = 1,396.8 um, y = 331.2 um), with nets of lane 3 and the
scheduler; it was not followed further, and the README lists it.

Spare cells
===========

``make spare-report`` within ``make signoff`` on each routed DEF of R21
(type names without the kit's prefix; distances are Manhattan, between
cell centres, from every cell of a unit to the nearest spare of that
type):

::

    Spare cells in build/base/final/final.def

    Type            Cells  Area (um2)  Largest (um)  Unit and cell at that distance
    a21oi_2            90      1306.4         175.1  u_corr_sram_0 u_corr_sram_0.u_macro_72 at (646.6, 1313.6)
    a22oi_1            90       979.8         177.1  u_pm_sram_1 u_pm_sram_1.u_macro_733 at (11.0, 327.0)
    buf_4              90      1306.4         173.5  u_corr_sram_3 u_corr_sram_3._0500_ at (1727.3, 1143.5)
    inv_2             180      1306.4         170.9  u_corr_sram_0 u_corr_sram_0.u_macro_56 at (476.6, 1313.6)
    mux2_2             90      1796.3         171.7  u_corr_sram_2 u_corr_sram_2.u_macro_2092 at (1868.6, 1313.6)
    nand2_2           180      1959.6         174.0  u_pm_sram_2 u_pm_sram_2._0660_ at (2194.8, 795.7)
    nand3_1            90       816.5         172.1  u_corr_sram_0 u_corr_sram_0.u_macro_121 at (478.6, 1313.6)
    nor2_2            180      1959.6         173.2  u_corr_sram_0 u_corr_sram_0.u_macro_120 at (474.7, 1313.6)
    o21ai_1            90       816.5         175.9  u_pm_sram_1 u_pm_sram_1.u_macro_733 at (11.0, 327.0)
    sdfrbpq_1          90      5715.4         176.5  u_sv_sram_3 u_sv_sram_3.u_macro_5840 at (2042.9, 156.9)
    xor2_1             90      1306.4         173.5  u_corr_sram_1 u_corr_sram_1.pin_din\[35\]$_DFF_P_ at (477.4, 1143.5)
    ties              450      3265.9
    total            1710     22534.8   90 groups, limit 200.0 um

::

    Spare cells in build/final/final/final.def

    Type            Cells  Area (um2)  Largest (um)  Unit and cell at that distance
    a21oi_2            90      1306.4         173.4  u_pm_sram_3 u_pm_sram_3.pin_din\[14\]$_DFF_P_ at (1571.8, 327.0)
    a22oi_1            90       979.8         171.4  u_pm_sram_1 u_pm_sram_1.u_macro_798 at (11.5, 327.0)
    buf_4              90      1306.4         174.9  u_sv_sram_1 u_sv_sram_1._390_ at (326.2, 156.9)
    inv_2             180      1306.4         169.3  u_pm_sram_1 u_pm_sram_1._377_ at (482.6, 327.0)
    mux2_2             90      1796.3         175.0  u_sv_sram_2 u_sv_sram_2.u_macro_6368 at (2036.6, 625.6)
    nand2_2           180      1959.6         173.6  u_corr_sram_2 u_corr_sram_2.u_macro_2082 at (1715.0, 1313.6)
    nand3_1            90       816.5         172.6  u_corr_sram_2 u_corr_sram_2.u_macro_338 at (1881.6, 1313.6)
    nor2_2            180      1959.6         171.4  u_pm_sram_1 u_pm_sram_1.u_macro_3341 at (477.1, 327.0)
    o21ai_1            90       816.5         172.8  u_corr_sram_2 u_corr_sram_2.pin_din\[29\]$_DFF_P_ at (1732.1, 1313.6)
    sdfrbpq_1          90      5715.4         175.2  u_sv_sram_0 u_sv_sram_0._408_ at (478.8, 625.6)
    xor2_1             90      1306.4         175.0  u_pm_sram_1 u_pm_sram_1.rd_data\[26\]$_DFFE_PP0P_ at (314.2, 327.0)
    ties              450      3265.9
    total            1710     22534.8   90 groups, limit 200.0 um

By unit, the largest distance over all types is 177.1 um in the base
(``u_pm_sram_1``) and 175.2 um in the final revision (``u_sv_sram_0``),
both at SRAM pin cells at a channel's end; the lanes, the scheduler and the
other control units stay within 168 um. ``make spare-report-bad`` dropped
group 00 (19 cells, 5 nets) from a copy of each DEF, and the report failed
on it with 12 faults in each revision: 89 groups for 90, and every type
287 to 318 um from ``u_sv_sram_1.pin_din[0]``.

With the spares, the floorplan check's utilization is 51.61% (base) and
54.64% (final), inside the bands of 50 +- 2% and 54 +- 2%; the spares and
their ties take 2.18% and 2.06% of the scan-inserted netlists' cell area.
Each group keeps its place through the flow: no cell of a group stands
more than 40 um from its anchor in either final DEF, where before the
spares were fixed after legal placement, later legalisation and repair had
moved the cells of nearly every group by up to 360 um (a seed-3 run of the
base).

The spare flip-flops hang on ``clk`` (84 in the base, 82 in the final
revision) and ``axi_clk`` (6 and 8), each on the clock of the register
nearest its group. Sign-off's ``equiv``, ``rtl``,
``structure`` and ``crossings`` checks passed on both routed netlists with
the spares in, with no entry for them, and the scan flush of each routed
netlist passed on all eight chains, which hold no spare.

Sign-off
========

``make signoff FLOW_THREADS=8`` ran once from a clean clone of 5d63147
beside the locked files, with an empty build folder and an empty HOME. It
exited with status 0 after 90 minutes:

::

    bte_base   PASS  lock         3 of 3 items passed, 0 s
    bte_base   PASS  rebuilt      1 of 1 items passed, 0 s
    bte_base   PASS  slack        39 of 39 items passed, 170 s
    bte_base   PASS  power        4 of 4 items passed, 487 s
    bte_base   PASS  mutants      2 of 2 items passed, 569 s
    bte_base   PASS  drc          3 of 3 items passed, 2093 s
    bte_base   PASS  goals        4 of 4 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    bte_final  PASS  lock         3 of 3 items passed, 0 s
    bte_final  PASS  slack        39 of 39 items passed, 224 s
    bte_final  PASS  frozen       5 of 5 items passed, 346 s
    bte_final  PASS  power        4 of 4 items passed, 481 s
    bte_final  PASS  mutants      2 of 2 items passed, 536 s
    bte_final  PASS  drc          3 of 3 items passed, 2508 s
    bte_final  SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

The ``goals`` check now holds the locked power goals. The final DEFs:

::

    81cb3206796b659ec094a4a8f9750c0ae6c2bf54bb425b3b5b737fa29f33eb1e  build/base/final/final.def
    0fe989da5d084b393fa4867f65ad8bf65c32073630490e12e0ffb2fc54a64149  build/final/final/final.def

A rebuild of feed5be from placement on, whose later commits move the
placer's seed option into ``tools/`` and shorten comments, gave both DEFs
byte for byte.

The main figures against release 1.1 (R19):

==============================  ==============  ==============  ==============  ==============
Figure                          Base 1.1        Base 1.2        Final 1.1       Final 1.2
==============================  ==============  ==============  ==============  ==============
Setup slack, worst              +0.151 ns       +0.577 ns       +0.194 ns       +0.234 ns
Hold slack, fast / slow         +0.065 / 0.150  +0.060 / 0.218  +0.060 / 0.192  +0.056 / 0.206
Power, sustained workload       62.288 mW       61.314 mW       60.747 mW       60.906 mW
Idle power                      12.620 mW       13.578 mW       12.560 mW       14.068 mW
ACS loop, slack                 +0.448 ns       +0.519 ns       +0.615 ns       +0.620 ns
SRAM clock lead, slow           0.820 ns        0.857 ns        0.895 ns        0.919 ns
Static IR drop                  0.12%           0.09%           0.12%           0.07%
Placed cells                    \-              76,816          \-              80,094
==============================  ==============  ==============  ==============  ==============

The ACS loop and the SRAM lead are the flow's reports; the rest is
sign-off's. The clock trees' means were 1.881 / 1.932 ns (core / AXI) at
slow and 0.798 / 0.811 ns at fast in the base, and 1.928 / 1.931 and 0.822
/ 0.810 ns in the final revision, all within 0.1 ns of the published 1.90
and 0.80 ns. Both abstracts equal the published one.

Idle power rose by 0.96 mW (base) and 1.51 mW (final). The 90 spare
flip-flops take 0.54 mW of it, and the rest is the new placement's clock
tree and buffers, which were not analysed further. The base's idle power is
0.327 of release 1.0's 41.558 mW, within the third by 0.28 mW; the final
revision's 0.312 of 45.129 mW.

IR drop at the chip's feed points
=================================

``make ir-feed`` for both revisions, in the developer's build of the same
commit, whose final DEFs equal the clone's byte for byte. Worst drop by
rail, typical corner, sustained workload:

=========================  ====================  ====================
TopVia2 spacing            Base, VDD / VSS       Final, VDD / VSS
=========================  ====================  ====================
200 um                     0.099% / 0.071%       0.084% / 0.072%
600 um                     0.124% / 0.183%       0.109% / 0.176%
One via a strap            0.453% / 0.285%       0.446% / 0.285%
=========================  ====================  ====================

Release runs
============

In the same clone, ``signoff run signoff/bte_base.toml --release -j 4``
ran after the base's ``--record`` run, beside the final revision's half,
and ``signoff run signoff/bte_final.toml --release -j 8`` after ``make
signoff`` ended, each with its own output folder:

::

    bte_base   PASS  drc          3 of 3 items passed, 999 s
    bte_base   PASS  record       21 of 21 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    bte_final  PASS  frozen       5 of 5 items passed, 346 s
    bte_final  PASS  drc          3 of 3 items passed, 827 s
    bte_final  PASS  record       21 of 21 items passed, 0 s
    bte_final  SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

Both compared their figures with ``runs/signoff.csv`` as the two
``--record`` runs had written it, which the release commit holds.

CI
==

``.ci/run`` on a clean clone of 5d63147, with an empty HOME, passed in
591 seconds.

Not checked
===========

- The trials ran from scratch copies of the scripts, which are not
  committed; the committed flow's seeds are in the tables above.
- The overflowing edge of the final revision's seed 6 was not followed.
- Why the lag products, which stood in the west window channel up to
  release 1.1, now stand in the spine, and the traceback in both windows,
  was not analysed beyond the densities above.
- No spare cell was used in a change yet, so the wiring that a fix adds from
  a spare was not timed.
