# SIEGENITE-BTE

SIEGENITE-BTE is the open-loop block tracking estimator of an assisted GNSS
receiver. For each of 16 channels it takes blocks of eight complex correlator
taps, searches a 32-bin frequency grid with an 8-state trellis over the data
bits, traces back the best hypothesis, wipes the bits from the older blocks
and reports frequency, carrier phase and code delay in a 128-bit estimate
word. Assisted Doppler and code phase come in over AXI4-Lite. A 136-bit
pass-through bus crosses the block in exactly two register stages. The block
is built flat in IHP SG13G2 at 143.22 MHz with twelve 256x64 SRAMs, in two
revisions with one outline, one pin placement and one macro placement: the
base revision `bte_base`, and the final revision `bte_final`, which adds
known-bit aiding and is built from the base's database as an ECO.

![Routed base revision, four lanes](doc/images/bte_base_routed.png)

The picture shows the routed base of the first release 1.1 layout with the
published pins (run R18, made by `make doc-picture`): SRAM pairs face their channels, where most of the
Metal5 wiring runs, the spine runs north to south, and the pass-through
corridor crosses west to east between its two fenced stages.

## Status

Release 1.0.1 of both revisions is signed off: one `make signoff
FLOW_THREADS=8` from a clean clone of commit 082e5e7 beside the locked
files, with an empty build folder, built the base and then the final
revision to GDS, ran every own check with its failing case, wrote and
checked both revisions' hand-off views, the plain SDCs and shift-mode models
included, and gave **SIGNOFF PASS** for `bte_base` (30 checks) and for
`bte_final` (31 checks, the frozen outline, pins and macros included) in 150
minutes (run R17). The `lock` check found the testbench, its models and
cases and the limits equal to the locked copies. Both final DEFs are byte
for byte those of release 1.0 rebuilt (R16), every recorded figure equals
`runs/signoff.csv`, and both revisions' abstracts equal the published
`views/siegenite_bte.lef`. The release runs are in the section Releases, and
excerpts of the reports in `runs/r17_release_1_0_1.rst`. The time of a
sign-off follows the machine's load: R15 took 136 minutes, and the same base
GDS took 3,311 s, 3,970 s and 3,478 s in DRC within `make signoff` (R15,
R16, R17) and 1,072 s in a release run (R15).

### Release 1.1, power recovery, not yet signed off

Release 1.1 adds 69 clock gates to the register groups that hold for many
cycles (specification, sections 7.4, 12.1 and 13). It is built and measured
but not signed off: no `make signoff` of its sources has run yet, and the
release table below still ends at 1.0.1. On the first layouts (R18):

| Figure | Goal | `bte_base` | `bte_final` | Run |
|---|---|---|---|---|
| Power, sustained workload, 1.0 | | 89.4 mW | 92.7 mW | R17 |
| Power, sustained workload, 1.1, first layouts | at most 76.0 / 78.8 mW | 61.9 mW | 59.9 mW | R18, sign-off `power` alone |
| Power, 1.1, layouts with the published pins | at most 76.0 / 78.8 mW | 62.3 mW | 60.7 mW | R18, sign-off `power` alone |
| Idle power, 1.0 | | 41.56 mW | 45.13 mW | R18 `make idle-power-ref` |
| Idle power, 1.1, first layouts | at most a third of 1.0's | 12.43 mW (0.299) | 12.91 mW (0.286) | R18 `make idle-power` |
| Receiver average, GPS L1 / Galileo E1, 1.0 | | 41.56 / 41.58 mW | 45.13 / 45.15 mW | R18 |
| Receiver average, GPS L1 / Galileo E1, 1.1 | | 12.44 / 12.45 mW | 12.91 / 12.93 mW | R18 |
| Clock-gate pulses, held enables caught | as the specification's table, every one | 91 of 91, 91 of 91 | 91 of 91, 91 of 91 | R18 |
| Mean clock latency, core / AXI, slow | within 0.1 ns of 1.90 ns | 1.855 / 1.946 ns | 1.944 / 1.920 ns | R18 `make check-latency` |
| Setup and hold, flow's report | no violation | none | none | R18 |

What remains for release 1.1: one `make signoff` of both revisions from a
clean clone, which rebuilds both layouts with the published pins and runs
the idle power again, and both release runs. The first attempt was stopped
when it found the base's abstract changed (its ports had moved), and a
second ran out of disk space. The weaknesses that release 1.1 adds are
listed with the others below.

Open: the items under "Known weaknesses" below. None of them fails a sign-off
check, and `signoff/` holds no pending list.

The RTL of the base is frozen at commit 57be84c (four lanes). The final
revision is the base with the aiding patches of `eco/`, laid out again
inside the base's frozen outline, pins, macros and power grid.

The table gives the specification's targets against what was measured, with
the run that measured each figure (see `runs/runs.rst`). R17 is the single
`make signoff` of both revisions of release 1.0.1. R15 (release 1.0) and,
before it, R13 and R14 gave the same figures on the same layouts.

| Target | Specification | `bte_base` | `bte_final` | Run |
|---|---|---|---|---|
| Update rate, update_cycles x LANES | at most 640 | 114.94 x 4 = 459.8 | 114.94 x 4 = 459.8, aided | R17 bench |
| Standard cells | about 30,000 and 32,500 (estimates); planned 60,000 and 67,500 (locked) | 62,396 (59,159 logic) | 67,563 (63,897 logic) | R17 size |
| Setup, both modes, slow and fast | no violation | +0.309 ns | +0.106 ns | R17 slack |
| Hold, both modes, slow and fast | no violation | +0.042 ns fast, +0.194 ns slow | +0.051 ns fast, +0.173 ns slow | R17 slack |
| ACS loop, register to register, slow | closes at 6.982 ns (plan 4.9 ns) | 5.780 ns, +0.590 ns | 5.709 ns, +0.701 ns | R17 final stage |
| SRAM clock lead, slow | at least 0.75 ns | 0.913 ns | 0.858 ns | R17 clock report |
| Mean clock latency, core / AXI | within 0.1 ns of 1.90 ns slow, 0.80 ns fast | 1.883 / 1.949 slow, 0.777 / 0.819 fast | 1.868 / 1.940 slow, 0.772 / 0.814 fast | R17 `make check-latency` |
| Outline | 3:2, die area 3,243,000 to 3,243,300 um2 | 2205.60 x 1470.42 um, 3,243,160 um2 | the same, frozen | R17 goals |
| Utilization, scan-inserted netlist | 50% base, near 54% final | 49.96% | 53.73% | R17 floorplan check |
| Density of every region | at most 65% base, 70% final | 56.0% to 59.2% (corridor 16%) | 60.3% to 63.2% (corridor 16%) | R17 floorplan check |
| Pins and macros | identical in both revisions | published | equal to the base | R17 frozen, floorplan check |
| Abstract | final equals base | published `views/siegenite_bte.lef` | equal | R17 rebuilt |
| Global route overflow, router and antenna violations, DRC, LVS | none | none | none | R17 |
| Static IR drop | within 3% per rail | 0.09% (1.1 mV) | 0.08% (0.97 mV) | R17 ir |
| Static IR drop, one TopVia2 a strap | within 3% per rail | 0.57% (6.8 mV) | 0.59% (7.0 mV) | R16 `make ir-feed` |
| Power, sustained workload | | 89.4 mW | 92.7 mW | R17 power |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | R17 mutants |
| Line and branch coverage | 90% | 98.5% and 97.8% | 99.6% and 99.1% | R17 coverage |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R17 |

Known weaknesses, not fixed:

- Release 1.1 is not signed off (see above), and its power and idle
  figures come from layouts whose ports were not at the published places.
- Idle power is judged with the timer of sign-off's power check, which adds
  each flip-flop's unconditional clock-pin power to the power of its state.
  The router's own timer counts it once, and by it idle power fell from
  28.87 to 10.89 mW (base, 0.377) and from 31.62 to 11.36 mW (final,
  0.359), which misses a third (R18). About 5 mW of either figure is the
  pass-through under the testbench's random word in every cycle, which the
  interface specification forbids to gate, and about 4.7 mW the clock tree
  from the root to the gates and the free-running flip-flops. A gate above
  all datapath gates was tried, and the tree builder then put the core
  tree's mean 0.35 to 0.5 ns above the published latency (R18).
- Sign-off's mutant run on the 1.1 RTL leaves one survivor in the intake in
  both revisions: the condition of a stored beat (`rtl/bte_intake.sv`, line
  339) stuck at 1 for channel 4. With each channel's state on its own gate,
  such a mutant acts only while a beat of that channel waits for a window
  write, which no run of the locked testbench shows.
- Global routing at the west window channel's mouth is marginal: the lag
  products' padding that routes each revision differs (3 sites base, 2
  final), and 1.0's flow gave 0, 1 and 34 overflowing edges on three
  placement seeds (R18).
- STATUS reads zero for one cycle between stage B and C1, in both releases,
  so software that polls STATUS for idle can take a running update for
  idle. The idle case waits before each drain.
- Placement and setup repair still insert about 7,900 buffers. Most are
  forced by Liberty's fanout limit of 8, and about 1.1 mW of their power
  could be saved, less than the spread between placement seeds (R18).

- The plan budgets the add-compare-select loop at 4.9 ns from register to
  register, so that the aiding would fit. Neither layout meets that budget
  (5.78 ns in the base, 5.71 ns in the final revision), but both close the
  loop at 6.982 ns with about 0.6 ns to spare.
- The AXI tree of the final revision is 0.06 ns inside its latency
  tolerance, and its SRAM clock lead 0.11 ns above the minimum.
- A MASK write whose handshake falls exactly on an update's start edge is
  not tested, because the bench cannot tell which of two outcomes to
  expect. Mutants of single valid flags in the floor search are only partly
  reachable by a test.
- The code-delay fit is biased near zero (0.83 d), as the specification says.
- The final revision's clear of an aiding mask crosses to the AXI domain
  as a request held for two core cycles, which relies on `axi_clk` being
  `clk` divided by two with aligned edges, as the requirements state. An
  assertion checks that no update starts while a request is outstanding.
- One CI run of the sign-off command's mutants check stopped with "Text file
  busy" from its own bench runner at 8 jobs, before any mutant ran; the
  same run again passed. The command was not changed.
- Eight chains of up to 1,264 flip-flops are flushed by the project's own
  bench; no ATPG was run.
- Sign-off's `rtl` check rests 586 compare points of the base, in the lane
  branch registers (`u_sched.g_lane[*].u_lane.branch[*]`), and 337 of the
  final revision, in the estimator and the intake, on 20,000 random cycles.
  The project's equivalence check proves both revisions' synthesized
  netlists equal to their RTL at every output and SRAM pin, so no difference
  in those registers can reach a port or a memory, but it pairs no
  registers. A run that pairs them gave no answer, because the reference
  leaves some registers unnamed (R16). A paired proof against a reference
  that keeps every register's name would decide them one by one.
- Static IR drop with the chip's TopVia2 only at the crossings of its
  TopMetal2 straps was run at three pitches: even one via a strap keeps both
  rails of both revisions under 0.6% (R16). A strap without a via, and the
  chip's own drop above TopMetal1, were not analysed.
- The scan ports' arcs are the same in the functional and the shift models,
  so the Liberty port check would pass a functional model given as a shift
  model. Shift hold of `scan_in[7]` at the fast corner has 80 ps of margin
  in the base and 98 ps in the final revision.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the held-enable runs of the clock
gates, the sign-off command on the RTL and
the bench of both revisions (lock, design, bench, coverage, mutants),
synthesis, floorplan, scan swap, power grid and placement of the base with
their own checks, the floorplan check and its failing case, equivalence of
the synthesized netlist to the RTL, and the early sign-off on the placed
design. Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-4state` | every testbench run in the four-state simulator |
| `make place` | placed database under `build/base/place/` |
| `make gds` | clock trees, routing, repair on the routed database, fill and `build/base/final/final.gds` |
| `make views` | hand-off views of a revision under `build/REVISION/views/` (GDS, LEF, SPEF and functional Liberty at three corners, shift Liberty at slow and fast, netlist, one plain SDC a mode and corner) |
| `make check-views` | the standalone SDCs and the Liberty views against the project's constraints and budgets, each with its failing case |
| `make signoff` | both revisions, base then final: everything to GDS, the own checks with their failing cases (scan flush of the final netlist, four-state reset runs, floorplan, clock latency and SRAM lead), the views and their checks, the idle-power run with its pulse check, the tied-gate case and the held-enable runs, and `signoff run` on the revision's configuration |
| `make idle-power` | idle power, update energy and receiver averages of a revision from its views, and the pulse count of every clock gate against the specification's table, under `build/REVISION/power/` |
| `make idle-power-ref REF_BUILD=DIR` | the same on another build of the revision, such as release 1.0's `build/REVISION` folder after its `make views` |
| `make gate-pulses-bad` | the pulse check on a copy of the netlist with one gate's enable tied high, which it must reject |
| `make gate-mutants` | the idle case once for each clock gate with its enable held on in the RTL; each must be caught |
| `make power-cases` | the idle case from `tests/cases/gen_power_cases.py` |
| `make final-src` | the final revision's sources, `rtl/` and `tb/` with the patches of `eco/`, under `build/final/src/` |
| `make REVISION=final TARGET` | any target above for the final revision, under `build/final/` |
| `make global-route` | the route stage to the end of global route, for the congestion map (`scripts/congestion_map.py`) |
| `make bus-report` | where the lag broadcast and the pass-through run in the final layout |
| `make check-floorplan` | the placed design held to the floorplan plan |
| `make equiv` | equivalence of the synthesized netlist and the RTL |
| `make early` | sign-off of constraints on the placed design |
| `make doc-picture` | the README's picture, with ImageMagick's `convert` |
| `make doc-pictures` | the pictures of both revisions under `doc/images/`, routed and placed by unit, from `build/base/final/final.def` and `build/final/final/final.def` |

The project needs the installed sign-off command `signoff`, which alone signs
the design off, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, Verilator,
KLayout and Python 3, and the four tools that `tools/README.rst` names with
their versions and the step that each runs.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file, top `siegenite_bte` |
| `eco/` | the final revision's RTL and testbench patches and its design file |
| `tb/`, `model/`, `tests/` | testbench with its SRAM model, bit-exact reference model, generated cases |
| `constraints/` | the SDC of both modes, `func` and `scan_shift` |
| `flow/`, `scripts/` | layout stages, the final revision's first stage, views, and the project's own checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration of both revisions and the locked limits |
| `views/` | the published LEF abstract, which both revisions must rebuild unchanged |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Pictures

`make doc-pictures` draws these pictures and the one at the top from the
final DEF of each revision. Those committed here are from the layouts of
commit e32d30c (R18), which are not signed off.

![Routed final revision](doc/images/bte_final_routed.png)

The routed final revision is drawn like the base at the top, 600 pixels wide
with the supply nets left out.

![Placement of the base revision by unit](doc/images/bte_base_units.png)

The base's placement shows the standard cells coloured by unit and the twelve
SRAMs outlined, with the routing, filler and decap cells left out. The lag
products, the traceback and the four ACS lanes each fill one macro channel,
and the spine holds the intake, estimator and registers with part of each
lane.

![Placement of the final revision by unit](doc/images/bte_final_units.png)

The final revision's placement is drawn the same way from its own final DEF.
Each unit keeps the macro channel that it has in the base, and the register
group in the spine, which holds the aiding masks, has grown.

## Releases

The repository carries only its main branch, so each release is named by
its commit and by the run that signed it off. Where a clone has the tags
`v1.0` and `v1.0.1`, they point at the release commits below.

| Release | Release commit | Signed-off sources | Sign-off run | Change |
|---|---|---|---|---|
| 1.0 | 85126c4 | 1f87162 | R15 | both revisions signed off |
| 1.0.1 | the commit that adds this row | 082e5e7 | R17 | plain SDCs a mode and corner, shift-mode Liberty, SRAM model lockstep test, IR drop at the chip's feed points, equivalence record, pictures; layouts, abstract and published latency unchanged |

For each release one clean `make signoff` from the signed-off sources gave
SIGNOFF PASS for both revisions, and the same clone then passed the release
bars of the sign-off command, `signoff run signoff/bte_base.toml --release`
and `signoff run signoff/bte_final.toml --release`, each comparing its
figures with `runs/signoff.csv`. For 1.0.1 these passed with 31 and 32
checks (R17). The commits between the signed-off sources
and the release commit change only documents: the run records and runs
table, this README and, for 1.0.1, the integration notes and the review
table, none of which a build or the sign-off reads.

A release holds the base's RTL in `rtl/`, the final revision's RTL and
testbench patches in `eco/`, the testbench and reference model, the
constraints of both modes, the scripts that build both revisions to GDS and
to the hand-off views, the published abstract in `views/`, and both
sign-off configurations with the locked limits. It holds no layout data:
chip integration builds the views with `make views` and `make
REVISION=final views`, which write them under `build/base/views/` and
`build/final/views/`, as the integration notes describe. The items under
"Known weaknesses" stay open.
