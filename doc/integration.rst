################################
SIEGENITE-BTE Integration Notes
################################

=========
1 Outline
=========

The block is a flat hard macro of 2205.60 x 1470.42 um (3:2) with its core of
2185.44 x 1447.74 um at (10.08, 11.34) um. Its twelve SRAMs stand in two
columns against the west and east edges, with a 616.16 um spine between
them. Utilization of the scan-inserted netlist is 49.96%. These figures come
from the floorplan of the base revision at four lanes (runs R08 and R09). The
outline, the pin placement and the macro placement are frozen with the RTL at
commit 57be84c, and the final revision keeps them.

=======
2 Pins
=======

Every signal pin lies on Metal2 to Metal5. The table gives the edge of each
interface.

=====================================================  =====  ===============
Interface                                              Edge   Span (um)
=====================================================  =====  ===============
Correlation link (``corr_*``)                          North  spine
Estimate link, AXI4-Lite, clocks, resets, scan, test   South  spine
Pass-through in (``pt_in_*``)                          West   941.64 to 998.34
Pass-through out (``pt_out_*``)                        East   941.64 to 998.34
=====================================================  =====  ===============

The pass-through pins are published for both neighbors, which adopt them.
Bit i of ``pt_out`` leaves the east edge at exactly the height at which bit i
of ``pt_in`` enters the west edge. The data bits take y = 941.64 + 0.42 i um
(i = 0 to 127) and the control bits y = 995.40 + 0.42 j um (j = 0 to 7).
Even-numbered positions are on Metal3 and odd-numbered ones on Metal5. The
floorplan stage writes the full list as ``passthrough_pins.rpt``.

=========
3 Supply
=========

The supply pins are the TopMetal1 straps of VDD and VSS, vertical and 37.8 um
apart for each net. TopMetal2 is left to the chip. The block has one supply,
and its SRAMs' VDD!, VDDARRAY! and VSS! pins are joined to it inside.

===================
4 Clocks and timing
===================

``clk`` carries the core clock of 143.22 MHz and ``axi_clk`` the AXI clock of
71.61 MHz, divided by two outside the block with its rising edges aligned to
every other ``clk`` edge. Port budgets count from the mean clock arrival at
the block's registers, so the chip's clock tree delivers both clocks to the
pins with the same timing relation that the block assumes. Both trees have
one published mean insertion delay a corner, from the pin to the registers,
SRAM clock pins excluded, and both revisions keep each tree within 0.1 ns of
it:

=======  ==================  ===========================
Corner   Mean latency (ns)   Measured, R09 (core / AXI)
=======  ==================  ===========================
slow     1.90                1.893 / 1.894
fast     0.80                0.780 / 0.799
=======  ==================  ===========================

Sign-off's own arrivals on the same layout are 1.948 / 1.910 ns slow and
0.849 / 0.819 ns fast, also within the tolerance. The chip's tree therefore
delivers ``clk`` and ``axi_clk`` to the pins with their edges aligned as the
block assumes.

Both neighbors of the pass-through bus are modelled by an ``sg13g2_buf_2``
driver and a 20 fF load, with 3.1 ns of the cycle outside the block on each
side. The bus has exactly two register stages and no reset, so it keeps
flowing through a reset of this block.

==========
5 Resets
==========

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is released
inside the block through its own synchronizer. Each must be held for at least
three edges of its own clock. In test mode both synchronizers are bypassed.
