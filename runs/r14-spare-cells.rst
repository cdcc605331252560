.. ===========================================================================
.. r14-spare-cells.rst : spare cells in both levels, top routing and hold
.. ===========================================================================

=======================================================
r14: spare cells in both levels, top routing and hold
=======================================================

1 Spare cells
=============

The spare-cell stage of the specification (section 6.6) was added to both
levels' placement, after global placement and scan stitching and before
design repair. The tile took 18 clusters (a 3 x 4 grid and 6 among its
command, step and rounding registers, 43.3 um2, 1.02% of 4,263 um2) and the
top 12 (8 along the spine and 4 among the register interface, the stream
logic and the sequencer, 28.9 um2, 1.04% of 2,773 um2). Each level's
spare_cells.txt gives the count and area of each kind. The tile routed
clean with +27.4 ps setup at SS and +11.5 ps hold at FF in the flow's own
report, and its outline did not change (55.44 x 114.24 um).

The first build named each tie net after its tie cell, which the sign-off's
netlist reader refused (a net and a cell both called spare_tie_0). Tie nets
now end in _low (commit a86fd7a). The project's equivalence step in CI
proved the placed tile with its spares equal to the RTL in 66 s.

2 Top global route
==================

With spares in the tiles the top stopped at global routing, although the
floorplan, the tile's abstract and the top's own die were unchanged. The
router's messages were these:

.. code-block:: text

   [INFO GRT-9011] Tightest area (238.3, 112.9) (240.5, 115.1) um: 133% of what detailed routing can fill
   [WARNING GRT-1285] 525 nets must cross the edge of the area from (0.0, 0.0) to (196.1, 244.1) um,
                      but at these settings the router counts 462 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion (runs/pictures/r14_congestion_spares.png) lay along the west
edge of the spine's centre region and at the tile columns west of it. A
top without its own spares but with the new tiles failed the same way, so
the cause was the tiles' timing views, which moved the top's repair. A
count of the nets across x = 196.1 um at the clock stage found 530 against
474 in release 1.1. Of these, 46 root nets crossed twice against 3 before.
They were broadcast bits from the half stages to the tiles, which repair
had buffered as star trees. The trees split beside the centre region, and
one branch for each tile column ran west side by side.

Each attempt below was judged at global routing on the same floorplan.

============================================ =========== ======== =============
Attempt                                      Short edges Tightest Result
============================================ =========== ======== =============
Spares, flow of release 1.1                  17          133%     stopped
Tiles with spares, no spares in the top      n/a         n/a      stopped
Routability-driven global placement          17          133%     no change
Hold repair without padding, delay cells     n/a         n/a      525 over 462
Horizontal layers derated 0.15, not 0.25     21          130%     stopped
Broadcast nets chained                       7           116%     stopped
Chains, centre region at 40%                 0           119%     routed clean
Chains, centre region at 35%                 0           124%     routed clean
============================================ =========== ======== =============

Each net that fans out to tiles of several columns is now rebuilt after
design repair as one chain along the spine (flow/gavotte/bcast_chains.tcl),
with a BUFx4 at each column driving its two tiles and the next buffer, so
the bit crosses each cut once. That chained 240 nets and brought the
busiest placed cut from 522 to 482 nets (runs/pictures/r14_congestion_chains.png).
The centre region still crowded its west edge, and it now holds its
registers at 40% of its rows' area (33 um wide, was 26 um). Of the two
densities that routed, 40% left the lower peak.

3 Hold buffers
==============

The top's 2,937 hold buffers of release 1.1 were read path by path. 926 sat
on input-port paths, where the minimum input delay of zero counts from the
reference register's early clock against later capture registers (about
46 ps at FF). 593 sat on output paths and 730 on paths launched by the
tiles, all of which met hold without them (+13.8 and +6.3 ps at FF). 683
sat between the spine's registers, where 131 were needed for scan paths
between clock leaves and for the crossing to axil_clk. The route stage's
repair had added 1,809 buffers where 109 ends missed the 5 ps margin. The
top's hold repairs now keep nothing in hand beyond the margin (a router
flag, tools/README.rst) and may use the delay cells, one of which does the
work of four or five BUFx2 on an input path. The skew on scan paths and
the axil_clk delay chain were not changed.

4 Result
========

The flow of commit a86fd7a routed the top with no router, antenna or wiring
fault. The table below compares the flow's own final report with release
1.1.

======================== ============ ============
Figure (flow's report)   Release 1.1  r14
======================== ============ ============
Setup at SS              +10.8 ps     +12.3 ps
Hold at FF               +8.0 ps      +10.9 ps
Own cells                21,224       19,849
of which spares          0            252
of which chain buffers   0            734
Hold buffers             2,937        1,301
of which delay cells     0            559
======================== ============ ============

The tile's recovery now keeps 5 ps of setup margin instead of 20 ps, and
reached +5.0 ps at SS in its own session. The sign-off figures of both
levels are those of run r15. The 35% region, and a chain of hold fixes at
the clock tree (a tighter skew bound, scan stitched by leaf, a shorter
axil_clk delay chain), were not carried further.
