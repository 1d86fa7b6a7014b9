############################################
R13 Base revision, clean sign-off (PASS)
############################################

The base revision signed off from a clean clone of commit ab20fbb with an
empty build folder, in one command, ``make REVISION=base signoff-revision
FLOW_THREADS=8``, which is the base's half of ``make signoff``. It built
synthesis to GDS, ran the own checks with their failing cases, wrote and
checked the hand-off views, and ran ``signoff run signoff/bte_base.toml
--record``. It took 66 minutes, 59 of them in the sign-off command, and its
final DEF is byte for byte that of R10b and R12. Its record is
``runs/signoff.csv``.

Changes since R12 are the two fixes of its record: the testbench's own SRAM
model in place of the bound counter, and the functional bound on the reset
pins in both modes.

The own checks:

::

    SCAN FLUSH PASS                      8 chains, 7 x 1,023 to 1,024 and 864 flip-flops
    SCAN FLUSH FAIL: 2 of 8 chains       the copy with two chains' heads swapped
    core/axi/both pass                   four-state reset runs, 0 unknown outputs
    axi/both FAIL                        the copy without one AXI reset
    PASS  utilization                    49.96 % of 2045782 um2 free (target 50 +- 2)
    PASS  outline_die                    2205.60 x 1470.42 um at (0.00, 0.00)
    PASS  passthrough_published          272 of 272 pins
    PASS  core_clk  slow  mean 1.883 ns, target 1.90 +- 0.10 ns
    PASS  axi_clk   slow  mean 1.949 ns, target 1.90 +- 0.10 ns
    PASS  SRAM clock lead slow 0.913 ns, at least 0.75 ns
    mode func: PORT SLACKS PASS: 605 ports within 0.12 ns, constraints read cleanly
    LIBERTY PORTS PASS: 307 outputs and clocks faster at the fast corner, every class within budget

Each bad case failed as it must. The repair stage on the routed database
started at +0.219 ns and changed one cell, the port buffer of
``est_ready``.

The sign-off verdict (the lock is compared only where the project stands
beside its lock, so it is not applicable in a clone):

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  slack        39 of 39 items passed, 248 s
    PASS  sdc          23 of 23 items passed, 486 s
    PASS  gatesim      24 of 24 items passed, 590 s
    PASS  mutants      2 of 2 items passed, 626 s
    PASS  ir           2 of 2 items passed, 1008 s
    PASS  lvs          10 of 10 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 3577 s
    SIGNOFF PASS bte_base: 29 passed; not applicable: lock, frozen, levels, faults, record

Worst paths at sign-off:

=============================  =========  ==========================================================
Check                          Slack ns   Path
=============================  =========  ==========================================================
Setup, ``func``, slow          +0.309     ``u_sched.busy`` to ``g_lane[0].u_lane.shadow[82]``
Hold, both modes, fast         +0.042     ``u_sv_sram_3.pin_din[9]`` to ``g_lane[3].u_lane.survivors[16]`` (scan)
Setup, ``scan_shift``, slow    +0.962     ``rst_n`` through the test bypass to ``u_corr_sram_0.rd_data[52]`` (recovery)
ACS loop, slow (flow)          +0.590     ``g_lane[0]`` path_metric[65] to [109], 5.780 ns
=============================  =========  ==========================================================

The ``scan_shift`` path binds because the reset pins keep their functional
bound of one core period in shift mode, where the tester holds them still.
That bound is stricter than the mode needs, and the specification's cap on
``set_max_delay`` (6.982 ns) rules out a longer one (R12). The ACS loop
figure is the final stage's report with the scaled extraction. It is the
final revision's starting point, and it is 0.88 ns over the plan's budget of
4.9 ns while meeting the clock.

Not run here: the final revision, which R14 signs off from its own clone on
this build of the base.

Release run
===========

The same clone then ran ``signoff run signoff/bte_base.toml --release``,
which runs every check with the release bars and compares the main figures
with the record that R13 wrote:

::

    SIGNOFF PASS bte_base: 30 passed; not applicable: lock, frozen, levels, faults

The thirtieth check is the record, whose figures all lay within 2% of R13's.
