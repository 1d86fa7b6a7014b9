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

The block has 607 signal pins. Their names, directions, widths and functions
are listed in the SIEGENITE-BTE Interface Specification, section 1.2, and the
abstract holds one pin for each, with VDD and VSS. Every signal pin lies on
Metal2 to Metal5. The table gives the edge of each interface.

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
floorplan stage writes the full list as ``passthrough_pins.rpt``, and the
abstract of section 6 gives every pin's shape.

=========
3 Supply
=========

The block has one supply, and its SRAMs' VDD!, VDDARRAY! and VSS! pins are
joined to it inside. The supply pins are vertical TopMetal1 straps that run
the height of the core, from y = 11.12 to 1459.30 um. TopMetal2 is left to
the chip, which feeds the block by dropping TopVia2 from its own TopMetal2
onto these straps. A via may land anywhere along a strap. The straps are
given below.

=====  ======  ===========  ================  ==================
Net    Count   Width (um)   Pitch (um)        First to last x
=====  ======  ===========  ================  ==================
VDD    57      2.20         37.8              52.75 to 2169.55
VSS    58      2.20         37.8              33.85 to 2188.45
=====  ======  ===========  ================  ==================

The x figures are the left edges of the straps. The block's share of the
static IR drop is 3% on each rail, counted from these pins, so the chip's
grid down to TopMetal1 must keep its own drop within the chip's share.
Sign-off feeds every strap along its whole length, where the base drops
0.09% and the final revision 0.08% (R15).

The chip's TopVia2 land only where its TopMetal2 straps cross these pins, so
the drop was also measured with feed points at those crossings alone, for
horizontal TopMetal2 straps of each net at three pitches, on release 1.0's
layouts (R16), on release 1.2's (R21) and on release 1.2.2's (R24). The
table gives the worst
drop of either rail at the typical corner with the sustained workload's
power.

===========================  ==============  ==============  ==============  ==============  ==============  ==============
TopVia2 spacing on a strap   Base, 1.0       Final, 1.0      Base, 1.2       Final, 1.2      Base, 1.2.2     Final, 1.2.2
===========================  ==============  ==============  ==============  ==============  ==============  ==============
200 um (7 a strap)           0.095% (VDD)    0.091% (VDD)    0.099% (VDD)    0.084% (VDD)    0.082% (VDD)    0.118% (VSS)
600 um (2 a strap)           0.205% (VSS)    0.215% (VSS)    0.183% (VSS)    0.176% (VSS)    0.188% (VSS)    0.164% (VSS)
One via a strap              0.565% (VDD)    0.585% (VDD)    0.453% (VDD)    0.446% (VDD)    0.446% (VDD)    0.428% (VDD)
===========================  ==============  ==============  ==============  ==============  ==============  ==============

On release 1.2.3's layouts (R25) the worst rail is 0.098% and 0.092% at
200 um, 0.176% and 0.183% at 600 um, and 0.433% and 0.456% with one via a
strap (base and final, VDD but at 600 um, where VSS is worst). On release
1.2.4's layouts (R26) they are 0.095% and 0.085% at 200 um, 0.173% and
0.166% at 600 um, and 0.425% and 0.421% with one via a strap, on the same
rails.

The block stays within its 3% at any TopVia2 spacing up to the strap's
length, so one via on each strap is enough. The chip must still land a via
on every strap, because the straps are joined only through Metal5 and
Metal1 inside the block, and a strap without a via was not analysed.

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

=======  ==================  ===========================  ===========================
Corner   Mean latency (ns)   Base, R13 (core / AXI)       Final, R14 (core / AXI)
=======  ==================  ===========================  ===========================
slow     1.90                1.883 / 1.949                1.868 / 1.940
fast     0.80                0.777 / 0.819                0.772 / 0.814
=======  ==================  ===========================  ===========================

The means are those of the flow's clock report on the final database with
the extraction of each corner. The chip's tree therefore
delivers ``clk`` and ``axi_clk`` to the pins with their edges aligned as the
block assumes.

The project's constraints refer each budget to the clock pin of the register
nearest the mean arrival, which the sign-off installation finds on the
layout. The standalone SDCs of section 6 carry the published latency as
numbers instead. Because the reference is a register's clock pin, its
arrival takes the 5% derate like any clock path, so the SDC adds 1.05 times
the latency to the maximum input delay and 0.95 times it to the minimum, and
subtracts 0.95 and 1.05 times it from the maximum and minimum output delay.
Each standalone SDC holds one corner's figures, so there is one file for
each mode and corner. There is no published latency at the typical corner,
and so no typical SDC.

Both neighbors of the pass-through bus are modelled by an ``sg13g2_buf_2``
driver and a 20 fF load, with 3.1 ns of the cycle outside the block on each
side. The bus has exactly two register stages and no reset, so it keeps
flowing through a reset of this block.

==========
5 Resets
==========

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is released
inside the block through its own synchronizer. The rules below bind the chip.

- Each reset must be held low for at least three rising edges of its own
  clock, with that clock running.
- Either reset may be asserted alone. A core reset alone leaves the registers
  and the AXI4-Lite port working, and an AXI reset alone leaves the datapath
  running, as the SIEGENITE-BTE Interface Specification, section 6, gives in
  full.
- While the logic behind a port is in reset, the port accepts no transfer.
  After ``rst_n`` rises, ``corr_ready`` rises at the third ``clk`` edge.
  After ``axi_rst_n`` rises, the first AXI4-Lite handshake comes at the fourth
  ``axi_clk`` edge at the earliest.
- Assertion reaches every asynchronous clear within one core period
  (6.982 ns) from the pin, through the synchronizer's clear, its test-mode
  multiplexer and the reset tree (``make reset-assert``). The registers that
  the other clock domain reads, the channel registers, COUNT and STATUS, have
  no asynchronous clear and take the reset at the third rising edge of their
  own clock after assertion. Release has no timing relation to the pins,
  because each synchronizer takes it.
- The pass-through bus has no reset and keeps flowing through either reset.
- In test mode (``test_mode`` high) both synchronizers are bypassed, and the
  tester drives every clear straight from the pin.

=================
6 Hand-off views
=================

``make views`` writes the views of a revision from its final database into
``views/`` under the revision's build folder (``build/base/views`` for the
base). Every file is named after the top module, and the table lists them.

======================================  ========================================
File                                    Content
======================================  ========================================
``siegenite_bte.gds``                   Layout, the flow's final GDS
``siegenite_bte.lef``                   Abstract, written by
                                        ``flow/views_lef.tcl``
``siegenite_bte.v``                     Netlist of the final database, with the
                                        scan chains, fill and antenna cells
``siegenite_bte_slow.spef``             Extracted parasitics of each corner
``siegenite_bte_typical.spef``
``siegenite_bte_fast.spef``
``siegenite_bte_func_slow.lib``         Timing model of ``func`` at each corner
``siegenite_bte_func_typical.lib``
``siegenite_bte_func_fast.lib``
``siegenite_bte_scan_shift_slow.lib``   Timing model of ``scan_shift`` at the
``siegenite_bte_scan_shift_fast.lib``   slow and fast corners
``siegenite_bte_func_slow.sdc``         Standalone constraints of ``func`` at
``siegenite_bte_func_fast.sdc``         the slow and fast corners
``siegenite_bte_scan_shift_slow.sdc``   Standalone constraints of
``siegenite_bte_scan_shift_fast.sdc``   ``scan_shift`` at the slow and fast
                                        corners
======================================  ========================================

Release 1.0.1 replaced release 1.0's two standalone SDCs, which chose the
corner through an environment variable, with the four plain files, renamed
the functional models after their mode and added the two shift models. The
layouts, the abstract and the functional models' arcs are unchanged.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole die, so the
chip routes over the block on TopMetal2 alone. It carries no antenna figures,
because those follow the block's own routing, so the chip's antenna check
across the boundary is made on the merged GDS. The committed copy is
``views/siegenite_bte.lef``, and sign-off compares it with the abstract that
each revision writes.

Each timing model is written in a session of its own with only its corner
loaded, with its mode's constraints less the driving cell, and with that
corner's parasitics. Its library is named after the mode and corner
(``siegenite_bte_func_slow``) and its cell after the top module. The
parasitics are the nominal extraction with its capacitance scaled as
sign-off scales it. The models carry no OCV derate, so the chip applies its
own. The shift models are written at the two corners that have a published
latency. The corners are given below.

=========  ===========  ================  ============================
Corner     Supply (V)   Temperature (C)   Parasitic capacitance scale
=========  ===========  ================  ============================
slow       1.08         125               1.12
typical    1.20         25                1.00
fast       1.32         -40               0.88
=========  ===========  ================  ============================

The fast model of the SRAMs is characterized at -55 C.

The standalone SDCs are generated from the project's SDC by
``scripts/standalone_sdc.tcl``, one for each mode and each corner with a
published latency, and need nothing from the sign-off installation. They
hold plain SDC with literal values. There is no variable, control flow,
procedure, ``expr``, ``source`` or environment lookup in them, and the port
delays already contain the published latency with its derate, as section 4
gives. Object queries in brackets (``get_ports``, ``all_inputs`` and the
like) are kept.

``make check-views`` checks every standalone SDC in three ways.
``scripts/check_plain_sdc.py`` accepts only blank lines, comments and
commands from a fixed list of SDC commands whose brackets hold object queries
alone, and any other line fails it. Each file is then read alone on the
netlist with its own corner's Liberty and parasitics, and must read without
a warning or an error. Last, every port's setup and hold slack under it is
compared with that under the project's SDC in the same mode at the same
corner, without the pessimism credit that the project's on-chip reference
earns. The slacks may differ by at most 0.12 ns, which is the trees' 0.1 ns
with the late derate and 15 ps of reading. The table gives the results from
the base's views of R16 (``make check-views``).

==========  ======  ========  =====  ===================  =========================
Mode        Corner  Commands  Ports  Largest difference   Ports at the largest
                                     (ns)                 difference
==========  ======  ========  =====  ===================  =========================
func        slow    40        605    0.052                AXI4-Lite and chain 7
func        fast    40        605    0.025                core clock ports
scan_shift  slow    32        605    0.052                AXI4-Lite and chain 7
scan_shift  fast    32        605    0.025                core clock ports
==========  ======  ========  =====  ===================  =========================

Every file passed the plain SDC check and read without a message. The
largest differences follow, within 2 ps, from the distance of each tree's
mean arrival from the published latency, with the derate. The AXI tree's
mean is 1.949 ns at the slow corner and the core tree's 0.777 ns at the fast
corner, as in section 4. The check fails on a functional SDC written with
either corner's latency 0.3 ns late (1,144 port slacks out of tolerance at
each corner), and the plain SDC check fails on a copy of
``siegenite_bte_func_slow.sdc`` with an ``if`` block added.

``scripts/liberty_ports.py`` reads the port arcs of all five models as
section 7 describes, and holds the functional ports to the functional budgets
and the scan ports (``scan_in*``, ``scan_out*``) to the shift budget. In
``scan_shift`` both ``scan_clk`` on ``clk`` and ``scan_aclk`` on
``axi_clk`` have a period of 40 ns, and the scan ports have 16.0 ns outside
the block each way and a minimum of 0 ns. The functional figures of R16
equal those of section 7, and the table gives the shift figures of the same
views.

=========  ==============  ======  ===========  ===========  ===========  ===================
Ports      Arc             Corner  Model (ns)   Budget (ns)  Margin (ns)  Worst port
=========  ==============  ======  ===========  ===========  ===========  ===================
scan_*     setup           slow    0.073        16.0         21.817       ``scan_in[5]``
scan_*     hold            slow    1.483        0.0          0.367        ``scan_in[7]``
scan_*     hold            fast    0.670        0.0          0.080        ``scan_in[7]``
scan_*     clock-to-out    slow    3.916        16.0         21.774       ``scan_out[5]``
scan_*     min clk-to-out  slow    2.707        0.0          0.757        ``scan_out[1]``
scan_*     min clk-to-out  fast    1.099        0.0          0.249        ``scan_out[1]``
=========  ==============  ======  ===========  ===========  ===========  ===================

Every class of both modes meets its budget. The least shift margin is hold
of ``scan_in[7]`` at the fast corner (80 ps). The check also requires the
fast figures of every output and clock to lie below 0.75 times the slow
ones in each mode, and it fails when the slow model of either mode stands
in for the fast one (616 faults in ``func`` and 613 in ``scan_shift``). The
scan ports' arcs are the same in both modes' models, so a functional model
given as a shift model would pass this check.

================
7 Port timing
================

The port arcs of the timing models are read at 0.1 ns transition on every
pin and a 20 fF load, against the budgets of the SIEGENITE-BTE Specification,
section 10, which the sign-off limits hold. The margin of an input is the
period less the published latency, the budget, the setup time and 0.21 ns of
uncertainty for setup, and the latency less the hold time and 50 ps for hold.
The margin of an output is the period and latency less the budget, the
clock-to-output time and 0.21 ns for setup, and the least clock-to-output time
less the latency and 50 ps for hold. Every minimum external delay is 0 ns.
The table gives the worst port of each class, from the base's views of
R13 (``make check-views``).

=========  ==============  ======  ===========  ===========  ===========  ===================
Ports      Arc             Corner  Model (ns)   Budget (ns)  Margin (ns)  Worst port
=========  ==============  ======  ===========  ===========  ===========  ===================
corr_*     setup           slow    0.879        2.8          1.193        ``corr_valid``
corr_*     hold            slow    1.380        0.0          0.470        ``corr_data[50]``
corr_*     hold            fast    0.580        0.0          0.170        ``corr_data[50]``
corr_*     clock-to-out    slow    2.502        2.8          3.370        ``corr_ready``
corr_*     min clk-to-out  slow    2.476        0.0          0.526        ``corr_ready``
corr_*     min clk-to-out  fast    1.025        0.0          0.175        ``corr_ready``
est_*      setup           slow    0.687        3.5          0.685        ``est_ready``
est_*      hold            slow    1.168        0.0          0.682        ``est_ready``
est_*      hold            fast    0.515        0.0          0.235        ``est_ready``
est_*      clock-to-out    slow    3.436        3.5          1.736        ``est_data[17]``
est_*      min clk-to-out  slow    2.354        0.0          0.404        ``est_data[100]``
est_*      min clk-to-out  fast    0.995        0.0          0.145        ``est_data[100]``
s_axi_*    setup           slow    2.409        6.3          3.145        ``s_axi_araddr[6]``
s_axi_*    hold            slow    1.607        0.0          0.243        ``s_axi_bready``
s_axi_*    hold            fast    0.689        0.0          0.061        ``s_axi_bready``
s_axi_*    clock-to-out    slow    2.971        6.3          6.383        ``s_axi_rdata[3]``
s_axi_*    min clk-to-out  slow    2.503        0.0          0.553        ``s_axi_rresp[0]``
s_axi_*    min clk-to-out  fast    1.067        0.0          0.217        ``s_axi_rresp[0]``
pt_*       setup           slow    -0.864       3.1          2.636        ``pt_in_data[105]``
pt_*       hold            slow    1.411        0.0          0.439        ``pt_in_data[38]``
pt_*       hold            fast    0.600        0.0          0.150        ``pt_in_data[38]``
pt_*       clock-to-out    slow    3.139        3.1          2.433        ``pt_out_data[123]``
pt_*       min clk-to-out  slow    2.348        0.0          0.398        ``pt_out_data[100]``
pt_*       min clk-to-out  fast    1.006        0.0          0.156        ``pt_out_data[100]``
=========  ==============  ======  ===========  ===========  ===========  ===================

Every class meets its budget in the models. The least margin is AXI4-Lite
input hold at the fast corner (61 ps). The final revision's views of R14 move the
margins by up to 0.41 ns (``pt_*`` input setup, 2.222 ns), and every class
still meets its budget. Its least margin is again AXI4-Lite input hold at
the fast corner (99 ps). The figures carry no OCV derate, and
sign-off's port slacks, which do, are the binding ones. The fast model's
clock-to-output times are those of the fast corner (1.025 ns for
``corr_ready``, against 2.502 ns slow). The check fails when the slow model
stands in for the fast one, and also on a fast model written with the slow
corner loaded in the same session, which takes the slow minimum period of
both clocks (6.949 and 5.158 ns in place of 2.885 and 2.088 ns).

==================
8 Final revision
==================

The final revision adds known-bit aiding as an ECO on the base's database.
It keeps the outline, the pins and their shapes, the macro placement, the
supply straps and the clock latency targets, so it drops in for the base
without a change to the chip's floorplan, routing or power connection.
``make views``, run with the build folder of the final revision, writes the
same set of files.

- The abstract must equal the committed base abstract. It blocks every
  occupied layer over the whole die and leaves out the routing-dependent
  antenna figures, so it does not depend on the routing. Abstracts written
  from the placed, the routed and the repaired database of R09 are identical,
  and the final revision's abstract of R14 equals the base's byte for byte.
  Sign-off compares each revision's abstract with the committed one.
- The GDS, the netlist and the parasitics are replaced. The netlist adds the
  aiding logic and its registers.
- The timing models differ, because the final netlist is placed and routed
  anew inside the frozen floorplan. The chip is timed again with the final models.
- The standalone SDCs change only if the project's constraints do. The
  published latency and the port budgets stay the same, and both trees are
  held to them by the same check.

9 Release 1.1
=============

Release 1.1 cuts the block's power with clock gates and changes nothing that
chip integration placed or timed against. The outline, the pins and their
shapes, the macro placement, the supply straps, the published abstract, the
published clock latency of 1.90 ns (slow) and 0.80 ns (fast) within 0.1 ns
for both trees, and every port budget are those of release 1.0. Both
revisions' abstracts equal the committed ``views/siegenite_bte.lef``.

The GDS, netlist, parasitics and timing models are replaced, because both
revisions are laid out anew, so the chip is timed again with the views of
release 1.1. The chip's power budget for the block changes as the table
below gives (SIEGENITE-BTE Specification, section 13). The figures are
those of release 1.1's signed-off layouts (run R19).

===============================  ===========  ===========
Figure                           Base         Final
===============================  ===========  ===========
Power, sustained workload        62.3 mW      60.7 mW
Idle power                       12.6 mW      12.6 mW
Average in the receiver          12.6 mW      12.6 mW
===============================  ===========  ===========

In the idle figure about 5 mW is the pass-through under a random word in
every cycle. The block's current between updates is thus far below its
current during an update, which the chip's supply must allow for: the
sustained workload draws about five times the idle power. The static IR
drop on the sustained workload stays within 3% on each rail.

10 Release 1.2
==============

Release 1.2 adds spare cells for metal-only changes and re-places both
revisions so that global routing keeps its margin over placements. For chip
integration only the cell content changes. The outline, the pins and their
shapes, the macro placement, the supply straps, the published abstract,
the published clock latency of 1.90 ns (slow) and 0.80 ns (fast) within
0.1 ns for both trees, and every port budget are those of release 1.1.
Both revisions' abstracts equal the committed ``views/siegenite_bte.lef``,
which is unchanged.

- The GDS, netlist, parasitics and timing models are replaced, because both
  revisions are laid out anew. The chip is timed again with the views of
  release 1.2.
- The netlist holds 90 groups of spare cells, named ``spare_gNN_*``: 1,260
  gates and flip-flops and 450 tie cells, with their nets
  ``spare_gNN_low_*`` and ``spare_gNN_high_*``. Their outputs drive nothing.
  A chip flow that reads the netlist must keep them: a clean-up of unloaded
  cells would remove the cells that a later metal-only change of the block
  needs. The spare flip-flops hang on the ``clk`` and ``axi_clk`` trees and
  are in no scan chain; the eight chains hold only the design's registers,
  as before.
- The SIEGENITE-BTE Specification gives the plan of the spare cells in
  section 8.7 and the power in section 13. The chip's power budget for the
  block changes as the table gives (run R21).
- The views are written as before, with ``make views`` and ``make
  REVISION=final views`` under ``build/base/views/`` and
  ``build/final/views/``.

===============================  ===========  ===========
Figure                           Base         Final
===============================  ===========  ===========
Power, sustained workload        61.3 mW       60.9 mW
Idle power                       13.6 mW      14.1 mW
Average in the receiver          13.6 mW      14.1 mW
===============================  ===========  ===========

Idle power rose from 12.6 to 13.6 mW (base) and from 12.6 to 14.1 mW
(final) against release 1.1; the 90 spare flip-flops take 0.54 mW of it.

================
11 Release 1.2.1
================

Release 1.2.1 fixes the STATUS gap of releases 1.0 to 1.2 in both revisions
(Interface Specification, section 5.3) by a metal-only change of release
1.2's layouts. The base layers of release 1.2 are kept: every cell, fill
included, stands where release 1.2 placed it, and the change uses spare
cells of group 40. Only the masks of the table below change. The outline,
the pins and their shapes, the supply straps, the published abstract, the
published clock latency and every port budget are those of release 1.2.

=========  ==============================  ==================================
Revision   Masks that change               Masks kept from release 1.2
=========  ==============================  ==================================
Base       Metal1, Via1, Metal2, Via2,     Every base layer, Via4, Metal5,
           Metal3, Via3, Metal4            TopVia1, TopMetal1, TopVia2,
                                           TopMetal2
Final      Metal1, Via1, Metal2, Via2,     Every base layer, TopVia1,
           Metal3, Via3, Metal4, Via4,     TopMetal1, TopVia2, TopMetal2
           Metal5
=========  ==============================  ==================================

- Take the GDS, the netlist, the parasitics and the timing models of the
  ECO builds, ``make REVISION=base_eco1 views`` and ``make
  REVISION=final_eco1 views`` under ``build/base_eco1/views/`` and
  ``build/final_eco1/views/``. The abstract equals the committed
  ``views/siegenite_bte.lef`` and the constraints are unchanged.
- The netlist differs from release 1.2's in one register's input: an AOI21
  and an inverter of the spare group, ``spare_g40_a21oi_2_0`` and
  ``spare_g40_inv_2_0``, now drive the D pin of ``status_b_busy``. The
  other spare cells stay as they were and must be kept.
- Software may take a STATUS read of 0 as idle, provided that no beat
  completed a half in the two core cycles before the read.

Timing and power stay those of release 1.2, as the table gives (run R22).
Release 1.2.2 replaces these layouts (section 12).

===============================  ===========  ===========
Figure                           Base         Final
===============================  ===========  ===========
Setup slack                      +0.577 ns    +0.234 ns
Hold slack, fast                 +0.060 ns    +0.056 ns
Power, sustained workload        61.3 mW      60.9 mW
Idle power                       13.6 mW      14.1 mW
===============================  ===========  ===========

================
12 Release 1.2.2
================

Release 1.2.2 fixes, in both revisions, an update that started on the
first ``clk`` edge at which the core saw ENABLE at 0 and sent an estimate
with the disabling write's SYSTEM (Interface Specification, sections 2.5
and 3.3). Both revisions are laid out anew with this fix and the STATUS fix
of release 1.2.1 in their RTL. The outline, the pins and their shapes, the
pin order, the macro placement, the supply straps, the published abstract,
the published clock latency and every port budget are those of release
1.2, and both revisions write the committed ``views/siegenite_bte.lef``
unchanged. Every mask below TopMetal1 changes.

- Take the views of ``make views`` and ``make REVISION=final views`` under
  ``build/base/views/`` and ``build/final/views/``. The chip is timed again
  with them.
- Software may take a STATUS read of 0 as idle, provided that no beat
  completed a half in the two core cycles before the read.
- A write of CTRL that clears ENABLE cancels every update of the channel
  that has not started by the first ``clk`` edge after its handshake edge.
  Software that disables a channel to give it to another satellite receives
  no estimate of the old signal after that edge.

The table gives the figures for the chip's budgets (run R24). Release
1.2.3 replaces these layouts (section 13).

=================================  ==============  ==============
Figure                             Base            Final
=================================  ==============  ==============
Setup slack                        +0.172 ns       +0.167 ns
Hold slack, fast                   +0.047 ns       +0.063 ns
Mean latency core / AXI, slow      1.995 / 1.936   1.945 / 1.914
Mean latency core / AXI, fast      0.838 / 0.813   0.830 / 0.805
Reset assertion, ``rst_n``         6.513 ns        6.474 ns
Power, sustained workload          61.0 mW         60.4 mW
Idle power                         13.8 mW         13.8 mW
=================================  ==============  ==============

================
13 Release 1.2.3
================

Release 1.2.3 fixes, in both revisions, a cancelled update that came back
when its channel was enabled again and completed a half of the same index
before the update reached the head of the update queue (Interface
Specification, sections 2.4, 2.5 and 3.3). Both revisions are laid out
anew with the fix in their RTL. The outline, the pins and their shapes, the
pin order, the macro placement, the supply straps, the published abstract,
the published clock latency and every port budget are those of release
1.2, and both revisions write the committed ``views/siegenite_bte.lef``
unchanged. Every mask below TopMetal1 changes.

- Take the views of ``make views`` and ``make REVISION=final views`` under
  ``build/base/views/`` and ``build/final/views/``. The chip is timed again
  with them.
- A write of CTRL that clears ENABLE cancels every update of the channel
  that has not started by the first ``clk`` edge after its handshake edge,
  also when software enables the channel again at once. Software that
  disables a channel to give it to another satellite receives no estimate
  of the old signal after that edge, and the new signal's first update
  takes its place in the queue when its first half completes.
- The base's idle power is 14.2 mW, 0.4 mW more than release 1.2.2's and
  above a third of release 1.0's (13.85 mW); the chip's budget for the
  block in idle must allow for it. The final revision's is 13.7 mW.

The table gives the figures for the chip's budgets (run R25). Release
1.2.4 replaces these layouts (section 14).

=================================  ==============  ==============
Figure                             Base            Final
=================================  ==============  ==============
Setup slack                        +0.312 ns       +0.246 ns
Hold slack, fast                   +0.036 ns       +0.054 ns
Mean latency core / AXI, slow      1.915 / 1.905   1.957 / 1.926
Mean latency core / AXI, fast      0.816 / 0.812   0.804 / 0.818
Reset assertion, ``rst_n``         6.016 ns        5.477 ns
Power, sustained workload          61.4 mW         61.7 mW
Idle power                         14.2 mW         13.7 mW
=================================  ==============  ==============

14 Release 1.2.4
================

Release 1.2.4 fixes, in both revisions, STATUS reading 0 while a live
update waited in the update queue behind cancelled entries that were
leaving its head (Interface Specification, section 5.3). QUEUE now reads 1
exactly while the queue holds an update that is not cancelled. Both
revisions are laid out anew with the fix in their RTL, and synthesis keeps
the best of four builds of each netlist. The outline, the pins and their
shapes, the pin order, the macro placement, the supply straps, the
published abstract, the published clock latency and every port budget are
those of release 1.2, and both revisions write the committed
``views/siegenite_bte.lef`` unchanged. Every mask below TopMetal1 changes.

- Take the views of ``make views`` and ``make REVISION=final views`` under
  ``build/base/views/`` and ``build/final/views/``. The chip is timed again
  with them.
- Software may take a STATUS read of 0 as idle also after it has disabled
  channels whose updates were still queued, provided that no beat
  completed a half in the two core cycles before the read.
- Reset assertion from ``rst_n`` reaches its last clear at 6.715 ns in the
  base and 6.808 ns in the final revision, within the core period of
  6.982 ns but later than release 1.2.3's 6.016 and 5.477 ns.

The table gives the figures for the chip's budgets (run R26).

=================================  ==============  ==============
Figure                             Base            Final
=================================  ==============  ==============
Setup slack                        +0.118 ns       +0.094 ns
Hold slack, fast                   +0.077 ns       +0.050 ns
Mean latency core / AXI, slow      1.914 / 1.969   1.988 / 1.906
Mean latency core / AXI, fast      0.814 / 0.842   0.830 / 0.812
Reset assertion, ``rst_n``         6.715 ns        6.808 ns
Power, sustained workload          61.3 mW         60.5 mW
Idle power                         14.0 mW         14.1 mW
=================================  ==============  ==============

==============
15 Speed grade
==============

The speed grade of both revisions runs at 163.68 MHz,
``bte_base_164`` and ``bte_final_164``, for the receiver whose front end
runs its 20.46 MHz sample clock times eight. The grade is a block of its
own layout with the outline, the pins and their shapes, the pin order, the
macro placement, the supply straps and the published abstract of release
1.2.1; both speed grade revisions write the committed
``views/siegenite_bte.lef`` unchanged. A chip at 143.22 MHz keeps the views
of section 14.

- ``clk`` runs at 163.68 MHz (6.109 ns) and ``axi_clk`` at 81.84 MHz
  (12.218 ns), divided by two outside the block with its rising edges
  aligned to every other ``clk`` edge, as before. Scan shift stays at
  25 MHz.
- Each neighbour keeps its share of the period, so the budgets outside the
  block are 2.45 ns on the correlation link, 3.06 ns on the estimate link
  and the scan ports, 5.51 ns on AXI4-Lite and 2.71 ns on each side of the
  pass-through bus, all in ``func``. The pass-through keeps exactly two
  register stages.
- The published clock latency is that of section 4, 1.90 ns at the slow
  corner and 0.80 ns at the fast one; both trees of both speed grade
  revisions keep within 0.1 ns of it (table below).
- The function is that of the revision at 143.22 MHz, cycle for cycle: the
  speed grade's netlists are proved equal to their revision's RTL. The
  layouts and figures of this section are those of run R23, built from
  release 1.2.1's RTL, which lacks the ENABLE fixes of releases 1.2.2 and
  1.2.3 and the STATUS fix of release 1.2.4, and the grade has not been
  laid out or signed off from the RTL of any of them.
- Take the views of ``make REVISION=base_164 views`` and ``make
  REVISION=final_164 views`` under ``build/base_164/views/`` and
  ``build/final_164/views/``: the GDS, the netlist, parasitics at three
  corners, the functional Liberty models at the slow, typical and fast
  corners, the shift models at slow and fast, and the plain SDCs of each
  mode at the slow and fast corners, all with the 163.68 MHz clocks and
  budgets. The file names are those of section 6.

The table gives the speed grade's figures for the chip's budgets (run
R23).

=================================  ==============  ==============
Figure                             Base            Final
=================================  ==============  ==============
Setup slack, sign-off's timing     +0.106 ns       +0.143 ns
Hold slack, fast                   +0.047 ns       +0.038 ns
Mean latency core / AXI, slow      1.842 / 1.934   1.919 / 1.975
Mean latency core / AXI, fast      0.779 / 0.811   0.790 / 0.823
=================================  ==============  ==============

The speed grade is not signed off, and its reset assertion at 6.109 ns
was not timed (section 5 gives the bound at 143.22 MHz), so its views are
for trial integration only.
