.. ===========================================================================
.. r24-clock-pin-budget.rst : release 2.1, the clock pins' skew budget
.. ===========================================================================

================================================
r24: release 2.1, the clock pins' skew budget
================================================

1 Change
========

The top's constraints of both modes give the SoC a pin-to-pin skew budget of
20 ps between core_clk and axil_clk, either way, on top of the block's own
28 ps (setup) and 8 ps (hold): every path between the two clocks, in both
directions, carries an inter-clock uncertainty of 48 ps for setup and 28 ps
for hold (constraints/gavotte_common.sdc, commit baacd92). Paths within one
clock keep 28 and 8 ps. The hand-off SDC of both modes carries the 16
inter-clock lines that OpenSTA writes for them (checked in
build/handoff/gavotte/gavotte_func.sdc and gavotte_shift.sdc).

The top's synthesis, floorplan and every later stage read the SDC, so the
top was laid out again by the flow. The RTL, the tile, the outline, the
pins and the abstract are release 2.0's.

2 Crossings before and after
============================

scripts/crossing_timing.tcl times the paths between the two clocks on a
top's sign-off output (its database, SPEF per corner and libraries) with
the sign-off's reading of the SDC. Three states were timed:

- before: release 2.0's layout (commit b53d086, rebuilt in a worktree; its
  sign-off slack check read +56.4 ps setup and +1.35 ps hold, as in run
  r23) with release 2.0's constraints;
- budget: the same layout with the budget, before any repair;
- after: this run's layout, laid out with the budget.

The table gives the worst slack of each kind, in ps, functional mode. The
shift mode's hold figures are the same, and its setup figures are above
+4,300 ps in every state. Setup is the worse of SS and FF (SS in every
case), hold the worse of SS and FF (FF in every case).

============================== ======== ======== ======== ======== ======== ========
Check                          Closed top                  Recovered top
------------------------------ -------------------------- --------------------------
(worst slack, ps)              before   budget   after    before   budget   after
============================== ======== ======== ======== ======== ======== ========
setup, core_clk to axil_clk    +110.0   +90.0    +48.8    +100.4   +80.4    +48.8
hold, core_clk to axil_clk     +22.3    +2.3     +20.1    +22.3    +2.3     +20.1
setup, axil_clk to core_clk    +75.2    +55.2    +89.0    +20.6    +0.6     +81.7
hold, axil_clk to core_clk     +35.1    +15.1    +14.3    +35.1    +15.1    +14.1
============================== ======== ======== ======== ======== ======== ========

44 endpoints are reached from core_clk into axil_clk and 79 from axil_clk
into core_clk, port paths included (scan_in[7] into the axil_clk segment,
for example). The budget takes 20 ps from each figure, as it must, and no
crossing missed on release 2.0's layout: the closest were the read data
into the bus interface (u_regs.read_data[28] to
u_axil_if.s_axil_rdata[28], +2.3 ps hold at FF) and the bus reset into
u_regs on the recovered top (+0.6 ps setup at SS). On this run's layout
the flow mended the crossings with the budget in its SDC, so no ECO on the
routed database was needed for them.

3 Flow faults on the rebuilt top
================================

The first rebuild with the budget (flow of commit baacd92) read, at the
sign-off's slack check, setup +66.1 ps and hold -2.1 ps at FF on 28 input
ends (core_rst_n into u_port_reset_stage, s_axis_h_tlast into
u_stream_in.beat_q, s_axis_h_tdata into u_hbuf1), 19.5 ps in all. No
crossing was among them. Two causes were read on the paths (commit
2e76d6e):

- The flow takes one port reference for both corners; on that layout it
  was u_sequencer.row_word_q[10], 4.8 ps after core_clk's mean at FF, where
  the sign-off takes its own. The routed hold ECO's port margin is now
  5 ps plus that lead (0 on this run's final layout, whose reference lies
  3.9 ps before the FF mean).
- A pass of the branch repair mends one branch per end. On
  u_stream_in.frame_dropped the tlast branch took a cell and the tvalid
  branch was then left at +7.4 ps in the flow's view, -0.6 ps at sign-off.
  The pass now repeats, up to three times, while it adds cells.

A trial build with both read +38.9 ps and +1.06 ps. The first whole
sign-off of the next build then failed its structure check on one
undriven pin: a clock inverter (CKINVDCx20) of a repair chain that scan
stitching had cut off, which the route stage's removal of dead chains did
not match (BUF, INV and HB only). It now matches CKINV too (commit
1d10180; 137 cells removed), and that sign-off was stopped and run again.

The three passes of the routed branch repair on the final layout mended
293, 14 and 1 ends with 580, 67 and 42 delay cells, and left 57 ends below
their margin in the flow's view (held by the setup floor, the four-cell
bound or the rule that each cell gain 1 ps); the router's own repair that
follows pads those that miss. The second and third passes placed 109 cells
for 15 ends (0.6% of the top's own cells). The top holds 1,033 hold cells
(827 in release 2.0).

4 Runs
======

All at 8 threads for the layout and 7 for each sign-off, in build/ (an
empty folder at the start):

- ``make tile-route views``, ``make recover-tile``: the tile, closed and
  recovered, byte-equal to release 1.3's (flow/release_1.3.sha256).
- ``signoff run`` with ``--record`` on gavotte_tile and
  gavotte_tile_recovered (commit 70b11e4, after the locked limits of speed
  grade 2 were copied, without which the lock check failed both tiles).
- ``make layout``, ``make recover`` and ``make handoff`` at commit 1d10180,
  then ``signoff run`` with ``--record`` on gavotte and, after the leakage
  goal's reference was updated (commit a1d0bed, section 6), on
  gavotte_recovered.
- ``signoff run --release`` on gavotte_tile_recovered and gavotte_recovered.
- ``make project-checks``.

``make signoff`` was not run as one command; the steps above are its steps,
split so that the tiles' sign-off ran beside the top's layout. The tile's
DEF, GDS and views are the same bytes at every commit of the run.

5 Verdicts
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

   OPEN  mutants      1 of 2 items passed, 2270 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2759 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN gavotte (not signed off): 28 passed; open: mutants
   figures: ... power_mw=158.56 setup_slack_ns=0.039913 hold_slack_ns=0.005277

   SIGNOFF OPEN gavotte_recovered (not signed off): 29 passed; open: mutants
   figures: ... power_mw=156 setup_slack_ns=0.00524 hold_slack_ns=0.005277 cell_leakage_share_of_closed=0.12411

With the release bars:

.. code-block:: text

   SIGNOFF PASS gavotte_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2429 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL gavotte_recovered (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The mutation draw, its survivors (2, 9, 21, 23, 25; control 92, 101, 111)
and the control draw's 17 of 20 are those of releases 1.0 to 2.0. The
first sign-off of gavotte_recovered was stopped after 16 minutes and run
again once the leakage goal's reference had been updated (commit a1d0bed);
its figures would otherwise have been recorded against release 2.0's
closed top.

The project's checks (``make project-checks``) all passed: flat timing of
both pairs in both modes at SS and FF (recovered pair +5.2 ps setup at SS,
+5.3 ps hold at FF; closed pair +37.1 ps inside a tile and +5.3 ps; every
port path equal to the top's own sign-off), its three bad cases, the
crossing timing and its two bad cases, check-release-views (18 sums equal
to release 1.3's) and its stale case, the goal references and their three
bad cases, the floorplan checks (top utilization 50.9%, open and listed),
Vt (top RVT 99.1%, SLVT 0.0%), the four-state check (700 cycles, no unknown
value) and scan shift through every chain of both levels, placed and
recovered (top 16 chains, 5,406 shifts, 0 wrong).

6 Figures
=========

================================ ========== ========== ==================
Figure                           gavotte    recovered  release 2.0 (rec.)
================================ ========== ========== ==================
Setup at SS, worst of both modes +39.9 ps   +5.2 ps    +5.3 ps
Hold, worst of SS and FF         +5.3 ps    +5.3 ps    +1.35 ps
Power on the workload            158.56 mW  156.00 mW  155.97 mW
Leakage at TT, with the SRAMs    0.5410 mW  0.5188 mW  0.5190 mW
Leakage goal                     n/a        0.124      0.218
Static IR drop, worst rail       0.84%      0.84%      0.81%
Port skew                        23.4 ps    23.4 ps    37.6 ps
Wire length                      315,778 um 315,778 um 318,675 um
Top cells at synthesis           15,151     15,151     15,227
================================ ========== ========== ==================

The closed top's worst setup path is s_axis_h_tvalid to
u_stream_in.ready_q (+39.9 ps); the recovered top's is
u_sequencer.phase_q[1] to u_sequencer.bcast_op_data[35] (+5.2 ps, the
recovery's margin). The worst hold is s_axis_h_tdata[123] to
u_hbuf1.request_data_q[123] at FF (+5.3 ps) on both.

``make clock-regions`` on the final build gives core_clk's arrival at SS
(the closed and recovered tops read the same):

============ ===== ======== ======== =====================
Region       Sinks Mean     Skew     Placed tree (est.)
============ ===== ======== ======== =====================
west         1,319 696.6 ps 9.1 ps   747.9 / 15.1 ps
west middle  339   690.3 ps 25.9 ps  743.8 / 26.4 ps
centre       750   672.4 ps 24.1 ps  724.2 / 20.8 ps
east middle  140   684.6 ps 9.7 ps   723.4 / 15.3 ps
east         1,587 690.6 ps 31.8 ps  729.4 / 31.5 ps
all          4,135 689.0 ps 49.1 ps  735.4 / 36.8 ps
============ ===== ======== ======== =====================

axil_clk's registers arrive at a mean of 754.5 ps at SS and 391.3 ps at
FF, 65.5 and 18.0 ps after core_clk's (74.9 and 22.3 ps in release 2.0).
The synthesized top has 76 cells fewer than release 2.0's (15,151), since
synthesis reads the changed SDC.

7 Not run, and CI
=================

- The metal-only stage's trial (make eco-trial, at commit 15b6ab7) stopped
  on this layout at the first edit of eco/trial/irq_late.change ("no pin on
  the nets of irq_early to place it by"): the change names release 2.0's
  nets (_18139_, _04149_). It runs at commit b53d086 on release 2.0's
  layout (run r23), and was not rewritten for this one.
- The leakage floor (make leakage-floor) was not measured on this layout.
- CI (.ci/run, make ci) ran once, on commit 2fd9adf in a fresh clone with
  an empty HOME: 14 steps passed, none failed, in 1,078 s.
