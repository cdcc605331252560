.. ===========================================================================
.. r11-top-recovery.rst : the top's outline and own cells recovered
.. ===========================================================================

================================================
r11: the top's end columns, SRAM clocks and cells
================================================

1 Changes
=========

Release 1.0 (run r10) left the top 620 um2 over the outline goal and with
29,676 of its own cells, nearly twice the 15,175 of synthesis. Three causes
were read in its layout and changed in the flow, with the RTL, the tile and
the spine height unchanged.

- The router buffered 5,350 nets into or over the tiles and SRAMs for sharper
  edges after global routing (5,226 buffers stayed). That is a rule of the
  router's own, and it is now turned off in the top's floorplan database
  (specification, section 6.5; tools/README.rst). Its repair after global
  routing inserted 16 buffers in this run.
- The SRAMs were clocked from the register leaves through a buffer at mid
  height, which placed their clock pins behind their wrapper registers (117 ps
  at FF behind the register of wd_in[5] of u_wbuf0), and their 50 ps input
  hold took 4,742 hold buffers. Each SRAM now has its own clock buffer at its clock pin, fed from
  the tree level at which all its inputs meet hold at both corners with
  15 ps in hand (specification, section 7.1). Three or four levels above the
  leaf were needed, and the SRAM inputs kept 2 hold buffers.
- The strip beside the SRAM pins had room for five hold buffers an input and
  a floor of 4 um. It is now sized for the wrapper registers alone (2.31 um),
  which gives end columns of 23.04 um (on the 2.88 um grid) and 22.30 um.

The trials below were built by the flow's own scripts in separate folders
with four threads, and judged at global routing. Congestion pictures come
from the router's report through scripts/congestion_picture.py.

2 Trials
========

The following table lists the trials. Congested edges are gcell edges over
the capacity that keeps a 25% reserve. Setup is at SS and hold the worse of
SS and FF, both from the flow's own extraction.

===== ============================================ ======= ============= ========= ============================ ============== ============
Trial Change                                       Spine   End columns   Congested Global routing               Detailed route Setup / hold
                                                   (um)    (um)          edges                                                 (ps)
===== ============================================ ======= ============= ========= ============================ ============== ============
r10   release 1.0                                  15.36   25.92, 23.98  825       ended                        0 violations   +11.4 / +5.5
s2    cures off, SRAM clock plan                   15.36   25.92, 23.98  599       ended                        0 violations   +11.3 / +12.0
s3    as s2, strips for the registers alone        15.36   23.04, 22.30  1,138     ended                        0 violations   +10.8 / +7.0
s4    as s3                                        14.40   23.04, 22.30  1,592     stopped: 512 nets, 436 tracks not run       n/a
s5    as s3                                        13.44   23.04, 22.30  2,929     stopped: 1,324 nets, 1,064   not run        n/a
s6    as s3, east end as wide as the west          15.36   23.04, 23.04  1,161     stopped: 536 nets, 466 tracks not run       n/a
s7    as s6, isqrt registers in a region east of   15.36   23.04, 23.04  8,043     stopped: 1,566 nets, 795     not run        n/a
      the centre
s8    as s7, with the logic cones feeding them     15.36   23.04, 23.04  2,560     stopped: 607 nets, 420       not run        n/a
===== ============================================ ======= ============= ========= ============================ ============== ============

Trial s3 is the flow's layout of this run, rebuilt by make with the same
DEF byte for byte. Its detailed routing took 8 minutes against 2 for s2, with
up to 65 violations in the middle passes, and ended with none.

Pictures: pictures/r11_congestion_15.36.png (s3),
pictures/r11_congestion_14.40.png (s4), pictures/r11_congestion_13.44.png
(s5), pictures/r11_congestion_15.36_east23.04.png (s6) and
pictures/r11_congestion_15.36_isqrt_region.png (s8).

3 Diagnosis
===========

In s4 and s6 global routing stopped at the same place: the cut just east of
tile column 2 (x = 196 um), where the spine is the only horizontal way
across. At 15.36 um that cut is crossed by 530 nets at placement in s3.
Traced to the registers at both ends, 179 are the broadcast from the west
half register to the western tiles, 117 run from the sequencer to the shared
broadcast register at the centre, 103 are the sequencer's own wires, 61 the
up path from the western tiles, 36 run from the up path's root back to the
sequencer, and 34 are others. The register interface and the stream logic
send about ten wires across it, so a region for them in the opened end
corners would not relieve the cut, and it was not built.

The sequencer's own wires are the part that placement can move. The
inverse-square-root unit takes the pivot from the root at the centre and
gives its scalar to the broadcast, and the placer spread its 385 registers
from x = 100 to 250 um, across the cut. A region for them east of the
centre (s7) left their 2,377 logic cells spread, and 1,566 nets then had to
cross into the region. With the logic cones in the region too (s8), the cut
at the centre, where the broadcast and up-path half registers already sit,
took 607 nets for 420 tracks. Trials s3 and s6 differ only in a 0.74 um
wider east end, which moved the sequencer's east cluster and added 16 nets
to the cut, so 15.36 um is close to its limit too.

The spine therefore stays at 15.36 um. The die meets the outline goal with
the narrower end columns alone.

4 Results
=========

The following table lists the figures of release 1.0 (whose routed top is
that of run r08) and of this layout.
The own cells are counted by the names that each repair gives them
(scripts/cell_kinds.tcl).

=========================== ============ ============
Figure                      r10          r11 (s3)
=========================== ============ ============
Die                         508.52 x     503.98 x
                            244.08 um    244.08 um
Die area                    124,120 um2  123,012 um2
Starting utilization        48.3%        50.9%
Own cells after routing     29,676       21,224
Hold buffers                6,169        2,937
Slew and load repair        5,289        92
Timing repair               2,199        2,304
Port buffers                371          398
Clock tree                  284          340
Tie cells                   192          192
Logic and registers         15,172       14,961
=========================== ============ ============

The clock tree gained 56 cells in the new floorplan's tree and the four SRAM
clock buffers stand where they were. Of the 2,937 hold buffers, 1,518 are
on paths from input ports or to output ports, 763 on paths from the tiles
and 655 between the spine's registers.

A preliminary sign-off run of the closed top on this layout passed every
check but those that need the tiles' runs (levels) or the record (goals and
record then failed on the removed die-area row and the changed figures).
Setup was +45.1 ps and hold +11.2 ps. The recovered top passed slack,
electrical, clocks, placement, routing, grid, equivalence and structure,
with +33.4 ps setup and +11.2 ps hold. The whole runs are r12.

5 Flat timing
=============

Release 1.0's flat run read +2.0 ps on a path inside tile 15 (MAC register
ri_low[1] to out_im[36]), 20 ps below the recovered tile's own run. The
cause was the timer, not the layout: the flat script ran in the router's
timer, which adds delay where it takes several inputs of a gate to switch
together, and tile 15's 52 tied inputs at the top set it off along that
path. In OpenSTA, the sign-off's timer, the same pair reads +22.4 ps, the
tile's own figure, and every tile agrees. The clock slew at the tile's pin
moved the path by 0.1 ps, and CRPR was credited in full. The Makefile now
runs the flat script in OpenSTA.

On this layout the flat run also showed that port paths are not comparable
with the top's sign-off. The SDC's port budgets count from the register
whose clock arrives nearest the mean, and flat that mean takes in the
tiles' 80,000 registers. It chose a register in tile 13 whose clock arrives
46 ps earlier at FF, and an s_axis_h_tdata input then missed hold by
4.6 ps. The flat script now reports the port paths and then sets them aside,
since the top's own sign-off judges them against its own mean. On the
recovered pair of this layout it read +22.4 ps setup at SS and +8.1 ps hold
at FF.

6 Mutants
=========

The sign-off's mutation check was run alone on the top with patience 16 in
place of 4, with six threads on a machine that was otherwise running two
layouts. It took 928 s and decided no further survivor, so the setting
stays at 4. At patience 4 the top's lock, design, bench, coverage and
mutation checks together took 917 s in CI (run r12's CI on 26e23b4), and
the mutation check alone 1,875 s in the whole sign-off run of r12, where
the two tops ran side by side; the cost of the higher patience was
therefore not measured under equal load. Survivors 2, 9, 21, 23 and 25 and the control draw's 92, 101 and 111
remain as in run r10.

7 Not checked
=============

The spine heights between 14.40 and 15.36 um were not tried, and the
register interface and stream logic were not placed in the end corners.
The tile's recovery keeps its 20 ps of setup margin, which was set for the
flat gap that section 5 traced to the timer, and was not lowered.
