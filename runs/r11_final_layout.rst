####################################################
R11 Final revision's layout on the base's database
####################################################

The final revision is laid out as an ECO on the base's database. Its first
stage (``flow/final_floorplan.tcl``) reads the base's power-grid database
(``build/base/pdn/pdn.odb``), which holds the frozen outline, rows, tracks,
pins, macros with their halos, the grid, the soft blockages and the two
pass-through fences. It takes the base's cells and nets out, puts the final
netlist in, and returns the fences' registers to their groups. The base's
scan swap, placement with scan stitching, clock trees, routing, repair stage,
fill and GDS then run unchanged under ``build/final``. With the base's RTL as
stand-in, the first stage gave a netlist equal to the base's floorplan
netlist, cell for cell and pin for pin, and the base's rows, tracks, pins,
blockages, fences and grid wiring unchanged in its DEF.

Cells placed again
==================

The standard cells are placed again inside the frozen floorplan rather than
kept in their places, for three reasons read from the base and the final
netlist:

- Synthesis names gates by position. Of the base's 54,366 gates, 44,394
  names recur in the final netlist but only 4,901 of them on the same cell,
  while 8,026 of 8,030 registers keep their names. A placement-preserving ECO
  would keep little more than the registers.
- The aiding adds 677 registers and 77,168 um2 of scan-inserted cell area
  (7.6%), most of it in the lanes. The lane channels stood at 58.1 to 58.7%
  at the base's placement, about 136,400 um2 each. The same area added to the four
  lane channels would take them to about 72%, over the 70% ceiling, and
  every new cell would squeeze in beside the ACS logic on the compare path.
- Placed again with the base's padding and density target, the placer
  spreads the new logic into the spine and the windows (table below), and
  every region stays under 70%.

Sign-off's [frozen] check therefore keeps the ports, their pins and order,
the outline and the TopMetal1 grid, but not the placement or the netlist.
No keep item expresses macro placement alone, so ``make check-floorplan``
with ``REVISION=final`` compares every macro's origin and orientation with
the base's final DEF (``macro_placement_base``).

Runs
====

- R11a: stand-in (base RTL), scripts before the corner RC of R10 (commit
  555c1f0). It reached GDS with no overflow, no router violation and no
  repair round.
- R11b: stand-in, scripts with the corner RC (4ef0dcd). Global route
  overflowed on 56 track edges and the route stopped. The placement differs
  from the base's only by the order in which the cells were created. 43 of
  the edges are horizontal, at the east end of the west window channel
  (x 612 to 720 um, y 1130 to 1310 um), next to the spine, on the nets of
  the window SRAMs' address pins and of the lag products.
- R11c: aiding patch (4ef0dcd). GDS, no overflow, no violation, two repair
  rounds. The AXI tree missed the published latency:

  ::

      FAIL  axi_clk   slow  mean 2.058 ns, target 1.90 +- 0.10 ns

- R11d: aiding patch with the register-delay fix below (f6209aa). GDS, and the
  floorplan and latency checks pass.

The AXI tree is matched to the core tree, and the core tree's delay buffers
are added until the SRAM clock lead reaches 1.05 ns. In the final netlist,
and in the R11b stand-in, the register tree came out 0.18 ns shorter
against the SRAM clock pins (lead 0.731 ns before delay, base 0.911 ns).
Each delay buffer moves the lead by 0.133 ns, so the third buffer took it to
1.130 ns and both trees 0.13 ns later than needed. The loop in
``flow/cts.tcl`` now stops, as the AXI loop does, once the next buffer would
overshoot the target by more than half its step. The base's tree needs one
buffer either way, and its rebuilt clock tree database is byte for byte the
same as before the change.

Figures
=======

The table compares the rebuilt base (R10's scripts, this branch's build)
with the final runs. Placement and the tree are timed with placement
estimates, global route with global-route estimates, both with each corner's
RC. The repair stage and the final stage read the extraction scaled to the
corners. Densities count the scan-inserted netlist's cells only.

=================================  ===========  ===========  ===========  ===========
Figure                             Base         R11a         R11c         R11d
=================================  ===========  ===========  ===========  ===========
Cells, registers                   62,408       62,408       67,575       67,575
                                   8,030        8,030        8,707        8,707
Synthesized cell area (um2)        905,444      905,444      972,785      972,785
Scan-inserted area (um2)           1,022,001    1,022,001    1,099,169    1,099,169
Utilization                        49.96%       49.96%       53.73%       53.73%
Lane channels 0 to 3               58.7 58.5    58.4 58.4    62.2 62.0    62.2 62.0
                                   58.1 58.3    58.1 58.2    62.6 63.2    62.6 63.2
Windows west, east                 59.2 57.5    60.3 57.5    60.7 62.0    60.7 62.0
Spine, corridor                    56.0 16.2    56.0 16.3    60.3 16.3    60.3 16.3
Placement, setup WNS slow          +0.393       \-           +0.286       +0.286
Placement, hold WNS fast (1)       -0.296       -0.294       -0.297       -0.297
Tree, setup WNS slow               +0.286       +0.456       +0.380       +0.380
Tree, hold WNS fast                +0.050       +0.045       +0.051       +0.050
Register tree delay buffers        1            2            3            2
Global route, setup WNS slow       -0.180       +0.363 (2)   -0.197       -0.188
Global route, hold WNS fast        +0.025       \-           -0.005       -0.024
Global route repaired, setup       +0.056       \-           +0.200       +0.180
Global route overflow              0            0            0            0
Routed, setup WNS slow             +0.219       +0.079       -0.296       +0.055
Repair rounds                      1 (3)        0            2            0
After repair, setup / hold fast    +0.219       +0.079       +0.031       +0.055
                                   +0.050       +0.050       +0.071       +0.059
Router violations, diodes          0, 3         0, 2         0, 1         0, 1
ACS loop slack, slow               +0.590       \-           +0.536       +0.701
core_clk mean slow / fast          1.883 0.777  \-           1.990 0.824  1.868 0.772
axi_clk mean slow / fast           1.949 0.819  \-           2.058 0.864  1.940 0.814
Least SRAM clock lead slow         0.913        \-           0.967        0.858
=================================  ===========  ===========  ===========  ===========

(1) Hold into the SRAMs is left to the clock tree. (2) R11a timed global
route with the nominal wire values. (3) The one round puts the buffer back
on ``est_ready``; setup and hold needed none. A dash is a figure that R11a's
reports did not give.

The worst ACS loop of R11d (``build/final/final/acs_loop.rpt``), metric
register to metric register in one lane at the slow corner, closes with
0.70 ns to spare:

::

        Slack   Reg-reg  Lane               Start -> end
        0.701     5.709  u_sched.g_lane[3]  ...g_lane[3].u_lane.path_metric[50]$_DFF_P_/Q -> ...path_metric[95]$_DFF_P_/D
        0.731     5.643  u_sched.g_lane[2]  ...g_lane[2].u_lane.path_metric[97]$_DFF_P_/Q -> ...path_metric[127]$_DFF_P_/D
        0.736     5.653  u_sched.g_lane[0]  ...g_lane[0].u_lane.path_metric[122]$_DFF_P_/Q -> ...path_metric[63]$_DFF_P_/D

The aiding puts one multiplexer on each state's decision (the registered
mask selects the predicted sign over the compare), and its select comes from
a register, so the loop gains about one gate. The loop needs neither a
change of the patch's RTL nor of the lanes' placement. Like the base, it
does not meet the specification's ACS budget of 4.9 ns register to
register.

Checks on R11d
==============

``make REVISION=final check-floorplan`` passed every item, among them:

::

    PASS  macro_placement_base         12 macros at the base's origins and orientations
    PASS  utilization                  53.73 % of 2045782 um2 free, scan.def (target 54 +- 2; placed 56.77 %)
    PASS  density_lane_3                63.2 % of   136461 um2 free (max 70;  70.0 % with placement cells)

Its bad case failed on eight items, ``macro_placement_base`` among them. The
same check failed R11a's utilization (49.96% against 54 +- 2%), as it must
on the base's netlist. ``make REVISION=final check-latency`` passed and its
bad case rejected both the targets 0.3 ns off and a lead of 1.5 ns:

::

    PASS  core_clk  slow  mean 1.868 ns, target 1.90 +- 0.10 ns
    PASS  core_clk  fast  mean 0.772 ns, target 0.80 +- 0.10 ns
    PASS  axi_clk   slow  mean 1.940 ns, target 1.90 +- 0.10 ns
    PASS  axi_clk   fast  mean 0.814 ns, target 0.80 +- 0.10 ns
    PASS  SRAM clock lead slow 0.858 ns, at least 0.75 ns

``signoff run signoff/bte_final.toml --only frozen,structure`` against the
rebuilt base's final DEF:

::

    PASS  structure    7 of 7 items passed, 51 s
            note: unread inputs that are listed: 19
    PASS  frozen       5 of 5 items passed, 152 s

The frozen items were ports, pins, pin_order, outline and the TopMetal1
layer, each with no change. Its figures show how little of the base's
placement was left to keep: 25,980 cells added, 19,734 removed, 37,750
resized and 53,759 moved. The AID register reads no bit of the write data's
top byte, so the base's list of unread inputs holds unchanged.

``signoff run signoff/bte_final.toml --only slack,electrical --out
build/signoff/final_slack`` on the R11d layout took 214 s:

::

    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        39 of 39 items passed, 214 s
    figures: period_ns=6.982 setup_slack_ns=0.10595 hold_slack_ns=0.051304

The worst setup path is an SRAM read capture (``u_corr_sram_3.read_done`` to
``u_corr_sram_3.rd_data[28]``, +0.106 ns at slow), and the worst hold is
``u_pm_sram_1.pin_din[0]`` into its SRAM at the fast corner (+0.051 ns).

After the merge of main at 0bc7d77, whose constraint change touches the
scan shift mode alone, both revisions were built again and gave the same
figures as above. The final layout's abstract, written by ``make
REVISION=final build/final/views/siegenite_bte.lef``, is byte for byte the
base's published abstract (``views/siegenite_bte.lef``).

Not checked or not met
======================

- The R11b stand-in's overflow at the west window's mouth was not fixed. It
  shows that the base's routing margin there depends on the placement's
  draw: the R11d global route has its tightest area at the same place
  (x 763 to 792 um, 112% of what detailed routing can fill), while the
  base's tightest area lies at the east edge.
- Of sign-off, only the frozen, structure, slack and electrical groups ran
  on the final layout; its [[rebuilt]] comparison of the abstract did not
  run. The scan flush, the four-state reset runs, the other views and
  equivalence were not run either.
- The testbench patch had not landed, so the final's bench was not run and
  an empty patch stood in for it in the build.
- The AXI tree's margin at slow is 0.060 ns, and the least SRAM clock lead
  0.858 ns, 0.11 ns above its minimum.
