###################################################
R15 Both revisions in one make signoff, and release
###################################################

Both revisions built and signed off in one command, ``make signoff
FLOW_THREADS=8``, from a clean clone of commit 1f87162 whose build folder
was empty. The command built the base from synthesis to GDS, ran its own
checks with their failing cases, wrote and checked its hand-off views and
ran ``signoff run signoff/bte_base.toml --record``; it then wrote the final
revision's sources with ``make final-src``, laid the final out from the
base's database of the same build, ran the final's own checks, views and
view checks, and ran ``signoff run signoff/bte_final.toml --record``. It
exited with status 0 after 136 minutes:

======================================  ==========
Part                                    Minutes
======================================  ==========
Base, synthesis to GDS, checks, views   6
Base, sign-off command                  56
Final, sources to GDS, checks, views    8
Final, sign-off command                 67
======================================  ==========

Most of each sign-off is its DRC check, which took 3,311 s on the base and
3,991 s on the final.

Both final DEFs are byte for byte those of R13 (base) and R14 (final), and
every figure that the runs recorded equals the committed
``runs/signoff.csv``, which the run therefore left unchanged. What it
printed agrees with the README's target table: the flow's and own checks'
figures are those of R13 and R14.

The own checks, from the command's output:

::

    base   SCAN FLUSH PASS                 8 chains, 7 x 1,023 to 1,024 and 864 flip-flops
    base   SCAN FLUSH FAIL: 2 of 8 chains  the bad case, rejected
    base   PASS  utilization               49.96 % of 2045782 um2 free (target 50 +- 2)
    base   PASS  core_clk  slow  mean 1.883 ns, axi_clk slow 1.949 ns (1.90 +- 0.10)
    base   PASS  SRAM clock lead slow 0.913 ns, at least 0.75 ns
    base   ACS loop 0.590 ns slack, 5.780 ns register to register, lane 0
    final  SCAN FLUSH PASS                 8 chains, 7 x 1,063 to 1,064 and 1,264 flip-flops
    final  PASS  macro_placement_base      12 macros at the base's origins and orientations
    final  PASS  utilization               53.73 % of 2045782 um2 free (target 54 +- 2)
    final  PASS  density, every region     60.3 to 63.2 % (max 70), corridor 16.3 %
    final  PASS  core_clk  slow  mean 1.868 ns, axi_clk slow 1.940 ns (1.90 +- 0.10)
    final  PASS  SRAM clock lead slow 0.858 ns, at least 0.75 ns
    final  ACS loop 0.701 ns slack, 5.709 ns register to register, lane 3
    both   PORT SLACKS PASS: 605 ports within 0.12 ns, func and scan_shift
    both   LIBERTY PORTS PASS: 307 outputs and clocks faster at the fast corner

Every bad case (the swapped chains, the copy without an AXI reset, the
floorplan and macro changes, latency targets 0.3 ns off, an SRAM lead of
1.5 ns, a standalone SDC 0.3 ns off, the slow model as the fast one) was
rejected, as it must be.

The sign-off command's verdicts:

::

    bte_base   PASS  rebuilt      1 of 1 items passed, 0 s
    bte_base   PASS  drc          3 of 3 items passed, 3311 s
    bte_base   SIGNOFF PASS bte_base: 29 passed; not applicable: lock, frozen, levels, faults, record
    bte_final  PASS  rebuilt      1 of 1 items passed, 0 s
    bte_final  PASS  frozen       5 of 5 items passed, 660 s
    bte_final  PASS  drc          3 of 3 items passed, 3991 s
    bte_final  SIGNOFF PASS bte_final: 30 passed; not applicable: lock, levels, faults, record

Both ``rebuilt`` checks compared the abstract that the revision wrote with
the published ``views/siegenite_bte.lef`` and found them equal, so the
final's abstract equals the base's by the sign-off command's own
comparison. The record is not applicable in a ``--record`` run, which
writes the figures instead of comparing them.

Figures of the run, from the two reports:

==================================  =======================  =======================
Figure                              ``bte_base``             ``bte_final``
==================================  =======================  =======================
Cells, logic (all)                  59,159 (62,396)          63,897 (67,563)
Setup, worst, slow                  +0.309 ns                +0.106 ns
Hold, worst, fast / slow            +0.042 / +0.194 ns       +0.051 / +0.173 ns
Setup, ``scan_shift``, slow         +0.962 ns                +1.706 ns
Update cycles x lanes               114.94 x 4 = 459.8       114.94 x 4 = 459.8
Mutants, all / control              100% / 100%              100% / 100%
Line and branch coverage            98.5% and 97.8%          99.6% and 99.1%
Static IR drop                      0.09% (1.08 mV)          0.08% (0.97 mV)
Power, workload                     89.4 mW                  92.7 mW
DRC and router violations           0 and 0                  0 and 0
==================================  =======================  =======================

Release runs
============

The same clone then ran ``signoff run signoff/bte_base.toml --release`` and
``signoff run signoff/bte_final.toml --release``, one after the other, each
with its own output folder. They apply the release bars and compare the
main figures with ``runs/signoff.csv``. Both passed:

::

    bte_base   PASS  record       21 of 21 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 30 passed; not applicable: lock, frozen, levels, faults
    bte_final  PASS  frozen       5 of 5 items passed, 569 s
    bte_final  PASS  record       21 of 21 items passed, 0 s
    bte_final  SIGNOFF PASS bte_final: 31 passed; not applicable: lock, levels, faults

The base's release run took 18 minutes and the final's 23; their DRC checks
took 1,072 s and 1,337 s, against 3,311 s and 3,991 s in the ``make
signoff`` run on the same GDS files. Why the same check ran three times
faster was not looked into. The release runs used the clone at commit
1f87162; the commits after it change only this record, the runs table and
the README.

Run times
=========

The 136 minutes and the DRC times above are those of this run on this
machine, not a property of the design. R16 rebuilt the same base layout
from release 1.0 and its DRC took 3,970 s while other runs shared the
machine, and the release run above took 1,072 s on the same GDS.
