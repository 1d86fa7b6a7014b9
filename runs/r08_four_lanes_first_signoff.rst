###################################################
R08 Four lanes to GDS, and the first whole sign-off
###################################################

LANES = 4 (R07) through the whole flow: synthesis, floorplan, scan swap,
power grid, placement, clock trees, global and detailed route, one round of
timing repair on the routed database, fill and the GDS.

::

    Cells, synthesized          62,396 (8,030 flip-flops)
    Die                         2205.60 x 1470.42 um, utilization 49.96 %
    Setup WNS slow, tree        +0.263 ns
    Global route overflow       0
    Router violations           0
    Antenna violations          0 (1 diode)
    Setup WNS slow, routed      -0.057 ns    (flow's nominal extraction)
    Setup WNS slow, repaired    +0.016 ns    (1 cell resized, 5 nets rerouted)
    Hold WHS slow / fast        +0.185 / +0.054 ns
    SRAM clock lead slow / fast 0.836 / 0.351 ns (at least 0.75 ns slow)

The whole sign-off (``signoff run signoff/bte_base.toml``) then ran once on
this layout: 26 checks passed, among them bench, gatesim, coverage, mutants,
equivalence and the RTL match, structure, crossings, placement, grid,
routing, antenna, LVS, DRC (3,088 s), power (89.1 mW on the sustained
workload) and IR drop (0.16%). Three failed and one was open:

::

    FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: est_ready
    FAIL  slack       fail setup/func/slow_1p08V_125C: -0.1691 ns (at least 0),
                      u_sched.u_lag.previous[36] to u_sched.u_lag.lag_im[12];
                      36 of 16983 endpoints miss, by 3.359 ns in all
    ERROR record      runs/signoff.csv has no row for bte_base
    OPEN  goals       logic_cells: 59159 (at most 45000)

Causes and fixes, all in R09:

- ``est_ready``: placement's timing repair restructured the logic behind the
  input buffer and took the buffer into it. The repair stage on the routed
  database (``flow/eco.tcl``) now finds ports that meet logic directly and
  puts a buffer back at each.
- Setup: sign-off times the slow corner with the extraction's capacitance
  times 1.12, the flow timed nominal parasitics. The repair stage now reads
  the extraction scaled per corner (``flow/parasitics.tcl``,
  ``scripts/scale_spef.py``), in which the routed design missed by 0.355 ns,
  and repairs to a margin of 0.03 ns.
- Record: the sign-off run is recorded once the layout passes.
- The cell goal stays open (``signoff/pending``).
