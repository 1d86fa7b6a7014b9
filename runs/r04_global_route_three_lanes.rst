##########################################
R04 First global route at three lanes
##########################################

The first clock tree and global route at three lanes, with the router's
layer adjustments at 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5 (the share of tracks left to detailed routing).

The tree met setup with 0.648 ns to spare at the slow corner, hold with
0.213 and 0.050 ns at the slow and fast corners after 58 hold buffers, and
kept every SRAM clock pin at least 1.027 ns (slow) and 0.438 ns (fast)
ahead of its own flip-flops. Global routing then overflowed:

::

    Layer   Resource   Demand   Usage   Overflow
    Metal2    165424    88704   53.6%       5368
    Metal3    302635   212498   70.2%      15409
    Metal4    476558   182792   38.4%       1795
    Metal5    709125   304825   43.0%       6450
    Total    1653742   788819   47.7%      29022

``scripts/congestion_map.py`` bins the router's congestion report over the
die. Nearly all of the overflow lay in the mouths of the lane channels on
the spine side, worst in the west lane channel 0 (x 700 to 800 um, y 576 to
760 um), where 620 to 980 nets crossed each mouth against about 460 tracks
that the router counted. The nets belonged to the lanes, to the path-metric
and survivor wrappers of all four banks and to the scheduler.

Diagnosis: with three lanes each lane reaches all eight metric and survivor
banks through the scheduler's crossbar. The placer put the lanes in the west
channels and the west window, so every bus to the east banks crossed the
spine and two mouths. The 40 um gaps between the lane pairs also held
logic, which can only leave through the mouths.

Detailed routing was not started. The fixes tried are in R05 to R07.
