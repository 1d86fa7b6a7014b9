#############################
R02 First placement, 4 lanes
#############################

The first run through placement used four lanes, on RTL that was still
being changed before its first commit (cfed71e), on the planned floorplan
(die 2205.60 x 1470.42 um).

The worst paths at the slow corner all lay in one lane, from the rotation
register to the branch-metric register through 26 levels of logic:

::

    Slack  Depth  Start -> end
   -0.196     26  g_lane[3].u_lane.rotated[4] -> g_lane[3].u_lane.branch[10]
   -0.185     26  g_lane[3].u_lane.rotated[4] -> g_lane[3].u_lane.branch[9]
   -0.147     10  g_lane[3].u_lane.rotated[28] -> g_lane[3].u_lane.branch[15]

Hold failed only at SRAM inputs, 787 endpoints at the slow corner (worst
-0.708 ns) and 790 at the fast corner (-0.294 ns), as expected before the
clock tree moves each SRAM clock ahead of its own flip-flops.

==============  ==========  =============
Figure          R02         Committed RTL
==============  ==========  =============
Setup WNS, ns   -0.196      +0.32
Setup TNS, ns   -0.842      0
==============  ==========  =============

The lane RTL changed before its first commit, and a placement of the
committed RTL at four lanes met setup with +0.32 ns. Which change removed
these paths was not recorded. The work then went on at three lanes (R01).
