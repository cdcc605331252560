.. ===========================================================================
.. r10-release.rst : release 1.0 from an empty build
.. ===========================================================================

=====================================
r10: release 1.0 from an empty build
=====================================

1 Run
=====

The run started from a fresh clone of commit fa0e14d with an empty build
folder. ``make signoff`` rebuilt both levels to GDS, applied the leakage
recovery, and wrote the hand-off views from the recovered databases in 19
minutes. Every routed DEF and the closed and recovered tiles' GDS were
byte-identical with those of the working build. The merged top GDS differed
only in the time stamp of its library header. The picture of the recovered
top, drawn by ``make recover``, is byte-identical to that of run r08
(runs/pictures/r08_gavotte_routed.png, doc/gavotte_layout.png), since the
swaps change no shape that it draws.

Its sign-off step stopped at once on the recovered tile, because the
sign-off command refuses --record together with --release. The Makefile was
changed so that ``make signoff`` runs every configuration plainly and
``make release`` applies the release bars (commit f8f8b75). The clone was
brought to that commit, which changed no input of the layout, and ``make
signoff-runs SIGNOFF_FLAGS=--record`` and ``make project-checks`` ran on the
same build. After the recorded figures were committed, ``make release`` ran
once for each recovered configuration. The figures in this record come from
commit 5346bee, whose routed layouts equal those of runs r05 (tile) and r08
(top).

2 Sign-off verdicts
===================

The verdict lines of the six runs are listed below.

.. code-block:: text

   SIGNOFF PASS gavotte_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gavotte_tile_recovered: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gavotte (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gavotte_recovered (not signed off): 28 passed; open: mutants, goals; not applicable: antenna, rebuilt, faults, record
   release, gavotte_tile_recovered:
   SIGNOFF PASS gavotte_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   release, gavotte_recovered:
   SIGNOFF FAIL gavotte_recovered (not signed off): 29 passed; failed: mutants, goals; not applicable: antenna, rebuilt, faults

Under the release bars an open item fails, so the recovered top fails on
the two items on which both tops are open in the plain runs. Its record
check passed on all 17 figures. The two items stand in signoff/pending:

.. code-block:: text

   OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   OPEN  goals    fail die_area_um2: 1.2412e+05 (at most 1.235e+05)

3 Figures
=========

The main figures of the four plain runs are listed below. Power is at TT on
the testbench's workload, the top's with its sixteen tiles.

========================= ============ ============ ============ ============
Figure                    Tile         Tile recov.  Top          Top recov.
========================= ============ ============ ============ ============
Setup slack, SS           +31.1 ps     +22.4 ps     +47.1 ps     +31.7 ps
Hold slack, SS and FF     +8.1 ps      +8.1 ps      +10.6 ps     +10.6 ps
Static IR drop, VDD / VSS 0.25 / 0.22% 0.25 / 0.22% 1.02 / 0.96% 1.02 / 0.96%
Power                     7.78 mW      7.64 mW      158.9 mW     156.6 mW
Lines / branches covered  99.3 / 96.3% 99.3 / 96.3% 96.1 / 91.9% 96.1 / 91.9%
Mutants, all / control    27 / 19      27 / 19      25 / 17      25 / 17
Leakage share of closed   n/a          0.422        n/a          0.207 (a)
Die area                  6,333 um2    6,333 um2    124,120 um2  124,120 um2
========================= ============ ============ ============ ============

(a) of the top's own cells, without the SRAMs' leakage.

The DRC check ran the deck on 255 of the top's 1,275 windows and on 36 of
the tile's 72, as the command draws them, and found no marker outside the
rules that stock blocks break too.

4 Project checks
================

``make project-checks`` passed. Flat timing of both pairs is listed below
(setup / hold, ps).

========= ==================== ====================
Mode      Closed pair          Recovered pair
========= ==================== ====================
func SS   +9.6 / +22.6         +2.0 / +22.3
func FF   +225.6 / +1.1        +242.4 / +8.1
shift SS  +4,259.7 / +22.6     +4,246.4 / +22.3
shift FF  +4,694.9 / +1.1      +4,691.0 / +8.1
========= ==================== ====================

The recovered pair's worst setup path ends in tile 15's MAC output register
(out_im[36]), 20 ps below the recovered tile's own figure. The recovery
kept 20 ps of setup margin in the tile for this reason, and 2.0 ps are left.
Both bad cases of flat timing failed as required. The floorplan checks
passed but for the top's utilization (48.3%, pending), and the Vt check
passed (RVT 75.5% and 98.1%, SLVT 2.9% and 0.3%). The four-state check
passed, and the scan shift through every chain passed on the placed
netlists of both levels and on the recovered final netlists (16 chains,
5,406 shifts, 0 wrong bits at the top).

5 Not checked
=============

The release runs and the plain runs were not made by one make command: the
plain runs followed the Makefile fix on the rebuilt layouts, and the two
release runs were started one at a time. CI passed on the release commit
7fbf732 in 1,569 s (README).
The 5,226 slew and load buffers of the top's routing stage stay in the
layout (tools/README.rst gives their cause).
