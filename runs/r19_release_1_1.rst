#######################################################
R19 Release 1.1, sign-off, a shift-mode repair, release
#######################################################

Release 1.1 adds the clock gates of R18 and lays out both revisions with the
published pins. Its sign-off took two passes. The first ``make signoff
FLOW_THREADS=8``, from a clean clone of commit 0b44311 beside the locked
files with an empty build folder and an empty HOME, signed off the base and
failed the final revision on setup in shift mode. Commit 1cc52d1 repairs
that path, and the second pass signed off both revisions of 1cc52d1.

First pass, commit 0b44311
==========================

The base revision passed with 30 checks, and its release run passed too
(below). The final revision failed one check:

::

    bte_base   SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    bte_final  FAIL  slack        38 of 39 items passed, 310 s
            fail setup/scan_shift/slow_1p08V_125C: -0.71887 ns (at least 0), axi_rst_n to
            u_regs.g_chan[4].code_value[7]$_DFFE_PP_/D; 76 of 18408 endpoints miss, by 30.64 ns in all
    bte_final  SIGNOFF FAIL bte_final (not signed off): 30 passed; failed: slack

In shift mode ``test_mode`` bypasses the reset synchronizers, so
``axi_rst_n`` reaches the register groups' load logic directly, and the
constraints bound every reset path to 6.982 ns. The flow times the
functional mode, in which the same logic hangs on the synchronized reset
with a whole AXI period of 13.964 ns. Repair had left a chain of 20
buffers on that net. The path crossed 16 of them and arrived at 7.358 ns.
The finish stage's shift-mode line had shown the path at -0.759 ns in R18,
but it is a report and not a check, and R18 ran sign-off's power check
alone on these layouts. The base's same path had 1.72 ns of slack.

Commit 1cc52d1 frees ``test_mode`` in the repair on the routed database
(``flow/eco.tcl``), so that the bypass is held to the resets' bound there as
in sign-off's shift mode:

==========  ========================  ==========================  ==================
Revision    Routed, setup WNS slow    After the repair round      Cells changed
==========  ========================  ==========================  ==================
base        -0.219 ns                 +0.099 ns                   1, as before
final       -0.760 ns                 +0.158 ns                   44
==========  ========================  ==========================  ==================

The final revision's shift-mode setup at slow became +0.169 ns by the
flow's report, and sign-off's slack check alone on that layout passed with
+0.194 ns setup and +0.060 ns hold. The base's repaired database, and so
its layout, is byte for byte that of the first pass.

Second pass, commit 1cc52d1
===========================

To finish within the session, the two halves of ``make signoff`` ran side
by side, each in its own clean clone of 1cc52d1 beside the locked files,
with an empty build folder and an empty HOME: ``make REVISION=base
signoff-revision FLOW_THREADS=8`` in one, and ``make final-src`` then ``make
REVISION=final signoff-revision FLOW_THREADS=8`` in the other, which is
what ``make signoff`` runs one after the other. Both exited with status 0:

::

    bte_base   PASS  lock         3 of 3 items passed, 1 s
    bte_base   PASS  rebuilt      1 of 1 items passed, 0 s
    bte_base   PASS  power        4 of 4 items passed
    bte_base   PASS  goals        4 of 4 items passed, 0 s
    bte_base   PASS  drc          3 of 3 items passed, 3933 s
    bte_base   SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    bte_final  PASS  lock         3 of 3 items passed, 1 s
    bte_final  PASS  rebuilt      1 of 1 items passed, 0 s
    bte_final  PASS  slack        39 of 39 items passed, 360 s
    bte_final  PASS  frozen       5 of 5 items passed, 636 s
    bte_final  PASS  power        4 of 4 items passed, 964 s
    bte_final  PASS  drc          3 of 3 items passed, 4350 s
    bte_final  PASS  goals        4 of 4 items passed, 0 s
    bte_final  SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record

The base took 79 minutes and the final revision 91, while they
shared the machine. Both final DEFs:

::

    200fd05f678793769bed0bedee64328ea5bd57b6f53e617a38e90737dad4f6be  build/base/final/final.def
    634990da9c8b75a368c2bd8f440719f479a93b0b2d4a5b21d80de9837f8e5ed3  build/final/final/final.def

The base's DEF is that of the first pass and of R18's working build at
e32d30c. Both abstracts equal the published ``views/siegenite_bte.lef``.

Own checks and views
====================

From the output of the second pass:

::

    base   SCAN FLUSH PASS                 8 chains
    base   PASS  utilization               50.51 % of 2045782 um2 free (target 50 +- 2)
    base   PASS  core_clk  slow  mean 1.855 ns, axi_clk slow 1.946 ns (1.90 +- 0.10)
    base   PASS  core_clk  fast  mean 0.791 ns, axi_clk fast 0.817 ns (0.80 +- 0.10)
    base   PASS  SRAM clock lead slow 0.820 ns, at least 0.75 ns
    final  SCAN FLUSH PASS                 8 chains
    final  PASS  macro_placement_base      12 macros at the base's origins and orientations
    final  PASS  utilization               53.54 % of 2045782 um2 free (target 54 +- 2)
    final  PASS  core_clk  slow  mean 1.945 ns, axi_clk slow 1.920 ns (1.90 +- 0.10)
    final  PASS  core_clk  fast  mean 0.819 ns, axi_clk fast 0.806 ns (0.80 +- 0.10)
    final  PASS  SRAM clock lead slow 0.895 ns, at least 0.75 ns
    both   PLAIN SDC PASS                  4 files, 40 commands in func, 32 in scan_shift
    both   PORT SLACKS PASS: 605 ports within 0.12 ns, func and scan_shift, slow and fast
    both   LIBERTY PORTS PASS: 614 outputs and clocks of 2 modes faster at the fast corner
    both   GATE PULSES PASS: 91 gates
    both   91 held enables: 90 caught by the pulse check, 1 by the bench; survivors: none

Every bad case was rejected, as it must be, among them the tied gate
enable, which the pulse check failed in both revisions. The flow's ACS loop
report gives 5.903 ns from register to register in the base (slack
+0.448 ns) and 5.737 ns in the final revision (+0.615 ns).

Idle power
==========

``make idle-power`` ran within each half on the views of the signed-off
layouts. Release 1.0's figures are those of R18, from the same script on
R17's build, whose layouts and views have not changed since:

==========  ============  ============  =======  ============  ============
Revision    1.0 idle      1.1 idle      Ratio    1.0 energy    1.1 energy
==========  ============  ============  =======  ============  ============
base        41.558 mW     12.620 mW     0.304    37.58 nJ      38.76 nJ
final       45.129 mW     12.560 mW     0.278    37.78 nJ      37.83 nJ
==========  ============  ============  =======  ============  ============

Both meet the specification's bound of one third. In the receiver, with 16
channels, the average is 12.624 mW (GPS L1) and 12.639 mW (Galileo E1) in
the base, and 12.564 and 12.579 mW in the final revision. Of the base's
idle power the pass-through unit takes 3.33 mW, and the top level, which
holds the clock tree above the gates and the pass-through's ports and
repeaters, 7.41 mW.

Sign-off figures
================

The ``goals`` check holds ``power_mw`` to 76.0 mW (base) and 78.8 mW
(final). The main figures against release 1.0 (R17):

==============================  ==============  ==============  ==============  ==============
Figure                          Base 1.0        Base 1.1        Final 1.0       Final 1.1
==============================  ==============  ==============  ==============  ==============
Power, sustained workload       89.443 mW       62.288 mW       92.714 mW       60.747 mW
Setup slack, worst              +0.309 ns       +0.151 ns       +0.106 ns       +0.194 ns
Hold slack, worst               +0.042 ns       +0.065 ns       +0.051 ns       +0.060 ns
Cells after synthesis           62,396          63,970          67,563          66,676
Wire length                     4.199 m         4.547 m         4.710 m         4.735 m
Line coverage                   98.5%           98.5%           99.6%           99.6%
Branch coverage                 97.8%           95.0%           99.1%           95.7%
Mutants caught, control         20 of 20        19 of 20        20 of 20        19 of 20
==============================  ==============  ==============  ==============  ==============

Every mutant of the ``all`` draw was caught in both revisions. The one
survivor of each control draw is the intake's beat-stored condition of
channel 4 stuck at 1 (``rtl/bte_intake.sv`` line 339, base mutant 108,
final mutant 111). Branch coverage fell in the base because the gate
enables add branches that the twelve runs take only one way.
Sign-off's ``rtl`` check rests 601 of 27,844 compare points of the base on
20,000 random cycles, and 337 of 29,875 of the final revision's.

Power by class and unit
=======================

``scripts/power_table.py`` on sign-off's ``power/instances.tsv`` of R17 and
of this run gives, for the base:

::

    Cell class                          Cells 1.0  mW 1.0  Cells 1.1  mW 1.1
    Flip-flops                              8,030    43.3      8,051    24.7
    Clock tree buffers and inverters        1,561    16.8      1,966    10.7
    Clock gates                                22     0.1         91     0.3
    Placement and setup repair buffers      8,324     7.1      9,294     7.8
    Other repair and port buffers           2,415     1.1      2,515     1.2
    Other logic                            53,264    13.7     54,538    13.7
    SRAMs                                      12     7.4         12     3.9
    Total                                  73,628    89.4     76,467    62.3

    Unit                     Cells 1.0  mW 1.0  Cells 1.1  mW 1.1
    Top level                   12,893    25.3     14,373    20.0
    ACS lanes                   27,396    24.3     27,455    21.7
    SRAM wrappers and SRAMs      5,983    18.1      7,438     7.4
    Traceback                    7,690     5.6      7,569     2.8
    Lag products                 6,163     4.8      5,946     4.4
    Pass-through                   306     3.5        308     3.3
    Scheduler                    3,036     3.3      2,996     0.6
    Intake                       2,264     3.2      2,559     0.8
    Estimator                    3,967     1.0      3,896     1.0
    Registers                    3,921     0.2      3,918     0.2
    Total                       73,628    89.4     76,467    62.3

and for the final revision:

::

    Cell class                          Cells 1.0  mW 1.0  Cells 1.1  mW 1.1
    Flip-flops                              8,707    44.5      8,728    24.5
    Clock tree buffers and inverters        1,592    19.0      1,768    10.1
    Clock gates                                22     0.1         91     0.3
    Placement and setup repair buffers      9,513     7.3      8,594     7.4
    Other repair and port buffers           2,340     1.1      2,509     1.1
    Other logic                            57,686    13.5     56,445    13.5
    SRAMs                                      12     7.3         12     3.8
    Total                                  79,872    92.7     78,147    60.7

    Unit                     Cells 1.0  mW 1.0  Cells 1.1  mW 1.1
    Top level                   15,598    28.1     14,365    19.3
    ACS lanes                   27,045    24.0     27,324    21.3
    SRAM wrappers and SRAMs      6,959    18.1      6,170     7.1
    Traceback                    7,558     5.5      7,550     2.7
    Scheduler                    4,460     4.8      4,437     0.6
    Lag products                 5,784     4.5      5,551     4.2
    Pass-through                   309     3.3        307     3.3
    Intake                       2,294     3.2      2,570     0.8
    Estimator                    3,910     1.0      3,934     1.0
    Registers                    5,947     0.2      5,930     0.2
    Reset synchronizers              8     0.0          9     0.0
    Total                       79,872    92.7     78,147    60.7

With the ports at their published places the base's placement and setup
repair buffers rose from 7,949 on R18's first layout to 9,294, 970 more
than in release 1.0, and its wire length rose 8% over release 1.0's. The
published places were chosen for release 1.0's netlist.

Release runs
============

``signoff run signoff/bte_base.toml --release`` first ran in the clone of
the first pass, as soon as the base's ``--record`` run had written its
figures, beside the final revision's part of that pass at 6 jobs, and
passed in 27 minutes. After the second pass, each clone ran its revision's
release run at 7 jobs, side by side, each with its own output folder:
``signoff run signoff/bte_base.toml --release`` in the base's clone and
``signoff run signoff/bte_final.toml --release`` in the final revision's.
Both passed:

::

    bte_base   PASS  lock         3 of 3 items passed, 1 s
    bte_base   PASS  drc          3 of 3 items passed, 1514 s
    bte_base   PASS  record       21 of 21 items passed, 0 s
    bte_base   SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    bte_final  PASS  lock         3 of 3 items passed, 1 s
    bte_final  PASS  frozen       5 of 5 items passed, 684 s
    bte_final  PASS  drc          3 of 3 items passed, 1754 s
    bte_final  PASS  record       21 of 21 items passed, 0 s
    bte_final  SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

They took 26 and 32 minutes.

Not checked
===========

- ``make signoff`` itself did not run on 1cc52d1. Its two halves ran side
  by side in two clones, as described above, so the base's figures in
  ``runs/signoff.csv`` come from one clone and the final revision's from
  the other.
- The finish stage's shift-mode setup line is a report. No own check fails
  on it, and sign-off's ``slack`` check was the first to fail the path.
- The idle power of release 1.0 was not measured again in this run. R18's
  figures come from the same script on the same views.
- The surviving mutant is not caught by any run of the locked testbench,
  whose twelve runs stay as they are in this job.
- Glitch power is left out of every figure, since the activity comes from
  runs without cell delays.
