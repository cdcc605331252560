.. ===========================================================================
.. r12-release.rst : release 1.1 from an empty build
.. ===========================================================================

=====================================
r12: release 1.1 from an empty build
=====================================

1 Run
=====

The run started from a fresh clone of commit a232577 with an empty build
folder. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both levels to GDS
with the flow of run r11, applied the leakage recovery, wrote the hand-off
views from the recovered databases, ran the sign-off command on all four
configurations (the tiles side by side, then the tops) and the project's
checks. The routed DEF of each level equals that of the working build byte
for byte, and the tile's equals that of release 1.0. After the recorded
figures were committed (commit 26e23b4), ``make release`` ran the release
bars on the two recovered configurations in the same build. The layout
picture of the recovered top is runs/pictures/r12_gavotte_routed.png
(also doc/gavotte_layout.png).

2 Sign-off verdicts
===================

The verdict lines of the six runs are listed below.

.. code-block:: text

   SIGNOFF PASS gavotte_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gavotte_tile_recovered: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gavotte (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gavotte_recovered (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record
   release, gavotte_tile_recovered:
   SIGNOFF PASS gavotte_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   release, gavotte_recovered:
   SIGNOFF FAIL gavotte_recovered (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Under the release bars an open item fails, so the recovered top fails on
the one item on which both tops are open in the plain runs. Its goals check
now passes with the die area inside the outline goal, so the die-area rows
left signoff/pending, and its record check passed on all 17 figures. The
release runs took 4,339 s side by side. The open item is the mutation score
of the top's draw:

.. code-block:: text

   OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  goals    4 of 4 items passed

3 Figures
=========

The main figures of the four plain runs are listed below. Power is at TT on
the testbench's workload, the top's with its sixteen tiles.

========================= ============ ============ ============ ============
Figure                    Tile         Tile recov.  Top          Top recov.
========================= ============ ============ ============ ============
Setup slack, SS           +31.1 ps     +22.4 ps     +45.1 ps     +33.4 ps
Hold slack, SS and FF     +8.1 ps      +8.1 ps      +11.2 ps     +11.2 ps
Static IR drop, VDD / VSS 0.25 / 0.22% 0.25 / 0.22% 0.82 / 0.86% 0.82 / 0.85%
Power                     7.78 mW      7.64 mW      158.8 mW     156.5 mW
Lines / branches covered  99.3 / 96.3% 99.3 / 96.3% 96.1 / 91.9% 96.1 / 91.9%
Mutants, all / control    27 / 19      27 / 19      25 / 17      25 / 17
Leakage share of closed   n/a          0.422        n/a          0.140 (a)
Die area                  6,333 um2    6,333 um2    123,012 um2  123,012 um2
Own cells                 29,198       29,198       21,224       21,224
========================= ============ ============ ============ ============

(a) of the top's own cells, without the SRAMs' leakage.

The top's electrical check passed without the 5,226 edge-rate buffers of
release 1.0. The DRC check ran the deck on 255 of the top's 1,275 windows,
as the command draws them, and found no marker outside the rules that stock
blocks break too.

4 Project checks
================

``make project-checks`` passed, and ``make signoff`` ended with status 0
after 7,633 s. Flat timing of both pairs, in OpenSTA with the top's port
paths reported and then set aside, is listed below (setup / hold, ps).

========= ==================== ====================
Mode      Closed pair          Recovered pair
========= ==================== ====================
func SS   +31.1 / +21.1        +22.4 / +21.2
func FF   +423.2 / +8.1        +405.2 / +8.1
shift SS  +4,220.5 / +21.1     +4,220.5 / +21.2
shift FF  +4,683.7 / +8.1      +4,683.7 / +8.1
========= ==================== ====================

With the port paths counted on the flat netlist's mean clock arrival, the
closed pair read -5.5 ps of hold at SS in the functional mode and -12.4 ps
in the shift mode, on input ports whose budget then counts from a register
inside a tile (run r11, section 5). The top's own sign-off judges those
paths against its own mean and passed them.

Both bad cases of flat timing failed as required. The floorplan checks
passed but for the top's utilization (50.9%, pending), and the spine's track
use stays at 36.5%. The Vt check passed (RVT 75.5% and 97.9%, SLVT 2.9% and
0.2%). The four-state check passed (700 cycles, no unknown value), and the
scan shift through every chain passed on the placed netlists of both levels
and on the recovered final netlists (16 chains, 5,406 shifts, 0 wrong bits
at the top).

5 Not checked
=============

The plain runs and the release runs are two make commands, because the
sign-off command refuses --record together with --release. The tile's
recovery was not rerun with a lower setup margin.
