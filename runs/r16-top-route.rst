.. ===========================================================================
.. r16-top-route.rst : the top routed again with spare-equipped tiles
.. ===========================================================================

====================================================
r16: the top routed again with spare-equipped tiles
====================================================

1 Starting point
================

At commit 59180c6 the top's flow stopped at global routing (run r15): the
clock stage's setup repair had taken two buffers out of a broadcast chain,
and setup read -299.2 ps at global route. Four scratch builds of the top's
place, clock and route stages were made from the floorplan of that commit,
each in its own folder, all at 8 threads, the count that ``make layout``
pins. The scratch trials of runs r14 and r15 ran at 4 threads, so they
were not repeats of what ``make layout`` builds; none of their figures is
used below.

2 Runs
======

===== ============================================ ================================================
Build Change against commit 3e2cadd                 Result
===== ============================================ ================================================
A     setup repair without buffer removal           global route -255.6 ps SS; after its repair
      (clock and route stages)                      -38.4 ps and overflow 447: no detailed route
B     as A, and the chain cells dont_touch during   global routing fails at the centre region's
      the clock stage's setup repair                east edge: 615 nets over 532 tracks
C     chain inverters in the centre region's group  routed clean: setup +2.9 ps SS, hold +9.4 ps FF
D     as C, and as A                                routed clean: setup +3.8 ps SS, hold +12.4 ps FF
===== ============================================ ================================================

3 Cause
=======

Build A's worst path at global route runs from the broadcast register
``g_half[0].u_bcast_half.out_ahead_data[5]`` through its chain to tile 7:

.. code-block:: text

   2   37.4  603.7  294.5 1051.3 ^ g_half[0].u_bcast_half.out_ahead_data[5]$_DFF_P_/QN
   1   11.1  267.4  276.0 1327.3 v bcast_chain__00305__inv/Y (INVx1_ASAP7_75t_L)
   3   18.9   75.5  142.9 1470.2 v bcast_chain__00305__0/Y (BUFx4_ASAP7_75t_R)
   ...
   -255.6   slack (VIOLATED)

The register stands at x = 255.26 um inside the centre region (235.49 to
268.49 um); its chain runs west, with the first buffer at 218.05 um. The
chain's inverter, created at the driver's location but outside the
region's group, was legalized at 269.08 um, just east of the region,
already at the place stage. Every west-going chain thus ran east out of the
region and back across it, which made the register's QN wire long (37.4 fF)
and crowded the region's east edge. Build B shows the same crowding as a
global-routing failure (runs/pictures/r16_congestion_inverters_outside.png:
the red gcells stand at the region's east edge).

Fix (commit 67d52b5): each chain inverter joins the centre region's group,
so that it stands beside its driver, and setup repair keeps chain buffers
at the clock and route stages. Build D is that commit: ``make layout``
rebuilt it with the same final DEF (sha256 cef86154...).

4 Build D
=========

From the flow's reports (build/gavotte/final_summary.txt) and a count of
the routed database:

.. code-block:: text

   slow_setup_wns                3.8 ps
   slow_hold_wns                28.7 ps
   fast_setup_wns              228.0 ps
   fast_hold_wns                12.4 ps
   cells                       20485      (252 spares, 1,200 chain cells)
   hold buffers                 1756      (1,143 delay cells)
   router_violations               0
   antenna_violations              0

The worst setup path enters at ``s_axis_h_tdata[2]`` and ends at a
register of ``u_hbuf1`` beside the west SRAMs, with 425 ps of input budget
and 304 ps of hold cells at SS. At FF that register's clock arrives 78 ps
after the reference register's (317 ps), so the path needs hold delay; at
SS it arrives 29 ps before it, which narrows the setup window. Setup at SS
is therefore only +3.8 ps in the flow's extraction, and the routed repair
could not reach its 10 ps target. The sign-off's extraction read the top
11 ps below the flow in run r05, so the top's sign-off may fail setup on
these paths: this stands as a weakness until the sign-off run judges it.
Run r17 judged it: -51.2 ps at SS, from a reference register that the
route stage chose before any parasitics were in.

The hold buffers rose from 1,301 (commit a86fd7a, run r14) to 1,756.

The routed top: runs/pictures/r16_gavotte_routed.png.
