.. ===========================================================================
.. r08-signoff-spine-halves.rst : sign-off of the top with spine halves
.. ===========================================================================

=============================================
r08: sign-off of the top with the spine halves
=============================================

1 Run
=====

The top was rebuilt by make from the RTL of commit 4d6c3eb (one broadcast
copy and one up-path chain per spine half, with the internal checks of
commit 3b62f77), the 15.36 um spine of run r06, the V6 cut pitch of run r07
and the lane-ordered scan chains. The tile was not changed: its layout of run
r05 was reused. The whole sign-off of the top ran with
``signoff run signoff/gavotte.toml -j 8`` (81 minutes). Picture:
pictures/r08_gavotte_routed.png.

2 Result
========

The verdict was SIGNOFF FAIL, with 25 checks passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  drc          3 of 4 items passed
         fail pending/rule/V6.S.1-2-3: nothing fails under the pending row
         gavotte:drc:rule/V6.S.1-2-3: remove the row
   FAIL  levels       0 of 1 items passed
         fail gavotte_tile: build/signoff/gavotte_tile/report.json says PASS,
         but changed since: rtl/gavotte.sv, ...
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 1.2412e+05 (at most 1.235e+05)
   FAIL  record       9 of 16 items passed
         fail setup_slack_ns: 0.04707, recorded as 0.022215 (within 0.0188)

The failures are of three kinds. DRC found no violation: it failed only on
the pending row of run r05's V6 markers, which the run read before the row
was removed. The levels and record checks compare against the tile's
sign-off report and runs/signoff.csv of run r05, which predate the changed
RTL (the tile's bench includes the top's RTL). The tile's sign-off is run
again, and the figures are recorded by a run with --record. The die-area
goal and the mutation score are real misses, listed in signoff/pending.

The figures before and after are listed below.

============================== ============ ============
Figure                         r05          r08
============================== ============ ============
Setup slack, SS, func          +22.2 ps     +47.1 ps
Hold slack, FF                 +11.1 ps     +10.6 ps
Static IR drop, worst rail     0.95%        1.02%
Judged DRC violations          26,600       0
Die area                       129,890 um2  124,120 um2
Starting utilization           36.9%        48.3%
Top cells at synthesis         16,308       15,175
Lines / branches covered       passed       96.1% / 91.9%
Mutants caught, all modules    26 of 30     25 of 30
============================== ============ ============

The worst setup path now runs from tile 0's up_col_data[33] along the east
half's OR chain into its half register (+47.1 ps), as the review of the
change foresaw (RR-2). Flat timing over both levels from this run's
parasitics passed: func SS +9.6 / +22.6 ps, func FF +225.6 / +1.1 ps, shift
SS +4,259.7 / +22.6 ps and shift FF +4,694.9 / +1.1 ps (setup / hold). The
scan shift through all sixteen chains (5,406 shifts, 0 wrong bits) and the
four-state check passed on this layout, and so did the floorplan checks but
utilization.

3 Cells added by the layout
===========================

The top's own cells grow from 15,175 at synthesis to 29,676 after routing.
The growth by kind was counted on the saved stages of this layout, from the
names that each repair gives its cells, and is listed below.

========================= ======== ======== ======== ======================================
Kind                      Placed   Tree     Routed   Where and why
========================= ======== ======== ======== ======================================
Hold buffers              0        4,142    6,169    2,574 beside the H SRAMs, 2,168 beside
                                                     the weight SRAMs: SRAM inputs need
                                                     50 ps of hold at every corner
Slew and load repair      58       56       5,226    spread along the spine, added by the
                                                     repair after global routing
Timing repair buffers     2,730    2,422    2,194
Port buffers              397      397      371
Clock tree                0        257      257
Tie cells                 192      192      192
========================= ======== ======== ======== ======================================

Two causes were removed before this run: the scan wires across the die,
which the lane-ordered chains replaced (placed setup went from about -200
ps to -9.4 ps on the frozen netlist), and 720 pipeline flops of the quarter
broadcast and up-path stages. The 5,226 slew and load buffers of the
routing stage were not analysed further; they are the largest open share of
the growth.

4 Not checked
=============

Mutants 21, 23 and 111 of the new draw have no test yet. The tile's layout
was not rerun: its sign-off of run r05 stands, and its run against the
changed bench is recorded separately.
