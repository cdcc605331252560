.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

================
Gavotte-MUD runs
================

1 Run table
===========

Each run that decided something has a record in this folder. Timing is at the
SS corner with 5% OCV and 28 ps setup uncertainty, at 941.176 ps. The table
below lists the runs in order.

===== ============ ========== ============ ========= ========== ======== ======== ====== ================
Run   Level        LANES      Stage        WNS (ps)  TNS (ns)   Hold     Overflow DRC    Cell area (um2)
===== ============ ========== ============ ========= ========== ======== ======== ====== ================
r01   both         2          synthesis    n/a       n/a        n/a      n/a      n/a    5,302 / 2,635
r02   gavotte_tile 2          placement    -45.5     -10.72     +17.2    n/a      n/a    5,302 (synth)
r02   gavotte      2          placement    -65.2     -2.42      +18.2    n/a      n/a    2,635 (synth)
r03   gavotte_tile 1          routed       +28.4     0          +8.2     0        0      3,742 (synth)
r03   gavotte      1          routed       +5.7      0          +10.4    202      0      2,498 (synth)
r04   gavotte      1          routed       +33.1     0          +11.8    712      0      2,497 (synth)
r05   gavotte_tile 1          sign-off     +31.1     0          +8.1     0        0      4,532
r05   gavotte      1          sign-off     +22.2     0          +11.1    0        26,600 4,269
===== ============ ========== ============ ========= ========== ======== ======== ====== ================

Hold is the worse of SS and FF. The top's overflow counts tracks above the
capacity that keeps a 25% reserve. DRC is the router's own count.

2 Records
=========

- r01-trial-synthesis.rst: first synthesis at two lanes and the choice of
  LANES.
- r02-first-placement.rst: both levels placed at two lanes, the top's
  utilization and its timing misses.
- r03-one-lane-layout.rst: both levels routed to GDS at one lane.
- r04-spine-attempts.rst: the top's central spine from 30.72 to 12.48 um,
  judged by global-route overflow.
- r05-signoff.rst: whole sign-off runs of both levels and flat timing.
