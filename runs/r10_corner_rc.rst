################################################################
R10 Frozen outline, and corner RC from placement to global route
################################################################

Up to R09 the flow timed placement, the clock trees and global routing with
the kit's nominal wire values, and only the repair stage on the routed
database read the extraction scaled to sign-off's corners (capacitance times
1.12 at the slow corner and 0.88 at the fast one). Repair at global route
therefore spent slack that the scaled extraction then took back: R09's routed
database started at -0.355 ns and needed three repair rounds. The floorplan
also still derived the outline from the netlist, although it had been
published at the RTL freeze.

Fixes:

- The published die, core and pass-through pin heights stand once in
  ``flow/settings.tcl``. The floorplan takes its core from there, stops if
  the grid would move it, and places every pass-through pin at its published
  height. ``make check-floorplan`` reads the same figures and has three new
  items (``outline_die``, ``outline_core``, ``passthrough_published``). The
  bad case now also has a die one track taller, a core without its top row
  and the ``pt_*_ctrl[3]`` pair one track high. It failed on all three new
  items as well as the three old ones.
- ``set_corner_rc`` in the flow settings gives every corner the kit's wire
  values with the capacitance scaled as ``scripts/scale_spef.py`` scales the
  extraction, resistance kept. Placement, the clock trees, global routing,
  repair and the final reports all call it, and the factors stand in one
  place, which the repair stage also reads.
- ``flow/report_acs.tcl`` reports the ACS loop and the worst scan shift path
  in the final stage.

The final DEF of the rebuilt layout has R09's DIEAREA, all 383 rows and all
609 PINS entries, supplies included, unchanged. Both runs below use the same
netlist, synthesized again at 4 threads and equal to R09's, and layout ran
at 8 threads.

The table gives the flow's own figures. Placement and the tree use placement
estimates and global route uses global-route estimates, each with the RC of
its run. The routed figures use the extraction scaled to the corners in both
runs. Utilization is that of report_design_area (cells and macros over the
core), with the design area in um2. The scan-inserted netlist stays at
49.96% in both runs. The rerun of R09's scripts stopped at global route, so
its later figures are those of R09's own build (``build/lanes4``), which it
matched exactly up to there.

==================================  ==================  ==================
Figure                              R09 scripts         Corner RC
==================================  ==================  ==================
Placement, setup WNS / TNS slow     +0.383 / 0 ns       +0.393 / 0 ns
Placement, hold WHS fast            -0.294 ns (1)       -0.296 ns (1)
Placement, utilization              70% (2,206,453)     70% (2,202,557)
Tree, setup WNS / TNS slow          +0.263 / 0 ns       +0.286 / 0 ns
Tree, hold WHS fast                 +0.051 ns           +0.050 ns
Tree, hold buffers                  16                  80
Tree, utilization                   71% (2,234,387)     71% (2,231,773)
Global route, setup WNS / TNS       +0.346 / 0 ns       -0.180 / -4.961 ns
Global route, hold WHS fast         +0.032 ns           +0.025 ns
Global route, overflow / usage      0 / 25.73%          0 / 24.77%
Global route repaired, WNS          +0.081 ns           +0.056 ns
Global route repaired, hold fast    +0.054 ns           +0.055 ns
Routed, setup WNS slow              -0.355 ns           +0.219 ns
Repair rounds, final WNS            3, +0.033 ns        1 (2), +0.219 ns
Router violations, diodes           0, 1                0, 3
Final design area                   2,242,354 um2       2,247,257 um2
Sign-off setup / hold (3)           +0.073 / +0.054 ns  +0.309 / +0.042 ns
==================================  ==================  ==================

(1) Hold into the SRAMs is left to the clock tree in both runs. (2) The one
round put the buffer back on ``est_ready``, as in R09; setup and hold needed
no repair. (3) Sign-off's slack group alone for the corner-RC layout
(``signoff run signoff/bte_base.toml --only slack``), R09's whole sign-off
for the other.

At global route the scaled estimate reads more pessimistic than the scaled
extraction, so repair at global route leaves margin that the routed layout
keeps. The five endpoints below were timed on R09's own databases. The two
estimates are global-route estimates on its repaired global routes, and the
extraction is the repair stage's first scaled extraction of its routed
database.

=======================================  ==========  ==========  ==========
Endpoint (slack in ns at slow)           Nominal     Scaled      Scaled
                                         estimate    estimate    extraction
=======================================  ==========  ==========  ==========
``g_lane[2].u_lane.rotated[10]``         +0.454      -0.314      +0.459
``u_estimator.est_frequency[23]``        +0.888      -0.203      +0.764
``u_traceback.c2_sum_im[86]``            +0.179      -0.669      +0.105
``g_lane[3].u_lane.shadow[13]``          +0.684      -0.176      +0.363
``u_sched.u_lag.lag_re[18]``             +0.233      -0.269      -0.203
Worst of all                             +0.084      -0.669      -0.355
=======================================  ==========  ==========  ==========

The nominal estimate was 0.44 ns optimistic on the lag broadcast
(``lag_re``), which set R09's routed WNS. The scaled estimate is within
0.07 ns there, and 0.5 to 1.0 ns pessimistic on the local arithmetic of the
lanes, traceback and estimator. In the corner-RC run these paths failed at
global route (``u_traceback.rotated[33]`` first, 276 endpoints at the start
of setup repair). Repair at global route resized 5,118 cells (3,943 up)
against 2,189 in R09, for 0.2% more area, and the routed layout keeps
+0.219 ns. Routability did not suffer: overflow stayed at 0, track usage
fell from 25.73% to 24.77%, and the router left no violation. Hold at the
fast corner is unchanged in the flow (+0.050 ns routed). After the tree,
136 endpoints at the pass-through's first stage need hold padding in both
runs. R09's tree stage resized 121 cells and added 16 buffers for them, the
corner-RC run resized 56 and added 80. The repair stage's summary:

::

    routed     setup WNS   0.219  hold WHS slow   0.196 fast   0.050 ns
    round 1    setup WNS   0.219  hold WHS slow   0.196 fast   0.050 ns  (1 cells changed, 0 nets rerouted)
    Router violations after the last round: 0

The ACS loop (``build/base/final/acs_loop.rpt``) at slow with the scaled
extraction. Reg-reg runs from the launch clock pin to the D pin:

::

        Slack   Reg-reg  Lane               Start -> end
        0.590     5.780  u_sched.g_lane[0]  ...g_lane[0].u_lane.path_metric[65]$_DFF_P_/Q -> ...path_metric[109]$_DFF_P_/D
        0.590     5.779  u_sched.g_lane[0]  ...g_lane[0].u_lane.path_metric[65]$_DFF_P_/Q -> ...path_metric[110]$_DFF_P_/D
        0.595     5.790  u_sched.g_lane[0]  ...g_lane[0].u_lane.path_metric[65]$_DFF_P_/Q -> ...path_metric[111]$_DFF_P_/D
        0.595     5.762  u_sched.g_lane[3]  ...g_lane[3].u_lane.path_metric[1]$_DFF_P_/Q -> ...path_metric[10]$_DFF_P_/D
        0.604     5.763  u_sched.g_lane[3]  ...g_lane[3].u_lane.path_metric[1]$_DFF_P_/Q -> ...path_metric[15]$_DFF_P_/D

The same report on R09's final database gives +0.136 ns and 6.234 ns in lane
1. Neither layout meets the specification's ACS budget of 4.9 ns register to
register. With the aiding patch on the compare path, the final revision
starts from a loop with 0.59 ns of slack.

The worst setup path in scan_shift mode (``scan_shift_setup.rpt``, with the
reset bounded by one shift period) is an AXI read at +19.277 ns, from
``s_axi_araddr[6]`` to ``u_regs.s_axi_rdata[7]``. Sign-off gives +19.235 ns
for the same path. Before that bound was merged the worst path was the
reset's recovery into ``u_corr_sram_0.rd_data[52]`` at +0.962 ns (R09 at
+0.048 ns).

Not checked or not met:

- Only sign-off's slack group ran on the new layout. Its worst hold is
  +0.042 ns (R09 +0.054 ns), on the scan hop ``u_sv_sram_3.pin_din[9]`` to
  ``g_lane[3].u_lane.survivors[16]/SCD``. The flow reads +0.099 ns there.
  Behind the lane's clock gate, sign-off's capture clock arrives 0.169 ns
  after the launch clock and the flow's 0.112 ns after. The 0.057 ns between
  them lies in the timing of the clock nets and was not closed.
- The AXI tree's mean latency at slow is 1.949 ns against the core tree's
  1.883 ns (R09 1.894 and 1.893). The tree stage matched the two by the
  scaled placement estimate and added one more delay buffer than R09. Both
  trees stay within 0.1 ns of the published 1.90 ns (``make
  check-latency``), but the AXI tree's margin fell to 0.051 ns.
- The scan flush, the four-state reset runs and the rest of sign-off were
  not run on this layout.
- The floorplan check still holds utilization to 50 +- 2%, which the final
  revision's 54% will not meet.
