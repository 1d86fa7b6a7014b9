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
known-bit aiding and is built from the base's database as an ECO. A
163.68 MHz speed grade of both revisions, `bte_base_164` and
`bte_final_164`, builds in the same outline, pins and macro placement but
is not signed off.

![Routed base revision, four lanes](doc/images/bte_base_routed.png)

The picture shows the routed base of release 1.2.4 (run R26, made by `make
doc-pictures`): SRAM pairs face their channels, where most of the Metal5
wiring runs, the spine runs north to south, and the pass-through corridor
crosses west to east between its two fenced stages.

## Status

Release 1.2.4 fixes STATUS, which read 0 for a few cycles while a live
update waited in the queue behind cancelled entries that were leaving its
head (interface specification, section 5.3). QUEUE now follows the
queue's live entries, the channels' pending halves gated by ENABLE
(specification, sections 6.1 and 12.1). Both revisions are laid out anew
with the fix in their RTL, with release 1.2's outline, pins, pin order,
macro placement, power grid, published abstract and published clock
latency. Synthesis now keeps the best of four builds of each netlist,
because the single build of the fixed base came out 0.5% larger and over
the floorplan's utilization band. One `make signoff FLOW_THREADS=8` of
3ab8ded, from a clean clone beside the locked files with an empty build
folder and an empty HOME, gave **SIGNOFF PASS** for `bte_base` (30
checks) and `bte_final` (31 checks, the frozen outline, pins and macros
included), after every own check with its failing case (run R26).
`signoff/pending` lists the speed grade, which is not signed off. The
base's idle power, 14.0 mW, is above a third of release 1.0's (Known
weaknesses).

The project's case `status_cancelled` (`make enable-case`) fails on release
1.2.3's RTL (`make enable-case-bad`, on a copy of the RTL with QUEUE taken
from the queue head's offer again) and passes on both revisions' RTL and
routed netlists, and `disable_edge` and `reenable_queue`, the cases of
releases 1.2.2 and 1.2.3, still pass. `make reset-assert` times reset
assertion from each reset pin to every asynchronous clear of the routed
layout, and CI proves the placed netlist equal to the RTL (`make
equiv-place`) and holds the placed design's scan chains in the floorplan
check.

Release 1.2.1's metal-only ECOs, `bte_base_eco1` and `bte_final_eco1`, are
no longer built. Their scripts (`flow/metal_eco.tcl`, `flow/eco_route.tcl`,
`flow/report_eco.tcl`, `flow/def_to_db.tcl`, `scripts/eco_diff.py`,
`scripts/def_splice.py`, `scripts/eco_picture.py`, `tests/spares/spares.mk`)
and configurations (`signoff/bte_*_eco1.toml`, `eco/bte_*_eco1.json`) stay
in the tree, outside the build and CI, and run at commit 68b450a, where
`make REVISION=base_eco1 metal-eco` and the other targets of release 1.2.1
rebuild them (R23). `eco/status_rtl.patch` now makes the copy of the RTL
without the STATUS fix, on which the STATUS poll must fail, and
`eco/status_tb.patch` adds the poll to a copy of the bench.

The RTL of the base was frozen at commit 57be84c (four lanes) and changed
after the freeze for power at release 1.1 and for function at releases
1.2.1, 1.2.2, 1.2.3 and 1.2.4 (specification, section 12.1). The final
revision is the base with the aiding patches of `eco/`, laid out again
inside the base's frozen outline, pins, macros and power grid.

The table gives the specification's targets against what was measured, with
the run that measured each figure (see `runs/runs.rst`). R26 is the single
`make signoff` of both revisions of release 1.2.4.

| Target | Specification | `bte_base` | `bte_final` | Run |
|---|---|---|---|---|
| Update rate, update_cycles x LANES | at most 640 | 114.94 x 4 = 459.8 | 114.94 x 4 = 459.8, aided | R26 bench |
| Standard cells | about 30,000 and 32,500 (estimates); planned 60,000 and 67,500 (locked) | 64,076 (60,593 logic) | 67,705 (63,885 logic) | R26 size |
| Setup, both modes, slow and fast | no violation | +0.118 ns (shift), +0.237 ns (func) | +0.094 ns (shift, recovery), +0.376 ns (func) | R26 slack |
| Hold, both modes, slow and fast | no violation | +0.077 ns fast, +0.225 ns slow | +0.050 ns fast, +0.206 ns slow | R26 slack |
| ACS loop, register to register, slow | closes at 6.982 ns (plan 4.9 ns) | 5.875 ns, +0.439 ns | 5.758 ns, +0.584 ns | R26 final stage |
| SRAM clock lead, slow | at least 0.75 ns | 0.833 ns | 0.819 ns | R26 `make check-latency` |
| Mean clock latency, core / AXI | within 0.1 ns of 1.90 ns slow, 0.80 ns fast | 1.914 / 1.969 slow, 0.814 / 0.842 fast | 1.988 / 1.906 slow, 0.830 / 0.812 fast | R26 `make check-latency` |
| Reset assertion, pin to every asynchronous clear, slow | within one core period, 6.982 ns | 6.715 ns (1,537 clears) | 6.808 ns (1,537 clears) | R26 `make reset-assert` |
| Outline | 3:2, die area 3,243,000 to 3,243,300 um2 | 2205.60 x 1470.42 um, 3,243,160 um2 | the same, frozen | R26 goals |
| Utilization, scan-inserted netlist | 50% base, near 54% final | 50.75% (51.85% with spares) | 54.15% (55.25% with spares) | R26 floorplan check |
| Density of every region | at most 65% base, 70% final | 46.2% to 63.1% (corridor 18.5%, gaps 4%) | 48.1% to 67.7% (corridor 18.7%, gaps 4% and 5%) | R26 floorplan check |
| Scan chains | eight, seven on `clk` and one on `axi_clk`, balanced | 1,031 or 1,032 and 864 flip-flops | 1,070 or 1,071 and 1,264 | R26 floorplan check |
| Pins and macros | identical in both revisions | published | equal to the base | R26 frozen, floorplan check |
| Abstract | final equals base | published `views/siegenite_bte.lef` | equal | R26 rebuilt |
| Global route overflow, router and antenna violations, DRC, LVS | none | none | none | R26 |
| Global route overflow over placement seeds | none (release 1.2) | none on seeds 1 to 3 | none on seeds 1 to 3 | R26 `make seed-table` |
| Static IR drop | within 3% per rail | 0.09% (1.06 mV) | 0.08% (0.90 mV) | R26 ir |
| Static IR drop, one TopVia2 a strap | within 3% per rail | 0.42% (5.1 mV) | 0.42% (5.1 mV) | R26 `make ir-feed` |
| Power, sustained workload | at most 76.0 / 78.8 mW (locked) | 61.3 mW | 60.5 mW | R26 power, goals |
| Idle power | at most a third of 1.0's (41.56 / 45.13 mW) | 13.99 mW (0.337), **above the target** | 14.10 mW (0.312) | R26 `make idle-power` |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | R26 mutants |
| Line and branch coverage | 90% | 98.5% and 95.0% | 99.7% and 95.8% | R26 coverage |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R26 |

Spare cells, from `make spare-report` on each routed DEF (R26). Each of the
90 groups holds two NAND2 and two NOR2 at drive 2, a NAND3, AOI21 at drive
2, OAI21, AOI22, MUX2 at drive 2, XOR2, two inverters, a buffer at drive 4
and a scan flip-flop with asynchronous reset, with four tie-low and one
tie-high cells (specification, section 8.7). The flip-flops hang on the
clock tree and are in no scan chain.

| Figure | `bte_base` | `bte_final` | Run |
|---|---|---|---|
| Spare gates and flip-flops, ties | 1,260 and 450, none used | 1,260 and 450, none used | R26 |
| Area of spares and ties | 22,535 um2, 2.2% of the scan-inserted cells | 22,535 um2, 2.0% | R26 |
| Largest distance from a unit's cell to a spare of each type (limit 200 um) | 169.0 to 176.1 um | 166.1 to 177.6 um | R26 `make spare-report` |
| A DEF without one group | rejected | rejected | R26 `make spare-report-bad` |

Routing margin: overflowing global-route edges by placement seed (`make
seed-table`; seed 1 is the released layout's). Release 1.1's flow
overflowed at the west window channel's mouth and at the die's edge beside
the macro columns; the fix and the diagnosis are in R21.

| Flow | Revision | Seed 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|---|
| Release 1.1 | base | 0 | 0 | 4 | 0 | 1 | 0 |
| Release 1.1 | final | 0 | 0 | 0 | 0 | 0 | 0 |
| Release 1.2 | base | 0 | 0 | 0 | 0 | 0 | 0 |
| Release 1.2 | final | 0 | 0 | 0 | 0 | 0 | 1 |
| Release 1.2.2 | base | 0 | 0 | 0 | not run | not run | not run |
| Release 1.2.2 | final | 0 | 0 | 0 | not run | not run | not run |
| Release 1.2.3 | base | 0 | 0 | 0 | not run | not run | not run |
| Release 1.2.3 | final | 0 | 0 | 1 | not run | not run | not run |
| Release 1.2.4 | base | 0 | 0 | 0 | not run | not run | not run |
| Release 1.2.4 | final | 0 | 0 | 0 | not run | not run | not run |

Release 1.1 cut power with 69 new clock gates on the register groups that
hold for many cycles (specification, sections 7.4, 12.1 and 13). The power
figures of each release, each with the run that made it:

| Figure | Goal | `bte_base` | `bte_final` | Run |
|---|---|---|---|---|
| Power, sustained workload, 1.0 | | 89.4 mW | 92.7 mW | R17 power |
| Power, sustained workload, 1.1 | at most 76.0 / 78.8 mW | 62.3 mW | 60.7 mW | R19 power, goals |
| Power, sustained workload, 1.2 | at most 76.0 / 78.8 mW (locked) | 61.3 mW | 60.9 mW | R21 power, goals |
| Power, sustained workload, 1.2.2 | at most 76.0 / 78.8 mW (locked) | 61.0 mW | 60.4 mW | R24 power, goals |
| Power, sustained workload, 1.2.3 | at most 76.0 / 78.8 mW (locked) | 61.4 mW | 61.7 mW | R25 power, goals |
| Power, sustained workload, 1.2.4 | at most 76.0 / 78.8 mW (locked) | 61.3 mW | 60.5 mW | R26 power, goals |
| Idle power, 1.0 | | 41.56 mW | 45.13 mW | R18 `make idle-power-ref` |
| Idle power, 1.1 | at most a third of 1.0's | 12.62 mW (0.304) | 12.56 mW (0.278) | R19 `make idle-power` |
| Idle power, 1.2 | at most a third of 1.0's | 13.58 mW (0.327) | 14.07 mW (0.312) | R21 `make idle-power` |
| Idle power, 1.2.2 | at most a third of 1.0's | 13.79 mW (0.332) | 13.78 mW (0.305) | R24 `make idle-power` |
| Idle power, 1.2.3 | at most a third of 1.0's | 14.21 mW (0.342), above it | 13.71 mW (0.304) | R25 `make idle-power` |
| Idle power, 1.2.4 | at most a third of 1.0's | 13.99 mW (0.337), above it | 14.10 mW (0.312) | R26 `make idle-power` |
| Receiver average, GPS L1 / Galileo E1, 1.2.2 | | 13.80 / 13.81 mW | 13.79 / 13.80 mW | R24 |
| Receiver average, GPS L1 / Galileo E1, 1.2.3 | | 14.21 / 14.23 mW | 13.72 / 13.73 mW | R25 |
| Receiver average, GPS L1 / Galileo E1, 1.2.4 | | 13.99 / 14.00 mW | 14.11 / 14.12 mW | R26 |
| Energy of one update, 1.2.2 | | 36.8 nJ | 36.7 nJ | R24 |
| Energy of one update, 1.2.3 | | 36.8 nJ | 37.7 nJ | R25 |
| Energy of one update, 1.2.4 | | 36.9 nJ | 36.5 nJ | R26 |
| Clock-gate pulses, held enables caught, 1.2.2 | as the specification's table, every one | 91 of 91, 91 of 91 | 91 of 91, 91 of 91 | R24 |
| Clock-gate pulses, held enables caught, 1.2.3 | as the specification's table, every one | 92 of 92, 92 of 92 | 92 of 92, 92 of 92 | R25 |
| Clock-gate pulses, held enables caught, 1.2.4 | as the specification's table, every one | 92 of 92, 92 of 92 | 92 of 92, 92 of 92 | R26 |

Open: the items under "Known weaknesses" below, and the sign-off of the
speed grade, which `signoff/pending` lists. None of the weaknesses fails a
sign-off check.

### Speed grade

The 163.68 MHz speed grade, eight times the front end's sample clock of
20.46 MHz, runs the core clock at 6.109 ns and AXI4-Lite at 12.218 ns, with
every port budget scaled by 7/8 (specification, section 14). It builds as
`REVISION=base_164` and `final_164` from each revision's sources with one
patch of the ACS lane (`eco/speed_base.patch`, `eco/speed_final.patch`),
which changes no register, and keeps the outline, pins, pin order, macro
placement, power grid, published abstract and published clock latency.
`make REVISION=base_164 equiv-revision` proves its synthesized netlist
equal to its revision's RTL, and `make same-function` runs both RTLs on
every bench run and the full-queue case and compares the estimate words and
register reads cycle for cycle.

The speed grade is **not signed off**. Its layouts and the figures below
are those of run R23, built at 68b450a from release 1.2.1's RTL, which
lacks the ENABLE fixes of releases 1.2.2 and 1.2.3 and the STATUS fix of
release 1.2.4. From this commit the grade builds from the fixed RTL, with
synthesis's best of four builds; it has not been laid out or signed off
from it.
`signoff/pending` lists it.

Release 1.2's routed layouts timed at the new clocks, and the speed grade's
layouts, by class of path (`make class-report`, worst setup slack at the
slow corner, failing endpoints in brackets; R23):

| Class | `bte_base`, 1.2 | `bte_base_164` | `bte_final`, 1.2 | `bte_final_164` |
|---|---|---|---|---|
| Resets | +0.653 | +1.111 | +0.496 | +0.482 |
| Pass-through | +1.810 | +1.711 | +1.482 | +1.487 |
| Ports | +0.323 | +0.454 | +0.179 | +0.408 |
| SRAM reads | +0.453 | +0.625 | +0.666 | +0.816 |
| SRAM writes | +3.710 | +3.809 | +3.684 | +3.594 |
| ACS loop | -0.354 (79) | +0.461 | -0.253 (44) | +0.491 |
| Others | -0.389 (284) | +0.134 | -0.700 (396) | +0.106 |
| Resets in `scan_shift` | +0.438 | +1.305 | +0.310 | +0.432 |

The speed grade's targets, from R23:

| Target | Specification | `bte_base_164` | `bte_final_164` | Run |
|---|---|---|---|---|
| Setup, sign-off's slack check, both modes | no violation | +0.106 ns | +0.143 ns | R23 `--only slack,electrical` |
| Hold, sign-off's slack check | no violation | +0.047 ns | +0.038 ns | R23 `--only slack,electrical` |
| Slew, capacitance, fanout | within the limits | pass | pass | R23 `--only slack,electrical` |
| ACS loop, register to register, slow | closes at 6.109 ns (plan 4.9 ns) | 5.045 ns | 5.074 ns | R23 final stage |
| SRAM clock lead, slow | at least 0.75 ns | 0.801 ns | 0.932 ns | R23 final stage |
| Mean clock latency, core / AXI | within 0.1 ns of 1.90 ns slow, 0.80 ns fast | 1.842 / 1.934 slow, 0.779 / 0.811 fast | 1.919 / 1.975 slow, 0.790 / 0.823 fast | R23 final stage |
| Standard cells, synthesis | planned 60,000 and 67,500 (locked) | 65,686 | 69,429 | R23 synthesis |
| Utilization with spares | each revision's target, band of 3 points | 52.40% | 55.95% | R23 floorplan check |
| Global route overflow, seeds 1 to 3 | none | 0, 0, 0 | 0, 0, 0 | R23 `make seed-table` |
| Same function as release 1.2.1 | every run, cycle for cycle | 13 of 13 runs | 13 of 13 runs | R23 `make same-function` |
| Netlist against release 1.2.1's RTL | equivalent | equivalent | equivalent | R23 equivalence |
| Sign-off | SIGNOFF PASS | not finished | not finished | R23 |

Known weaknesses, not fixed:

- The finish stage reports the worst setup path in shift mode, but no own
  check fails on it. The final revision's shift-mode miss of R19 was first
  failed by sign-off's `slack` check. In R26 the path has +0.102 ns in the
  base, from `rst_n` to a channel clock gate's enable, and +0.080 ns in
  the final revision, from `rst_n` to an SRAM wrapper's read register, by
  that report, both through the reset bypass.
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
- Sign-off's mutant run on the 1.1 RTL left one survivor in the intake in
  both revisions: the condition of a stored beat stuck at 1 for channel 4.
  In sign-off's mutated netlist it changes only the multiplexer of that
  channel's first-update flag, which a beat that completes a half then
  clears whenever the channel's clock gate opens. No run of the locked
  testbench shows it, and sign-off's twelve runs stay as they are. The
  project's own case `full_queue` enables channel 4 while a completing beat
  waits behind a full queue, and `make intake-mutant` shows that it catches
  this mutant and a wider one (the whole beat-stored branch of channel 4)
  in both revisions.
- The base's idle power is 13.99 mW, 0.337 of release 1.0's, above the
  third that release 1.1 reached and that releases 1.1 to 1.2.2 kept
  (13.79 mW, 0.332, in R24); the final revision's is 14.10 mW (0.312)
  (R26). The excess lies in the free-running part of the core clock tree,
  whose buffers and inverters take 5.85 mW in idle against 5.65 mW in R24,
  and which moves with the placement: release 1.2.3's tree had 256 buffers
  where R24's had 212, and on R24's RTL placement seeds 2 and 3 gave 223
  and 280 (R25). Nothing was changed to recover the margin, which needs
  power work on the free-running tree or the flip-flops on it.
- The case `status_cancelled` meets the fault only where the head's
  disable lands in the nine cycles before a first update's stage B ends.
  Its 18 trials sweep that disable in steps of two cycles, and 5 of them
  meet the fault at four lanes and 5 at three lanes; other lane counts were
  not run, and a change of stage B's length or of the bench's write timing
  can move the sweep off the fault, which `make enable-case-bad` then
  reports. The case checks the end of the STATUS rule at which an update
  is pending, not the end at which none is: QUEUE taken from the queue's
  occupancy, cancelled entries included, would pass it, although it reads 1
  while cancelled entries drain after the last pending update. That form
  was seen to break the rule only by a run that is not committed (R26).
- The case `reenable_queue` lets one estimate go at a time by holding
  `est_ready` high for four cycles, which relies on stage C2 taking 32
  cycles for the next estimate, and reads COUNT after 512 quiet cycles. It
  passes at three and four lanes; other lane counts were not run. The
  half-0 form alone (`reenable_half0`) runs only on the RTL without the
  fix, since the bench stops at the whole case's first failure.
- The case `disable_edge` meets the fault of release 1.2.1 in the base
  only through a queued update and through an AXI reset: the base's bench
  holds the stream during every write, so the disabling write one edge after
  the completing beat, with the pipeline idle, is made only by the final
  revision's posted writes. The case's edges are fixed in its generator for
  four lanes and the bench's timing, and `make enable-case-bad` reports when
  a change of either leaves the fault unmet.
- The flow places the delay buffers ahead of the clock trees' roots from
  estimates at placement and assumes what routing takes off each tree
  (0.08 ns core, 0.02 ns AXI). Routing took 0.051 ns off the final
  revision's core tree in R26, 0.037 ns in R25 and 0.069 ns in R24, so a
  tree can end near the edge of the published window. The delay buffers of
  drive 8 leave about 0.12 ns steps, and nothing shortens a tree that comes
  out long: R26's final core tree needed no delay buffer and stands at
  1.988 ns at slow, 0.012 ns inside the window; the other trees stand at
  1.914 ns (base core), 1.969 ns (base AXI) and 1.906 ns (final AXI).
- The plan puts the lag products in the west window channel and the
  traceback in the east one. Both revisions of release 1.2.4 have them so
  (R26), but only as the placer put them: no fence holds them, and release
  1.2.3's base had the traceback also in the outer part of the west window
  channel (R25). A placement started from the plan's arrangement
  overflowed global routing by 16 to 197 edges in release 1.2's base
  (R21).
- Global routing was judged on placement seeds 1 to 3 of both revisions
  (R26), none of which overflows; seeds 4 to 6, which release 1.2 also ran,
  were not run. Release 1.2.3's final revision overflowed one edge on its
  seed 3 (R25).
- No spare flip-flop is in a scan chain. A fix that uses one leaves it
  outside the chains unless the fix also stitches it. The floorplan check's
  chain trace tells a spare flip-flop by its name and passes only buffers,
  delay cells and inverters along a chain.
- The STATUS poll counts updates at the ports and so runs only on cases
  without malformed blocks, resets or enable changes, and on a copy of the
  RTL without the STATUS fix two or three of its nine runs a revision miss
  the one-cycle gap by their read phase.
- `make reset-assert` counts a clear tied to a constant as never asserted,
  so a clear wrongly tied off would pass; the counts by class are reported
  but not held to figures taken from the RTL. The timer's arrival at a
  clear is the larger of both corners, and only the worst clear is
  confirmed against a path at the slow corner.
- `make equiv-place-bad`, which shows the placed netlist's proof failing on
  a copy with two register inputs swapped, takes about 1.5 minutes and is
  not run in CI.
- Placement and setup repair insert about 9,300 buffers in the base, since
  the published pin places were chosen for release 1.0's netlist. Most are
  forced by Liberty's fanout limit of 8, and about 1.1 mW of their power
  could be saved, less than the spread between placement seeds (R18, R19).
- The plan budgets the add-compare-select loop at 4.9 ns from register to
  register, so that the aiding would fit. Neither layout meets that budget
  (5.875 ns in the base, 5.758 ns in the final revision), but both close
  the loop at 6.982 ns with 0.44 and 0.58 ns to spare (R26).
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
- Sign-off's `rtl` check rests 637 of 27,940 compare points of the base
  and 371 of 29,971 of the final revision on 20,000 random cycles, in the
  lane branch registers, the estimator and the queue head's cancelled flag
  (R26). The project's equivalence checks prove both revisions' synthesized
  and placed netlists equal to their RTL at every output and SRAM pin, so
  no difference in those registers can reach a port or a memory, but they
  pair no registers. A run that pairs them gave no answer, because the
  reference leaves some registers unnamed (R16).
- Static IR drop with the chip's TopVia2 only at the crossings of its
  TopMetal2 straps (`make ir-feed`) was run at three pitches on release
  1.0's, 1.2's, 1.2.2's, 1.2.3's and 1.2.4's layouts (R16, R21, R24, R25,
  R26), where even one via a strap keeps both rails of both revisions under
  0.46%. A strap without a via, and the chip's own drop above TopMetal1,
  were not analysed.
- The scan ports' arcs are the same in the functional and the shift models,
  so the Liberty port check would pass a functional model given as a shift
  model.
- `flow/report_classes.tcl` writes its `.paths` file through a command that
  returns an empty string, so that file holds only its headers; the class
  table itself is unaffected.
- Speed grade: reset assertion at 6.109 ns was not timed on the grade's
  layouts. Release 1.2.2's base layout timed against 6.109 ns missed it by
  0.404 ns; release 1.2.3's base layout reached its last clear at
  6.016 ns (R25) and release 1.2.4's at 6.715 ns (R26), with no repair
  aimed at it. The grade's flow repairs only the shift mode's reset bypass,
  so the grade's `make reset-assert` may fail until its reset tree is
  repaired against this path.
- Speed grade: sign-off's mutant run leaves a survivor in the new ACS
  compare in both revisions, a group propagate stuck at 1 in state 5 of
  lane 1, which changes no estimate word of the locked testbench. The
  project's `make acs-compare-mutant` catches it (R23).
- Speed grade: the ACS loop runs 5.045 ns (base) and 5.074 ns (final)
  register to register, above the plan's 4.9 ns, with +0.46 and +0.49 ns of
  slack (R23).
- Speed grade: the base fills 52.40% of the frozen core with spares, above
  the base's band of 50 +- 2%, and the floorplan check gives the speed grade
  a band of 3 points. Lane channels 1 and 3 of `bte_base_164` stand at
  64.7% and 64.9% of their 65% budget (R23).
- Speed grade: `make same-function` compares what leaves the block, the
  estimate words and the register reads with their cycles, and no internal
  state; `make equiv-revision` covers the registers, which the speed patches
  leave as they were.
- Speed grade: the lane corner blockages were judged on global routes of
  placement seeds 1 to 12 of the final revision and 1 to 3 of the base; only
  seed 1 was routed in detail.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the held-enable runs of the clock
gates, the case `full_queue` on the RTL and on the intake mutants, the cases
`disable_edge`, `reenable_queue` and `status_cancelled` on the RTL of both
revisions and on copies without the update queue's ENABLE term, without the
entries' cancelled flags or with QUEUE taken from the queue's head, which
they must reject, the sign-off command on the RTL and the bench of both
revisions (lock, design, bench, coverage, mutants), synthesis, floorplan,
scan swap, power grid and placement of the base with their own checks, the
floorplan check with the scan chains and its failing cases, equivalence of
the placed netlist to the RTL, the early sign-off on the placed design, the
spare cells' report on it with its failing case, the STATUS poll of both
revisions on their RTL and on copies without the STATUS fix, which it must
reject, and for both speed grade revisions the sign-off command's function
checks but its mutant runs, the STATUS poll and the ACS compare with its
mutants. Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator |
| `make sim-4state` | every testbench run in the four-state simulator |
| `make place` | placed database under `build/base/place/` |
| `make gds` | clock trees, routing, repair on the routed database, fill and `build/base/final/final.gds` |
| `make views` | hand-off views of a revision under `build/REVISION/views/` (GDS, LEF, SPEF and functional Liberty at three corners, shift Liberty at slow and fast, netlist, one plain SDC a mode and corner) |
| `make check-views` | the standalone SDCs and the Liberty views against the project's constraints and budgets, each with its failing case |
| `make signoff` | every level of `SIGNOFF_LEVELS`, by default both revisions, base then final (`SIGNOFF_LEVELS="base_164 final_164"` for the speed grade): everything to GDS, the own checks with their failing cases (scan flush of the final netlist, four-state reset runs, floorplan and scan chains, STATUS poll, the cases `disable_edge`, `reenable_queue` and `status_cancelled` on the RTL, on the RTL without each fix and on the routed netlist, clock latency and SRAM lead, reset assertion, spare cells), the views and their checks, the idle-power run with its pulse check, the tied-gate case and the held-enable runs, and `signoff run` on the revision's configuration |
| `make idle-power` | idle power, update energy and receiver averages of a revision from its views, and the pulse count of every clock gate against the specification's table, under `build/REVISION/power/` |
| `make idle-power-ref REF_BUILD=DIR` | the same on another build of the revision, such as release 1.0's `build/REVISION` folder after its `make views` |
| `make gate-pulses-bad` | the pulse check on a copy of the netlist with one gate's enable tied high, which it must reject |
| `make gate-mutants` | the idle case once for each clock gate with its enable held on in the RTL; each must be caught |
| `make power-cases` | the idle case from `tests/cases/gen_power_cases.py` |
| `make intake-case` | the unchanged testbench on the RTL with the case `full_queue` |
| `make intake-mutant` | the same case on two copies of the RTL with channel 4's beat-stored condition held at 1; each must fail the bench |
| `make mutant-cases` | the case `full_queue` from `tests/cases/gen_mutant_cases.py` |
| `make enable-case` | the unchanged testbench on the RTL with the cases `disable_edge`, in which channels are disabled one `clk` edge before their update would leave the queue, by a write of CTRL or by an AXI reset, `reenable_queue`, in which channels are disabled and enabled again while their cancelled update waits in the queue, on half 1 and on half 0, and `status_cancelled`, in which the queue's head is disabled at the end of a first update's stage B with cancelled entries behind it and a live one at the tail, and STATUS is polled for 0 and read again |
| `make enable-case-bad` | `disable_edge` on a copy of the RTL without the update queue's ENABLE term, as in release 1.2.1, `reenable_queue` and its half-0 form `reenable_half0` on a copy without the entries' cancelled flags, as in release 1.2.2, and `status_cancelled` on a copy with QUEUE taken from the queue head's offer, as in release 1.2.3; each must fail the bench's estimate or register check |
| `make enable-case-netlist` | the three cases on the netlist `ENABLE_NETLIST`, by default `build/REVISION/views/siegenite_bte.v`, with the kit's cell models |
| `make enable-case-final` | `enable-case` and `enable-case-bad` on the final revision's sources |
| `make enable-cases` | the cases `disable_edge`, `reenable_queue`, `reenable_half0` and `status_cancelled` from `tests/cases/gen_enable_cases.py` |
| `make final-src` | the final revision's sources, `rtl/` and `tb/` with the patches of `eco/`, under `build/final/src/` |
| `make REVISION=final TARGET` | any target above for the final revision, under `build/final/` |
| `make status-checks` | the STATUS poll of a copy of the bench with `eco/status_tb.patch` on the RTL and the routed netlist, and on a copy of the RTL with `eco/status_rtl.patch` taken back, which it must reject (`status-poll`, `status-poll-netlist`, `status-poll-bad`) |
| `make REVISION=base_164 sources` | the speed grade's sources, a revision's sources with `eco/status_tb.patch` and `eco/speed_base.patch`, under `build/base_164/src/` (`final_164` for the final revision); every target above then runs for the speed grade under `build/base_164/` |
| `make REVISION=base_164 class-report` | the routed layout's paths by class (resets, pass-through, ports, SRAM reads and writes, ACS loop, others) at the revision's speed grade in both modes; `CLASS_SOURCE=build/base/final` times another layout, such as the revision's at 143.22 MHz, instead |
| `make REVISION=base_164 same-function` | the revision's RTL and the speed grade's on every bench run and the full-queue case, estimate words and register reads compared cycle for cycle; `same-function-bad` must reject a copy with one fault |
| `make REVISION=base_164 equiv-revision` | equivalence of the speed grade's synthesized netlist and its revision's RTL |
| `make REVISION=base_164 acs-compare` | the lane alone, every state's decision against the specification's difference; `acs-compare-mutant` must catch two mutants of the compare |
| `make global-route` | the route stage to the end of global route, for the congestion map (`scripts/congestion_map.py`) |
| `make PLACE_SEED=N global-route` | placement with the placer's seed N, the clock trees and global route under `build/REVISION/seeds/N` (seed 1, the placer's default, is the released layout's) |
| `make seed-table` | global route of seeds 1 to 3 (`SEEDS` to change them) and the table of overflowing edges; fails where a seed overflows |
| `make spare-report` | the spare cells of the routed DEF by type, used and free by their connections, their area, and for each type the largest distance from a unit's cell to the nearest free spare; fails on a missing or incomplete group or a distance over 200 um (`SPARE_STAGE=place` for the placed DEF) |
| `make spare-report-bad` | the same report on a copy of the DEF without one group, which it must reject |
| `make bus-report` | where the lag broadcast and the pass-through run in the final layout |
| `make check-floorplan` | the placed design held to the floorplan plan and the scan chains traced from each `scan_in` to its `scan_out` |
| `make reset-assert` | reset assertion on the routed layout in func mode at the slow corner: for `rst_n` and `axi_rst_n`, the worst arrival at a clear through the synchronizer and the reset tree and the number of clears reached, against the core period from the pin; every other clear counted as tied off or driven by a synchronous chain, and any clear that is neither fails; `reset-assert-bad` must reject a bound 50 ps below the worst arrival, a clear moved onto a data flip-flop's output and a layout without parasitics |
| `make equiv` | equivalence of the synthesized netlist and the RTL |
| `make equiv-place` | equivalence of the placed netlist, with scan chains, spare cells and repair buffers, and the RTL |
| `make equiv-place-bad` | the same proof on a copy of the placed netlist in which two register bits trade their D inputs, which must be proved different |
| `make early` | sign-off of constraints on the placed design |
| `make doc-picture` | the README's picture, with ImageMagick's `convert` |
| `make doc-pictures` | the pictures of both revisions under `doc/images/`, routed and placed by unit, from `build/base/final/final.def` and `build/final/final/final.def` |
| `make grade-pictures` | the same pictures of both speed grade revisions |

The project needs the installed sign-off command `signoff`, which alone signs
the design off, the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, Verilator,
KLayout and Python 3, and the four tools that `tools/README.rst` names with
their versions and the step that each runs.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the base revision, one module per file, top `siegenite_bte` |
| `eco/` | the final revision's RTL and testbench patches, the STATUS patches, the speed grade's patches, and the design files of the final revision and both speed grade revisions; the design files of release 1.2.1's ECOs, which are not built |
| `tb/`, `model/`, `tests/` | testbench with its SRAM model, bit-exact reference model, generated cases |
| `constraints/` | the SDC of both modes, `func` and `scan_shift`, at both speed grades |
| `flow/`, `scripts/` | layout stages, the final revision's first stage, views, the project's own checks, and release 1.2.1's metal-only ECO, which is not built |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration of both revisions and both speed grade revisions, and the locked limits; those of release 1.2.1's ECOs, which are not built |
| `views/` | the published LEF abstract, which both revisions must rebuild unchanged |
| `doc/` | specification, interface specification, integration notes, review table |
| `runs/` | table of runs and a record of each run that decided something |

## Pictures

`make doc-pictures` draws these pictures and the one at the top from the
final DEF of each revision. Those committed here are from the layouts of
release 1.2.4 (R26).

![Routed final revision](doc/images/bte_final_routed.png)

The routed final revision is drawn like the base at the top, 600 pixels wide
with the supply nets left out.

![Placement of the base revision by unit](doc/images/bte_base_units.png)

The base's placement shows the standard cells coloured by unit and the
twelve SRAMs outlined, with the routing, filler and decap cells left out.
Each lane fills its own macro channel, and the outer ends of the window
channels hold only the SRAM pin cells. The lag products take the north-west
of the spine and the west window channel, and the traceback the north-east
of the spine and the east window channel, as the plan has them. The intake,
the estimator and the registers stand further south in the spine. The spare
groups are the small grey clusters, most visible in the corridor and the
gaps between the lane pairs.

![Placement of the final revision by unit](doc/images/bte_final_units.png)

The final revision's placement is drawn the same way from its own final DEF.
The lag products and the traceback stand as in the base, the intake takes
the middle of the spine, and the register group, which holds the aiding
masks, has grown.

![Routed base revision at 163.68 MHz](doc/images/bte_base_164_routed.png)

`make grade-pictures` draws the speed grade's layouts of R23, built from
release 1.2.1's RTL, like those of the revisions. The floorplan, the macros and the grid are the
base's; the notches in the spine beside the lane channels' corners are the
soft blockages that the speed grade keeps free of cells at global
placement (specification, section 14.4).

![Routed final revision at 163.68 MHz](doc/images/bte_final_164_routed.png)

![Placement of the base revision at 163.68 MHz by unit](doc/images/bte_base_164_units.png)

![Placement of the final revision at 163.68 MHz by unit](doc/images/bte_final_164_units.png)

## Releases

The repository carries only its main branch, so each release is named by
its commit and by the run that signed it off. Where a clone has the tags
`v1.0.1`, `v1.1`, `v1.2`, `v1.2.1`, `v1.2.2`, `v1.2.3` and `v1.2.4`, they
point at the release commits below.

| Release | Release commit | Signed-off sources | Sign-off run | Change |
|---|---|---|---|---|
| 1.0 | 85126c4 | 1f87162 | R15 | both revisions signed off |
| 1.0.1 | b464aee | 082e5e7 | R17 | plain SDCs a mode and corner, shift-mode Liberty, SRAM model lockstep test, IR drop at the chip's feed points, equivalence record, pictures; layouts, abstract and published latency unchanged |
| 1.1 | 3200eb0 | 1cc52d1 (base also 0b44311) | R19 | 69 clock gates for power, sustained power 62.3 and 60.7 mW, idle power 0.30 and 0.28 of 1.0's; pins, abstract, published latency and timing targets unchanged, layouts new |
| 1.2 | 9307bd9 | 5d63147 | R21 | 90 groups of spare cells in both revisions, no global-route overflow over placement seeds 1 to 6 of the base and 1 to 5 of the final revision; pins, abstract, published latency and every target of 1.1 kept, layouts new |
| 1.2.1 | 3f8480c | 3459491 | R22 | the STATUS gap fixed in both revisions as metal-only ECOs of 1.2's layouts on its spare cells (`bte_base_eco1`, `bte_final_eco1`); base layers, pins, abstract, upper masks and every figure of 1.2 kept |
| 1.2.2 | 378412d | e9bec64 | R24 | a disabled channel's update that started on the edge at which the core first saw ENABLE low now cancelled; both revisions laid out anew with this fix and 1.2.1's STATUS fix in their RTL (`bte_base`, `bte_final`); pins, abstract and published latency kept |
| 1.2.3 | 0858108 | 12000b3 | R25 | a cancelled update no longer comes back when its channel is enabled again before it leaves the queue (a cancelled flag in each queue entry); delay buffers of drive 8 ahead of the clock trees' roots; both revisions laid out anew; pins, abstract and published latency kept; the base's idle power, 0.342 of 1.0's, above the third |
| 1.2.4 | d64adf8 | 3ab8ded | R26 | STATUS no longer reads 0 while a live update waits behind cancelled queue entries (QUEUE from the queue's live entries); synthesis keeps the best of four builds; both revisions laid out anew; pins, abstract and published latency kept; the base's idle power, 0.337 of 1.0's, above the third |

The 163.68 MHz speed grade has no release: its layouts of R23, at
68b450a, were not signed off (Status). At 68b450a the four levels of
releases 1.2 and 1.2.1 passed sign-off again in R23 with their DEFs byte
for byte those of R21 and R22.

For releases 1.0 and 1.0.1 one clean `make signoff` from the signed-off
sources gave SIGNOFF PASS for both revisions. For 1.1 its two halves ran
from two clean clones of 1cc52d1, and the base's layout is also that of the
first pass at 0b44311 (R19). The clones then passed the release
bars of the sign-off command, `signoff run signoff/bte_base.toml --release`
and `signoff run signoff/bte_final.toml --release`, each comparing its
figures with `runs/signoff.csv`. For 1.0.1 these passed with 31 and 32
checks (R17), and for 1.1 with 31 and 32 (R19). Later, one `make signoff
FLOW_THREADS=8` of b622f6e, whose layout inputs are those of 1cc52d1, ran in
one piece from a clean clone: SIGNOFF PASS for both revisions with R19's
layouts byte for byte and its recorded figures, and both release runs
passed again (R20). The commits between the signed-off sources
and the release commit change only documents: the run records and runs
table, this README and, for 1.0.1 and 1.1, the integration notes and the
review table, and for 1.1 the figures of the specification's sections 12.1
and 13. No build step or sign-off reads these. The pulse check reads the
specification's gate table in section 7.4, which is unchanged. For 1.1 the
release commit also holds `runs/signoff.csv` as the two `--record` runs
wrote it, the file against which both release runs compared.

For 1.2 one `make signoff FLOW_THREADS=8` of 5d63147 ran in one piece from
a clean clone beside the locked files, with an empty HOME, and gave
SIGNOFF PASS for both revisions; both release runs then passed in the same
clone, with 31 and 32 checks (R21). Between 5d63147 and the release commit,
two commits move the placer's seed option into `tools/` and shorten the
spare-cell script's comments; rebuilt from placement on, they give both
final DEFs byte for byte. The other commits change only documents and the
README's pictures, and the release commit holds `runs/signoff.csv` as the
two `--record` runs wrote it. The specification's gate table, which the
pulse check reads, is unchanged.

For 1.2.1 one `make signoff FLOW_THREADS=8` of 3459491 ran in one piece
from a clean clone beside the locked files, with an empty HOME, and gave
SIGNOFF PASS for `bte_base` and `bte_final`, whose layouts are those of R21
byte for byte, and for `bte_base_eco1` and `bte_final_eco1` (R22).
The same clone then passed `signoff run --release` for all four
configurations, one after the other: `bte_base_eco1` (32 checks),
`bte_final_eco1` (32), `bte_base` (31) and `bte_final` (32). The commits
after 3459491 change only documents and add the make target of the ECO
pictures, and the release commit holds `runs/signoff.csv` as the four
`--record` runs wrote it, with the rows of release 1.2 unchanged.

For 1.2.2 one `make signoff FLOW_THREADS=8` of e9bec64 ran in one piece
from a clean clone beside the locked files, with an empty HOME, and gave
SIGNOFF PASS for `bte_base` (30 checks) and `bte_final` (31) (R24). The same
clone then passed `signoff run --release` for `bte_base` (31 checks) and
for `bte_final` (32), one after the other. One commit after e9bec64 changes the `ci` target alone,
which leaves the speed grade's mutant runs out of CI, and no sign-off step
reads it. The other commits change only documents, the pictures and
`runs/signoff.csv`, which the release commit holds as the two `--record`
runs wrote it; the rows of release 1.2.1's ECOs are unchanged. The
specification's gate table, which the pulse check reads, is unchanged.

For 1.2.3 a first `make signoff FLOW_THREADS=8` of 64e42c5 gave SIGNOFF
PASS for `bte_base` and stopped in the final revision's own checks on its
core tree latency (R25). After the delay buffers of drive 8, one `make
signoff FLOW_THREADS=8` of 12000b3 ran in one piece from a clean clone
beside the locked files, with an empty HOME, and gave SIGNOFF PASS for
`bte_base` (30 checks) and `bte_final` (31). While the base's sign-off ran,
the same clone built the final revision's flow stages and views and ran
its own checks ahead (`make REVISION=final gds views own-checks`), which
`make signoff` then found up to date or ran again, and ran `make ir-feed`
and `make seed-table` for both revisions. The same clone then passed
`signoff run --release` for `bte_base` (31 checks) and for `bte_final`
(32), one after the other. The commits after 12000b3 change only
documents, the pictures, `signoff/pending`'s reason text and
`runs/signoff.csv`, which the release commit holds as the two `--record`
runs wrote it. The specification's gate table, which the pulse check
reads, is that of 12000b3.

For 1.2.4 a first layout of the fix at 53d05e9 stopped in the base's
floorplan check on its utilization with spares (R26). After synthesis's
best of four builds, one `make signoff FLOW_THREADS=8` of 3ab8ded ran in
one piece from a clean clone beside the locked files, with an empty HOME,
and gave SIGNOFF PASS for `bte_base` (30 checks) and `bte_final` (31).
While the base's sign-off ran, the same clone built the final revision's
flow stages and views and ran its own checks ahead (`make REVISION=final
own-checks views check-views`), which `make signoff` then found up to date
or ran again. The same clone then passed `signoff run --release` for
`bte_base` (31 checks) and for `bte_final` (32), one after the
other. The commits after 3ab8ded change only documents, the pictures,
`signoff/pending`'s reason text and `runs/signoff.csv`, which the release
commit holds as the two `--record` runs wrote it. The specification's gate
table, which the pulse check reads, is that of 3ab8ded.

A release holds the base's RTL in `rtl/`, the final revision's RTL and
testbench patches in `eco/`, the testbench and reference model, the
constraints of both modes, the scripts that build both revisions to GDS and
to the hand-off views, the published abstract in `views/`, and both
sign-off configurations with the locked limits; from 1.2.1 also the STATUS
patches and the ECOs' configurations, which from 1.2.2 are outside the
build. It holds no layout data:
chip integration builds the views with `make views` and `make
REVISION=final views`, which write them under `build/base/views/` and
`build/final/views/`, as the integration notes describe. The items under
"Known weaknesses" stay open.
