.. ===========================================================================
.. integration.rst : notes for placing Gavotte-MUD in the SoC
.. ===========================================================================

=============================
Gavotte-MUD integration notes
=============================

1 Design
========

Gavotte-MUD is delivered as one hard macro, ``gavotte``, which holds sixteen
instances of the hardened tile ``gavotte_tile`` and four fakeram_256x128
SRAMs. The SoC carries four instances of ``gavotte``, one per 100 MHz
carrier. The top routes on M1 to M7 and carries its power grid on M8 and M9,
and its abstract blocks every layer up to M9, so the SoC routes around it.

``make handoff`` writes the views of both levels into build/handoff/gavotte/
and build/handoff/gavotte_tile/ and lists them in build/handoff/MANIFEST.txt,
with the make target that wrote each one and the sha256 of the databases
used. The tile's views are written from the leakage-recovered tile
(build/gavotte_tile_recovered/), the closed routed database with cells
swapped to higher-threshold twins of the same footprint. The top's views are
written from the leakage-recovered top (build/gavotte_recovered/) in the
same way. HANDOFF_TILE and HANDOFF_TOP in flow/handoff.mk name them.

Release 2.1 keeps release 2.0's RTL (register-map revision 2; Gavotte-MUD
interface specification, sections 5 and 6) and lays the top out again with
a pin-to-pin skew budget between its two clocks, which the SoC must now
meet (section 3). Nothing changes for software: ID reads 0x47560002. For
the SoC, the outline, the pins and their places, the power pins and the
abstract are byte-equal to release 1.3's (make check-release-views compares
the LEF and the pin table), and so are all of the tile's views. The top's
netlist, SPEF, Liberty views and SDC are written again: instance and net
names differ, the SDC carries the budget as inter-clock uncertainty (section
6.3) and its port budgets name other reference registers with the same
values, and the insertion delays move by the amounts in section 3. The scan
chains keep their ports, lengths, inversion and lockup latch (section 7);
the order of the flops within a chain follows the new placement.

2 Pins
======

2.1 Signal pins
---------------

Every signal pin of the top is on the west or the east edge, within the
height of the central spine. Most are on M4. The spine is too short to hold
every pin of the two 128-bit streams on M4 at the track pitch, so the upper
bits of s_axis_h_tdata and m_axis_w_tdata are on M6. The pins are listed
below with their span along the edge, counted from the die's lower left
corner. The table was typed from the output of ``make handoff-top-pins``
(scripts/pin_table.tcl) on the recovered top database of 503.98 x 244.08 um
(build/gavotte_recovered/final.odb of release 1.1, sha256 e98ba61a). The
positions along the edges are those of release 1.0, since the spine and the
SRAMs kept their heights. A new layout of the
top moves these positions, and the table written with each hand-off
(build/handoff/gavotte/gavotte_pins.rst) is then the one that holds.

======================= ====== ==== ==== ===== ========= =======
Port                    Dir    Bits Edge Layer From (um) To (um)
======================= ====== ==== ==== ===== ========= =======
core_clk                input  1    west M4    115.31    115.31
core_rst_n              input  1    west M4    115.40    115.40
axil_clk                input  1    west M4    115.50    115.50
axil_rst_n              input  1    west M4    115.60    115.60
irq                     output 1    west M4    115.69    115.69
scan_en                 input  1    west M4    115.79    115.79
scan_in[15:0]           input  16   west M4    115.88    117.32
s_axil_araddr[7:0]      input  8    west M4    117.42    118.09
s_axil_arready          output 1    west M4    118.19    118.19
s_axil_arvalid          input  1    west M4    118.28    118.28
s_axil_awaddr[7:0]      input  8    west M4    118.38    119.05
s_axil_awready          output 1    west M4    119.15    119.15
s_axil_awvalid          input  1    west M4    119.24    119.24
s_axil_bready           input  1    west M4    119.34    119.34
s_axil_bresp[1:0]       output 2    west M4    119.44    119.53
s_axil_bvalid           output 1    west M4    119.63    119.63
s_axil_rdata[31:0]      output 32   west M4    119.72    122.70
s_axil_rready           input  1    west M4    122.80    122.80
s_axil_rresp[1:0]       output 2    west M4    122.89    122.99
s_axil_rvalid           output 1    west M4    123.08    123.08
s_axil_wdata[31:0]      input  32   west M4    123.18    126.16
s_axil_wready           output 1    west M4    126.25    126.25
s_axil_wstrb[3:0]       input  4    west M4    126.35    126.64
s_axil_wvalid           input  1    west M4    126.73    126.73
s_axis_h_tvalid         input  1    west M4    126.83    126.83
s_axis_h_tlast          input  1    west M4    126.92    126.92
s_axis_h_tready         output 1    west M4    127.02    127.02
s_axis_h_tdata[15:0]    input  16   west M4    127.12    128.56
s_axis_h_tdata[127:16]  input  112  west M6    108.94    134.03
scan_out[15:0]          output 16   east M4    115.31    116.75
m_axis_w_tvalid         output 1    east M4    116.84    116.84
m_axis_w_tready         input  1    east M4    116.94    116.94
m_axis_w_tlast          output 1    east M4    117.04    117.04
m_axis_w_tuser[5:0]     output 6    east M4    117.13    117.61
m_axis_w_tdata[113:0]   output 114  east M4    117.71    128.56
m_axis_w_tdata[127:114] output 14   east M6    115.34    117.01
======================= ====== ==== ==== ===== ========= =======

2.2 Tile pins
-------------

The tile's pins are on M5 at its spine edge (south as drawn) and on M4 at its
east and west edges. They matter only to those who time or check the top
flat, and are listed in build/handoff/gavotte_tile/gavotte_tile_pins.rst.

3 Clocks
========

Both clocks enter on the west edge. axil_clk is core_clk divided by 2 outside
the block from the same source. In both modes the SoC must keep axil_clk's
rising edges within 20 ps of core_clk's at the block's pins, early or late.
The block's constraints create both clocks on their ports with their first
rising edge at 0 and time the paths between them as synchronous paths, with
this budget added to their own uncertainty of 28 ps for setup and 8 ps for
hold, which gives 48 ps and 28 ps between the clocks. The 28 ps and 8 ps are
the block's margin for variation and jitter, and none of them is left to
the SoC's clock tree. The clocks of each mode are listed below.

========= ============= ============= =======================================
Clock     Functional    Scan shift    Relation at the pins
========= ============= ============= =======================================
core_clk  941.176 ps    10,000 ps     reference
axil_clk  1,882.352 ps  10,000 ps     core_clk / 2, rising edges within 20 ps
========= ============= ============= =======================================

The insertion delay from each clock pin to the block's registers, as the
hand-off Liberty of each corner gives it (rising edge, early and late, at the
smallest input transition of the table), is listed below (``make
handoff-top-ss``, ``-tt`` and ``-ff``, release 2.1, run r24), with release
2.0's figures for comparison.

====== ==================== ==================== ==================== ====================
Corner core_clk, 2.1 (ps)   axil_clk, 2.1 (ps)   core_clk, 2.0 (ps)   axil_clk, 2.0 (ps)
====== ==================== ==================== ==================== ====================
SS     551.8 to 691.3       731.0 to 751.9       566.6 to 683.6       732.7 to 752.6
TT     401.9 to 490.6       508.4 to 522.0       410.5 to 487.3       510.1 to 523.0
FF     316.0 to 376.9       380.7 to 390.8       320.9 to 376.5       382.2 to 391.8
====== ==================== ==================== ==================== ====================

axil_clk's registers arrive 65.5 ps after the mean of core_clk's at SS and
18.0 ps after it at FF (``make clock-regions``, run r24). The chain of
delay buffers at axil_clk's root is sized at the clock stage against the
core registers' mean arrival on placement estimates, which read the core
tree about 46 ps slower at SS than the routed top does. Paths between the
two clocks inside the block carry that offset, and the sign-off's timing of
both modes passes with it and with the pin-to-pin budget above.

4 Resets
========

core_rst_n and axil_rst_n are synchronous to their own clocks and active
low. The SoC's reset controller must meet the lengths below, and may assert
and release the two in any order (Gavotte-MUD interface specification,
section 7.2). The core reset is registered at the west pin and acts at most
three core cycles after it. After a core reset, software must write
NOISE_VAR and set CONTROL.ENABLE again, because every register returns to its
reset value.

=========== ========= ================== ==================================
Reset       Clock     Minimum assertion  Budget outside the block
=========== ========= ================== ==================================
core_rst_n  core_clk  16 cycles          470.588 ps (half a period)
axil_rst_n  axil_clk  4 cycles           941.176 ps (half a period)
=========== ========= ================== ==================================

5 Power
=======

The tile's grid has M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch.
The top adds M7 straps over everything, M8 straps at 20 um and M9 straps at
40 um, and joins each tile from M7 to its M6 straps. The grid is fed at the
top's M9 pins, 13 shapes for each rail at a 40 um pitch (``make
handoff-top-pins``), which stand for the SoC's bump array. The drop was
analysed with these points as ideal sources, so the SoC must feed them from
bumps or straps of at least that strength.

The static IR-drop limit of 3% per rail is shared between the levels as
listed below, with the drop measured at sign-off on the levels handed off
(run r21).

============ ========== =================================
Level        Share      Measured
============ ========== =================================
gavotte_tile 1%         0.34% on VDD, 0.24% on VSS
gavotte      2%         0.90% on VDD, 0.80% on VSS
============ ========== =================================

The analysis takes 3 mW for each SRAM. On the testbench's workload at TT the
recovered tile drew 7.61 mW and the top, with its tiles, 155.69 mW
(run r21).

6 Timing views
==============

6.1 Views
---------

Every timing view is written from the routed database in a session that
loads one corner alone, after the parasitics are extracted in that session.
The views of each level and what each leaves out are listed below.

=============== ====================== ====================================================================
View            Corners or modes       Leaves out
=============== ====================== ====================================================================
Liberty         SS, TT, FF             the board's driving cell, and the shift mode as such, since the
                                       shift paths are modelled at the functional periods with scan_en free
SPEF            SS, TT, FF             the tiles' own nets, which are in the tile's SPEF
Verilog netlist one                    fillers, decaps, taps and supply connections
LEF abstract    one                    every shape but pins; all layers up to M9 (M6 at the tile) are
                                       blocked over the whole die
SDC             func, shift            nothing of the block's own constraints; it holds only for the
                                       block's own netlist, because each port budget names a register
                                       clock pin of that netlist as its reference
GDS             one                    the SRAMs' layout, for which the kit ships an empty cell
=============== ====================== ====================================================================

6.2 Estimates
-------------

The kit ships only a typical Liberty view of fakeram_256x128, which the top
times at every corner with a derate of 10% either way. The top's Liberty
views at SS, TT and FF rest on it and are marked as estimates in the
manifest. The tile's views do not.

6.3 Notes on the views
----------------------

- The SDC of each mode is written out from the database after the project's
  own SDC has been read there, so the port budgets, which count from the
  mean clock arrival at the registers, appear as plain values against a
  reference pin. In release 2.1 these are a register of the weight stream
  (u_stream_out) for core_clk and one of the AXI4-Lite interface for axil_clk,
  as the SS session of the hand-off takes them; the sign-off takes its own
  at each corner, on the mean arrival. The SDC keeps the board's driving
  cell (BUFx4_ASAP7_75t_R), a load of 10 fF on every port and the clock
  uncertainty, with the pin-to-pin budget of section 3 on the paths between
  the two clocks (48 ps for setup, 28 ps for hold). ``make handoff`` reads
  each written SDC against the level's netlist and SS Liberty and stops on
  any warning or error (scripts/check_sdc_reads.tcl).
- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  carry the same parasitics up to rounding in the last digit.
- Flat timing of the block needs the top's netlist and SPEF, the tile's
  netlist, and the tile's SPEF read once for each of the sixteen instances,
  as scripts/flat_timing.tcl does. The written SDC keeps the top's own
  reference registers for the port budgets. The project's SDC, read on the
  flat netlist, would take its reference from the mean over the tiles'
  registers as well, which is 46 ps earlier at FF, so scripts/flat_timing.tcl
  reports the port paths under it and judges only the rest.

7 Scan and shift mode
=====================

The top has sixteen scan chains, which enter on scan_in[15:0] at the west
edge and leave on scan_out[15:0] at the east edge. Chain c runs through a
share of the spine's core-domain registers and then through tile c's two
chains. The AXI4-Lite domain's registers form one segment behind a lockup
latch, in chain 7. Scan uses ASAP7 SDFH flops, which have only QN, so a chain
inverts when it passes an odd number of them. Release 2.0 adds the two
registers of ADDR_ERR (STATUS and IRQ_ENABLE bit 3) to the chains, so eight
chains carry one flop more than the others and their inversion changes
against release 1.3, whose base had the latch in chain 8. The chains, from
build/gavotte/scan_chains.txt (``make top``, placement stage, release 2.1,
the same as release 2.0's), are listed below.

=================================== ====== ============= =========
Chains                              Flops  Lockup latch  Inverting
=================================== ====== ============= =========
1, 3, 5, 9, 11, 13, 15              5,334  none          no
7                                   5,334  one           no
0, 2, 4, 6, 8, 10, 12, 14           5,333  none          yes
=================================== ====== ============= =========

The chains are shifted with scan_en held at 1 and both clock ports at 10 ns
(100 MHz), rising edges within the 20 ps budget of section 3. In this mode
every port but scan_en has 30% of the period (3,000 ps) outside the block,
each way.

8 Port budgets
==============

Port budgets count from the mean clock arrival at the block's registers.
The budgets of the functional mode are listed below, from
signoff/gavotte.toml and constraints/gavotte_func.sdc. Every minimum delay is
0, and every port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF.

================================ ========= ============================ ===================================
Ports                            Clock     Budget outside the block     Peer
================================ ========= ============================ ===================================
s_axis_h_*                       core_clk  425 ps, in and out           channel estimator, across the die
m_axis_w_*                       core_clk  375 ps, in and out           equalizer, beside the east edge
s_axil_*                         axil_clk  940 ps, in and out           register bus
irq, core_rst_n                  core_clk  470.588 ps (half a period)   interrupt and reset controllers
axil_rst_n                       axil_clk  941.176 ps (half a period)   reset controller
scan_in, scan_out                core_clk  470.588 ps (half a period)   tester
================================ ========= ============================ ===================================

scan_en has no budget. The constraints hold it constant in each mode (0 in
the functional mode, 1 in the shift mode), so it is not timed. It may change
only while both clocks are stopped.

Inside the block, the tile's ports are given 65% of the core period
(611.764 ps) outside the tile each way in the functional mode and 30% in the
shift mode, which is the team's split of the top's period between the spine
and the tile. The receiver's rules for the weight stream (cut bundles and the
block exponent) are in the Gavotte-MUD interface specification, section 4.

9 Sign-off state
================

The views are those of release 2.1 (run r24, databases built at commit
1d10180). The tile, closed and recovered, has SIGNOFF PASS, and the
recovered tile passes the release bars; its views are byte-equal to
releases 1.2 to 2.0. Both tops, closed and recovered, pass every check of
the sign-off command but one, which stays open: the mutation score of the
top's draw (25 of 30 caught, against 26). It changes no view. Timing holds
the pin-to-pin budget of section 3 in both modes at SS and FF: the paths
between the two clocks read +48.8 ps of setup and +14.1 ps of hold at
worst. The recovered top's leakage goal reads 0.124 of the closed top's
own-cell leakage, against at most 0.5. The top's starting utilization is
open because the spine cannot come lower than 15.36 um. The recovered top
reads +5.2 ps of setup at SS, which is the recovery's 5 ps margin, and
+5.3 ps of hold at FF on the input ports. Flat timing of the top with its recovered tiles, in OpenSTA, passes in both
modes at SS and FF, and every port path reads as in the top's own sign-off
(+5.2 ps setup at SS, +5.3 ps hold at FF).
