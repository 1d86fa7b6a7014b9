##########################################################
R07 Pass-through port buffers in their fences; four lanes
##########################################################

After R06 the congestion map showed two places along the pass-through
corridor: the inner end of the west stage's fence (x about 180 um,
horizontal) and the strip between the east SRAM column and the die edge
(x 2124 to 2155 um, vertical). The nets there were the pass-through inputs
and the nets of their port buffers. Port buffers join no fence, so the
placer had put them outside the stages' fences, beyond the fences' inner
ends or above and below the corridor, and every bit crossed the fence's end
twice. ``flow/place.tcl`` now puts the buffers of ``pt_in_*`` into the west
stage's group and those of ``pt_out_*`` into the east stage's.

================  ============  ============
Figure            Three lanes   Four lanes
================  ============  ============
Overflow          84            0
Total demand      661,899       594,846
Setup WNS, tree   +0.652 ns     +0.263 ns
Hold WHS, tree    +0.201 ns     +0.178 ns
                  slow,         slow,
                  +0.047 ns     +0.042 ns
                  fast          fast
================  ============  ============

The total demand at three lanes fell from 788,819 to 661,899 track edges.
The 84 left were all in the mouth of lane channel 0 (Metal5, 72), where the
lanes meet the crossbar's buses; R05's mouth blockages on this placement
gave 1,039 and 812, so the figure moves by hundreds with small changes.

Four lanes, each with its own metric and survivor bank as the plan draws
them, routed globally with no overflow on the first run, with every region
between 53.9% and 58.6% (the outline grows with the netlist at 50%
utilization). LANES was set to 4 (R08): the base then routes, and the final
revision's aiding logic, most of it in the lanes, does not add to the
crossbar's traffic. The cost is 3,978 cells (62,396 against 58,418) and the
larger outline.
