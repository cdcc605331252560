.. ===========================================================================
.. r06-spine-restructure.rst : one bus copy per spine half, judged by routing
.. ===========================================================================

=================================================
r06: one bus copy per spine half, spine by router
=================================================

1 Change
========

Run r04 found that the central spine carried three copies of the 120-wire
broadcast, four of the 61-wire up path and the 128-bit H bus at its busiest
cut (748 wires), which set a 26.88 um spine and 36.9% starting utilization.
The RTL was changed at commit 4d6c3eb so that each half of the spine carries
one broadcast copy (a shared and a half register at the centre, then one net
per bit tapped at each tile column) and one up-path OR chain. Latencies and
tiles are unchanged. The change was reviewed (findings RR-1 to RR-6 of the
design review). The bench gives the same figures on the new RTL: 1,952
cycles per two resource blocks and a column step of 20. Synthesis of the top
fell from 16,391 to 15,195 cells.

With the bus wires counted as before (325), the floorplan script sized the
spine at 12.48 um, and 56% utilization would need 11.52 um. Each attempt
below was placed and globally routed on that RTL. Congestion pictures were
drawn from the router's report by scripts/congestion_picture.py (red: gcell
edges over capacity).

2 Attempts
==========

The attempts are listed below. Overflow is in tracks above the capacity
that keeps a 25% reserve, at the last global-routing pass that ran; "short"
counts gcell edges short of real tracks. Detailed routing ran only where
global routing ended.

==== =============================================== ========= ============ ============== ====================
No.  Placement                                       Spine     Busiest cut  GR overflow    Detailed route
                                                     (um)      (placed)     / short edges
==== =============================================== ========= ============ ============== ====================
1    free, density 0.62                              12.48     444 nets     3,313 / 276    not run
2    sequencer and all its logic in a centre region  12.48     1,568 nets   29,602 / 13,190 not run
3    centre region for the 545 bus registers only    12.48     478 nets     8,868 / 1,592  not run
4    as 3, density 0.50, region at quarter density   16.32     n/a          2,490 / 471    not run
5    as 3                                            13.44     n/a          stopped        not run
6    as 3                                            15.36     n/a          1,605 / 233    0 violations
7    as 3                                            16.32     n/a          966 / 269      0 violations
8    as 3                                            18.24     n/a          316 / 0        0 violations
9    as 3                                            19.20     n/a          82 / 2         0 violations
10   as 3                                            20.16     n/a          66 / 0         0 violations
==== =============================================== ========= ============ ============== ====================

Attempts 1 and 2 differ in where the spine's logic goes, attempt 4 in how
densely it is placed. In attempt 5 global routing stopped with GRT-0116:
1,053 nets must cross a cut between x = 154 and 240 um, for which the router
counts 752 tracks. Attempts 6 to 10 were routed to the end, with the flow's
setup slack at SS of +0.7, +1.1, +0.9, +1.9 and +4.9 ps and hold at FF of
+8.6, +11.0, +9.7, +1.5 and +5.3 ps.

Pictures: pictures/r06_congestion_12.48_region.png (attempt 3),
pictures/r06_congestion_13.44.png (attempt 5),
pictures/r06_congestion_15.36.png (attempt 6) and
pictures/r06_congestion_16.32_density050.png (attempt 4).

3 Diagnosis
===========

The buses are no longer what sets the spine. At placement, a cut in the west
half is crossed by about 440 nets, counted by the source of each net: 130 of
the H bus, 120 of the west half's broadcast, about 80 of the up-path chain
and of unnamed logic, 26 of NOISE_VAR, 20 of status registers, 20 of the bus
interface, 16 of scan and 10 of the H read address. The sequencer and its
inverse-square-root unit hold about 5,000 cells. Left free, the placer
spreads them from x = 56 to 252 um, between the H SRAMs and the centre, and
pulls the east half's broadcast register into the west half with them
(attempt 1). Packed into a centre region, their own wiring overflowed the
router ten times worse (attempt 2), because a logic block of that size in a
spine 12 um high must route nearly all of its wires along the spine. A
region that holds only the bus registers keeps the halves apart, and was
kept for the layout. Spreading the logic at a lower density lengthened its
wires and made the overflow worse (attempt 4).

The 56% target would need a spine of 11.52 um. The lowest spine that routed
is 15.36 um, which gives 48.3% utilization and a die of 508.5 x 244.1 um
(124,115 um2), 0.5% over the outline goal of 123,500 um2. Both misses are
listed in signoff/pending. Narrowing the H bus to 64 bits at the west end,
as the review proposed, was not tried: it takes 64 of the 1,053 nets at the
cut that stopped attempt 5, against the 301 that the router lacked there.

4 Result
========

The floorplan script now takes the larger of the spine for the bus wires
(12.48 um) and the lowest spine that routed (15.36 um), and the layout of
the top was built from it by make. The sign-off of that layout is in r08.

5 Not checked
=============

Heights between 13.44 and 15.36 um were not tried. Attempt 4 changed the
density of the placement and of the region at once, so their effects were
not told apart.
