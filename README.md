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

![Placed base revision, three lanes](doc/images/bte_base_placed.png)

The picture shows the placed design of run R03 (commit c14fef5): SRAM pairs
face their channels, the spine runs north to south, and the pass-through
corridor crosses west to east.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow
through placement are complete at full size; the clock tree, routing, GDS and
a whole sign-off run are not done yet. The table gives the specification's
targets against what has been measured, with the run that measured each
figure (see `runs/runs.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Update rate, update_cycles x LANES | at most 640 | 137.94 x 3 = 413.8 | testbench `test=workload`, commit 0ea3f17 |
| Standard cells | about 30,000 | 58,418 at three lanes (missed, see below) | R01 synthesis |
| Setup at the slow corner after placement | WNS no worse than -0.35 ns | no failing endpoint, worst +0.64 ns | R03 placement |
| Hold, slow and fast corners | no violation | -0.70 / -0.29 ns, all 460 at SRAM inputs before the clock tree | R03 placement (open) |
| Outline | 3:2 rectangle | die 2154.72 x 1436.40 um, 1.500 | R03 |
| Utilization, scan-inserted netlist | 50% | 49.91% | R03 |
| Density of every region | at most 65% | 52.5% (spine) to 64.4% (west window) | R03 |
| Static IR drop | within 3% per rail | not measured on this netlist | open |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off function check, commit 0ea3f17 |
| Line and branch coverage | 90% | 98.5% and 97.6% | sign-off coverage check, commit 0668b8c..0ea3f17 |
| Equivalence, synthesized netlist to RTL | proved | proved | CI flow |
| Sign-off | SIGNOFF PASS | not run whole | open |

The cell count is twice the plan. The ACS lanes (7,000 cells each), the lag
products (6,600) and the traceback (8,100) came out at two to three times
their planned sizes, and LANES = 3 is the permitted lane count whose count
lies nearest 30,000. The outline grew with the netlist to keep 50%
utilization. The locked `cells` limit of 60,000 would let synthesis hold
90,000 cells, twice the requirement's scale, so the project holds its own
goal of 45,000 cells, which is missed and listed in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the sign-off command on the RTL and
the bench (lock, design, bench, coverage, mutants), synthesis, floorplan,
scan swap, power grid and placement with their own checks, the floorplan
check and its failing case, equivalence of the synthesized netlist to the
RTL, and the early sign-off on the placed design. Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-poppy` | every testbench run in the four-state simulator |
| `make place` | placed database under `build/lanes3/place/` |
| `make check-floorplan` | the placed design held to the floorplan plan |
| `make eqcheck` | equivalence of the synthesized netlist and the RTL |
| `make early` | sign-off of constraints on the placed design |
| `make sweep` | synthesis at three to six lanes, side by side |

The project needs the installed sign-off command `signoff`, the IHP SG13G2
PDK in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and Python 3, and the four
tools that `tools/README.rst` names with their versions and steps.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `siegenite_bte` |
| `tb/`, `model/`, `tests/` | testbench, bit-exact reference model, generated cases |
| `constraints/` | the SDC of both modes, `func` and `scan_shift` |
| `flow/`, `scripts/` | layout stages and the project's own checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface specification, review table |
| `runs/` | table of runs and a record of each run that decided something |
