###############################################
R17 Release 1.0.1, one make signoff and release
###############################################

Both revisions were built and signed off with ``make signoff
FLOW_THREADS=8`` from a clean clone of commit 082e5e7, which stood beside
the locked files, with an empty build folder and an empty HOME. Release
1.0.1 changes no RTL, testbench, case file or flow stage up to GDS. It
writes the standalone constraints as plain SDC, one file a mode and corner,
adds the ``scan_shift`` Liberty models, and checks both in ``make
check-views``. The command exited with status 0 after 150
minutes.

=======================================  ==========
Part                                     Minutes
=======================================  ==========
Base, synthesis to GDS, checks, views    8
Base, sign-off command                   58
Final, sources to GDS, checks, views     9
Final, sign-off command                  75
=======================================  ==========

DRC took 3,478 s of the base's sign-off and 4,507 s of the final's. CI
and the other runs of R16 shared the machine during the base's part, so the
minutes are those of this run and not a property of the design.

Layouts
=======

Both final DEFs are byte for byte those of release 1.0 as R16 rebuilt it
(the base from the clone of 85126c4, the final revision from the same
sources in the working build). The GDS files hold the same records in the
same order, and differ only in the dates that the merge writes into the
library and structure headers. Both abstracts equal the published
``views/siegenite_bte.lef``. The DEFs' SHA-256 sums, for later comparisons:

::

    0ecba42fe5c86062b92a06aff7dc82bbcd60dce2d524f589661c5ddd5a760272  build/base/final/final.def
    8c62631e78fd3b02beed8ec54d81f8c30f6a405e43ea843e645c6c2d96561300  build/final/final/final.def

Own checks and views
====================

From the command's output:

::

    base   SCAN FLUSH PASS                 8 chains, 7 x 1,023 to 1,024 and 864 flip-flops
    base   PASS  utilization               49.96 % of 2045782 um2 free (target 50 +- 2)
    base   PASS  core_clk  slow  mean 1.883 ns, axi_clk slow 1.949 ns (1.90 +- 0.10)
    base   PASS  SRAM clock lead slow 0.913 ns, at least 0.75 ns
    final  SCAN FLUSH PASS                 8 chains, 7 x 1,063 to 1,064 and 1,264 flip-flops
    final  PASS  macro_placement_base      12 macros at the base's origins and orientations
    final  PASS  utilization               53.73 % of 2045782 um2 free (target 54 +- 2)
    final  PASS  core_clk  slow  mean 1.868 ns, axi_clk slow 1.940 ns (1.90 +- 0.10)
    final  PASS  SRAM clock lead slow 0.858 ns, at least 0.75 ns
    both   PLAIN SDC PASS                  4 files, 40 commands in func, 32 in scan_shift
    both   PORT SLACKS PASS: 605 ports within 0.12 ns, func and scan_shift, slow and fast
    both   LIBERTY PORTS PASS: 614 outputs and clocks of 2 modes faster at the fast corner

Every bad case was rejected, as it must be: the swapped chains, the copy
without an AXI reset, the floorplan and macro changes, latency targets
0.3 ns off, an SRAM lead of 1.5 ns, a functional SDC 0.3 ns late at either
corner, an SDC with an ``if`` block, and the slow model of either mode given
as the fast one.

Sign-off
========

::

    bte_base   PASS  lock         3 of 3 items passed, 1 s
    bte_base   PASS  rebuilt      1 of 1 items passed, 0 s
    bte_base   PASS  drc          3 of 3 items passed, 3478 s
    bte_base   SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    bte_final  PASS  lock         3 of 3 items passed, 1 s
    bte_final  PASS  rebuilt      1 of 1 items passed, 0 s
    bte_final  PASS  frozen       5 of 5 items passed, 732 s
    bte_final  PASS  drc          3 of 3 items passed, 4507 s
    bte_final  SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

The clone stood beside the locked files, so the ``lock`` check compared the
testbench, its models, the final revision's testbench patch, the case files
and the limits with the locked copies, and found them equal.

Every figure that the two ``--record`` runs wrote equals the committed
``runs/signoff.csv``, which the run therefore left unchanged.

Release runs
============

The same clone then ran ``signoff run signoff/bte_base.toml --release`` and
``signoff run signoff/bte_final.toml --release``, each with its own output
folder. They apply the release bars and compare the main figures with
``runs/signoff.csv``. To finish within the session, the final's run was
started 22 minutes after the base's, while the base's was in LVS and DRC,
so the two overlapped for its last 4 minutes. Both passed:

::

    bte_base   PASS  lock         3 of 3 items passed, 1 s
    bte_base   PASS  drc          3 of 3 items passed, 1527 s
    bte_base   PASS  record       21 of 21 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    bte_final  PASS  lock         3 of 3 items passed, 1 s
    bte_final  PASS  frozen       5 of 5 items passed, 716 s
    bte_final  PASS  drc          3 of 3 items passed, 1680 s
    bte_final  PASS  record       21 of 21 items passed, 0 s
    bte_final  SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

The base's release run took 25 minutes and the final's 32.
