.. ===========================================================================
.. r04-spine-attempts.rst : central spine judged by global routing
.. ===========================================================================

=======================================
r04: spine height judged by the router
=======================================

1 Run
=====

The top was floorplanned, placed, given its clock tree and globally routed at
central spine heights from 30.72 um down to 12.48 um, the height that the 56%
starting utilization asks for. Each was judged by the edges of the router's
last congestion pass that were short of real tracks, by the tracks over the
capacity that keeps a 25% reserve, and by timing before repair. The rows
below are from the RTL of commit 94d0ee1, the last ones (marked) from the
netlist of the day before. The chosen spine was then routed in detail.
Picture: pictures/r04_gavotte_routed.png.

2 Results
=========

The attempts are listed below.

=========== ======= =============== =============== =====================
Spine (um)  Util.   Edges short     Tracks over     GR setup / FF hold
=========== ======= =============== =============== =====================
30.72       34.0%   0               20              -7.6 / +0.2 ps
28.80       35.2%   0               254             +14.5 / -0.5 ps
26.88       36.9%   0               275             +4.5 / +5.6 ps
25.92       37.3%   12              725             +0.2 / -1.0 ps
24.00       39.3%   9               1,196           +28.4 / -15.1 ps
21.12 (a)   42.0%   21              2,055           -18.8 ps setup
18.24 (a)   45.9%   37              5,833           -37.3 ps setup
12.48 (a)   54.2%   not routable    1,264 nets      n/a
=========== ======= =============== =============== =====================

(a) netlist of the day before. At 12.48 um global routing stopped: 1,264 nets
must cross a cut for which the router counts 831 tracks.

The chosen 26.88 um spine routed with no violation. The routed top meets
setup by +33.1 ps at SS and hold by +11.8 ps at FF in the flow's extraction,
with 5.9% SLVT, after setup repair at global route was given 15 ps of margin
and leave to swap Vt (up to 20% SLVT) for an inverse-square-root path that
missed by 15.1 ps.

3 Diagnosis
===========

The broadcast is balanced by four register copies per field, one for each
quarter of the spine, and the up path by four OR stages. At the busiest cut
three broadcast buses, four up-path buses and the H bus pass side by side:
748 wires. The spine's cells fill about a quarter of its rows, so M2 takes
long wires too, but the router bears them only up to 48% of the M2, M4 and M6
tracks. The 56% target needs a spine that holds 341 wires, so it can only be
met by a spine with fewer copies of the buses, an RTL change of the broadcast
and up-path structure that this run did not make.

4 Not checked
=============

Detailed routing and the flow's timing were run only at 26.88 um. The sign-off
run on this layout is recorded in r05.
