.. ===========================================================================
.. r02-first-placement.rst : both levels placed at two lanes
.. ===========================================================================

=============================
r02: first placement, LANES 2
=============================

1 Run
=====

The tile was floorplanned at 62% (64.08 x 139.20 um), scan flops swapped in
and placed with timing-driven global placement, repair and detailed
placement. The top was floorplanned with the tile's placed abstract and SS
view, the SRAMs upright in widened spine ends (west MY, east R0), and placed
the same way. Pictures: pictures/r02_gavotte_tile_placed.png and
pictures/r02_gavotte_placed.png.

2 Results
=========

The placed figures are listed below.

================ ========= =========== ========= =============== ===============
Level            WNS (ps)  TNS (ns)    Hold (ps) Instances       Utilization
================ ========= =========== ========= =============== ===============
gavotte_tile     -45.5     -10.72      +17.2     43,718          62% (floorplan)
gavotte          -65.2     -2.42       +18.2     29,469          33.6% of spine
================ ========= =========== ========= =============== ===============

The tile's worst path starts at the strap register and runs through the
command decode into a scaling multiplier::

    Startpoint: tile[1]$_DFF_P_
    Endpoint: g_scale[1].u_scale.im_low[21]$_DFF_P_
       51   37.0   47.0   13.2  462.8 v _42395_/Y (INVx8_ASAP7_75t_SL)
                             -45.5   slack (VIOLATED)

The top's misses run from the core reset register through 14 cells to the
output stream's state, and inside the inverse square root (19 and 22 cells
between registers).

3 Diagnosis and fix
===================

The tile's strap compares (step equal to the tile index) feed the enables of
wide datapath registers through a fan-out of 51. Decoding them one cycle early
into registers removes that depth. The top's reset reaches every unit from one
register, and two stages of the inverse square root hold more than one
multiplier step each. The reset is distributed through registered copies and
the stages are rebalanced.

The top's utilization of 33.6% comes from the geometry: full-height widened
ends of 24 to 26 um hold 2,635 um2 of cells and 5,618 um2 of SRAM in a spine
of 24,977 um2, and the central spine is set to 19.2 um by its 440 wires at 70%
of the M4 and M6 tracks. The next floorplan gives the ends rows only beside
the SRAMs and derives the spine from the wire count at one lane.

4 Not checked
=============

No clock tree, routing or sign-off check was run on this placement.
