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
