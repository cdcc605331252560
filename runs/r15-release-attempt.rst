.. ===========================================================================
.. r15-release-attempt.rst : release 1.2 builds that stopped
.. ===========================================================================

===========================================
r15: release 1.2 builds that stopped
===========================================

1 Runs
======

Three clean builds of release 1.2 were started with ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build folder. None
reached the release bars, and no figure of them is recorded in
runs/signoff.csv.

============ ============================== ====================================
Commit       Where it stopped               Cause
============ ============================== ====================================
ab95141      tile sign-off, stopped by hand tie nets named as their tie cells
a86fd7a      tile sign-off, stopped by hand spare flops' clock pins left open
59180c6      top route, 171 s into the run  setup -299.2 ps at global route
============ ============================== ====================================

2 Tile sign-off with spares
===========================

The run of commit a86fd7a judged both tiles before it was stopped. Every
check that it reached passed but one:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 54 s
         fail undriven: 36 undriven nets and pins not listed under [[allow]] what = "undriven":
         spare_SDFHx1_0.CLK, spare_SDFHx1_1.CLK, spare_SDFHx1_102.CLK, ... and 31 more
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        30 of 30 items passed, 228 s
   PASS  crossings    2 of 2 items passed, 360 s
   PASS  equiv        5 of 5 items passed, 494 s
   PASS  routing      6 of 6 items passed, 592 s

The recovered tile, with 5 ps of setup margin in its recovery, passed the
same checks and its frozen check (18 items). The spare-cell stage and the
project's placed-stage check read only signal pins, and the kit's LEF gives
the flops' CLK the clock type, so the clock pins stayed open and the check
did not see it. Both now take clock pins (commit 59180c6). The routed DEFs
and GDS of all four databases of this commit equal those of the working
build byte for byte, the merged top GDS included.

3 Top with the tied clock pins
==============================

Tying the clock pins changed the tile's timing views, and with them the
top's repair. The clock stage's setup repair removed two of the four
buffers of a broadcast chain (the bit g_half[0].u_bcast_half.out_ahead_data[8])
and moved its inverter 36 um from its driver, and the path to tile 7 read
-299.2 ps at global route, which stops the flow before detailed routing:

.. code-block:: text

   2   33.6  550.8  246.5 1007.0 ^ g_half[0].u_bcast_half.out_ahead_data[8]$_DFF_P_/QN
   1   13.7  317.6  442.2 1449.1 v bcast_chain__00308__inv/Y (INVx1_ASAP7_75t_R)
   ...
   -299.2   slack (VIOLATED)

A trial that kept the chains' buffers, inverters and nets from repair
(dont_touch) routed no further: global routing stopped at the east edge of
the centre region instead, with 615 nets across x = 266.8 um against 532
tracks (tightest area 126%). It was not committed. The flow of commit
59180c6 therefore does not route the top, and release 1.2 has no routed
top. The next attempt should rebuild the broadcast chains after the clock
stage's setup repair, or give that repair the chains as fixed, and judge
both edges of the centre region at global route.

4 Not run
=========

The tops' sign-off, the release bars, the project's checks on release 1.2
and CI of these commits were not run. Flat timing with the top's port
reference ran on release 1.1's layout only.
