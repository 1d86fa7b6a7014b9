###############################################################
R06 Gap blockages, layer adjustments and a detailed-route probe
###############################################################

Soft placement blockages over both 40 um gaps between the lane pairs
(``flow/floorplan.tcl``), at three lanes, judged at global route:

======================================  ========
Layer adjustments                       Overflow
======================================  ========
0.65, 0.5, 0.15, 0.15 (R04's)           23,581
0.2 on every layer                      6,999
0.1 on every layer                      1,985
0.1, read by placement as well          1,906
======================================  ========

The overflow left at 0.1 lay in lane channel 0's mouth and in two places
along the pass-through corridor (R07).

As a probe only, the flow's detailed route was run on the 0.1 result in a
scratch folder, despite the overflow. It finished in 92 s with no router
violation and no antenna violation, and the finishing checks passed:

::

    Setup WNS slow, global route       -0.210 ns   (after repair)
    Antenna violations, routed         0
    Router violations                  0
    Setup WNS slow                     -0.542 ns
    Setup TNS slow                     -2.684 ns
    Hold WHS slow                      0.105 ns
    Hold WHS fast                      0.013 ns

The probe showed that the die routes at 0.1, so the flow now gives the
router 0.1 on every layer and passes the same figures to global placement
(``flow/settings.tcl``). The probe's database was not kept, and the flow
still refuses to start detailed routing while global routing overflows.
