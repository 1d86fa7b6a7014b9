##############################################
R14 Final revision, clean sign-off and release
##############################################

The final revision built from a clean clone of commit fb13def, whose
``eco/`` holds the RTL and testbench patches of the aiding. Its build folder
was empty but for ``build/base``, a link to the base build of R13, which
the final's first stage starts from and whose sources were the same. The
build ran ``make final-src`` and then ``make REVISION=final own-checks views
check-views FLOW_THREADS=4``. The flow stages are those of R11d, and they
gave R11d's figures again.

Two partial sign-off runs with ``--record`` (bench, size, placement,
routing, power, slack, sdc, exceptions, then bench, constrained, goals)
wrote the final's main figures to ``runs/signoff.csv``. The second ended in
SIGNOFF FAIL on its goals check, because a partial run measures no die area.
The whole run then followed with the release bars, ``signoff run
signoff/bte_final.toml --release``, so that it is both the final's sign-off
and its release run. It compared the figures with that record.

The layout, from the flow's reports:

::

    Utilization                53.73 % of 2045782 um2 free (target 54 +- 2)
    Regions                    lanes 62.0 to 63.2 %, windows 60.7 / 62.0 %, spine 60.3 % (max 70)
    macro_placement_base       12 macros at the base's origins and orientations
    Clock tree                 setup WNS +0.380 ns slow, hold WHS +0.050 ns fast, 89 hold buffers
    Global route               setup WNS -0.188 ns, overflow 0; repaired +0.180 ns
    Detailed route             setup WNS +0.286 ns, 0 router violations
    Repair stage               routed +0.055 ns, hold +0.059 ns fast, no round needed
    ACS loop                   +0.701 ns, 5.709 ns register to register, lane 3
    scan_shift                 +1.673 ns, rst_n -> u_sv_sram_1.rd_data[0] (recovery)
    Clock means, slow          core 1.868 ns, AXI 1.940 ns (1.90 +- 0.1)
    Clock means, fast          core 0.772 ns, AXI 0.814 ns (0.80 +- 0.1)
    Least SRAM clock lead      0.858 ns slow, 0.350 ns fast (at least 0.75 ns slow)

Every own check passed, and each failed on its bad case: the scan flush of
all eight chains (7 x 1,063 to 1,064 flip-flops and 1,264 on chain 7, which holds the AID registers), the four-state reset
runs, the floorplan check with the final's targets, the latency and SRAM
lead check, and the views' checks. The final's abstract equals the
published base abstract byte for byte.

The whole run's verdict follows. Its ``lock`` check was not applicable,
because no locked copies stood beside that clone, so nothing was compared.

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        16 of 16 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 316 s
    PASS  slack        39 of 39 items passed, 354 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 505 s
    PASS  mutants      2 of 2 items passed, 693 s
    PASS  frozen       5 of 5 items passed, 704 s
    PASS  ir           2 of 2 items passed, 1235 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  lvs          10 of 10 items passed, 1531 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bte_final: 31 passed; not applicable: lock, levels, faults

The frozen check found no change of the ports, pins, pin order, outline or
TopMetal1 grid against the base's final DEF of R13. The lock is compared
only where the project stands beside its lock, which a clone does not, and
``signoff lock`` in the project passes.

Figures of the run:

==================================  ============================================================
Figure                              Value
==================================  ============================================================
Logic cells, planned 67,500         63,897 (67,563 with buffers and ties)
Setup, worst, slow                  +0.106 ns, ``u_corr_sram_3.read_done`` to ``rd_data[28]``
Hold, worst, fast                   +0.051 ns, ``u_pm_sram_1.pin_din[0]`` into its SRAM
Setup, ``scan_shift``, slow         +1.706 ns, ``rst_n`` to ``u_sv_sram_1.rd_data[0]`` (recovery)
Update rate, aided workload         114.94 x 4 = 459.8 (at most 640)
Mutants                             30 of 30, 20 of 20 in control
Line and branch coverage            99.6% and 99.1%
Static IR drop                      0.08% (0.97 mV) on each rail
Power, aided workload               92.7 mW (base 89.4 mW)
==================================  ============================================================

The worst setup path is an SRAM read into its capture flip-flop, as
planned. The aiding adds one multiplexer to the ACS loop, which closes
0.11 ns better than the base's, with the lanes placed again.

A second build of the final from a clean clone of commit fc0907d with
``FLOW_THREADS=8`` took 4.6 minutes from synthesis to GDS and gave a final
DEF byte for byte equal to this run's, so the layout does not depend on the
thread count that ``make signoff`` passes to both revisions.

Not checked here: one ``make signoff`` of both revisions in a single command.
The base's half ran as R13 and the final's half here, on the same base
build.
R15 later ran it from one clean clone and gave the same layouts and figures.
