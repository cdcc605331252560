.. ===========================================================================
.. r13-eco-trial.rst : trial metal-only ECO on the released top
.. ===========================================================================

=========================================
r13: trial metal-only ECO on spare cells
=========================================

1 Run
=====

The trial changes the top's register interface so that bit 0 of
COLUMN_STEP reads back inverted (eco/trial/read_back_inverted.patch). The
register itself, its reset value of 0 and the quiet gating of read_data are
unchanged, so the bit reads 1 after reset and 0 while a reset is seen. In
the top's netlist the QN net of u_regs.column_step_q[0] (``_02337_``)
reaches the read multiplexer of read_data[0] at pins B2 and B3 of the OA332
gate ``_24934_``, whose output feeds that register alone. An inverter
between the net and those two pins makes the change exactly.

``make eco-trial`` copies the released top (build/gavotte_recovered) and
the recovered tile's views and GDS into the scratch folder (ECO_TRIAL,
/var/cache/gavotte-eco), patches a copy of rtl/ there and synthesizes the
top from it with the project's synthesis step. It then runs
eco/metal_eco.tcl with eco/trial/read_back_inverted.change on the released
database, streams the result to GDS and runs the sign-off command with
eco/trial/gavotte_eco_trial.toml, restricted to frozen, equiv and rtl. The
released database was that of ``make signoff`` on commit a86fd7a. The
testbench expects COLUMN_STEP to read 0 after reset, so it fails on the
changed RTL by design and was not run.

The stage took spare_INVx2_139 of the focus cluster at (73.8, 123.3) um,
6.9 um from the centroid of the pins it joins. It rerouted three nets:
``_02337_``, the new net column_step_0_inverted and the spare's tie net
spare_tie_32_low. The router left no marker, antenna fault or wiring fault,
and every cell kept its master, place and orientation.

2 Sign-off verdicts
===================

All three checks passed on the released database as the start.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 73 s
         note: compared only with scan_en = 0, scan_in* = 0, g_tile*/scan_in* = 0
   PASS  rtl          6 of 6 items passed, 78 s
   SIGNOFF PARTIAL gavotte_eco_trial (not signed off): 3 passed

The frozen check kept ports, placement, base layers, clock tree, pins, pin
order and outline, and counted 0 cells added, removed, resized or moved and
5 nets rerouted. The two nets beyond the three that the stage touched
(net2039 and ``_13481_``) lie beside the new route, and the router moved
their wires (their lengths changed by 0 and 0.01 um). Equivalence proved
all 4,214 registers and 179 outputs equal to the resynthesized netlist and
to the patched RTL. As a control, the changed netlist was checked against
the release's own synthesis and RTL, and equiv and rtl both failed on
u_regs.read_data[0] alone, so the checks see the change.

The first attempt, on the release before commit a86fd7a, ended in ERROR on
all three checks. Its spare tie nets and broadcast chain nets had the names
of the cells that drive them (spare_tie_32, bcast_chain__00181__3), which a
Verilog netlist cannot hold, so the sign-off command could not read either
DEF. On a copy with those 782 nets renamed, the stage gave the same wires
net for net and the three checks passed. The release now names the nets
apart.

3 Figures
=========

The table below gives the release and the changed top as the stage times
them on extracted wires in the functional mode. The worst slacks of the
top are unchanged, and the paths through the moved pins lost at most
7.7 ps of setup.

================================= ================== ==================
Figure                            Release            ECO
================================= ================== ==================
Setup WNS, SS / FF                +12.3 / +226.9 ps  +12.3 / +226.9 ps
Hold WNS, SS / FF                 +24.4 / +10.3 ps   +24.4 / +10.3 ps
Setup through moved pins, SS / FF +464.0 / +702.2 ps +456.3 / +701.3 ps
Hold through moved pins, SS / FF  +229.5 / +99.3 ps  +240.2 / +105.0 ps
Wire of ``_02337_``               28.70 um           19.48 um
Wire of column_step_0_inverted    n/a                10.82 um
Wire of spare_tie_32_low          4.79 um            5.10 um
Total wire                        313,038.3 um       313,040.2 um
Cells added, moved (frozen)       n/a                0, 0
================================= ================== ==================

The stage took 10.8 s of wall time (1.2 GB), synthesis 5.4 s, the GDS
stream and merge 14.6 s, and the three sign-off checks about 80 s side by
side with four threads. ``make eco-trial`` took 1 min 48 s with the
synthesis already made.

4 Refused change
================

``make eco-trial-new-cell`` runs the stage with
eco/trial/needs_new_cell.change, which reads COLUMN_STEP bit 0 back as the
majority of bits 0 to 2. That needs a MAJx2, of which the clusters hold
none. The stage stopped before any edit, with exit status 1 and no
database written:

.. code-block:: text

   case eco-needs-new-cell: failed as it must
   metal_eco: refused: line 13: no spare MAJx2 in this level; column_step_majority needs a new cell

On the tile, a request beyond ECO_REACH, a resize line and a second driver
on a net stopped the stage in the same way.

5 Not checked
=============

Only frozen, equiv and rtl judged the changed top. Timing, electrical,
routing, DRC, LVS and power rest on the stage's own reports above, and the
GDS was written but not checked. The bench, gate simulation, coverage and
mutants were not run on the changed RTL, which the bench fails by design.
The spare flops' clock pins are left open in both levels, where the
specification (section 6.6) says they are tied. The stage takes a spare
with open inputs as free, so a spare flop can still be used, but its clock
pin floats until then.
