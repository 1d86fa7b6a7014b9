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
=====  ========  =====  ==========  =======  =======  ===============  ========  ===  ===========

R02 ran on RTL that was changed again before its first commit, so it has no
commit of its own, and its synthesis area was not kept.

Records:

- ``r01_lane_count.rst``: synthesis at three to six lanes, and the choice of
  LANES = 3.
- ``r02_first_placement.rst``: the first placement at four lanes.
- ``r03_region_density.rst``: placement at three lanes, and the padding that
  brought every region under 65%.
