###################################
R03 Region density at three lanes
###################################

At three lanes the outline is derived from a scan-inserted cell area of
948,106 um2 at 50% utilization: die 2154.72 x 1436.40 um, core 2134.56 x
1413.72 um. The first placement met setup, but the floorplan check failed one
region:

::

    FAIL  density_window_west    65.7 % of 127509 um2 free (max 65; 72.4 % with placement cells)

The west window channel held 4,711 cells of the lag products, which read the
prompts from the SRAM beside it. The placer sees a utilization of 66% once
the corridor's soft blockage and the pass-through fences are taken out, so a
lower global density target was raised back to 0.67 and changed nothing.
Padding the lag cells alone moved the overflow into lane channel 1 (66.1%),
and padding the lanes as well moved it into lane channel 2 (67.5%), where
the traceback, intake and estimator had gone. One site of padding on the
cells of all the units that fill the channels sent the overflow into the
spine.

The table compares the regions before and after.

=================  ========  ========
Region             Before    After
=================  ========  ========
Window west        65.7%     64.4%
Window east        57.6%     59.3%
Lane channel 0     59.8%     59.4%
Lane channel 1     62.2%     61.3%
Lane channel 2     64.4%     63.4%
Lane channel 3     58.8%     62.2%
Spine              52.7%     52.5%
Setup WNS, slow    +0.64     +0.64
Hold WNS, slow     -0.711    -0.700
=================  ========  ========

The hold misses are all at SRAM inputs and wait for the clock tree. The
routability of the padded placement was not judged by a global route in
this run.
