.. ===========================================================================
.. r19-tile-eco-trial.rst : trial metal-only ECO on the recovered tile
.. ===========================================================================

==================================================
r19: trial metal-only ECO on the recovered tile
==================================================

1 Change
========

The trial adds a fifth stage to the tile's exponent_delay, so that
up_exp_valid and the exponent word on up_col_data leave the tile five cycles
after EXPONENT instead of four, which gives the answer a cycle of margin
over the last GRAM beat (eco/trial_tile/exponent_late.patch). The new
register bit is reset synchronously by the tile's registered reset and
clocked by core_clk. The sequencer waits in its EXPONENT state for
up_exp_valid, so every bundle takes one cycle more, and its results are
meant to stay the same (the bench did not run, section 5). The change is a
trial on scratch copies and does not enter the release's RTL.

In release 1.2's recovered tile, ``_04670_`` is the QN net of
exponent_delay[3]. Apart from the scan input of exponent_delay[2] it drives
rebuffer78 alone, the root of the buffer tree of exponent_fire, which
reaches up_exp_valid through ``_46209_`` and the select of the exponent
word's multiplexer. The change file (eco/trial_tile/exponent_late.change)
makes the new stage from two spares and moves one pin:

- A spare NOR2 of ``_04670_`` and ``_21533_`` (the inverted registered
  reset) gives exponent_delay[3] while the reset is released, as
  ``_43269_`` does for the stage before.
- A spare SDFHx1 registers it on the nearest leaf of core_clk, with SE and
  SI left on their tie.
- rebuffer78/A moves from ``_04670_`` to the flop's QN, which has the same
  polarity.

The table below lists the spares that the stage took. Both belong to the
focus cluster beside exponent_delay[3], and the change file names them.

============== ======= ================== ================ ========================
Label          Kind    Spare              Place (um)       Distance to centroid
============== ======= ================== ================ ========================
exponent_next  NOR2x1  spare_NOR2x1_246   (16.6, 3.4)      1.2 um
exponent_fifth SDFHx1  spare_SDFHx1_238   (17.5, 3.1)      2.6 um
============== ======= ================== ================ ========================

The flop's clock is clknet_leaf_52_core_clk, an ungated leaf whose nearest
register lies 1.1 um away and which also clocks exponent_delay[1] and [2].
The flop is out of scan, so spare_SDFHx1_238 is untested by scan. Of the
tile's spares, 35 SDFHx1 and 35 NOR2x1 stay free, and every other kind is
untouched.

2 Run
=====

``make -f Makefile -f eco/trial_tile/trial_tile.mk tile-trial`` copies the
recovered tile (database, DEF, GDS and views) into the scratch folder
(TILE_TRIAL, /var/cache/gavotte-tiletrial) and checks its DEF and GDS against
release 1.2's sums. It patches a copy of the tile's RTL there and
synthesizes it, runs eco/metal_eco.tcl on the copied database at SS and FF
with four threads, streams the GDS, writes the SS, FF and TT views one
corner a session and runs the sign-off command with
eco/trial_tile/gavotte_tile_trial.toml. The release copies came from
release 1.2's build (TILE_TRIAL_RELEASED).

The router left no marker, antenna fault or wiring fault, and every cell
kept its master, place and orientation. Seven nets were rerouted, as the
following table shows.

========================= ============ ===========
Net                       Before (um)  After (um)
========================= ============ ===========
``_04670_``               6.16         2.90
eco_exponent_fifth_qn     n/a          5.02
eco_exponent_next         n/a          0.58
``_21533_``               5.78         5.97
clknet_leaf_52_core_clk   14.61        15.00
spare_tie_56_low          4.24         4.46
spare_tie_57_low          5.04         5.15
Total wire of the tile    174,760.68   174,763.94
========================= ============ ===========

No new wire lies on M7. The new nets use M1 to M4, and the clock leaf keeps
M1 to M3 as before. The tile's abstract LEF is unchanged, and no figure of
its Liberty views moved by more than 0.9 ps at SS or 0.7 ps at FF.

The stage timed the tile on extracted wires before and after the change, in
the functional mode. The paths through rebuffer78/A now start at the new
flop. The table below gives those figures and the new flop's own.

==================================== ============== ==============
Figure (ps)                          Release        Trial
==================================== ============== ==============
Setup through rebuffer78/A, SS / FF  293.9 / 608.2  302.3 / 612.1
Hold through rebuffer78/A, SS / FF   163.2 / 78.6   156.5 / 75.1
Setup to the new flop's D, SS / FF   n/a            588.2 / 764.2
Hold to the new flop's D, SS / FF    n/a            83.8 / 34.2
Tile setup WNS, SS / FF              5.0 / 170.9    4.9 / 170.9
Tile hold WNS, SS / FF               17.9 / 8.6     17.9 / 8.6
==================================== ============== ==============

The stage took 10.6 s (1.1 GB), synthesis 8.2 s, the GDS 1.5 s and each view
8 to 10 s. A second run of the stage after the layout scripts moved to the
router-step procs wrote the same DEF byte for byte.

3 Sign-off
==========

The sign-off command ran frozen, equiv, rtl, slack, DRC and LVS, and
parasitics, whose netlist and SPEF flat timing reads. All passed.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 166 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  equiv        5 of 5 items passed, 235 s
   PASS  parasitics   3 of 3 items passed, 517 s
   PASS  slack        30 of 30 items passed, 518 s
   PASS  rtl          6 of 6 items passed, 640 s
   PASS  drc          3 of 3 items passed, 1130 s
   SIGNOFF PARTIAL gavotte_tile_trial (not signed off): 7 passed

The frozen check counted 0 cells added, removed, resized or moved and 7 nets
rerouted, the stage's seven. Its clock tree item lists spare_SDFHx1_238 as
the one allowed change, since the flop is a new sink of
clknet_leaf_52_core_clk. Equivalence proved all 5,071 registers (5,070 in
the release) and 155 outputs equal to the patched RTL's synthesis. The rtl
check proved 4,447 registers and the 155 outputs, and the rest (624 compare
points in the MAC lanes' running sums, 617 in the release) showed no
difference in 64 random runs of 20,000 cycles. As a control, the changed
netlist was checked against release 1.2's synthesis and the unpatched RTL.
equiv and rtl both failed on 37 registers, up_exp_valid and the 36 bits of
up_col_data, and found spare_SDFHx1_238 in the changed netlist alone, so the
checks see the change.

The table below compares the sign-off slack with release 1.2's.

================================= ========== ==========
Slack, functional mode (ps)       Release    Trial
================================= ========== ==========
Setup SS                          +9.4       +9.4
Setup TT                          +144.1     +144.2
Setup FF                          +185.9     +186.1
Hold SS                           +16.0      +16.0
Hold TT                           +11.8      +11.8
Hold FF                           +7.6       +7.6
================================= ========== ==========

The worst paths are those of the release (early_upper[3] to u_early at SS,
up_col_data[29] to a scan input at FF hold). DRC found no violation in the
36 of 72 windows that it drew, among them the window over the change (7.8
to 25.6 um by 0.5 to 9.9 um). The LVS check traced the GDS's metal and vias
to the cells' pins, since the kit has no LVS deck.

4 Flat timing
=============

Section 6.7 of the specification asks for the top to be timed again after a
tile fix. scripts/flat_timing.tcl timed release 1.2's recovered top with
sixteen trial tiles, each mode at SS and FF, from the top's sign-off outputs
of release 1.2 and the trial tile's sign-off folder (``make -f Makefile -f
eco/trial_tile/trial_tile.mk tile-trial-flat``, two runs side by side with
four threads each). The top's timing scripts in those outputs name the
tile's views by the folder of the build that made them, which this machine
does not have. The trial therefore reads copies of those scripts that name
the trial tile's views, as a new sign-off of the top would, and takes the
rest of the top's outputs as they are.

All four runs pass. Every port path reads the same slack flat as for the
top alone, and the figures below equal those of the released pair (run
r17) but for 0.1 ps of hold in the shift mode at SS.

.. code-block:: text

   flat_timing func SS: setup 9.4 ps, hold 16.0 ps (top alone 21.9 ps, 36.0 ps)
   flat_timing func FF: setup 229.6 ps, hold 7.6 ps (top alone 229.6 ps, 10.9 ps)
   flat_timing shift SS: setup 4313.1 ps, hold 27.0 ps (top alone 4313.1 ps, 36.0 ps)
   flat_timing shift FF: setup 4727.4 ps, hold 9.1 ps (top alone 4727.4 ps, 10.9 ps)

The following table compares the flat figures with those of the released
pair.

=============== ====================== ======================
Mode, corner    Release setup / hold   Trial setup / hold
=============== ====================== ======================
func, SS        +9.4 / +16.0 ps        +9.4 / +16.0 ps
func, FF        +229.6 / +7.6 ps       +229.6 / +7.6 ps
shift, SS       +4313.1 / +26.9 ps     +4313.1 / +27.0 ps
shift, FF       +4727.4 / +9.1 ps      +4727.4 / +9.1 ps
=============== ====================== ======================

The functional pair took 20 min and held up to 11.3 GB, the shift pair
11 min and 6.1 GB.

5 Not checked
=============

The bench runs the whole top, and the top's RTL in the project is no longer
release 1.2's, so the bench, gate simulation, coverage and mutants were not
run on the patched tile. Neither were the routing, antenna, electrical,
clock, power and IR checks of the sign-off, nor the tile's goals. The top
was not signed off again with the changed tile, and the hand-off views of
both levels were not written again. Section 6.7 of the specification asks
for both after a tile fix.

The stage routed on M2 to M7 at either level in this run, while the tile's
own stages and its limits stop at M6, because M7 belongs to the top's grid.
The router put nothing on M7 here, but no routing check judged that. The
stage now takes each level's own layers (commit 5bc7879), and with them it
gave this trial the same DEF byte for byte.
