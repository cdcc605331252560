.. ===========================================================================
.. r23-release.rst : release 2.0 from an empty build
.. ===========================================================================

======================================
r23: release 2.0 from an empty build
======================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder at
commit b85e0c6 (25 December, from 07:05 UTC). It built both levels from
rtl/ to routed GDS, recovered their leakage, wrote the hand-off views, ran
the sign-off command on gavotte_tile, gavotte_tile_recovered, gavotte and
gavotte_recovered, and ran the project's checks. Commit a8218a9, made
before the project's checks began, compares the top's pin table without
its first line, which names the database it was read from; no other file
that the run reads changed while it ran. The figures were committed in
9ce61c6, and ``make release`` then ran on each recovered configuration
alone, the tile's beside the tops' sign-off and the top's beside the
project's checks.

The tile's routed DEF and GDS, closed and recovered, and its hand-off views
equal release 1.3's byte for byte, and so do the top's abstract and the
pins of its pin table (make check-release-views). The closed top's routed
DEF equals that of layout run8 of run r22 byte for byte.

2 Verdicts
==========

======================== ===================================================
Configuration            Verdict
======================== ===================================================
gavotte_tile             SIGNOFF PASS, 27 checks
gavotte_tile_recovered   SIGNOFF PASS, 28 checks; release bars: SIGNOFF
                         PASS, 29 checks
gavotte                  SIGNOFF OPEN: 28 checks pass; mutants open
gavotte_recovered        SIGNOFF OPEN: 29 checks pass; mutants open;
                         release bars: SIGNOFF FAIL on
                         mutants alone, 30 checks pass
======================== ===================================================

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2387 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4917 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN gavotte (not signed off): 28 passed; open: mutants
   PASS  frozen       24 of 24 items passed, 151 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN gavotte_recovered (not signed off): 29 passed; open: mutants
   figures: ... power_mw=155.97 setup_slack_ns=0.005256 hold_slack_ns=0.00135 cell_leakage_share_of_closed=0.21803

With the release bars (``make release``, one configuration at a time):

.. code-block:: text

   SIGNOFF PASS gavotte_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2722 s
   PASS  drc          3 of 3 items passed, 4830 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL gavotte_recovered (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The mutation draw and its survivors are those of releases 1.0 to 1.3. The
leakage goal, open in release 1.3 at 0.524, reads 0.218 against at most 0.5.

3 Figures
=========

The table below gives the main figures of the two tops from their sign-off
reports, and the tile's for reference.

=============================== ============ ============ ==================
Figure                          gavotte      recovered    gavotte_tile (rec.)
=============================== ============ ============ ==================
Setup at SS, worst of both modes +56.4 ps    +5.3 ps      +37.1 (+9.4) ps
Hold, worst of SS and FF        +1.35 ps     +1.35 ps     +7.6 ps
Power on the workload           158.52 mW    155.97 mW    7.76 (7.61) mW
Leakage at TT, with the SRAMs   0.5314 mW    0.5190 mW    n/a
Static IR drop, worst rail      0.82%        0.81%        n/a
Cells swapped by the recovery   n/a          2,412        n/a
Wire length                     318,675 um   318,675 um   174,411 um
=============================== ============ ============ ==================

The worst setup path of the closed top is s_axis_h_tvalid to
u_stream_in.ready_q through one branch delay cell (+56.4 ps); the register
paths follow from +63.8 ps (u_sequencer.u_isqrt.square_carry_q[0] to
a4_q[21]). The worst hold at FF is the input path s_axis_h_tdata[14] to
u_hbuf0.request_data_q[14] (+1.4 ps).

4 Clock tree
============

``make clock-regions`` on the release build gives core_clk's arrival at
SS. The closed and recovered tops read within 0.1 ps of each other, since
the recovery keeps the tree's cells.

============ ===== ======== ======== =====================
Region       Sinks Mean     Skew     Placed tree (est.)
============ ===== ======== ======== =====================
west         1,338 703.7 ps 16.0 ps  758.9 / 26.6 ps
west middle  360   689.8 ps 55.9 ps  747.0 / 45.7 ps
centre       710   652.5 ps 52.3 ps  718.8 / 31.3 ps
east middle  167   659.8 ps 47.5 ps  722.6 / 20.2 ps
east         1,560 671.4 ps 20.8 ps  730.4 / 12.5 ps
all          4,135 679.8 ps 69.3 ps  738.8 / 56.5 ps
============ ===== ======== ======== =====================

Port registers lie within 27.0 ps of core_clk's mean at SS and 13.1 ps at
FF. axil_clk's registers arrive at a mean of 754.7 ps at SS and 391.5 ps at
FF, 74.9 and 22.3 ps after core_clk's (design review RW-9).

5 Project checks
================

``make signoff`` ended with status 0 after 11,699 s. Every project check
passed, and each bad case failed as it must. The table below lists them.

=============================== ============================================
Check                           Result
=============================== ============================================
Flat timing, closed pair        pass in both modes at SS and FF: func SS
                                +37.1 ps setup (inside a tile), +13.5 ps
                                hold; FF hold +1.4 ps (input ports, as the
                                top alone)
Flat timing, recovered pair     pass: func SS +5.3 ps setup (the top's own),
                                +16.0 ps hold; FF hold +1.4 ps; shift setup
                                over +4,349 ps; every port path equal to the
                                top's own sign-off
Flat timing bad cases           three, each failed as it must
check-release-views             18 sums equal to release 1.3's; the stale
                                sum failed as it must
Goal references                 both pass (closed top 0.531444 mW against
                                0.5314 written; tile 0.050299 against
                                0.0503); three bad cases failed as they must
Floorplan, placed               top utilization 50.9% (open, listed), 204
                                spare cells, 26.8 um2; every other item
                                passes at both levels
Vt                              tile RVT 76.9%, SLVT 2.2%; top RVT 99.1%,
                                SLVT 0.1%
Four-state                      700 cycles, 0 unknown values, ID 47560002
Scan shift                      placed and final of both levels: top 16
                                chains, 5,406 shifts, 1,176 bits, 0 wrong;
                                tile 2 chains, 0 wrong
=============================== ============================================


6 ECO trial
===========

``make eco-trial`` ran on the recovered top of the development build
(run r22, the same routed DEF as this run's) in its scratch folder, with
eco/trial/irq_late.change: the interrupt one cycle later, through a spare
SDFHx1 (spare_SDFHx1_137, on clknet_leaf_178, 0.8 um from its nearest
register) and a spare NOR2 (spare_NOR2x1_143) that applies the unit's
registered reset. The spare flop takes u_regs.irq's old data, so that
u_regs.irq keeps its name, its place in the scan chain and its path to the
port. A first form, with the new stage behind u_regs.irq, failed the
sign-off's rtl check, which matches registers by name.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 91 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  clocks       16 of 16 items passed, 268 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
            setup_slack_ns=0.005255 hold_slack_ns=0.001352 port_skew_ns=0.0376

The stage's summary gave the spare flop +138.5 ps of setup at SS and
+59.0 ps of hold at FF at its data pin, and 23 spare flops left. A change
that needs a MAJx2 was refused with nothing written. The bench, DRC and LVS
were not run for the trial.

7 Not checked
=============

The top's mutation survivors were not examined again. CI was not run on
this run's commits before landing. The hand-off Liberty arcs of the top
were compared with release 1.3's only for the clock pins' insertion
delays (integration notes, section 3).
