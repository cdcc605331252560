.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

=========================
Gavotte-MUD design review
=========================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later for reset, stream and floorplan
cases, and once more when the spine was changed to one broadcast copy and
one up-path chain per half (findings RR-1 to RR-6). Each finding was checked
against the plan, and the plan was changed
where it held. The table below gives each finding with the test or run that
covers it. The result column names the state at the commit of this file:
"passed" means that the named bench run or check passes on the RTL or layout
of that commit.

The spare cells and the metal-only stage (sections 6.6 and 6.7) were
reviewed in the same way (findings SC-1 to SC-14), and the specification
was corrected where a finding held. Each was checked in runs r13 to r17.

Register-map revision 2 and its metal-only change were reviewed by a reader
new to the design, who had only the requirements, the changed interface
specification and sections 6.6 and 6.7 of this specification, and who
worked concrete cases through them (findings RV-1 to RV-18). The interface
specification was corrected where a finding held, and each finding names
the bench run or sign-off check that covers it in run r21.

Release 2.0's plan for the top (its clock tree, hold repair and leakage
recovery, sections 7.2, 7.3 and 8.1) was reviewed by a reader new to the
design, who had the requirements, those sections, the integration notes
and the flow's scripts, and worked concrete cases through them (findings
RW-1 to RW-13). Each finding names the layout of run r22 or the release
run that covers it.

The relation of the two clock pins was checked against the requirements'
uncertainty, which is the block's own margin (finding CK-1); run r24
covers it.

The end columns, the SRAM clocks and the repair after global routing were
reviewed later from the requirements and the changed specification alone
(findings EC-1 to EC-10), and each was then answered in the specification
or the flow and checked in runs r11 and r12. A row of severity none records a case that was
worked through and found sound. The SRAM figures rest on the kit's typical
view, which gives the same 50 ps setup and hold and 218 ps clock-to-output at
both corners, and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - DR-1
     - A 22 um spine over a turned H SRAM offers 453 horizontal tracks for at
       least 512 wires (113%), and the quarter-point registers fall on the
       SRAMs.
     - critical
     - The SRAMs leave the central spine (SR-4). The spine height follows from
       the 56% top utilization and is checked against 70% use of its
       horizontal tracks. Pipeline registers sit in the spine's rows.
     - Track count in the specification, section 6, and the top's
       global-route congestion map.
     - open: spine set by wires, 36.9% utilization, r04
   * - DR-2
     - With no end margin the snake's crossing (154 wires) and tile 0's weight
       output (77 wires) must enter M6 pins on the die boundary.
     - major
     - End regions beyond the tile rows, link ports near the tile's spine edge,
       block ports within the spine's height, unused link inputs tied off.
     - Floorplan check script (pin sides, channel widths) and the top's routed
       layout.
     - passed, r03
   * - DR-3
     - Regularization added after the block exponent loses or saturates s
       (d\ :sub:`0` 2.9% low, weights four times too large for a weak channel).
     - major
     - Each tile starts its diagonal accumulator at s (specification, section
       2.3).
     - Bench run ``test=cases``: s near 8% of the largest diagonal, s below
       the exponent's LSB, weak channel with the largest s, bit-exact to the
       model; accuracy script against floating-point MMSE.
     - passed
   * - DR-4
     - A rank-deficient G gives a pivot of zero or less and wrong weights for
       layers 1 to 15.
     - major
     - Pivot clamped, r saturated, sticky PIVOT bit, the same in the model
       (specification, section 2.5).
     - Bench run ``test=cases``: equal full-scale layers with s = 0, an
       all-zero layer, H = -32768 - j32768, PIVOT read back.
     - passed
   * - DR-5
     - Leading-bit counts ORed on the up path are not their maximum.
     - major
     - Every tile drives its diagonal's real part in one cycle and the spine
       takes the leading one of the OR (specification, section 2.4).
     - Bench run ``test=cases``: largest diagonal in tile 0, tile 15 and a
       middle tile, exponent checked at tuser.
     - passed
   * - DR-6
     - The AXI4-Lite port takes a write while the core is in reset, and the
       write is lost.
     - major
     - Ready signals low while either reset's last stage is asserted, and
       s_axis_h_tready rises only after the spine's reset stage releases
       (interface specification, section 7).
     - Bench run ``test=core_reset``: AW, W and AR presented at every core
       cycle from two cycles before assertion to four after release.
     - passed
   * - DR-7
     - A one-cycle strobe of the bus domain is seen by two core edges, so a
       write-1-to-clear acts twice.
     - major
     - Request toggles, acted on once by the core side. Set wins over clear.
     - Bench run ``test=axil``: each W1C bit cleared in the cycle of its set,
       in both core phases of the bus cycle.
     - passed
   * - DR-8
     - After a reset or a framing error the streams stay misaligned for good.
     - major
     - Framing rules of the interface specification, section 3.2 (as changed
       by SR-3), and the first-beat flag of section 4.2 (SR-2).
     - Bench runs ``test=core_reset`` and ``test=framing``: reset at beats 0,
       1, 100 and 255 of each stream, tlast early and late.
     - passed
   * - DR-9
     - The early diagonal differs from a textbook Cholesky by one LSB, and
       rounding half up breaks conjugate symmetry.
     - minor
     - Defined by the early formula with its own rounding point, and the model
       keeps both triangles (specification, section 2.6).
     - Bit-exact comparison with the model on every bundle of every bench run.
     - passed
   * - DR-10
     - The substitution budget row read 512 cycles for 64 x 32 / 2.
     - minor
     - 1,024 cycles (specification, section 3.2).
     - The bench's measured bundle interval, FIGURE bundle_cycles.
     - passed: 1,952
   * - DR-11
     - At one lane the interval is 3,780 cycles and the framing of a
       four-block bundle was not stated.
     - minor
     - Throughput counted per two resource blocks, one 256-word H per bundle
       at any lane count.
     - The bench's bundle_cycles, computed per two resource blocks from LANES.
     - passed: 1,952
   * - SR-1
     - After an odd number of requests, a reset of one domain alone makes the
       core side see a toggle change: a false request after a bus reset, a
       repeated write after a core reset.
     - major
     - While either reset is asserted, and in the first cycle after, the core
       side's copy follows the toggle without acting. A request held when the
       core reset arrives is answered once with SLVERR (interface
       specification, section 7).
     - Bench runs ``test=core_reset`` and ``test=axil_reset`` after an odd
       number of requests.
     - passed
   * - SR-2
     - The receiver cannot tell a weight bundle cut by a reset from the start
       of the next one.
     - major
     - m_axis_w_tuser[5] marks beat 0 of every bundle (interface
       specification, section 4.2).
     - Bench runs ``test=core_reset`` and ``test=framing``.
     - passed
   * - SR-3
     - The resynchronization rule of the plan discards a complete bundle
       after every reset and the bundle after every short one.
     - major
     - A frame starts at the first beat after reset or after any tlast and is
       kept only if tlast falls on beat 255. Dropping up to the next tlast is
       only for a beat 255 without tlast (interface specification, section
       3.2).
     - Bench run ``test=framing``: good bundle right after reset, short and
       long frames.
     - passed
   * - SR-4
     - SRAMs turned by 90 degrees cannot be made in a FinFET process, and
       upright they do not fit a 31 um spine.
     - major
     - Macros only at R0, R180, MX or MY. The SRAMs stand upright in widened
       ends of the spine, H at the west and weights at the east, and the tile
       shape, spine height, track count and die size are derived again
       (specification, section 6).
     - Floorplan check script (macro orientation) on the placed top.
     - passed, r03
   * - RR-1
     - The 12.48 um spine is sized by the buses alone. The configuration and
       status wires between the west end and the centre add at least 70
       more, so at least 395 wires would fill 56% of its 711 tracks, and the
       spine's own cells take M2 tracks as well.
     - high
     - Spines from 12.48 um up judged by global and detailed routing. The
       H bus was not narrowed (section 6.2 gives the cause of the miss).
     - Run r06: cuts counted at placement (about 440 nets), global and
       detailed routing at 12.48 to 20.16 um.
     - open: 15.36 um spine, 48.3% utilization, r06
   * - RR-2
     - The up-path estimate of 300 ps leaves out the four OR stages, each
       driving 58 um: 510 ps with OR3x2, 607 ps with OR3x1 against 612 ps.
     - medium
     - The budget of section 6.3 counts the gates and the register's setup
       time, and the chain keeps its buses on M4 and M6 with gates sized by
       the layout's repair.
     - Sign-off setup timing of the top at SS.
     - see r06
   * - RR-3
     - Chains that take centre registers first cross the busiest cut three
       times.
     - low
     - Each chain runs west to east along a lane of its own and crosses every
       cut once (section 8).
     - Floorplan check (chains) and the scan shift simulation of the top.
     - see r06
   * - RR-4
     - The table's 48% and the text's 46% disagree, and the die height is not
       twice the tile plus the spine.
     - low
     - One halo width (0.54 um) and one track count stated, die height from
       the rows (section 6.2).
     - Floorplan record of the top, floorplan_sizes.txt.
     - passed
   * - RR-5
     - The rule that only one tile drives the up path contradicts EXPONENT,
       at which all sixteen drive.
     - low
     - The rule is stated outside EXPONENT, and section 3.4 names the chains
       and the root OR.
     - Bench run ``test=cases``: exponent from tile 0, tile 15 and a middle
       tile.
     - passed
   * - RR-6
     - The utilization, cell count, throughput, coverage and mutant figures
       come from the RTL before the change.
     - low
     - Synthesis, bench, coverage and mutants run again on the changed RTL.
     - Bench workload (1,952 cycles, column step 20) and the sign-off runs
       of run r06.
     - passed: bench; see r06
   * - EC-1
     - Setup of the SRAM writes and reads with each SRAM clocked ahead of
       its wrapper registers, 28 ps uncertainty, 5% OCV and the 218 ps
       clock-to-output derated 10% (239.8 ps), at SS in the functional mode
       (941.176 ps) and in scan shift (10 ns).
     - none
     - None needed. Writes lose the lead (at most 105.4 ps at SS) and keep
       382.9 ps at worst (u_wbuf0), and reads gain it and keep 219.4 ps
       (u_wbuf1). Scan shift adds 9,058.8 ps to both.
     - scripts/sram_timing.tcl on the recovered top of release 1.1
       (specification, section 7.1). Sign-off slack check in both modes at SS
       and FF, run r12.
     - passed, r12
   * - EC-2
     - Write hold at FF is the tightest SRAM check. Against 50 ps of SRAM
       hold, 8 ps uncertainty and 5% OCV behind the common point, u_hbuf1
       keeps 16.7 ps on a 23.8 ps lead in r11, only 1.7 ps above the 15 ps
       with which its tap was chosen on estimated wires. Every picosecond
       that the routed input net of the BUFx4, the sign-off extraction or a
       Vt swap of that buffer in leakage recovery takes from the lead comes
       off this slack, in both modes.
     - low
     - The routed write hold at FF is 16.5 ps at worst on the recovered top
       (u_hbuf1.u_ram), and the leads are those of the closed top, because the
       recovery keeps the clock tree's cells and the SRAM clock buffers
       (specification, section 7.1).
     - Sign-off slack check, hold, in both modes at FF on the recovered
       database. scripts/sram_timing.tcl's table.
     - passed, r12
   * - EC-3
     - The read hold of a path from the SRAM is about 196.2 ps (218 ps
       derated 10%) less 8 ps less 1.05 times the lead. That is 77 ps for
       u_wbuf1 at SS (lead 105.4 ps, table 75.2 ps), and it reaches zero at
       a lead of about 179 ps, but the tap search stops on write hold alone
       and has no ceiling. At FF the table's read hold stays between 42.5
       and 44.4 ps over leads from 23.8 to 54.8 ps, where the path from the
       SRAM would keep about 131 ps, so the column shows other paths at
       those registers. A real FF view with a clock-to-output below about
       73 ps would fail u_wbuf1.
     - low
     - The table's read columns now time the paths that start at each SRAM's
       clock pin: at least 91.1 ps of hold at SS and 138.5 ps at FF. Section
       7.1 gives the bound of about 170 ps on the lead and the search's limit
       of six levels. No stop on read hold was added to the search, because the
       leads stay under 106 ps at SS.
     - scripts/sram_timing.tcl's table, read columns from the SRAM clock pin.
       Sign-off slack check in both modes at SS and FF, run r12.
     - passed, r12
   * - EC-4
     - In scan shift the wrapper registers load their scan inputs, so
       ce_in, we_in, addr_in and wd_in follow the chain data at every 10 ns
       edge and each SRAM reads and writes at random addresses. The H and
       weight bundles held in the SRAMs are lost. rd_out reaches only the
       deselected D inputs, so no unknown enters a chain, and the shift paths
       between strip registers run on the registers' leaf clocks, not on the
       SRAM's early clock. Section 8 does not say which lanes take the 1,064
       strip registers, which lie outside the spine.
     - low
     - No change to the RTL. Section 8 states that the SRAMs lose their
       contents during shift and that the strip registers join the lanes by
       height like the spine's.
     - Scan shift simulation of the top through every chain, placed and
       recovered final netlists, run r12. Sign-off slack check in the shift
       mode.
     - passed, r12
   * - EC-5
     - The strip rows are 2.34 um (43 sites) long at the east end and
       3.08 um (57 sites) at the west, between an SRAM's halo and a tile.
       The tap insertion gives rows under 14 um beside a macro neither taps
       nor end caps, so the 622 strip rows at each end, which hold all 1,064
       wrapper registers, have no well tap, contrary to section 6.4. Any row
       left in the 2.16 um channels between tiles is in the same state, and
       section 6.1 does not block them.
     - medium
     - No change. A query of the floorplan finds the tap cell, placed as an end
       cap, at both ends of each of the 633 strip rows at each end: x = 18.95
       and 21.82 um at the west end and 482.76 and 484.92 um at the east end. The tile halos (1.08 um on
       each side) cover the 2.16 um channels, so no row stands there.
     - Query of the tap cells in the floorplan database, run r11. Sign-off
       placement check (taps where the kit needs them), run r12.
     - passed, r11 and r12
   * - EC-6
     - An east strip row of 43 sites holds one SDFHx1 (25 sites, the cell
       of the strip's derivation) and never two. The 128 rd_out pins and the
       128 wd_in pins each span 36.6 um (136 rows), so 94% of the rows beside
       them hold a register, and the SRAM clock buffer, the leaf clock
       buffers, the hold buffers and the taps of EC-5 share the 18 sites
       left in each row. The half density of section 6.2 is an area figure
       and hides this. With the tiles' 0.54 um halo at the array's end edges
       as well, an east row would have 33 sites.
     - low
     - No change. The wrapper registers may also stand in the spine's rows
       beside the strip, and every cell of the top was legalised.
     - Sign-off placement check, run r12. Layout picture of release 1.1.
     - passed, r12
   * - EC-7
     - The tile array starts 2.88 um further west, at 23.04 um. The top's
       M7 straps of one net, 10.8 um apart from the die origin, fall 9.36,
       5.76 and 2.16 um inside successive tile columns, because the 57.60 um
       tile pitch is not a multiple of 10.8 um, and a strap lies in the
       channel east of the third and sixth columns from the west.
     - none
     - Every tile still has five straps of each net across its M6 straps
       (55.44 um over a 10.8 um pitch), and each SRAM has one or two. The
       tiles and their M5 spine-edge pins stay on the top's vertical tracks,
       because 23.04 um is 640, 480 and 360 pitches of M1 and M3 (0.036 um),
       M5 (0.048 um) and M7 (0.064 um), and 57.60 um is 1,600, 1,200 and
       900. Mirroring in X keeps every x position.
     - Sign-off grid and static IR-drop checks of the top, run r12. Layout
       picture.
     - passed, r12
   * - EC-8
     - The move leaves the M4 and M6 side pins as they were, because those
       layers run horizontally, but their tracks depend on the tiles' y
       positions, which section 6.2 does not give. The die is 904 rows
       (244.08 um) against 243.84 um of tiles and spine. With the 0.24 um
       split between the two edges, the upper row starts at 129.72 um,
       0.024 um off the M4 grid and 0.056 um off the M6 grid. The mirrored
       row also needs the tile's own track offsets to match after the flip.
     - low
     - No change. The tile rows keep the y positions of runs r08 and r10, whose
       routing and sign-off passed. Only the x positions moved, by a whole 2.88
       um step.
     - Detailed routing of the top with no violation, run r11. Sign-off routing
       check, run r12.
     - passed, r11 and r12
   * - EC-9
     - Section 6.4 takes the end edges' ports past the SRAMs on M4 and M6,
       but the SRAM's obstruction covers M4 over its whole 16.72 x 84 um, and
       the corners of about 28 um at both ends of each end edge are blocked
       on M1 to M6, so a pin placed there has no route. M4 remains only in
       the spine's 15.36 um, where about 250 west ports (the 128-bit stream,
       AXI4-Lite, clocks, resets, scan inputs and scan_en) would take most of
       the 280 places at every second M4 and M6 track. Beside the SRAMs only
       M6 passes, with 2,625 tracks.
     - medium
     - Section 6.4 corrected: ports within the spine's height use M4 and M6,
       the others stand beside the SRAMs on M6, and none stand in the blocked
       corners. The floorplan script places them so and stops when the
       positions run out.
     - Floorplan check (pin sides and layers), run r12. Global and detailed
       routing of every port net, run r11.
     - passed, r11 and r12
   * - EC-10
     - Section 6.5 says that the repair after global routing mends only
       slew, capacitance, fanout and wire length. Read as written, no setup
       or hold repair follows global routing, so a hold miss from routed
       wires at the SRAM inputs (EC-2) or between the spine's registers
       would reach sign-off unmended.
     - low
     - Section 6.5 corrected: setup and hold are repaired after global routing
       as before.
     - Sign-off slack check in both modes at SS and FF, run r12.
     - passed, r12
   * - SC-1
     - Nothing in the checks names the spares, and a check for unloaded cells
       or flops outside a chain would flag every one.
     - low
     - Section 6.6 gives the reason for the spares. The project's scan-enable
       check leaves out spare\_ flops, and the placed-stage check counts the
       spares and holds each input to a tie (a bad case fails it). The sign-
       off needs no entry for them.
     - Floorplan checks and their bad cases, sign-off of all four
       configurations, run r15.
     - passed, run r17: floorplan checks of both levels; sign-off of all
       four configurations with spares (structure passed; the tile's 36 open
       spare-flop clock pins of run r15 are tied since commit 59180c6); the
       tops stay open on the mutation score alone
   * - SC-2
     - Unclocked spare flops and open outputs reach timing, crossings, the
       four-state simulation and LVS with no stated rule.
     - medium
     - No rule is needed if the checks pass with them: the flops' clocks are
       tied, so they are no sinks and no endpoints, and the four-state
       simulation judges only the control outputs.
     - Sign-off slack, constrained, crossings and LVS checks and the
       project's four-state simulation, run r15.
     - passed, run r17: slack, constrained-path, crossings and LVS checks of
       all four configurations, and the four-state check
   * - SC-3
     - The final netlist holds flops that are in neither the RTL nor the
       synthesized netlist, and CI may never prove a netlist with spares.
     - medium
     - The spares are placed before the placed stage that CI's equivalence
       step reads, so CI proves a netlist with spares.
     - CI equivalence step on the placed tile with spares (66 s, equivalent);
       sign-off equiv and rtl, run r15.
     - passed: CI equivalence step (commit fd1297e); sign-off equiv and rtl
       of all four configurations, run r17
   * - SC-4
     - Twelve inputs on a tie against the fanout limit, and the flow's tie
       repair and buffer removal could split or strip the ties.
     - low
     - Spares and tie nets are dont_touch and fixed, so repair leaves them
       (the router reports that it left the ties). Four ties per cluster
       serve 43 inputs.
     - spare_cells.txt (72 ties in the tile, 48 in the top), sign-off
       electrical check, run r15.
     - passed, run r17: electrical check of all four configurations
   * - SC-5
     - The Vt mix and the leakage report count the spare RVT cells, and
       nothing holds the recovery to leave the spares alone.
     - low
     - The Vt report counts every cell, spares included, and the run record
       gives the spares apart. The recovery swaps only cells with slack, and
       a spare has no timing and no higher-Vt twin. Its frozen check keeps
       the closed database's logic.
     - Vt report and recovery frozen check, run r15.
     - passed, run r17: Vt report at commit 9f56e54 (runs/vt_recovery.rst)
       and the frozen check of both recovered levels
   * - SC-6
     - No rule on whether spares count in utilization, and the top's 56%
       target is missed.
     - low
     - Section 6.6 corrected: utilization is that of the synthesized netlist
       without spares, and the placed check reports the points that the
       spares add. The top's miss stands in signoff/pending with both
       figures.
     - Floorplan check at the placed stage, run r14.
     - passed, r14 (top 50.9% without, 51.1% with spares, listed)
   * - SC-7
     - The grid figures do not read as columns by rows, and the count rule
       omits the division by the cluster's area.
     - low
     - Section 6.6 corrected: grids as columns by rows (tile 3 x 4, top 8 x
       1), count as 1% of the cell area over the cluster's area.
     - Cluster positions of the placed databases, run r14.
     - passed, r14
   * - SC-8
     - Clusters against taps, end caps, halos, blockages and fill.
     - medium
     - The stage places a cluster only on free sites of rows, outside fixed
       cells with their halos, blockages and regions, stepping outwards from
       its point. Fill comes after.
     - check_placement in the flow, sign-off placement and DRC, run r15.
     - passed, run r17: flow check_placement, sign-off placement and DRC of
       all four configurations (the top's DRC on its 255 sampled windows)
   * - SC-9
     - Reach of spares in the top, wires of a change across the crowded
       spine, and antennas of new long wires.
     - medium
     - Top spares stand every 63 um along the spine and among the control
       logic. A change is routed incrementally and judged by the sign-off
       antenna and routing checks. A change that the spine cannot carry is a
       limit of the 15.36 um spine (signoff/pending, utilization).
     - Metal-only trial on the recovered top, run r13.
     - passed for one inverter 6.9 um from its pins, r13
   * - SC-10
     - A spare flop brought into use: clock domain, gating, load on the leaf,
       hold at FF and reset net.
     - medium
     - Section 6.6 corrected: the leaf of its own domain, behind the gate of
       the logic it joins or none, hold judged in both modes and mended with
       the cluster's buffers or a longer route, reset from the unit's
       registered reset.
     - Not run: no trial brought a spare flop into use.
     - open
   * - SC-11
     - What the stage refuses, what a free spare is, and two changes on one
       release.
     - medium
     - Section 6.7 corrected: a spare is free while its inputs are on its tie
       and its output is open, in the database being changed. The stage
       refuses a cell that would be new, moved or resized.
     - Metal-only trial and its new-cell case, run r13.
     - partly, runs r13 and r20: the stage wired one free spare inverter in
       r13 and refused the change that needs a MAJx2 before any edit; in r20
       it took 26 named spares for register-map revision 2 and refused each
       draft whose spare lay beyond its reach. No second change on top of a
       first was tried.
   * - SC-12
     - The base database and what the frozen check keeps are undefined, and
       routed databases are not committed.
     - medium
     - Section 6.7 corrected: the base is the recovered, handed-off database,
       rebuilt exactly by make from the release commit. The frozen check
       keeps every cell with its master, place and orientation, fill
       included.
     - Routed DEFs of two builds of one commit, run r15; frozen base_layers
       check of the trial, run r13.
     - passed, runs r15, r20 and r21: a second build of commit a86fd7a gave
       the same routed DEF and GDS for all four databases; release 1.2's base
       rebuilt from its RTL recovered from rtl/ matched release 1.2's routed
       DEF and GDS of all four databases (make check-base), and the frozen
       check of the changed top kept its base layers.
   * - SC-13
     - The changed netlist's new register is a spare with another name, and
       the equivalence needs a register mapping.
     - medium
     - A used spare keeps its name. The sign-off's equivalence matches
       registers by function, and its rtl check compares with the changed
       RTL.
     - equiv and rtl checks of the trial configuration, run r13.
     - passed, runs r13, r19 and r20: equiv and rtl proved each changed
       layout equal to its changed RTL and its synthesis, and failed against
       the unchanged release, as they must. In r19 and r20 spare flops stood
       for new registers (exponent_delay[4] of the tile; status_q[3] and
       irq_enable_q[3] of the top) and were matched by function.
   * - SC-14
     - The ECO's configuration and the hierarchy: a tile fix changes all
       sixteen tiles and the top's views.
     - low
     - Section 6.7 corrected: after a tile fix the top is signed off again on
       the changed tile's views and GDS, and both levels' hand-off views are
       written again. An ECO has its own configuration with the level's
       limits and a frozen table.
     - Trial configurations of the top (run r13) and of the tile (run r19).
     - partly, runs r13 and r19: the tile trial's configuration, with the
       tile's limits and a frozen table, passed frozen, equiv, rtl, slack,
       DRC and LVS, and flat timing of the top with sixteen changed tiles
       passed in both modes at SS and FF. The top's own sign-off on the
       changed tile's views and new hand-off views were not run for it.
   * - RV-1
     - A write whose address half is taken before a core reset and whose data
       half after it.
     - high
     - Interface specification 7.1 corrected: a half-taken write waits and
       acts once the other half is taken after the release; a request that
       the core has acted on keeps its own response.
     - Bench runs core_reset and reset_min (requests at every cycle around a
       core reset), run r21.
     - partly, run r21: core_reset and reset_min pass on the changed RTL
       and the routed netlist; no run takes a write's address half alone
       across a core reset
   * - RV-2
     - An unmapped request abandoned by a bus reset may or may not have set
       ADDR_ERR.
     - medium
     - Interface specification 7.1 corrected: an abandoned request keeps an
       effect that the core made, ADDR_ERR included.
     - Bench run axil_reset: unmapped requests at bus cycles -2 to 6 around a
       bus reset, an answered one must have set ADDR_ERR, an untaken one
       must not, run r21.
     - passed, run r21 (axil_reset on the RTL and the routed netlist)
   * - RV-3
     - A clear of ADDR_ERR and an unmapped read in flight together.
     - medium
     - Interface specification 5.3 corrected: order is free, the bit ends set
       or clear. Same-cycle set and clear leaves it set.
     - Bench run axil: an unmapped read stepped from -4 to +4 core cycles
       around the clear, with the exact irq edges, run r21.
     - passed, run r21: the same-cycle case leaves the bit set; the race
       is run with reads only, since one write is held at a time
   * - RV-4
     - Byte addresses 0x29 to 0x2B and 0x0D: mapped or not.
     - medium
     - Interface specification 5.1 corrected: decoded by word, bits 1:0
       ignored; a word address above 0x28 (0x2C to 0xFC) is unmapped.
     - Bench run axil: the listed unmapped words and 64 random ones with any
       byte offset, run r21. The bench sends no request to 0x29 to 0x2B.
     - passed, run r21, for word addresses; no request is sent to 0x29
       to 0x2B
   * - RV-5
     - When STATUS and irq change against B and R.
     - medium
     - Interface specification 6 corrected: a request's effect on STATUS and
       irq is in place by the time its response is valid.
     - Bench runs axil (irq checked eight cycles after each change, exact
       edges in the race), run r21. No monitor checks irq at each response.
     - partly, run r21: irq and STATUS read eight cycles after each
       change and at exact edges in the race; no check at each response
   * - RV-6
     - irq rising inside the core reset window.
     - low
     - Interface specification 7.3 unchanged: irq is low from at most three
       cycles after the reset is sampled; a request in that window is not
       acted on.
     - Bench runs core_reset and reset_min, run r21.
     - passed, run r21 (core_reset and reset_min on the RTL and the
       routed netlist)
   * - RV-7
     - The clock domain and leaf of the new flops.
     - medium
     - Both registers are core_clk registers of the register unit; the change
       file names leaf:core_clk, and the stage found clknet_leaf_45 and
       clknet_leaf_76 through buffers only, no gated branch.
     - Stage summary and sign-off crossings check, runs r20 and r21.
     - passed, runs r20 and r21: both flops on core_clk leaves, the
       crossings check clean
   * - RV-8
     - The reset of the new flops.
     - medium
     - Both take the register unit's registered core reset (net1370) through
       their AO22 and AND2; the bus reset does not reach them.
     - Bench runs core_reset and axil_reset (bit 3 cleared by a core reset,
       kept by a bus reset); gate-level simulation from random starts, run
       r21.
     - passed, run r21: bit 3 of both registers cleared by a core reset
       and kept by a bus reset; gate-level simulation from random starts
   * - RV-9
     - Hold at FF of the new flops in both modes, and the leaves' other sinks.
     - medium
     - The leaves' 21 sinks each moved later by 0.3 to 0.5 ps at FF and the
       new flops lie inside their leaves' spread (run r20). SE is tied low,
       so in shift mode the flops capture D and their hold is timed.
     - Sign-off slack in both modes at SS and FF, run r21.
     - passed, run r21: hold +10.9 ps, worst of both modes at SS and FF;
       the new flops' data pins +33.9 and +85.6 ps at FF (run r20)
   * - RV-10
     - Setup of the read multiplexer at SS.
     - high
     - Hold buffers taken off the slowest select paths and decodes taken
       ahead of hold buffers (section 6.6, run r20).
     - Sign-off slack, run r21.
     - passed, run r21: setup +22.1 ps at SS in both modes
   * - RV-11
     - What the sign-off's scan and structure checks say of a clocked scan
       flop outside every chain.
     - medium
     - Nothing in the limits counts flops outside chains; the frozen check's
       list of changed clock sinks fails unless listed, and the release's
       configuration lists the two flops.
     - Sign-off structure and frozen, project scan shift, run r21.
     - passed, run r21: structure and frozen pass, the frozen check
       listing the two flops; scan shift through every chain passes
   * - RV-12
     - Equivalence's matching of the new registers, named as spares and with
       QN alone.
     - medium
     - The flops hold the true value and the logic reads QN; the change
       file's comments map spare_SDFHx1_1 to status_q[3] and
       spare_SDFHx1_17 to irq_enable_q[3].
     - Sign-off equiv and rtl, run r21.
     - passed, run r21: equiv and rtl pass; the netlist's 4,216 registers
       include the two spares
   * - RV-13
     - Gate-level simulation from random starts with the new flops.
     - medium
     - Both flops are clocked during the core reset, which clears them; the
       unused spares keep their tied clocks.
     - Sign-off gatesim on the changed layout, run r21.
     - passed, run r21 (gatesim, 20 items)
   * - RV-14
     - The mutation draw on the changed RTL.
     - medium
     - The bench has checks for each part of the change (run r21's bench).
     - Sign-off mutants on the changed RTL, run r21.
     - open, run r21: the draw and its survivors are release 1.2's (25 of
       30); no drawn mutant lies in the revision-2 logic
   * - RV-15
     - Section 6.7 puts the fix in rtl/ and recovers the base by the patch in
       reverse, where the requirements keep the frozen RTL in place and
       apply the patch to a copy.
     - medium
     - Kept as the job asked: rtl/ holds the changed RTL, which the bench,
       coverage, mutants and equivalence judge; the base is rebuilt from the
       recovered copy, checked by sums, and its routed databases equal
       release 1.2's. Listed as a difference from the requirements.
     - make check-base, run r21.
     - passed, run r21 (check-base); the difference from the
       requirements ended with release 2.0, whose rtl/ is again the frozen
       RTL (section 6.7, run r23)
   * - RV-16
     - Which hand-off views change for a top-only fix.
     - medium
     - The top's views are written again from the changed top; the tile's
       must be byte-equal to release 1.2's.
     - Hand-off manifests of runs r17 and r21 compared.
     - passed, run r21: the tile's views and the top's LEF byte-equal to
       release 1.2's; the top's SDC names other reference registers with the
       same values
   * - RV-17
     - What software and the SoC meet.
     - low
     - Integration notes: SLVERR at unmapped addresses is a bus error in the
       SoC, and ones written to IRQ_ENABLE's old reserved bits now enable
       ADDR_ERR.
     - Read of the notes only.
     - answered in the notes; no SoC-level test
   * - RV-18
     - Wording of the reset cases in sections 6 and 7.1.
     - low
     - Section 6 names the core reset's precedence; 7.1 gives the response
       of a request already acted on.
     - Read of the specification only.
     - answered in the specification
   * - RW-1
     - The first plan mended input ends at the pin with a 25 ps setup floor
       and left the rest to the router's repair, which inserts at the pin or
       on shared branches and could still take setup at SS.
     - serious
     - Hold is mended on the branch of each pin that misses, and port paths
       only on the extraction after detailed routing, as an incremental
       change before the router's repair (specification 7.3). The router's
       repair keeps 10 ps of setup and its buffers.
     - Layouts run1 to run9 with the sign-off's slack check (run r22);
       release run r23.
     - passed, run r22: the valid inputs' paths went from +16.9 ps (router
       cells at the pin, run6) to +56.4 ps (run8); 58 cells were left to
       the router
   * - RW-2
     - A cell at D also delays the valid input on the enable multiplexer's
       select, which is setup-critical at SS while the data bit is
       hold-critical at FF.
     - moderate
     - The branch is the input of the gate ahead of the pin on the
       hold-critical path (the data bit's multiplexer input), past buffers
       and inverters.
     - run r22 (run6 against run8), OpenSTA reports of the sign-off's
       database.
     - passed, run r22
   * - RW-3
     - The sink repair took every end from the non-clock inputs, scan_en
       included, which the sign-off never times.
     - serious
     - scan_en is left out of the branch repair at every stage; its hold
       stays constrained in the flow's own timing.
     - Branch repair counts in the stage logs (run r22).
     - passed, run r22
   * - RW-4
     - No stage aimed at the +45 ps goal.
     - serious
     - The goal is met by taking the hold cells off the setup-critical
       branches, not by a larger margin: the routed repair keeps 10 ps and
       the sign-off read +56.4 ps.
     - Sign-off slack check on run8 and the release run.
     - passed, runs r22 and r23: +56.4 ps on the closed top
   * - RW-5
     - The port budgets' register moves between stages, and the sign-off
       takes one at each corner where the flow takes one for both.
     - moderate
     - Every stage writes its register and offset from the mean at each
       corner. Port hold is mended only on the extraction, where the
       register sits within 3 ps of the mean.
     - Stage reports of run8 (run r22, table 2.1).
     - open: the ECO after detailed routing aims port paths at 5 ps plus
       the flow's register's lead on the FF mean (4.8 ps on run r24's first
       rebuild; none on its final layout, whose register lies 3.9 ps before
       that mean) and repeats while it adds cells. A trial build read input
       hold at sign-off about 4 ps below that aim (+1.06 ps), the release
       +5.3 ps. The flow still takes one register for both corners; listed
       as a weakness
   * - RW-6
     - A 5 ps recovery margin is unsafe while the recovery reads setup on
       the router's extraction.
     - serious
     - The recovery reads the sign-off's own extraction of the closed top
       and leaves the router's joint-input delay out (specification 8.1).
     - Recovery at 5 ps on release 1.2's closed top and on run9, each
       judged by the sign-off's slack check.
     - passed, run r22: 5.17 ps and 5.26 ps at sign-off
   * - RW-7
     - A change to the recovery script could change the tile.
     - moderate
     - The SPEF and the joint-input hook apply to the top alone.
     - make check-release-views.
     - passed, run r23: the recovered tile byte-equal to release 1.3's
   * - RW-8
     - The east end's port registers sit near the port-skew limit, and a
       spare flop on an east leaf adds load.
     - moderate
     - The region report gives port registers against the mean and leaves'
       sinks by region; the ECO trial puts a spare flop on a leaf and runs
       the clock check.
     - Clock check on run8 (run r22); ECO trial (run r23).
     - passed, runs r22 and r23: port registers within 27.0 ps of the mean
       at SS; with the trial's spare flop on an east leaf the clock check
       passed (port skew 37.6 ps, as on the base)
   * - RW-9
     - axil_clk is aligned to core_clk at SS only, so crossings lose setup
       at SS and hold at FF.
     - moderate
     - None: with the clock pins' 20 ps budget (CK-1) the crossings read
       +48.8 ps of setup and +14.1 ps of hold at worst. The chain is sized
       on placement estimates of core_clk's tree, which read it about 46 ps
       slower at SS than the routed top, so axil_clk's registers arrive
       65.5 ps after core_clk's mean at SS and 18.0 ps at FF (74.9 and
       22.3 ps in release 2.0).
     - Sign-off slack check of run8; region report (run r22); crossing
       timing and region report (run r24); hand-off Liberty (integration
       notes, section 3).
     - open as a weakness; no change to the delay chain
   * - RW-10
     - Specification 6.6 asks the next base for a spare cluster inside the
       read multiplexer and more AND2, OR2 and AO21 in the focus clusters.
     - moderate
     - Not done: the cluster mix is shared with the tile, which stays
       byte-equal, and a top-only mix was not built. Section 6.6 says so.
     - Spare-cell report of the release run.
     - open
   * - RW-11
     - The chain table changes with the two new flops, and the lockup
       latch's chain is decided by placement.
     - moderate
     - The integration notes take the chain table of release 2.0's
       placement. Release 1.2's base had the latch in chain 8 where the
       notes said chain 7; release 2.0 has it in chain 7.
     - Scan shift through every chain, placed and final (run r23).
     - passed, run r23: scan shift through all 16 chains, placed and
       final, 0 wrong bits; the notes carry the new table
   * - RW-12
     - Which top views stay for the integrator and which change.
     - moderate
     - The top's abstract and pin table are held to release 1.3's sums
       (make check-release-views); the netlist, SPEF, Liberty and the SDC's
       reference names are written again and listed in the integration
       notes.
     - make check-release-views, hand-off manifest (run r23).
     - passed, run r23: 18 sums equal
   * - RW-13
     - Reports that mislead: a net count of routed hold cells, the clock
       stage's hold summary without port paths, a final report on an SDC
       read before the repair, one reference for both corners, spare flops
       dropped from the region report.
     - minor
     - The routed repair's cells are counted added and removed by name; the
       final references are read after a new SDC read; the references
       report both corners' offsets; the region report keeps spare flops.
       The clock stage's summary still leaves port hold out, as its session
       does.
     - Stage reports of run8.
     - answered
   * - CK-1
     - The SoC delivers axil_clk to its pin 8 ps after core_clk, which the
       integration notes allowed; a core_clk register into an axil_clk
       register of the bus interface then spends all 8 ps of hold
       uncertainty on the pins' skew, and the paths the other way lose
       setup.
     - serious
     - The integration notes give the SoC a pin-to-pin budget of 20 ps
       either way, and the constraints of both modes add it to the 28 and
       8 ps on every path between the two clocks (48 ps setup, 28 ps hold);
       the hand-off SDC carries it.
     - Crossing timing of release 2.0's layout without and with the budget,
       and the sign-off of the rebuilt tops (run r24).
     - closed: with the budget, release 2.0's layout kept every crossing
       (closest +2.3 ps hold at FF, +0.6 ps setup at SS on the recovered
       top); release 2.1's read +48.8 ps setup and +14.1 ps hold at worst,
       and both tops pass the sign-off's slack check in both modes
