# SIEGENITE-BTE

SIEGENITE-BTE is the open-loop block tracking estimator of an assisted GNSS
receiver. For each of 16 channels it takes blocks of eight complex correlator
taps, searches a 32-bin frequency grid with an 8-state trellis over the data
bits, traces back the best hypothesis, wipes the bits from the older blocks
and reports frequency, carrier phase and code delay in a 128-bit estimate
word. Assisted Doppler and code phase come in over AXI4-Lite. A 136-bit
pass-through bus crosses the block in exactly two register stages. The block
is built flat in IHP SG13G2 at 143.22 MHz with twelve 256x64 SRAMs. This is
the base revision, sign-off name `bte_base`; the final revision adds
known-bit aiding.

![Routed base revision, four lanes](doc/images/bte_base_routed.png)

The picture shows the routed design of run R09 (commit 0643355, made by
`make doc-picture`): SRAM pairs face their channels, where most of the
Metal5 wiring runs, the spine runs north to south, and the pass-through
corridor crosses west to east between its two fenced stages.

## Status

The design is **not signed off**: the whole sign-off run of R09 passed 28
checks, in both modes, and left one open, the project's own goal of 45,000
logic cells, which is listed in `signoff/pending` and gives SIGNOFF OPEN.
Excerpts of its reports are in `runs/r09_signoff.rst`. The RTL is frozen at commit
57be84c (four lanes); a later RTL change needs a reason from a report, a
review or a failing test, named in its commit. The final revision is not
built. The table gives the specification's targets against what has been
measured, with the run that measured each figure (see `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Update rate, update_cycles x LANES | at most 640 | 114.94 x 4 = 459.8 | R09 sign-off bench, commit 0643355 |
| Standard cells | about 30,000 | 62,396 at four lanes (59,159 logic; missed, see below) | R08 synthesis, commit 57be84c |
| Setup, every mode and corner | no violation | worst +0.073 ns (slow corner; +0.076 ns in `func`) | R09 sign-off slack |
| Hold, slow and fast corners | no violation | +0.201 ns slow, +0.054 ns fast | R09 sign-off slack |
| SRAM clock ahead of its flip-flops, slow | at least 0.75 ns | 0.854 ns (0.345 ns fast) | R09 clock report |
| Published mean clock latency, both trees | within 0.1 ns of 1.90 ns slow, 0.80 ns fast | 1.893 / 1.894 ns slow, 0.780 / 0.799 ns fast | R09 `make check-latency` |
| Outline | 3:2 rectangle | die 2205.60 x 1470.42 um, 1.500 | R08 |
| Utilization, scan-inserted netlist | 50% | 49.96% | R08 |
| Density of every region | at most 65% | 53.9% (west window) to 58.6% (lane channel 0) | R08 floorplan check |
| Global route | no overflow | 0 | R08 |
| Router and antenna violations, DRC, LVS | none | none | R09 sign-off |
| Static IR drop | within 3% per rail | 0.16% (1.9 mV), fed at the TopMetal1 pins | R09 sign-off ir |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | R09 sign-off |
| Line and branch coverage | 90% | 98.5% and 97.8% | R09 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the cell goal is open | R09 |

The cell count is twice the plan. The ACS lanes (7,075 cells each), the lag
products (6,683) and the traceback (8,255) came out at two to three times
their planned sizes. Three lanes, the count nearest 30,000, were built
first, but their crossbar overflowed the channel mouths at global route
(R04 to R07); four lanes, the plan's count, each use their own banks and
route cleanly (R08). The outline grows with the netlist to keep 50%
utilization. The locked `cells` limit of 60,000 lets synthesis hold 1.5
times that, 90,000 cells, three times the requirement's scale, so the
project holds its own goal of 45,000 logic cells, which is missed and
listed in `signoff/pending`.

Known weaknesses, not fixed:

- Two mutants survive in the scheduler (`bte_sched.sv` lines 333 and 527).
  Each adds SRAM reads whose data nothing loads: a metric read in every phase
  of a period, and a survivor read on every bank at a traceback read. A
  reading of the schedule found no output that they change, so no test was
  added; this was not proved.
- The code-delay fit is biased near zero (0.83 d), as the specification says.
- The flow times nominal parasitics until the routed repair stage, which
  reads the extraction scaled to sign-off's corners (1.12 and 0.88 on
  capacitance).
- Eight chains of about 1,024 flip-flops are flushed by the project's own
  bench; no ATPG was run.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command on the RTL and
the bench (lock, design, bench, coverage, mutants), synthesis, floorplan,
scan swap, power grid and placement with their own checks, the floorplan
check and its failing case, equivalence of the synthesized netlist to the
RTL, and the early sign-off on the placed design, in about 8 minutes on 8
threads. Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-4state` | every testbench run in the four-state simulator |
| `make place` | placed database under `build/base/place/` |
| `make gds` | clock trees, routing, repair on the routed database, fill and `build/base/final/final.gds` |
| `make signoff` | everything to GDS, the own checks with their failing cases (scan flush of the final netlist, four-state reset runs, floorplan, clock latency), the clock report, and `signoff run signoff/bte_base.toml` |
| `make global-route` | the route stage to the end of global route, for the congestion map (`scripts/congestion_map.py`) |
| `make check-floorplan` | the placed design held to the floorplan plan |
| `make equiv` | equivalence of the synthesized netlist and the RTL |
| `make early` | sign-off of constraints on the placed design |
| `make doc-picture` | the README's picture, with ImageMagick's `convert` |
| `make views` | the hand-off views (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of each mode) under `build/base/views/` |
| `make check-views` | the standalone SDCs against the project's, and the Liberty port timing against the budgets, each with its failing case |
| `make publish-abstract` | copies the built abstract to `views/siegenite_bte.lef`, which sign-off compares with each revision's |

The project needs the installed sign-off command `signoff`, which alone signs
the design off, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, Verilator,
KLayout and Python 3, and the four tools that `tools/README.rst` names with
their versions and the step that each runs.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `siegenite_bte` |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated cases |
| `constraints/` | the SDC of both modes, `func` and `scan_shift` |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface specification, integration notes, review table |
| `views/` | the published abstract |
| `runs/` | table of runs and a record of each run that decided something |
