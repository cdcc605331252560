.. ===========================================================================
.. r03-one-lane-layout.rst : both levels routed at one lane
.. ===========================================================================

==================================
r03: one lane, routed to GDS
==================================

1 Run
=====

Both levels were built by ``make layout`` from synthesis at LANES = 1:
floorplan, scan swap, placement, scan stitching, clock tree, global and
detailed routing, views of the tile at SS and FF, and the GDS with the tile
merged into the top. The whole run took about 3.5 minutes on 8 threads.
Pictures: pictures/r03_gavotte_tile_routed.png and
pictures/r03_gavotte_routed.png. The figures are the flow's own, from its
extraction at each corner. No sign-off check was run on this layout.

2 Results
=========

The figures of each stage are listed below (setup and hold WNS in ps).

================= ============ ============ ============ ============
Stage             Tile SS      Tile FF      Top SS       Top FF
================= ============ ============ ============ ============
Placed            +19.0/+20.1               -222.5/+18.4
Clock tree        +22.3/+13.9  +157.3/+6.9  -36.8/+26.1  +80.5/+7.6
Global route      +25.4/+10.8  +165.9/+8.1  +44.1/+23.2  +211.0/+10.0
Routed            +28.4/+21.9  +165.4/+8.2  +5.7/+28.4   +233.0/+10.4
================= ============ ============ ============ ============

The tile holds 29,198 cells after routing (12.0% SLVT) in a
55.44 x 114.24 um die at 61.7% starting utilization. The top holds 30,533 of
its own (4.3% SLVT) in a 508.5 x 259.2 um die. Neither level has a router
violation or a wiring fault. Global routing of the top reported 202 tracks
above the capacity that keeps a 25% reserve, with free tracks on every such
edge.

3 Diagnosis
===========

The top's misses at placement and after the tree all run from scan_in ports
to SI pins across the die. Repair fixes them by global route. The axil_clk
tree came out about 600 ps shorter than the core tree, and 18 delay buffers at
its root bring its mean to 707.8 ps against 722.6 ps for the core registers.

The top's utilization is 34.0% against 56%:

================================ ============
Item                             Value
================================ ============
Top's own cells and taps         2,611 um2
Four SRAMs                       5,618 um2
Spine and the rows beside SRAMs  24,229 um2
Central spine height             30.72 um
Wires at the busiest cut         748
Spine height for 56%             12.48 um
================================ ============

The central spine carries three broadcast buses of 120 wires, four up-path
buses of 61 and the 128-bit H bus side by side at its busiest cut, and at 70%
of the M4 and M6 tracks that needs 30.72 um. The next attempt judges thinner
spines by global-route overflow instead, with M2 counted.
