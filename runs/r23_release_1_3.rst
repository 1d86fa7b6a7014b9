########################################################
R23 Release 1.3: the 163.68 MHz speed grade
########################################################

Release 1.3 builds both revisions at 163.68 MHz as ``bte_base_164`` and
``bte_final_164``, with release 1.2.1's function, outline, pins, macro
placement, grid and abstract. This record gives the first timing of release
1.2's layouts at the new clocks, the attempts and each fix's gain, the
checks of function, floorplan and routing margin, and the sign-off of all
six levels.

First timing
============

``make REVISION=base_164 class-report CLASS_SOURCE=build/base/final`` (and
the same for the final revision) timed release 1.2's routed databases, with
their own scaled extraction, against the speed grade's constraints. No
layout step ran. Setup at the slow corner, failing endpoints in brackets:

=============  ===================  ===================
Class          ``bte_base``, 1.2    ``bte_final``, 1.2
=============  ===================  ===================
Resets         +0.653               +0.496
Pass-through   +1.810               +1.482
Ports          +0.323               +0.179
SRAM reads     +0.453               +0.666
SRAM writes    +3.710               +3.684
ACS loop       -0.354 (79)          -0.253 (44)
Others         -0.389 (284)         -0.700 (396)
=============  ===================  ===================

Hold passed in every class, and so did every class in ``scan_shift``. The
failing "others" were the lanes' paths from the path metrics and the third
lag term to the shadow registers (-0.389 ns), the branch metrics (rotated
to branch, -0.316 and -0.700 ns), the lag products (-0.260 and -0.360 ns),
the traceback's rotation and state, and the scheduler's ``phase`` into
every lane's search and the path-metric write data. Every one is logic
depth in a netlist that synthesis had built for 6.982 ns. The ACS loop
itself ran 5.853 ns (base) and 5.778 ns (final) register to register.
Its worst path was a 16-bit ripple compare of about 2.6 ns, a select, and
then one adder of about 2 ns behind the select: synthesis had shared the
two candidate sums as one adder fed by multiplexers.

Attempts
========

Each attempt ran the whole flow of both revisions to the final stage from
scratch copies of the tree. Worst setup of the flow's final stage, ns:

======================================================  =================  =================  ========================
Attempt                                                 Base               Final              ACS loop, base / final
======================================================  =================  =================  ========================
1. STATUS fix only, synthesis at 6.109 ns               +0.165 traceback   -0.112 lag         5.083 / 5.141 ns
2. As 1, with the speed patch, the reset bypass         +0.031 traceback   -0.199 lag         5.386 / 5.232 ns
   repaired from placement on, high synthesis effort
3. As 2, at the default effort                          +0.048 traceback   +0.129 traceback   5.237 / 5.009 ns
3'. As 3, without the speed patch (control)             +0.078 traceback   +0.045 lag         5.256 / 5.337 ns
4. As 3, with the lane corner blockages and routed      +0.134 traceback   +0.106 scheduler   5.045 / 5.074 ns
   repair to 0.1 ns (released)
======================================================  =================  =================  ========================

Attempt 1 also missed the shift mode's reset bound in the final revision
by 0.094 ns (``rst_n`` to ``u_corr_sram_2.rd_data[3]``'s clear, through
the synchronizer's bypass). The flow had freed ``test_mode`` only on the
routed design, where repair took its moves back. From attempt 2 on, every
repair step at the speed grade times those paths, and the bound had 0.94 and
1.34 ns of slack in attempt 3, 1.305 and 0.432 ns in attempt 4.

At the high effort synthesis reported its clock out of reach by its own
estimate (1.26 ns short with its margins) and relaxed every path; both
revisions came out worse than at the default effort, so it was not kept.
Attempt 2's final revision missed on the lag products with 0.32 ns of
clock skew against the path (launch 2.113 ns, capture 1.789 ns). A delay
on the product clock gate's output until its registers' mean arrival
reached the operands' was tried at the tree: the means stood 0.01 to
0.04 ns apart there and no buffer went in, so it was dropped.

The speed patch's gain is read from attempts 3 and 3': the final
revision's ACS loop went from 5.337 to 5.009 ns and the lag path's
placement decided the worst path, while the base's loop stayed near
5.24 ns. With it the ACS loop is not the worst path in either revision.

Routing margin
==============

``make seed-table`` of attempt 3 gave 0, 0, 0 overflowing edges for the
base and 0, 1, 1 for the final revision. Twelve seeds of the final gave 0,
1, 1, 0, 0, 0, 0, 0, 1, 0, 0, 0. Every overflow was one track over the
adjusted capacity with real tracks free: on seeds 2 and 9 a vertical
Metal2 edge in the spine at a lane channel's corner (capacity 18 and 16,
``u_regs`` registers and their clock leaves beside lane 3's nets turning
round ``u_pm_sram_3``), on seed 3 the west window's mouth below
``u_corr_sram_0`` (14 of its 23 nets the corr SRAMs' write data). Lane
3's cells grew from 59,119 to 62,947 um2 and its channel from about 76.8%
to 79.8% with pin cells and buffers. A 36 um window at the lane 3 corner
was 82 to 90% full.

=========================================  ==========================  ============
Trial, final revision                      Seeds 1 to 12               Base, 1 to 3
=========================================  ==========================  ============
None                                       0,1,1,0,0,0,0,0,1,0,0,0     0,0,0
Lag products padded two sites              0,0,0,0,0,0,1,1,0 (1-9)     0,0,0
``u_regs`` padded one site                 0,0,0,0,0,0,0,0,0,2,0,1     0,2,0
Soft blockages at the lane corners         0 on every seed             0,0,0
=========================================  ==========================  ============

The blockages, 36 x 43.2 um in the spine at the eight corners where a lane
channel opens (12,400 um2), took the corner window to 38 to 40% and were
kept for the speed grade. With all layer adjustments at 0.15 instead of
0.1, as a stress probe only, 7 of 9 seeds of the flow without them
overflowed, mostly at lane corners, and 3 of 9 with them, none at a lane
corner. The released flow's tables (``make seed-table``, seeds 1 to 3):

::

    Global route over placement seeds: base_164
    Seed  Overflowing edges  Setup WNS, tree (ns)  Setup WNS, global route (ns)  Tightest area            Result
    1     0                  0.283                 -0.200                        108% at (1396.8, 403.2)  pass
    2     0                  0.182                 -0.385                        106% at (907.2, 1281.6)  pass
    3     0                  0.232                 -0.286                        109% at (2174.4, 892.8)  pass
    SEED OVERFLOW PASS: 3 seeds

    Global route over placement seeds: final_164
    Seed  Overflowing edges  Setup WNS, tree (ns)  Setup WNS, global route (ns)  Tightest area             Result
    1     0                  0.184                 -0.218                        113% at (1209.6, 187.2)   pass
    2     0                  0.189                 -0.287                        118% at (2174.4, 1094.4)  pass
    3     0                  0.146                 -0.289                        113% at (1195.2, 158.4)   pass
    SEED OVERFLOW PASS: 3 seeds

Function
========

``make REVISION=base_164 same-function`` (and ``final_164``) runs release
1.2.1's RTL and the speed grade's on each of the twelve bench runs and the
full-queue case, and compares the estimate words and the AXI read
responses with their cycles:

::

    bte_base_164: 13 runs in cycles mode: 13 same, 0 different, 0 failing on the candidate, 0 unusable

    bte_final_164:
    test=aid_workload                    same        0.9 s   0.8 s  SAME cycles: 96 estimates, 51 reads
    test=random,seed=1                   same        0.3 s   0.3 s  SAME cycles: 24 estimates, 250 reads
    test=random,seed=2                   same        0.2 s   0.3 s  SAME cycles: 24 estimates, 238 reads
    test=aid_core_reset                  same        0.3 s   0.4 s  SAME cycles: 30 estimates, 42 reads
    test=aid_axi_reset                   same        0.3 s   0.2 s  SAME cycles: 22 estimates, 58 reads
    test=aid_first                       same        0.2 s   0.3 s  SAME cycles: 34 estimates, 203 reads
    test=malformed                       same        0.2 s   0.1 s  SAME cycles: 10 estimates, 24 reads
    test=disable                         same        0.2 s   0.3 s  SAME cycles: 24 estimates, 50 reads
    test=aid_axi                         same        0.1 s   0.1 s  SAME cycles: 4 estimates, 571 reads
    test=long,status_poll                same        0.6 s   0.4 s  SAME cycles: 80 estimates, 1266 reads
    test=aid_step,status_poll,est_stall  same        0.9 s   0.9 s  SAME cycles: 116 estimates, 2446 reads
    test=toggle                          same        0.9 s   0.8 s  SAME cycles: 128 estimates, 297 reads
    test=full_queue                      same        0.4 s   0.3 s  SAME cycles: 16 estimates, 36 reads
    13 runs in cycles mode: 13 same, 0 different, 0 failing on the candidate, 0 unusable

``same-function-bad`` applies one fault to release 1.2.1's RTL (STATUS's
C1_BUSY and C2_BUSY bits swapped), which 12 of 13 runs reject by their
traces and one by the bench itself. ``make equiv-release`` proved both
synthesized netlists equivalent to release 1.2.1's RTL (exit 0, 23 s); the
same job against release 1.2's RTL, which lacks the STATUS fix, ended
INCONCLUSIVE (exit 2) at its budget and so failed.

Sign-off's mutant run left one survivor in the new compare, a group
propagate stuck at 1 in state 5 of lane 1, which changes no estimate word
of the locked testbench. ``make acs-compare`` checks every state's decision
of the lane alone against the specification's difference on 200,000 cycles
(3,199,992 compares) and passes on both revisions and on release 1.2.1's
RTL; ``acs-compare-mutant`` catches that mutant (1,533,607 and 1,340,969
mismatches) and an inverted sign.

Released levels
===============

The levels of releases 1.2 and 1.2.1 rebuilt from this release's commit
gave the final DEFs of R21 and R22 byte for byte. The GDS of releases 1.2
and 1.2.1 carried the date of their writing; from this release the GDS is
written without dates, and with the dates cleared (``scripts/gds_hash.py``)
every rebuilt GDS equals R22's:

::

    DEF, SHA-256                        clone of 68b450a    R21 / R22
    bte_base        final.def           81cb3206796b659e    81cb3206796b659e
    bte_final       final.def           0fe989da5d084b39    0fe989da5d084b39
    bte_base_eco1   final.def           e65af8b4492a4ad7    e65af8b4492a4ad7
    bte_final_eco1  final.def           f2f1398f7cc81787    f2f1398f7cc81787

    GDS, dates cleared
    bte_base        final.gds           2c712e229480d06b    2c712e229480d06b
    bte_final       final.gds           dc94550d66a40800    dc94550d66a40800
    bte_base_eco1   final.gds           a7c0f7f1596a2bf8    a7c0f7f1596a2bf8
    bte_final_eco1  final.gds           24d419c2a1591deb    24d419c2a1591deb

Sign-off
========

``make signoff`` of 68b450a ran in three clean clones beside the locked
files, each with an empty build folder and HOME, ``FLOW_THREADS=5``, one
part each: ``SIGNOFF_LEVELS="base final"``, ``"base_eco1 final_eco1"`` and
``"base_164 final_164"``. CI (``.ci/run`` on a clean clone of 68b450a) ran
at the same time and passed in 1,081 s.

::

    SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS bte_base_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS bte_final_eco1: 31 passed; not applicable: levels, faults, record

Both parts took 96 minutes. Their figures equal R21's and R22's: setup
+0.577 and +0.234 ns, hold +0.060 and +0.056 ns, power 61.314, 60.906,
61.315 and 60.907 mW.

The speed grade's part passed every own check of both revisions (scan
flush, reset runs, floorplan and its failing case, latency and SRAM lead,
spares, STATUS polls on RTL and routed netlist, class report, same
function, equivalence with release 1.2.1's RTL, the ACS compare and its
mutants, views and their checks, idle power and the gate checks). Both of
its ``signoff run`` processes were then stopped by the kernel for lack of
memory (three sign-offs with their DRC side by side in 47 GB), after
``slack``, ``electrical``, ``frozen``, ``equiv``, ``rtl``, ``power``,
``lvs``, ``gatesim`` and ``mutants`` had passed. The part was started again
in the same clone with ``FLOW_THREADS=3``; it had not ended when the
session closed, so neither speed grade level is signed off, and no
``--release`` run was made. ``signoff/pending`` lists both.

Sign-off's slack and electrical checks on the released speed grade
layouts (``--only slack,electrical``): setup +0.106 ns (base) and +0.143
ns (final), hold +0.047 and +0.038 ns, both checks PASS. An earlier whole
run of ``bte_base_164``, on attempt 3's layout, passed all 31 checks but
``record`` (no recorded row yet), with setup +0.078 ns, hold +0.056 ns,
power 70.25 mW against the limit of 86.8 mW, and DRC in 2,118 s.

Not run or not checked
======================

- The lane corner blockages were judged at global route; detailed routing,
  timing and sign-off ran on seed 1 only.
- ``same-function`` compares ports and register reads, not internal
  state; where no register changed, ``equiv-release`` covers the rest.
- The ACS loop stays above the plan's 4.9 ns (5.045 and 5.074 ns).
