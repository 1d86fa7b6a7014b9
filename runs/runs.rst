####
Runs
####

Every run that decided something is listed below with the stage it reached
and its main figures. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 0.21 ns setup uncertainty, hold at the slow and fast corners.
Area is the standard-cell area of the synthesized netlist. A dash means that
the stage that gives the figure was not reached.

=====  ========  =====  ==========  =======  =======  ===============  ========  ===  ===========
Run    Commit    LANES  Stage       WNS ns   TNS ns   Hold ns          Overflow  DRC  Area um2
=====  ========  =====  ==========  =======  =======  ===============  ========  ===  ===========
R01    cfed71e   3-6    synthesis   \-       \-       \-               \-        \-   840,272 (3)
R02    (before)  4      placement   -0.196   -0.842   -0.708 / -0.294  \-        \-   \-
R03    c14fef5   3      placement   +0.643   0        -0.700 / -0.291  \-        \-   840,272
R04    8130d41   3      global      +0.648   0        +0.213 / +0.050  29,022    \-   840,272
R05    a7264ef   3      global      \-       \-       \-               812 best  \-   840,272
R06    a7264ef   3      global      +0.609   0        +0.197 / +0.051  1,906     \-   840,272
R07    a7264ef   3, 4   global      +0.263   0        +0.178 / +0.042  84 / 0    \-   905,444 (4)
R08    57be84c   4      sign-off    -0.169   -3.359   +0.201 / +0.054  0         0    905,444
R09    0643355   4      sign-off    +0.073   0        +0.201 / +0.054  0         0    905,444
R10a   3709252   4      global      +0.346   0        +0.173 / +0.032  0         \-   905,444
R10b   3bfc776   4      global      -0.180   -4.961   +0.213 / +0.025  0         \-   905,444
R10b   3bfc776   4      GDS         +0.309   0        +0.194 / +0.042  0         0    905,444
R11a   555c1f0   4      GDS         +0.079   0        +0.194 / +0.050  0         0    905,444
R11b   4ef0dcd   4      global      \-       \-       \-               56        \-   905,444
R11c   4ef0dcd   4      GDS         +0.031   0        +0.250 / +0.071  0         0    972,785
R11d   f6209aa   4      GDS         +0.055   0        +0.179 / +0.059  0         0    972,785
R12    64e32ca   4      sign-off    +0.309   0        +0.194 / +0.042  0         0    905,444
R13    ab20fbb   4      sign-off    +0.309   0        +0.194 / +0.042  0         0    905,444
R14    fb13def   4      sign-off    +0.106   0        +0.173 / +0.051  0         0    972,785
R15    1f87162   4      sign-off    +0.309   0        +0.194 / +0.042  0         0    905,444
R15    1f87162   4      sign-off    +0.106   0        +0.173 / +0.051  0         0    972,785
R16    85126c4   4      sign-off    +0.309   0        +0.194 / +0.042  0         0    905,444
R17    082e5e7   4      sign-off    +0.309   0        +0.194 / +0.042  0         0    905,444
R17    082e5e7   4      sign-off    +0.106   0        +0.173 / +0.051  0         0    972,785
R18    e32d30c   4      GDS         \-       0        \-               0         \-   \-
R19a   0b44311   4      sign-off    +0.151   0        +0.150 / +0.065  0         0    916,091
R19a   0b44311   4      sign-off    -0.719   -30.640  +0.192 / +0.060  0         0    968,204
R19b   1cc52d1   4      sign-off    +0.151   0        +0.150 / +0.065  0         0    916,091
R19b   1cc52d1   4      sign-off    +0.194   0        +0.192 / +0.060  0         0    968,204
R20    b622f6e   4      sign-off    +0.151   0        +0.150 / +0.065  0         0    916,091
R20    b622f6e   4      sign-off    +0.194   0        +0.192 / +0.060  0         0    968,204
R21    5d63147   4      sign-off    +0.577   0        +0.218 / +0.060  0         0    916,091
R21    5d63147   4      sign-off    +0.234   0        +0.206 / +0.056  0         0    968,204
R22    3459491   4      sign-off    +0.577   0        +0.218 / +0.060  0         0    916,091
R22    3459491   4      sign-off    +0.234   0        +0.206 / +0.056  0         0    968,204
R22    3459491   4      sign-off    +0.577   0        +0.218 / +0.060  0         0    916,091
R22    3459491   4      sign-off    +0.234   0        +0.206 / +0.056  0         0    968,204
R23-1  (tree)    4      GDS         +0.165   0        +0.169 / +0.062  0         \-   928,356
R23-1  (tree)    4      GDS         -0.112   -0.801   +0.193 / +0.055  0         \-   989,695
R23-2  (tree)    4      GDS         +0.031   0        +0.251 / +0.065  0         \-   910,966
R23-2  (tree)    4      GDS         -0.199   -4.642   \-               0         \-   984,048
R23-3  (tree)    4      GDS         +0.048   0        \-               0         \-   932,217
R23-3  (tree)    4      GDS         +0.129   0        \-               0         \-   995,098
R23    68b450a   4      sign-off    +0.577   0        +0.218 / +0.060  0         0    916,091
R23    68b450a   4      sign-off    +0.234   0        +0.206 / +0.056  0         0    968,204
R23    68b450a   4      sign-off    +0.577   0        +0.218 / +0.060  0         0    916,091
R23    68b450a   4      sign-off    +0.234   0        +0.206 / +0.056  0         0    968,204
R23    68b450a   4      slack       +0.106   0        \-/ +0.047       0         \-   932,217
R23    68b450a   4      slack       +0.143   0        \-/ +0.038       0         \-   995,098
R24    e9bec64   4      sign-off    +0.172   0        +0.191 / +0.047  0         0    913,077
R24    e9bec64   4      sign-off    +0.167   0        +0.231 / +0.063  0         0    974,220
R25    64e42c5   4      sign-off    +0.129   0        +0.195 / +0.041  0         0    918,525
R25    64e42c5   4      GDS         +0.079   0        \-               0         \-   982,065
R25    12000b3   4      sign-off    +0.312   0        +0.168 / +0.036  0         0    918,525
R25    12000b3   4      sign-off    +0.246   0        +0.185 / +0.054  0         0    982,065
R26    53d05e9   4      GDS         \-       \-       \-               \-        \-   928,321
R26    3ab8ded   4      sign-off    +0.118   0        +0.225 / +0.077  0         0    920,424
R26    3ab8ded   4      sign-off    +0.094   0        +0.206 / +0.050  0         0    980,182
=====  ========  =====  ==========  =======  =======  ===============  ========  ===  ===========

R02 ran on RTL that was changed again before its first commit, so it has no
commit of its own, and its synthesis area was not kept. From R04 on, WNS and
hold are the flow's figures after the clock tree up to R07, and sign-off's
at R08 and R09. The commit of R04 to R07 is the one that holds their
scripts; their runs used settings that those commits changed again, as each
record says.

R10a is R09's scripts and R10b the corner RC, both at the published outline,
which R10a derived from the netlist and R10b took from the flow settings.
Their global-route rows give the flow's global-route estimate before repair,
each with the RC of its run. The GDS row of R10b gives sign-off's slack
group alone.

R11 is the final revision, laid out on the base's database: R11a and R11b
with the base's RTL as stand-in, R11c and R11d with the aiding patch. Their
WNS and hold are the flow's figures after the repair stage on the routed
database, and their area is the final netlist's. Sign-off's slack group
alone gives R11d +0.106 ns setup and +0.051 ns hold.

R12 to R17 give sign-off's slack group of whole runs. R13 and R14 are the
clean runs of the base and the final revision; both also passed with the
release bars. R15 signed off release 1.0. R16 rebuilt release 1.0 and was
stopped after the base's verdict, and R17 signed off release 1.0.1.

R19 signed off release 1.1, base row first, then final. R19a is the first
``make signoff``, whose final revision missed setup in shift mode, and
R19b the two halves of ``make signoff`` after the repair of that path. The
WNS of R19a's final row is that of shift mode at slow, and its TNS sums the
76 missing endpoints. The area of R19 is synthesis's chip area less the
twelve SRAMs.

R20 ran ``make signoff`` in one piece on b622f6e, base row first, then
final, and gave the layouts and figures of R19b.

R21 signed off release 1.2, base row first, then final, from one ``make
signoff`` of 5d63147. Its area is synthesis's, as for R19, since the spare
cells join in the placement stage (22,535 um2 in either revision).

R22 signed off release 1.2.1 from one ``make signoff`` of 3459491: release
1.2's base and final revision again, then the ECO of each (rows in that
order). The ECOs' area is that of their release, whose cells they keep.

R23 is release 1.3's speed grade at 6.109 ns, base row first, then
final. R23-1 to R23-3 are the attempts of its record, run to the final
stage from scratch copies of the tree ("(tree)"), with the flow's WNS and TNS of
the final stage and the hold of the routed database where it was kept; the area is
synthesis's chip area less the twelve SRAMs. The sign-off rows are the six
levels of one commit in three clean clones: release 1.2's base and final
revision and release 1.2.1's two ECOs, signed off, and the two speed grade
revisions, whose sign-off did not finish, with sign-off's slack check
alone (fast-corner hold only).

R24 signed off release 1.2.2, base row first, then final. R25 is release
1.2.3: a first ``make signoff`` of 64e42c5, which signed off the base and
stopped in the final revision's own checks on its core tree latency (the
final row gives the flow's final stage), and one ``make signoff`` of
12000b3, which signed off both revisions. R26 is release 1.2.4: a first
layout of the fix at 53d05e9, whose base stopped in the floorplan check on
its utilization with spares (only its synthesized area is given), and one
``make signoff`` of 3ab8ded, which signed off both revisions.

Records:

- ``r01_lane_count.rst``: synthesis at three to six lanes, and the choice of
  LANES = 3.
- ``r02_first_placement.rst``: the first placement at four lanes.
- ``r03_region_density.rst``: placement at three lanes, and the padding that
  brought every region under 65%.
- ``r04_global_route_three_lanes.rst``: the first clock tree and global route,
  overflowing at the lane channels' mouths.
- ``r05_lane_placement_trials.rst``: lane fences, padding and mouth blockages
  that did not help.
- ``r06_adjustments_and_probe.rst``: gap blockages, layer adjustments of 0.1,
  and a detailed route run as a probe despite overflow.
- ``r07_port_buffers.rst``: the pass-through port buffers fenced, and four
  lanes routing with no overflow.
- ``r08_four_lanes_first_signoff.rst``: four lanes to GDS and the first whole
  sign-off, with its three misses.
- ``r09_signoff.rst``: the repaired layout's whole sign-off.
- ``r10_corner_rc.rst``: the frozen outline, and corner RC from placement to
  global route.
- ``r11_final_layout.rst``: the final revision's layout as an ECO on the
  base's database, and the register tree's delay held to the published
  latency.
- ``r12_corner_rc_signoff.rst``: the corner-RC layout's whole sign-off, which
  failed on the bound SRAM counter and the shift-mode reset bound.
- ``r13_base_signoff.rst``: the base revision's clean sign-off, which
  passed.
- ``r14_final_signoff.rst``: the final revision's sign-off from its own clean
  clone, run with the release bars.
- ``r15_make_signoff.rst``: one ``make signoff`` of both revisions from a
  clean clone (base row first, then final), and the release runs.
- ``r16_release_1_0_analyses.rst``: release 1.0 rebuilt (the base's
  sign-off), and the checks of release 1.0.1 on its layouts: views,
  SRAM model, equivalence, IR drop at the chip's feed points.
- ``r17_release_1_0_1.rst``: one ``make signoff`` of both revisions of
  release 1.0.1 from a clean clone beside the locked files (base row first,
  then final), and the release runs.
- ``r18_clock_gating.rst``: the clock gates of release 1.1, the latency
  steering and routing fixes of its layouts, idle power and the pulse
  checks, the published pins restored, and the repair-buffer analysis. Its
  GDS row gives the flow's report of both revisions at e32d30c, which found
  no failing endpoint at slow or fast and no overflow, and kept no slack
  figure.
- ``r19_release_1_1.rst``: release 1.1 signed off, after a first
  ``make signoff`` that failed the final revision in shift mode and the
  repair of the reset bypass, with idle power on the signed-off layouts,
  power by class and unit, and the release runs.
- ``r20_make_signoff.rst``: one ``make signoff`` of both revisions of
  b622f6e from a clean clone beside the locked files, with R19b's layouts
  and figures, and the release runs.
- ``r21_release_1_2.rst``: release 1.2: the congestion diagnosis with the
  overflow of six placement seeds before and after, the trials, the spare
  cells of both routed layouts, and one ``make signoff`` of both revisions
  from a clean clone with the release runs.
- ``r22_release_1_2_1.rst``: release 1.2.1: the STATUS poll that fails on
  release 1.2, the netlist difference, spare cells, nets, layers and timing
  of both metal-only ECOs, and one ``make signoff`` of release 1.2 and both
  ECOs from a clean clone with the release runs.
- ``r23_release_1_3.rst``: release 1.3: release 1.2's layouts timed at
  163.68 MHz by class of path, the attempts at the speed grade with each
  fix's gain, the lane corner blockages over twelve placement seeds, the
  function checks against release 1.2.1, and one commit's sign-off from
  three clean clones, which passed the four levels of releases 1.2 and
  1.2.1 and did not finish the speed grade's.
- ``r24_release_1_2_2.rst``: release 1.2.2: the case that shows an update
  starting on a disabling edge, both revisions laid out anew with the fix,
  reset assertion timed to every clear, the placed netlist's equivalence
  and the chain check in CI, the bench at three, five and six lanes, and
  one ``make signoff`` of both revisions from a clean clone.
- ``r25_release_1_2_3.rst``: release 1.2.3: the case that shows a cancelled
  update coming back after its channel is enabled again, on half 1 and on
  half 0, the first ``make signoff`` that stopped on the final revision's
  core tree latency, the delay buffers of drive 8, the idle power of the new
  base layout, and one ``make signoff`` of both revisions from a clean
  clone.
- ``r26_release_1_2_4.rst``: release 1.2.4: the case that shows STATUS
  reading 0 while a live update waits behind cancelled queue entries, the
  base synthesis that came out over the utilization band and the best of
  four builds that followed, and one ``make signoff`` of both revisions
  from a clean clone.
