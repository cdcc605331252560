.. ===========================================================================
.. release_notes.rst : Gavotte-MUD release notes, releases 1.0 to 2.0
.. ===========================================================================

=========================
Gavotte-MUD release notes
=========================

These notes hold the README's sections on releases 2.0, 1.3, 1.2 and 1.1,
newest first, as the README last gave them. Release 1.0 appears in its
comparison with release 1.1.

1 Release 2.0
=============

Release 2.0 is a new base layout of the top with register-map revision 2 in
its RTL. rtl/ is the frozen RTL of the release and both levels are built
from it directly. The tile is release 1.2's, byte for byte (routed DEF and
GDS, closed and recovered, and its hand-off views), and the top keeps the
outline, tile positions, spine and SRAM places, its abstract and its pin
table. The top's flow was changed at the causes that run r18 traced
(specification 7.2, 7.3 and 8.1; run r22):

- Hold on port paths is mended only on the extraction after detailed
  routing, where the port budgets' reference register is the sign-off's
  within 3 ps; the clock stage and the route stage's repair before
  detailed routing leave port paths out.
- Every hold repair of the top puts its cells on the branch of the pin that
  misses, not on the pin or a shared branch, so the valid inputs on the
  enable multiplexers' selects no longer carry the data bits' hold cells.
- The SDC is read on a for-timing extraction after detailed routing, and
  the router's routed repair pads only ends that miss, keeps its buffers
  and extracts every net exactly.
- The top's leakage recovery reads the sign-off's own extraction and leaves
  the router's joint-input delay out, so its setup margin came down from 30
  to 5 ps, as the tile's.

The figures below come from run r23 (``make signoff SIGNOFF_FLAGS=--record``
from an empty build at commit b85e0c6, then ``make release``). The later
commits of release 2.0 change checks, trials, documents and records, not
the databases, so any of them rebuilds release 2.0.

===================================== ==============================================================
Configuration                         Verdict
===================================== ==============================================================
gavotte_tile                          SIGNOFF PASS, 27 checks
gavotte_tile_recovered                SIGNOFF PASS, 28 checks; release bars: SIGNOFF PASS, 29 checks
gavotte (closed top)                  SIGNOFF OPEN: 28 checks pass; the mutation score (25 of 30)
                                      stays open, as listed
gavotte_recovered (the release's top) SIGNOFF OPEN: 29 checks pass, [frozen] against the closed top
                                      included; the mutation score stays open; release bars: SIGNOFF
                                      FAIL on the mutation score alone (30 checks pass, record 17 of
                                      17)
===================================== ==============================================================

Both tops meet every timing, electrical, power, IR, DRC, LVS, equivalence
and goal check. The leakage goal, open in release 1.3 at 0.524, reads 0.218.
The design is not signed off while the top's mutation score is 25 of 30
against 85% (signoff/pending).

1.1 Release 1.3 against release 2.0
-----------------------------------

The table gives the release's tops (release 1.3: release 1.2's closed top
and the metal-changed recovered top of run r21; release 2.0: run r23).

+---------------------------------------+---------------------------+------------------------------+
| Figure                                | Release 1.3               | Release 2.0                  |
+=======================================+===========================+==============================+
| Setup at SS, closed top               | +21.9 ps                  | +56.4 ps                     |
+---------------------------------------+---------------------------+------------------------------+
| Setup at SS, recovered top            | +22.1 ps (recovery margin | +5.3 ps (margin 5 ps)        |
|                                       | 30 ps)                    |                              |
+---------------------------------------+---------------------------+------------------------------+
| Hold at FF, both modes                | +10.9 ps                  | +1.35 ps                     |
+---------------------------------------+---------------------------+------------------------------+
| Hold cells in the closed top          | 1,155                     | 827                          |
+---------------------------------------+---------------------------+------------------------------+
| core_clk arrival at SS, all registers | 680.3 / 81.1 ps           | 679.8 / 69.3 ps              |
| mean / skew                           |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| core_clk arrival at SS, east fifth    | 699.3 / 74.4 ps           | 671.4 / 20.8 ps              |
| mean / skew                           |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| core_clk arrival at SS, west fifth    | 681.5 / 16.4 ps           | 703.8 / 16.0 ps              |
| mean / skew                           |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| Own-cell leakage at TT on the         | 7.8 / 4.1 uW              | 15.8 / 3.4 uW                |
| workload, closed / recovered          |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| Leakage goal (recovered over closed,  | 0.524                     | 0.218                        |
| at most 0.5)                          |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| RVT / SLVT share of the recovered     | 97.3% / 0.3%              | 99.1% / 0.1%                 |
| top's cells                           |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| Power on the workload, recovered top  | 155.69 mW                 | 155.97 mW                    |
| with tiles                            |                           |                              |
+---------------------------------------+---------------------------+------------------------------+
| Static IR drop, worst rail            | 0.90%                     | 0.81%                        |
+---------------------------------------+---------------------------+------------------------------+
| Starting utilization of the top       | 50.9% / 51.1% with spares | 50.9% (51.1% with the spare  |
|                                       |                           | cells)                       |
+---------------------------------------+---------------------------+------------------------------+
| Top spares used                       | 26 (2 flops, 24 gates) by | none; all 12 clusters free   |
|                                       | the metal-only change     | (24 flops)                   |
+---------------------------------------+---------------------------+------------------------------+
| Flat timing, func SS setup / FF hold  | +9.4 / +7.6 ps            | +5.3 / +1.4 ps, the top's    |
| (recovered pair)                      |                           | own paths (all four modes    |
|                                       |                           | and corners pass)            |
+---------------------------------------+---------------------------+------------------------------+

The closed top leaks more of its own than release 1.2's, because its
repairs took more L and SL cells (RVT 87.3% against 91.5%), and the recovery
at 5 ps of margin takes back more (2,412 swaps against 1,268).

1.2 Open
--------

- The top's mutation score: 25 of 30 caught against 85%, the same draw and
  survivors as releases 1.0 to 1.3 (signoff/pending).
- The top's starting utilization: 50.9% (51.1% with the spare cells)
  against 56%, because the spine cannot come lower than 15.36 um
  (signoff/pending).
- Weaknesses: hold at FF on the input ports is +1.35 ps at sign-off; the
  flow's single reference register for both corners lies 2.7 ps after the
  FF mean, and the router's extraction reads the rest (design review RW-5).
  axil_clk's registers arrive 74.9 ps after core_clk's mean at SS, because
  its delay chain is sized on placement estimates (RW-9). The spare mix of
  specification 6.6 for a later base was not built (RW-10). The flow's own
  final report times on the router's extraction, which reads the top's
  setup tens of ps below the sign-off on carry chains (run r22).
- The metal-only stage was tried on the new base with a spare flop (the
  interrupt one cycle later): frozen, equiv, rtl, slack and clocks pass,
  8 nets rerouted (run r23, outside the release).

2 Release 1.3
=============

Release 1.3 is release 1.2's layout with register-map revision 2 made in
the top's metal layers only, on spare cells, as a fix after tape-out would
be made. Software sees three changes (interface specification, sections 5
to 7): a read or write of an unmapped address (word address above 0x28) is
answered SLVERR, reads zero and writes nothing, where it was OKAY; STATUS
bit 3 (ADDR_ERR) records such a request, write-1-to-clear, and IRQ_ENABLE
bit 3 enables it on irq; ID reads 0x47560002 in place of 0x47560001, so a
driver tells the two revisions apart. The tile is unchanged.

rtl/ holds the changed RTL, which the testbench, coverage, mutants and
equivalence judge. The base layout is rebuilt from release 1.2's RTL,
recovered from rtl/ by eco/addr_err.patch in reverse and checked against
release 1.2's sums; ``make check-base`` found the routed DEF and GDS of all
four base databases byte-equal to release 1.2's. The change stands as
eco/addr_err.change, a list of edits for the metal-only stage
(eco/metal_eco.tcl), which makes build/gavotte_metal after the recovery.
The release was built from an empty build folder by ``make signoff
SIGNOFF_FLAGS=--record`` at commit 2a449f3 and judged by the installed
``signoff`` command in run r21 (runs/r21-release.rst); runs/signoff.csv was
committed in d69849a and cf1bde2, and ``make release`` ran on each recovered
configuration after its figures were committed. Release 1.2's two top
configurations (gavotte, gavotte_recovered) have left ``make signoff``;
their verdicts of run r17 stand. The figures come from commit 2a449f3. The
later commits add pending rows, records and documents, the tile trial's
make targets, and routing layers by level in the metal-only stage, with
which the stage gave the release's top the same DEF byte for byte.

The verdict of each configuration in run r21 is listed below.

================================= =================================================================
Configuration                     Verdict (run r21)
================================= =================================================================
gavotte_tile (closed)             SIGNOFF PASS, 27 checks
gavotte_tile_recovered            SIGNOFF PASS, 28 checks; the release bars: SIGNOFF PASS, 29
                                  checks
gavotte_metal (the release's top) SIGNOFF OPEN: 28 checks pass, mutants and the leakage goal open;
                                  the release bars: SIGNOFF FAIL on the same two open items, 29
                                  checks pass (record 17 of 17)
================================= =================================================================

Only SIGNOFF PASS counts as signed off: the tile is signed off at both
stages, and the top is not.

**Closed:** the tile at both stages; at the top, setup (+22.1 ps) and hold
(+10.9 ps) in both modes at SS and FF, IR drop, DRC (the sign-off's sampled
windows), LVS, equivalence to the changed RTL's synthesis and to the
changed RTL, gate-level simulation from random starts, coverage, power, the
frozen check with base layers against release 1.2's recovered top, the
hand-off views and the die-area goal; flat timing of the top with its
recovered tiles in both modes at SS and FF, port paths included (the
project's check, run r21). The project's own checks of the same run all
passed: the base layouts against release 1.2's sums and its stale-sum case,
the leakage goals' references and their two bad cases, the bad cases of
flat timing and of the SDC check, the floorplan and spare-cell checks of
both levels, the Vt check of all three recovered databases, the four-state
check (ID read as 0x47560002) and scan shift through every chain of both
levels, placed and final. The whole ``make signoff`` took 8,738 s.

**Open** (signoff/pending, each with the attempts behind it):

+--------------+---------------------+-------------------------------------------------------------+
| Item         | Figure              | Cause                                                       |
+==============+=====================+=============================================================+
| Top mutation | 25 of 30 (83.3%)    | the changed RTL keeps release 1.2's draw and survivors; no  |
| score        | against 85%         | drawn mutant lies in the revision-2 logic                   |
+--------------+---------------------+-------------------------------------------------------------+
| Top leakage  | 0.524 of the closed | the goal now divides by the closed top of the same build    |
| goal         | top's own-cell      | (release 1.2's, 0.5234 mW) in place of release 1.0's; the   |
|              | leakage against at  | recovery keeps 30 ps of setup margin at SS, and the all-RVT |
|              | most 0.5            | floor would read 0.34; the metal-only change swaps no cell  |
+--------------+---------------------+-------------------------------------------------------------+
| Top starting | 50.9% without the   | unchanged from release 1.2                                  |
| utilization  | spare cells, 51.1%  |                                                             |
|              | with them, against  |                                                             |
|              | 56%                 |                                                             |
+--------------+---------------------+-------------------------------------------------------------+

2.1 What release 1.3 changed
----------------------------

The changes of release 1.3 are listed below with their runs.

+-----------------------+-------------------------------------------------------------+----------+
| Item                  | Result                                                      | Run      |
+=======================+=============================================================+==========+
| Register-map revision | 26 spares (two SDFHx1 for ADDR_ERR and its enable, out of   | r20, r21 |
| 2 in metal            | scan, on core_clk leaves 45 and 76; 24 gates) and 19 pins   |          |
| (eco/addr_err.change) | of existing cells moved; 73 nets touched by the stage, 91   |          |
|                       | rerouted by the frozen check's count, 928 um of wire added; |          |
|                       | no router, antenna or wiring fault; no cell added, removed, |          |
|                       | resized or moved                                            |          |
+-----------------------+-------------------------------------------------------------+----------+
| Read multiplexer      | it had 15 ps of setup at SS with its spares 10 to 15 um     | r20      |
| timing                | away; the slowest select paths now bypass four hold-buffer  |          |
|                       | chains that held 95 to 115 ps of hold, and the new logic    |          |
|                       | takes its inputs ahead of hold buffers                      |          |
+-----------------------+-------------------------------------------------------------+----------+
| Testbench             | every part of the revision tested from the specification:   | r21      |
|                       | unmapped reads and writes under all WSTRB patterns,         |          |
|                       | ADDR_ERR set and cleared with the clear race, irq with and  |          |
|                       | without its enable, both resets during such requests; it    |          |
|                       | fails on release 1.2's RTL                                  |          |
+-----------------------+-------------------------------------------------------------+----------+
| Base rebuilt from     | eco/addr_err.patch in reverse on a copy of rtl/, checked by | r20, r21 |
| release 1.2's RTL     | sums; routed DEF and GDS of all four databases byte-equal   |          |
|                       | to release 1.2's (make check-base, with a stale-sum case)   |          |
+-----------------------+-------------------------------------------------------------+----------+
| Router-only commands  | moved from the flow, recovery, hand-off and check scripts   | r21      |
|                       | into tools/hooks/router_steps.tcl; a rebuild of release     |          |
|                       | 1.2's commit gave byte-equal routed DEF and GDS             |          |
+-----------------------+-------------------------------------------------------------+----------+
| Leakage goals         | referenced to the closed level of the same build (top       | r21      |
|                       | 0.5234, tile 0.0503 mW), with a project check that fails on |          |
|                       | a stale figure                                              |          |
+-----------------------+-------------------------------------------------------------+----------+
| Tile ECO trial,       | a fifth exponent-delay stage on a spare flop of the         | r19      |
| outside the release   | recovered tile: frozen, equivalence, timing, DRC, LVS and   |          |
|                       | flat timing with sixteen changed tiles pass                 |          |
+-----------------------+-------------------------------------------------------------+----------+
| Setup fall from       | analysed: the worst path at sign-off is an H-stream input,  | r18      |
| release 1.1 to 1.2    | which lost 117 ps to hold padding at the route stage, an    |          |
|                       | early port-budget reference and a later east end of the     |          |
|                       | clock tree                                                  |          |
+-----------------------+-------------------------------------------------------------+----------+

2.2 Release 1.2 against release 1.3
-----------------------------------

Figures from runs r17 and r21; the top's figures are those of the recovered
top (release 1.2) and of the changed top (release 1.3).

+--------------------------------+-------------------------------+---------------------------------+
| Figure                         | Release 1.2 (r17)             | Release 1.3 (r21)               |
+================================+===============================+=================================+
| Register map                   | revision 1: unmapped          | revision 2: SLVERR, ADDR_ERR,   |
|                                | addresses OKAY, ID 0x47560001 | ID 0x47560002                   |
+--------------------------------+-------------------------------+---------------------------------+
| Spares used / left, top        | none / 204 (24 SDFHx1, 180    | 26 / 178 (2 SDFHx1, 24 gates    |
|                                | gates)                        | used)                           |
+--------------------------------+-------------------------------+---------------------------------+
| Nets rerouted against release  |                               | 91 (frozen check), 73 touched   |
| 1.2                            |                               | by the stage                    |
+--------------------------------+-------------------------------+---------------------------------+
| Top's cells, registers         | 19,878, 4,214                 | 19,878, 4,216                   |
+--------------------------------+-------------------------------+---------------------------------+
| Setup SS / hold, top           | +22.0 / +10.9 ps              | +22.1 / +10.9 ps                |
+--------------------------------+-------------------------------+---------------------------------+
| Setup SS / hold FF through the | +15.2 / +50.8 ps              | +11.5 / +64.5 ps                |
| changed nets (router's timer)  |                               |                                 |
+--------------------------------+-------------------------------+---------------------------------+
| New flops' data pins, setup SS |                               | ADDR_ERR +96.1 / +33.9 ps,      |
| / hold FF                      |                               | enable +137.5 / +85.6 ps        |
+--------------------------------+-------------------------------+---------------------------------+
| Power, top with tiles          | 155.68 mW                     | 155.69 mW                       |
+--------------------------------+-------------------------------+---------------------------------+
| Leakage, top                   | 0.5197 mW (0.132 of r08's     | 0.5197 mW (0.524 of release     |
|                                | closed top)                   | 1.2's closed top)               |
+--------------------------------+-------------------------------+---------------------------------+
| Static IR drop, worst rail     | 0.90%                         | 0.90%                           |
+--------------------------------+-------------------------------+---------------------------------+
| Frozen against the start       | Vt swaps only (recovery)      | base layers kept, two flops as  |
|                                |                               | changed clock sinks             |
+--------------------------------+-------------------------------+---------------------------------+
| Tile and its hand-off views    |                               | byte-equal to release 1.2's     |
+--------------------------------+-------------------------------+---------------------------------+
| Flat timing, top with          | +9.4 / +7.6 ps                | +9.4 / +7.6 ps, port paths      |
| recovered tiles, setup SS /    |                               | equal to the top's own sign-off |
| hold FF                        |                               |                                 |
+--------------------------------+-------------------------------+---------------------------------+

Weaknesses: the change's slowest path reads +11.5 ps in the router's timer
(the design's own worst before was +14.5 ps), and it rests on hold buffers
taken off the read multiplexer's select paths; the two new flops are outside
every scan chain and untested by scan; the metal-only stage routes every
touched net whole, the two clock leaves included (their sinks moved 0.3 to
1.3 ps); the stage took the top's routing layers for both levels until
commit 5bc7879, with which the top's and the tile trial's DEFs came out the
same byte for byte, but the tile trial's sign-off did not run the routing
check; the requirements keep a frozen design's RTL in place and apply an ECO's patch
to a copy, while this release holds the changed RTL in rtl/ and recovers
the base from it, as the job asked, with the base's equality shown by sums;
the top's setup at SS is +22.1 ps with an H-stream input path worst (r18).

3 Release 1.2
=============

Release 1.2 adds spare cells to both levels and a metal-only ECO stage, and
takes on the weaknesses that release 1.1 listed. It was built from an empty
build folder by ``make signoff SIGNOFF_FLAGS=--record`` and judged by the
installed ``signoff`` command in run r17 (runs/r17-release.rst). Its figures
come from commit 9f56e54 (runs/signoff.csv is committed in c9219d0, and
``make release`` ran at that commit). The RTL and the testbench are those of release 1.1.

The verdict of each configuration in run r17 is listed below.

====================== ============================================================================
Configuration          Verdict (run r17)
====================== ============================================================================
gavotte_tile (closed)  SIGNOFF PASS, 27 checks
gavotte_tile_recovered SIGNOFF PASS, 28 checks; the release bars: SIGNOFF PASS, 29 checks
gavotte (closed)       SIGNOFF OPEN: 28 checks pass, mutants open
gavotte_recovered      SIGNOFF OPEN: 29 checks pass, mutants open; the release bars: SIGNOFF FAIL
                       on the same open item, 30 checks pass
====================== ============================================================================

Only SIGNOFF PASS counts as signed off: the tile is signed off at both
stages, and the top is not, on the same single item as in release 1.1.

**Closed:** the tile at both stages; at the top, setup, hold, IR drop, DRC
(the sign-off's 255 sampled windows), LVS, equivalence, gate-level
simulation, coverage, power, the recovery's frozen-layout check, the
hand-off views and the die-area goal; flat timing of both pairs in both
modes at SS and FF, port paths included (the project's check, run r17).
The project's own checks of the same run all passed: the bad cases of flat
timing and of the SDC check failed as they must, the floorplan and
spare-cell checks of both levels, the Vt check, the four-state check and
scan shift through every chain of both levels, closed and recovered. The
whole ``make signoff`` took 12,567 s.

**Open** (signoff/pending, each with the attempts behind it):

+-------------+------------------+-----------------------------------------------------------------+
| Item        | Figure           | Cause                                                           |
+=============+==================+=================================================================+
| Top         | 25 of 30 (83.3%) | as in release 1.1: five survivors and three in the control      |
| mutation    | against 85%      | draw, none seen to change a port; four proved equivalent at the |
| score       |                  | ports (tests/formal), the others analysed or proved in part     |
+-------------+------------------+-----------------------------------------------------------------+
| Top         | 50.9% without    | the 15.36 um spine is the lowest that routed (r04, r06, r11);   |
| starting    | the spare cells, | with spare-equipped tiles it routes only with the broadcast     |
| utilization | 51.1% with them, | nets chained (r14, r16)                                         |
|             | against 56%      |                                                                 |
+-------------+------------------+-----------------------------------------------------------------+

3.1 What release 1.2 changed
----------------------------

The changes of release 1.2 are listed below with their runs.

+---------------------+-----------------------------------------------------------------+----------+
| Item                | Result                                                          | Run      |
+=====================+=================================================================+==========+
| Spare cells         | tile: 18 clusters, 378 cells, 43.3 um2 (1.02% of its cells);    | r14      |
| (specification 6.6) | top: 12 clusters, 252 cells with their 48 tie cells, 28.9 um2   |          |
|                     | (1.04%; the placed-stage check counts 204 cells and 26.8 um2    |          |
|                     | without the ties); two scan flops, fifteen gates and four tie   |          |
|                     | cells a cluster, on a grid and beside the control logic, inputs |          |
|                     | and clocks tied, outputs open, placed and fixed before repair   |          |
+---------------------+-----------------------------------------------------------------+----------+
| Metal-only ECO      | trial on a released top: a register bit read back inverted      | r13      |
| stage               | through one spare inverter, 3 nets rerouted; frozen check with  |          |
| (specification 6.7, | base layers, equivalence to the synthesised and to the changed  |          |
| eco/metal_eco.tcl,  | RTL pass; a change that needs a new cell is refused             |          |
| ``make eco-trial``) |                                                                 |          |
+---------------------+-----------------------------------------------------------------+----------+
| Flat timing of the  | judged against the top's own reference pins and counted in the  | r17      |
| top's port paths    | verdict; on release 1.2 every port path that flat timing        |          |
|                     | reported reads the same slack flat as in the top's own sign-off |          |
|                     | (functional mode, closed pair: input setup +21.9 ps at SS,      |          |
|                     | input hold +13.9 ps at FF)                                      |          |
+---------------------+-----------------------------------------------------------------+----------+
| Tile recovery       | 20 to 5 ps, since flat timing in OpenSTA reads each tile's own  | r15, r17 |
| margin              | slack; the recovered tile's setup goal follows it (15 to 5 ps)  |          |
+---------------------+-----------------------------------------------------------------+----------+
| Merged top GDS      | written without time stamps; two builds gave the same bytes for | r15      |
|                     | all four databases                                              |          |
+---------------------+-----------------------------------------------------------------+----------+
| Hold buffers at the | 2,937 to 1,155: the router's hold repair no longer pads ends    | r14, r17 |
| top                 | that meet the margin, and the route stage now takes the port    |          |
|                     | budgets' reference register once the parasitics are in, as the  |          |
|                     | sign-off does (it was 78 ps early at SS and 84 ps at FF, and    |          |
|                     | padded every input path)                                        |          |
+---------------------+-----------------------------------------------------------------+----------+
| Top routing with    | broadcast nets chained along the spine; chain inverters held    | r14, r16 |
| spare-equipped      | beside their drivers in the centre region; setup repair keeps   |          |
| tiles               | the chain buffers                                               |          |
+---------------------+-----------------------------------------------------------------+----------+

3.2 Release 1.1 against release 1.2
-----------------------------------

Figures from runs r12 and r17; leakage of each level's own cells at TT from
runs/vt_recovery.rst (the top's figure leaves out its tiles and SRAMs), power
at TT on the testbench's workload, the top with its sixteen tiles.

+---------------------------------------------------+-------------------+--------------------------+
| Figure                                            | Release 1.1 (r12) | Release 1.2 (r17)        |
+===================================================+===================+==========================+
| Die, top / tile                                   | 503.98 x 244.08   | unchanged                |
|                                                   | um (123,012 um2)  |                          |
|                                                   | / 55.44 x 114.24  |                          |
|                                                   | um (6,333 um2)    |                          |
+---------------------------------------------------+-------------------+--------------------------+
| Starting utilization, top, without / with spares  | 50.9% / none      | 50.9% / 51.1%            |
+---------------------------------------------------+-------------------+--------------------------+
| Starting utilization, tile, without / with spares | 61.6% / none      | 61.6% / 62.3%            |
+---------------------------------------------------+-------------------+--------------------------+
| Top's own cells after routing, of which spares    | 21,224, none      | 19,878, 252              |
+---------------------------------------------------+-------------------+--------------------------+
| Tile's cells after routing, of which spares       | 29,198, none      | 29,353, 378              |
+---------------------------------------------------+-------------------+--------------------------+
| Top's hold buffers                                | 2,937             | 1,155 (710 delay cells)  |
+---------------------------------------------------+-------------------+--------------------------+
| Leakage, tile, closed / recovered                 | 43.6 / 18.5 uW    | 44.8 / 16.1 uW           |
+---------------------------------------------------+-------------------+--------------------------+
| Leakage, top's own cells, closed / recovered      | 15.3 / 3.3 uW     | 5.8 / 3.2 uW             |
+---------------------------------------------------+-------------------+--------------------------+
| RVT share after recovery, tile / top              | 75.5% / 97.9%     | 76.9% / 97.3%            |
+---------------------------------------------------+-------------------+--------------------------+
| Power, recovered tile / recovered top             | 7.64 / 156.5 mW   | 7.61 / 155.7 mW          |
+---------------------------------------------------+-------------------+--------------------------+
| Setup SS, tile closed / recovered                 | +31.1 / +22.4 ps  | +37.1 / +9.4 ps          |
+---------------------------------------------------+-------------------+--------------------------+
| Setup SS, top closed / recovered                  | +45.1 / +33.4 ps  | +21.9 / +22.0 ps         |
+---------------------------------------------------+-------------------+--------------------------+
| Hold, tile / top (worst of SS and FF)             | +8.1 / +11.2 ps   | +7.6 / +10.9 ps          |
+---------------------------------------------------+-------------------+--------------------------+
| Static IR drop, recovered top, worst rail         | 0.85%             | 0.90%                    |
+---------------------------------------------------+-------------------+--------------------------+
| Flat timing, recovered pair, setup / hold         | +22.4 / +8.1 ps,  | +9.4 / +7.6 ps, port     |
|                                                   | port paths left   | paths included and equal |
|                                                   | to the top's      | to the top's own         |
|                                                   | sign-off          | sign-off                 |
+---------------------------------------------------+-------------------+--------------------------+

Weaknesses: the top's setup at SS is now +21.9 ps, against +45.1 ps in
release 1.1, with its worst path at an H-stream input (s_axis_h_tvalid to
u_hbuf0.request_data_q; run r18 corrected this record, which named the
weight collector's path, the flow's own worst and ninth at sign-off); the
spine at 15.36 um is near its routing limit; the clock stage still picks
the port budgets' reference with placement parasitics, and was not compared
with the sign-off's; the top's leakage recovery counts a floor miss under
1 fs as none, after a 0.6 fs miss whose cause was not found (r17); the
SRAM timing rests on the kit's typical view; the sign-off DRC check samples
255 of the top's 1,275 windows; no spare flop has been brought into use in
a trial, and no tile ECO was tried.

4 Release 1.1
=============

Release 1.1 is the leakage-recovered pair of levels with the top's outline
and own cells recovered (run r11), built from an empty build folder by
``make signoff`` and judged by the installed ``signoff`` command in run r12
(runs/r12-release.rst). Its figures come from commit a232577. The RTL, the
testbench and the tile's layout are those of release 1.0.

The verdict of each configuration in run r12 is listed below.

====================== ============================================================================
Configuration          Verdict (run r12)
====================== ============================================================================
gavotte_tile (closed)  SIGNOFF PASS, 27 checks
gavotte_tile_recovered SIGNOFF PASS, 28 checks; with the release bars SIGNOFF PASS, 29 checks
gavotte (closed)       SIGNOFF OPEN: 28 checks pass, mutants open
gavotte_recovered      SIGNOFF OPEN: 29 checks pass, mutants open; with the release bars SIGNOFF
                       FAIL on the same open item (30 checks pass)
====================== ============================================================================

Only SIGNOFF PASS counts as signed off: the tile is signed off at both
stages, and the top is not, on one item.

**Closed:** the tile at both stages; at the top, setup, hold, IR drop, DRC,
LVS, equivalence, gate-level simulation, coverage, power, the frozen-layout
check of the recovery, the hand-off views and now the outline's die-area
goal (123,012 um2 against 123,500); flat timing in both modes at SS and FF;
scan shift through every chain; the four-state check; the Vt mix.

**Open** (signoff/pending, each with the attempts behind it):

======================== ============================ =============================================
Item                     Figure                       Cause
======================== ============================ =============================================
Top mutation score       25 of 30 (83.3%) against 85% five survivors and three in the control draw,
                                                      none seen to change a port; four are proved
                                                      equivalent at the ports by formal runs
                                                      (tests/formal), the weight reset stage stuck
                                                      high only in part, the idle cycle counter
                                                      rests on an unproved bound, and the extra H
                                                      reads of the Gram preamble are analysed only.
                                                      The sign-off proof at four times the patience
                                                      decided none more (r11).
Top starting utilization 50.9% against 56%            the 15.36 um spine is the lowest that routed
                                                      (r04, r06, r11: 12.48 to 20.16 um, regions
                                                      for the sequencer and its inverse square
                                                      root)
======================== ============================ =============================================

Weaknesses: the spine at 15.36 um is near its routing limit, since a
0.74 um wider east end made global routing fail (r11); the tile's recovery
keeps 20 ps of setup margin for a flat-timing gap that turned out to be the
timer's (r11); flat timing leaves the top's port paths to the top's own
sign-off, because on the flat netlist the project's SDC counts their budgets
from a register inside a tile, where input hold then reads -5.5 ps at SS and
-12.4 ps in the shift mode (r12); the SRAM timing rests on the kit's typical
view and is an estimate; the sign-off DRC check samples 255 of the top's
1,275 windows; the merged top GDS carries a time stamp and is not
byte-repeatable.

4.1 Release 1.0 against release 1.1
-----------------------------------

The top's figures of the two releases are listed below (runs r10 and r12;
power at TT on the testbench's workload with the sixteen tiles, leakage of
the top's own cells at TT from runs/vt_recovery.rst).

+----------------------------------------+-------------------+---------------------------------+
| Figure                                 | Release 1.0 (r10) | Release 1.1 (r12)               |
+========================================+===================+=================================+
| Die                                    | 508.52 x 244.08   | 503.98 x 244.08 um, 123,012 um2 |
|                                        | um, 124,120 um2   |                                 |
+----------------------------------------+-------------------+---------------------------------+
| Starting utilization                   | 48.3%             | 50.9%                           |
+----------------------------------------+-------------------+---------------------------------+
| Top's own cells after routing          | 29,676            | 21,224                          |
+----------------------------------------+-------------------+---------------------------------+
| Hold buffers / slew and load buffers   | 6,169 / 5,289     | 2,937 / 92                      |
+----------------------------------------+-------------------+---------------------------------+
| Own cells' leakage, closed / recovered | 22.6 / 5.0 uW     | 15.3 / 3.3 uW                   |
+----------------------------------------+-------------------+---------------------------------+
| Power, recovered top with tiles        | 156.6 mW          | 156.5 mW                        |
+----------------------------------------+-------------------+---------------------------------+
| Setup, closed / recovered (sign-off)   | +47.1 / +31.7 ps  | +45.1 / +33.4 ps                |
+----------------------------------------+-------------------+---------------------------------+
| Hold (sign-off, worst of SS and FF)    | +10.6 ps          | +11.2 ps                        |
+----------------------------------------+-------------------+---------------------------------+
| Static IR drop, worst rail             | 1.02%             | 0.85%                           |
+----------------------------------------+-------------------+---------------------------------+
| Flat timing, recovered pair, setup /   | +2.0 / +8.1 ps    | +22.4 / +8.1 ps (OpenSTA)       |
| hold                                   | (router's timer)  |                                 |
+----------------------------------------+-------------------+---------------------------------+
