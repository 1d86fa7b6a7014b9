##############################################
R09 Repaired layout, whole sign-off (OPEN)
##############################################

The layout of R08 with the two fixes of its record: the repair stage on the
routed database restores the buffer of every port that timing repair had
merged into logic (``est_ready``), and times the extraction scaled to
sign-off's corners (capacitance times 1.12 at the slow corner and 0.88 at
the fast corner). Placement, clock trees and routing are R08's; only the
repair stage and what follows it changed.

The repair stage (``build/lanes4/eco/eco_summary.rpt``):

::

    routed     setup WNS  -0.355  hold WHS slow   0.204 fast   0.051 ns
    round 1    setup WNS  -0.031  hold WHS slow   0.204 fast   0.051 ns  (101 cells changed, 177 nets rerouted)
    round 2    setup WNS   0.011  hold WHS slow   0.204 fast   0.051 ns  (24 cells changed, 55 nets rerouted)
    round 3    setup WNS   0.033  hold WHS slow   0.204 fast   0.051 ns  (1 cells changed, 3 nets rerouted)
    Router violations after the last round: 0

The final stage's checks all passed (placement, supplies, no decap cells,
every net routed, no antenna violation, no router marker, both grids in one
piece), and its clock report gave:

::

    Clock     Corner   Sinks      Min     Mean      Max     Skew   Spread Port mean  Port off
    core_clk  slow      7166    1.688    1.893    2.093    0.405    0.216     1.895     0.079
    core_clk  fast      7166    0.701    0.780    0.867    0.166    0.088     0.779     0.030
    axi_clk   slow       864    1.783    1.894    2.004    0.221    0.032     1.894     0.017
    axi_clk   fast       864    0.752    0.799    0.845    0.093    0.013     0.799     0.007
    Least SRAM clock lead   0.854 ns slow, 0.345 ns fast (at least 0.75 ns slow)

The published latency targets, 1.90 ns slow and 0.80 ns fast, were set from
these means. Sign-off's own clock arrivals (mean over the registers of each
clock, its own extraction) are 1.948 and 1.910 ns slow and 0.849 and
0.819 ns fast, also within 0.1 ns of the targets.

``make own-checks`` on this layout: the scan flush of the final netlist
passed on all eight chains (7 x 1,023 to 1,024 and 864 flip-flops, every
bit checked) and rejected the copy with two chains' heads swapped; the
four-state reset runs passed and rejected the copy without the AXI reset;
the floorplan check passed every item and failed its bad case; the latency
check passed and rejected targets 0.3 ns off.

The whole sign-off, ``signoff run signoff/bte_base.toml --record``, took
3,154 s, most of it the DRC deck. Its verdict lines:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  structure    7 of 7 items passed, 81 s
    PASS  placement    3 of 3 items passed, 138 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  crossings    4 of 4 items passed, 206 s
    PASS  antenna      1 of 1 items passed, 223 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  macros       7 of 7 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  electrical   19 of 19 items passed, 442 s
    PASS  slack        39 of 39 items passed, 447 s
    PASS  corners      12 of 12 items passed, 447 s
    PASS  power        4 of 4 items passed, 783 s
    PASS  rtl          7 of 7 items passed, 819 s
    PASS  exceptions   3 of 3 items passed, 821 s
    PASS  clocks       16 of 16 items passed, 821 s
    PASS  constrained  19 of 19 items passed, 821 s
    PASS  sdc          23 of 23 items passed, 822 s
    PASS  routing      6 of 6 items passed, 940 s
    PASS  ir           2 of 2 items passed, 1009 s
    PASS  gatesim      24 of 24 items passed, 1054 s
    PASS  lvs          10 of 10 items passed, 1271 s
    PASS  mutants      2 of 2 items passed, 1449 s
    PASS  drc          3 of 3 items passed, 3154 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bte_base (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Figures: setup slack +0.073 ns (scan_shift, slow; func slow +0.076 ns), hold
slack +0.054 ns (fast), power 89.1 mW on the sustained workload, static IR
drop 0.16% (1.9 mV), wire length 4.34 m in 546,588 vias, 73,966 placed cells,
update_cycles x LANES = 459.76, line and branch coverage 98.5% and 97.8%,
mutants 28 of 30 and 20 of 20. The one open item is the project's goal of
45,000 logic cells (59,159), listed in ``signoff/pending``. The run wrote
``runs/signoff.csv``, against which later runs' figures are compared.
