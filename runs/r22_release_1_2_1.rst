#####################################################
R22 Release 1.2.1: the STATUS gap as a metal-only ECO
#####################################################

Release 1.2.1 fixes the STATUS gap of releases 1.0 to 1.2 in both
revisions by a metal-only change of release 1.2's routed layouts, on the
spare cells that release 1.2 placed. This record gives the test that shows
the gap, the netlist difference, the spare cells, nets and layers of each
ECO, the timing before and after, and the sign-off of all four builds.

The gap
=======

STATUS[3:0] is ``{status_c2_busy, status_c1_busy, status_b_busy,
status_queue}``, each bit resampled by its own unit. Stage B's ``busy``
falls at the edge at which ``c1_valid`` rises, and the traceback's busy
rises one edge later, so STATUS reads 0 for exactly one core cycle per
update that is not a first update. A poll at a fixed phase never met it:
the register file takes STATUS at the read-address handshake, which falls
on AXI edges only, and the first attempt read STATUS 1,601 times through
the workload case without a zero. The committed poll (``+status_poll``,
``eco/status_tb.patch``) waits 0 to 3 AXI cycles at random between reads,
counts updates from the ports, and with ``+est_stall`` holds ``est_ready``
low for random stretches. It fails a read of 0 from the third ``clk`` edge
after the beat that completes an update's half up to that update's
estimate handshake, and a read other than 0 from the second edge after the
last estimate with nothing pending. The offsets 3 and 2 were measured on
the fixed RTL with every edge's STATUS logged.

``make status-poll-bad`` and ``make status-poll-netlist-bad`` gave these
rejections of the nine runs:

==========  =============  =================
Revision    1.2 RTL        1.2 routed netlist
==========  =============  =================
Base        7 of 9         7 of 9
Final       6 of 9         6 of 9
==========  =============  =================

A typical failure on release 1.2::

    test=long   FAIL   BENCH FAIL long: STATUS reads 0 at edge 4011, 163 edges
                       after the beat of a pending update

The runs that pass on release 1.2, axi with and without stalls in the base
and aid_workload and aid_axi with and without stalls in the final revision,
never read at the gap's cycle. With the patched RTL and on each ECO's routed netlist all
nine runs of each revision pass, for example::

    test=long,est_stall  pass  status poll: 1778 reads, 1752 while pending,
                               17 while idle, 80 updates, 80 estimates,
                               11174 cycles estimate held

The ECO
=======

``make REVISION=base_eco1`` and ``REVISION=final_eco1`` build the ECOs
(specification, section 8.8). ``scripts/eco_diff.py`` compared release
1.2's synthesized netlist with that of the patched RTL::

    compare points 24861, boundary signals 8434, random bits 1024, changed 1
    u_sched.status_b_busy$_DFF_P_/D: new = old OR (u_sched.c1_valid$_DFFE_PP0P_/Q & u_sched._0179_)
      support  rst_n, test_mode, u_core_reset_sync.sync_stage[1]$_DFF_P_/Q,
               u_sched.busy$_DFFE_PP0P_/Q, u_sched.c1_valid$_DFFE_PP0P_/Q
      literal u_sched._0179_: 5 routed nets, 5 inverted

``u_sched._0179_`` is the core's synchronized reset, selected by
``test_mode``. The final revision gave the same change at 26,892 compare
points. ``flow/metal_eco.tcl`` then reported, for the base::

    u_sched.status_b_busy$_DFF_P_/D: group 40, or with u_sched._2821_
      literal u_sched.c1_valid$_DFFE_PP0P_/Q net _2572_, 246.7 um from the gate
      literal u_sched._0179_       net u_sched._0179_, 75.2 um from the gate
      spare_g40_a21oi_2_0          a21oi_2 at (1183.2, 387.4) um, 98.5 um from the register
      spare_g40_inv_2_0            inv_2 at (1174.1, 391.2) um, 111.4 um from the register
    Highest layer of the old wires: Metal4
    Nets to route: 7 (spare_g40_low_1, _2572_, u_sched._0179_, u_sched._2821_,
      eco1_1_inverse, spare_g40_low_3, eco1_1_new)

and for the final revision the same group and cells, 54.8 and 51.1 um
from the register, ``c1_valid``'s net ``_3087_`` 320.8 um and a reset net
64.4 um from the gate, with Metal5 as the highest layer. The router held
76,576 nets (base) as special wiring and routed the seven nets with no
violation and no antenna fault.

Layers
======

The routing statements of the seven nets, counted in the release's DEF and
in the ECO's:

=========  ========  =======================================  =======================================
Revision   Layout    Wires                                    Vias
=========  ========  =======================================  =======================================
Base       1.2       Metal2 68, Metal3 20, Metal4 1           Via1 29, Via2 21, Via3 2
Base       ECO       Metal2 76, Metal3 44, Metal4 4           Via1 31, Via2 25, Via3 8
Final      1.2       Metal2 66, Metal3 30, Metal4 12,         Via1 31, Via2 22, Via3 9, Via4 2
                     Metal5 1
Final      ECO       Metal2 79, Metal3 43, Metal4 16,         Via1 33, Via2 28, Via3 8, Via4 2
                     Metal5 1
=========  ========  =======================================  =======================================

So the base changes Metal1 (the vias' landings) to Metal4 and Via1 to
Via3, and the final revision Metal1 to Metal5 and Via1 to Via4, since
``c1_valid``'s wire ran on Metal5 in release 1.2. Sign-off's ``frozen``
check holds every cell and fill cell, the pins and the outline, and the
wires and vias of the layers above.

Timing
======

``make eco-timing`` at the changed input:

=========  ============  ================  ===============  ================================
Revision   Layout        Setup, slow (ns)  Hold, fast (ns)  Worst setup start
=========  ============  ================  ===============  ================================
Base       1.2           4.852             0.313            ``u_sched.busy``
Base       ECO           4.404             0.305            ``u_sched.busy``
Final      1.2           4.473             0.391            core reset synchronizer
Final      ECO           4.006             0.356            core reset synchronizer
=========  ============  ================  ===============  ================================

Sign-off
========

One ``make signoff FLOW_THREADS=8`` of 3459491 ran from a clean clone beside
the locked files, with an empty build folder and an empty HOME. It rebuilt
release 1.2 of both revisions, whose final DEFs are byte for byte those of
R21 (SHA-256 ``81cb3206...`` and ``0fe989da...``), and gave SIGNOFF PASS for
both, then built both ECOs from them with their own checks, views,
idle-power runs and pulse checks, and gave SIGNOFF PASS for both, in 195
minutes:

::

    SIGNOFF PASS bte_base: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS bte_final: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS bte_base_eco1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS bte_final_eco1: 31 passed; not applicable: levels, faults, record

The frozen check of each ECO against its revision's release 1.2 DEF::

    base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    layer/Via4 0, layer/Metal5 0, layer/TopVia1 0, layer/TopMetal1 0,
    layer/TopVia2 0, layer/TopMetal2 0 (base)
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7
    base_layers, pins, pin_order, outline 0 changes; layer/TopVia1, layer/TopMetal1,
    layer/TopVia2, layer/TopMetal2 0 changes (final)
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7

The table gives sign-off's figures of release 1.2 and of its ECO for each
revision, from the same run:

=====================================  ===========  ===========  ===========  ===========
Figure                                 Base 1.2     Base ECO     Final 1.2    Final ECO
=====================================  ===========  ===========  ===========  ===========
Setup slack, ns                        +0.577       +0.577       +0.234       +0.234
Hold slack, fast / slow, ns            +0.060 /     +0.060 /     +0.056 /     +0.056 /
                                       +0.218       +0.218       +0.206       +0.206
Power, sustained workload, mW          61.314       61.315       60.906       60.907
Idle power, mW                         13.578       13.578       14.068       14.069
Wire length, um                        4,141,922    4,142,441    4,531,457    4,531,937
Vias                                   578,376      578,388      635,332      635,339
Static IR drop                         0.088%       0.088%       0.073%       0.073%
Line and branch coverage, %            98.5, 95.0   98.5, 95.0   99.6, 95.7   99.6, 95.7
Cells of files.synth                   63,970       62,778       66,676       66,617
rtl compare points on random cycles    605          607          359          358
=====================================  ===========  ===========  ===========  ===========

``files.synth`` of an ECO is the netlist of the patched RTL, which
synthesis structures afresh, so its cell count differs from the release's
by some 1,200 cells; the layout keeps release 1.2's cells, and ``equiv``
proves the routed ECO netlist equal to it. Clock latency, SRAM lead, the
ACS loop, the spare-cell distances and the pulse checks of each ECO are
those of its release, since no cell and no clock wire changed.

Release runs
============

The same clone then ran ``signoff run --release`` on each configuration,
one after the other, each in its own output folder. Each compared its
figures with ``runs/signoff.csv`` as the four ``--record`` runs had
written it::

    SIGNOFF PASS bte_base_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bte_final_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS bte_base: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS bte_final: 32 passed; not applicable: levels, faults

The four runs took 14.9, 14.0, 11.5 and 13.4 minutes. The DRC check took
883 s in the base ECO's release run, against 2,272 s in
``make signoff``, where the other checks ran beside it.

Not done
========

- The STATUS poll runs only on cases without malformed blocks, resets or
  enable changes (design review, U-3), and on release 1.2 it misses the
  gap in two or three of nine runs a revision by its read phase.
- ``scripts/eco_diff.py`` maps only a change of one register input into
  the old input ORed with a cube or ANDed with a clause of two literals.
  It has no failing case of its own beyond that rule, and its random words
  pick candidate nets that an exact truth table then confirms.
- ``make spare-report`` still counts group 40's AOI21 and inverter, which
  the ECOs use, as spares.
- The ECO routes every net whose pins change anew, so the final revision
  changes Metal5 and Via4 for one wire of ``c1_valid``.
