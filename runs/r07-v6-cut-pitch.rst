.. ===========================================================================
.. r07-v6-cut-pitch.rst : V6 spacing in the top's grid via arrays
.. ===========================================================================

==============================
r07: V6 cut pitch in the grid
==============================

1 Failure
=========

The top's sign-off in run r05 failed on DRC alone:

.. code-block:: text

   rule/V6.S.1-2-3  fail  26600 of 'Min. spacing between V6 : 45nm' at
                          (13.69, 122.85) in gavotte, (13.82, 122.85) ...

Every marker lay where the top has M1 and M2 rails, in the spine and in the
rows beside the SRAMs, and none over the tiles. The via arrays there come
from the core grid's connection of the M2 rails up to the M7 straps, which
had no cut pitch. Read from the routed database, each such array held 8 V6
cuts of 32 nm at 34 nm spacing (via6_7_544_54_1_8_66_66), against the
kit's 45 nm. The arrays of the tile and SRAM grids from M6 to M7 already had
a cut pitch of 0.078 um and gave no marker.

2 Fix
=====

flow/gavotte/floorplan.tcl gives the M2 to M7 connection -cut_pitch 0.078,
which leaves 46 nm between V6 cuts (via6_7_544_54_1_7_78_78, 7 cuts). Every
block via of the rebuilt top was then read back: all V6 arrays have 46 nm
spacing. The tile's grid ends at M6 and has no V6 cut, and its DRC passed in
r05.

3 Result
========

The fix was judged on the layout of the frozen RTL in a separate build
(build/drcfix) by the sign-off command's DRC check alone, before the next
whole sign-off run of the top:

.. code-block:: text

   PASS  drc  3 of 3 items passed, 4896 s
         note: the deck ran on 266 of the die's 1326 windows
         note: 235246 markers lie in 14 rules that stock blocks break too,
               and are not judged

================================= ========= =========
Figure                            r05       r07
================================= ========= =========
V6.S.1-2-3 markers                26,600    0
Judged DRC violations             26,600    0
================================= ========= =========

4 Not checked
=============

The deck ran on the sampled windows only (266 of 1,326), as in every
sign-off run. The restructured top of run r06 has the same grid script; its
DRC is part of its whole sign-off run (r08).
