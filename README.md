# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level of release 1.3 (run r21), release 1.2's recovered top with the metal-only change: sixteen tiles in two rows around the spine, SRAMs upright in the end columns](doc/gavotte_layout.png)

## Release 1.3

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
release 1.2's sums; `make check-base` found the routed DEF and GDS of all
four base databases byte-equal to release 1.2's. The change stands as
eco/addr_err.change, a list of edits for the metal-only stage
(eco/metal_eco.tcl), which makes build/gavotte_metal after the recovery.
The release was built from an empty build folder by `make signoff
SIGNOFF_FLAGS=--record` at commit 2a449f3 and judged by the installed
`signoff` command in run r21 (runs/r21-release.rst); runs/signoff.csv was
committed in d69849a and cf1bde2, and `make release` ran on each recovered
configuration after its figures were committed. Release 1.2's two top
configurations (gavotte, gavotte_recovered) have left `make signoff`;
their verdicts of run r17 stand. The figures come from commit 2a449f3. The
later commits add pending rows, records and documents, the tile trial's
make targets, and routing layers by level in the metal-only stage, with
which the stage gave the release's top the same DEF byte for byte.

| Configuration | Verdict (run r21) |
|---|---|
| gavotte_tile (closed) | SIGNOFF PASS, 27 checks |
| gavotte_tile_recovered | SIGNOFF PASS, 28 checks; the release bars: SIGNOFF PASS, 29 checks |
| gavotte_metal (the release's top) | SIGNOFF OPEN: 28 checks pass, mutants and the leakage goal open; the release bars: SIGNOFF FAIL on the same two open items, 29 checks pass (record 17 of 17) |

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
levels, placed and final. The whole `make signoff` took 8,738 s.

**Open** (signoff/pending, each with the attempts behind it):

| Item | Figure | Cause |
|---|---|---|
| Top mutation score | 25 of 30 (83.3%) against 85% | the changed RTL keeps release 1.2's draw and survivors; no drawn mutant lies in the revision-2 logic |
| Top leakage goal | 0.524 of the closed top's own-cell leakage against at most 0.5 | the goal now divides by the closed top of the same build (release 1.2's, 0.5234 mW) in place of release 1.0's; the recovery keeps 30 ps of setup margin at SS, and the all-RVT floor would read 0.34; the metal-only change swaps no cell |
| Top starting utilization | 50.9% without the spare cells, 51.1% with them, against 56% | unchanged from release 1.2 |

### What release 1.3 changed

| Item | Result | Run |
|---|---|---|
| Register-map revision 2 in metal (eco/addr_err.change) | 26 spares (two SDFHx1 for ADDR_ERR and its enable, out of scan, on core_clk leaves 45 and 76; 24 gates) and 19 pins of existing cells moved; 73 nets touched by the stage, 91 rerouted by the frozen check's count, 928 um of wire added; no router, antenna or wiring fault; no cell added, removed, resized or moved | r20, r21 |
| Read multiplexer timing | it had 15 ps of setup at SS with its spares 10 to 15 um away; the slowest select paths now bypass four hold-buffer chains that held 95 to 115 ps of hold, and the new logic takes its inputs ahead of hold buffers | r20 |
| Testbench | every part of the revision tested from the specification: unmapped reads and writes under all WSTRB patterns, ADDR_ERR set and cleared with the clear race, irq with and without its enable, both resets during such requests; it fails on release 1.2's RTL | r21 |
| Base rebuilt from release 1.2's RTL | eco/addr_err.patch in reverse on a copy of rtl/, checked by sums; routed DEF and GDS of all four databases byte-equal to release 1.2's (make check-base, with a stale-sum case) | r20, r21 |
| Router-only commands | moved from the flow, recovery, hand-off and check scripts into tools/hooks/router_steps.tcl; a rebuild of release 1.2's commit gave byte-equal routed DEF and GDS | r21 |
| Leakage goals | referenced to the closed level of the same build (top 0.5234, tile 0.0503 mW), with a project check that fails on a stale figure | r21 |
| Tile ECO trial, outside the release | a fifth exponent-delay stage on a spare flop of the recovered tile: frozen, equivalence, timing, DRC, LVS and flat timing with sixteen changed tiles pass | r19 |
| Setup fall from release 1.1 to 1.2 | analysed: the worst path at sign-off is an H-stream input, which lost 117 ps to hold padding at the route stage, an early port-budget reference and a later east end of the clock tree | r18 |

### Release 1.2 against release 1.3

Figures from runs r17 and r21; the top's figures are those of the recovered
top (release 1.2) and of the changed top (release 1.3).

| Figure | Release 1.2 (r17) | Release 1.3 (r21) |
|---|---|---|
| Register map | revision 1: unmapped addresses OKAY, ID 0x47560001 | revision 2: SLVERR, ADDR_ERR, ID 0x47560002 |
| Spares used / left, top | none / 204 (24 SDFHx1, 180 gates) | 26 / 178 (2 SDFHx1, 24 gates used) |
| Nets rerouted against release 1.2 | | 91 (frozen check), 73 touched by the stage |
| Top's cells, registers | 19,878, 4,214 | 19,878, 4,216 |
| Setup SS / hold, top | +22.0 / +10.9 ps | +22.1 / +10.9 ps |
| Setup SS / hold FF through the changed nets (router's timer) | +15.2 / +50.8 ps | +11.5 / +64.5 ps |
| New flops' data pins, setup SS / hold FF | | ADDR_ERR +96.1 / +33.9 ps, enable +137.5 / +85.6 ps |
| Power, top with tiles | 155.68 mW | 155.69 mW |
| Leakage, top | 0.5197 mW (0.132 of r08's closed top) | 0.5197 mW (0.524 of release 1.2's closed top) |
| Static IR drop, worst rail | 0.90% | 0.90% |
| Frozen against the start | Vt swaps only (recovery) | base layers kept, two flops as changed clock sinks |
| Tile and its hand-off views | | byte-equal to release 1.2's |
| Flat timing, top with recovered tiles, setup SS / hold FF | +9.4 / +7.6 ps | +9.4 / +7.6 ps, port paths equal to the top's own sign-off |

Weaknesses: the change's slowest path reads +11.5 ps in the router's timer
(the design's own worst before was +14.5 ps), and it rests on hold buffers
taken off the read multiplexer's select paths; the two new flops are outside
every scan chain and untested by scan; the metal-only stage routes every
touched net whole, the two clock leaves included (their sinks moved 0.3 to
1.3 ps); the stage took the top's routing layers for both levels until
commit 5bc7879, with which the top's and the tile trial's DEFs came out the
same byte for byte, but the tile trial's sign-off did not run the routing
check; the
requirements keep a frozen design's RTL in place and apply an ECO's patch
to a copy, while this release holds the changed RTL in rtl/ and recovers
the base from it, as the job asked, with the base's equality shown by sums;
the top's setup at SS is +22.1 ps with an H-stream input path worst (r18).

## Release 1.2

Release 1.2 adds spare cells to both levels and a metal-only ECO stage, and
takes on the weaknesses that release 1.1 listed. It was built from an empty
build folder by `make signoff SIGNOFF_FLAGS=--record` and judged by the
installed `signoff` command in run r17 (runs/r17-release.rst). Its figures
come from commit 9f56e54 (runs/signoff.csv is committed in c9219d0, and
`make release` ran at that commit). The
RTL and the testbench are those of release 1.1.

| Configuration | Verdict (run r17) |
|---|---|
| gavotte_tile (closed) | SIGNOFF PASS, 27 checks |
| gavotte_tile_recovered | SIGNOFF PASS, 28 checks; the release bars: SIGNOFF PASS, 29 checks |
| gavotte (closed) | SIGNOFF OPEN: 28 checks pass, mutants open |
| gavotte_recovered | SIGNOFF OPEN: 29 checks pass, mutants open; the release bars: SIGNOFF FAIL on the same open item, 30 checks pass |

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
whole `make signoff` took 12,567 s.

**Open** (signoff/pending, each with the attempts behind it):

| Item | Figure | Cause |
|---|---|---|
| Top mutation score | 25 of 30 (83.3%) against 85% | as in release 1.1: five survivors and three in the control draw, none seen to change a port; four proved equivalent at the ports (tests/formal), the others analysed or proved in part |
| Top starting utilization | 50.9% without the spare cells, 51.1% with them, against 56% | the 15.36 um spine is the lowest that routed (r04, r06, r11); with spare-equipped tiles it routes only with the broadcast nets chained (r14, r16) |


### What release 1.2 changed

| Item | Result | Run |
|---|---|---|
| Spare cells (specification 6.6) | tile: 18 clusters, 378 cells, 43.3 um2 (1.02% of its cells); top: 12 clusters, 252 cells with their 48 tie cells, 28.9 um2 (1.04%; the placed-stage check counts 204 cells and 26.8 um2 without the ties); two scan flops, fifteen gates and four tie cells a cluster, on a grid and beside the control logic, inputs and clocks tied, outputs open, placed and fixed before repair | r14 |
| Metal-only ECO stage (specification 6.7, eco/metal_eco.tcl, `make eco-trial`) | trial on a released top: a register bit read back inverted through one spare inverter, 3 nets rerouted; frozen check with base layers, equivalence to the synthesised and to the changed RTL pass; a change that needs a new cell is refused | r13 |
| Flat timing of the top's port paths | judged against the top's own reference pins and counted in the verdict; on release 1.2 every port path that flat timing reported reads the same slack flat as in the top's own sign-off (functional mode, closed pair: input setup +21.9 ps at SS, input hold +13.9 ps at FF) | r17 |
| Tile recovery margin | 20 to 5 ps, since flat timing in OpenSTA reads each tile's own slack; the recovered tile's setup goal follows it (15 to 5 ps) | r15, r17 |
| Merged top GDS | written without time stamps; two builds gave the same bytes for all four databases | r15 |
| Hold buffers at the top | 2,937 to 1,155: the router's hold repair no longer pads ends that meet the margin, and the route stage now takes the port budgets' reference register once the parasitics are in, as the sign-off does (it was 78 ps early at SS and 84 ps at FF, and padded every input path) | r14, r17 |
| Top routing with spare-equipped tiles | broadcast nets chained along the spine; chain inverters held beside their drivers in the centre region; setup repair keeps the chain buffers | r14, r16 |

### Release 1.1 against release 1.2

Figures from runs r12 and r17; leakage of each level's own cells at TT from
runs/vt_recovery.rst (the top's figure leaves out its tiles and SRAMs), power
at TT on the testbench's workload, the top with its sixteen tiles.

| Figure | Release 1.1 (r12) | Release 1.2 (r17) |
|---|---|---|
| Die, top / tile | 503.98 x 244.08 um (123,012 um2) / 55.44 x 114.24 um (6,333 um2) | unchanged |
| Starting utilization, top, without / with spares | 50.9% / none | 50.9% / 51.1% |
| Starting utilization, tile, without / with spares | 61.6% / none | 61.6% / 62.3% |
| Top's own cells after routing, of which spares | 21,224, none | 19,878, 252 |
| Tile's cells after routing, of which spares | 29,198, none | 29,353, 378 |
| Top's hold buffers | 2,937 | 1,155 (710 delay cells) |
| Leakage, tile, closed / recovered | 43.6 / 18.5 uW | 44.8 / 16.1 uW |
| Leakage, top's own cells, closed / recovered | 15.3 / 3.3 uW | 5.8 / 3.2 uW |
| RVT share after recovery, tile / top | 75.5% / 97.9% | 76.9% / 97.3% |
| Power, recovered tile / recovered top | 7.64 / 156.5 mW | 7.61 / 155.7 mW |
| Setup SS, tile closed / recovered | +31.1 / +22.4 ps | +37.1 / +9.4 ps |
| Setup SS, top closed / recovered | +45.1 / +33.4 ps | +21.9 / +22.0 ps |
| Hold, tile / top (worst of SS and FF) | +8.1 / +11.2 ps | +7.6 / +10.9 ps |
| Static IR drop, recovered top, worst rail | 0.85% | 0.90% |
| Flat timing, recovered pair, setup / hold | +22.4 / +8.1 ps, port paths left to the top's sign-off | +9.4 / +7.6 ps, port paths included and equal to the top's own sign-off |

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

## Release 1.1

Release 1.1 is the leakage-recovered pair of levels with the top's outline
and own cells recovered (run r11), built from an empty build folder by
`make signoff` and judged by the installed `signoff` command in run r12
(runs/r12-release.rst). Its figures come from commit a232577. The RTL, the
testbench and the tile's layout are those of release 1.0.

| Configuration | Verdict (run r12) |
|---|---|
| gavotte_tile (closed) | SIGNOFF PASS, 27 checks |
| gavotte_tile_recovered | SIGNOFF PASS, 28 checks; with the release bars SIGNOFF PASS, 29 checks |
| gavotte (closed) | SIGNOFF OPEN: 28 checks pass, mutants open |
| gavotte_recovered | SIGNOFF OPEN: 29 checks pass, mutants open; with the release bars SIGNOFF FAIL on the same open item (30 checks pass) |

Only SIGNOFF PASS counts as signed off: the tile is signed off at both
stages, and the top is not, on one item.

**Closed:** the tile at both stages; at the top, setup, hold, IR drop, DRC,
LVS, equivalence, gate-level simulation, coverage, power, the frozen-layout
check of the recovery, the hand-off views and now the outline's die-area
goal (123,012 um2 against 123,500); flat timing in both modes at SS and FF;
scan shift through every chain; the four-state check; the Vt mix.

**Open** (signoff/pending, each with the attempts behind it):

| Item | Figure | Cause |
|---|---|---|
| Top mutation score | 25 of 30 (83.3%) against 85% | five survivors and three in the control draw, none seen to change a port; four are proved equivalent at the ports by formal runs (tests/formal), the weight reset stage stuck high only in part, the idle cycle counter rests on an unproved bound, and the extra H reads of the Gram preamble are analysed only. The sign-off proof at four times the patience decided none more (r11). |
| Top starting utilization | 50.9% against 56% | the 15.36 um spine is the lowest that routed (r04, r06, r11: 12.48 to 20.16 um, regions for the sequencer and its inverse square root) |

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

### Release 1.0 against release 1.1

The top's figures of the two releases are listed below (runs r10 and r12;
power at TT on the testbench's workload with the sixteen tiles, leakage of
the top's own cells at TT from runs/vt_recovery.rst).

| Figure | Release 1.0 (r10) | Release 1.1 (r12) |
|---|---|---|
| Die | 508.52 x 244.08 um, 124,120 um2 | 503.98 x 244.08 um, 123,012 um2 |
| Starting utilization | 48.3% | 50.9% |
| Top's own cells after routing | 29,676 | 21,224 |
| Hold buffers / slew and load buffers | 6,169 / 5,289 | 2,937 / 92 |
| Own cells' leakage, closed / recovered | 22.6 / 5.0 uW | 15.3 / 3.3 uW |
| Power, recovered top with tiles | 156.6 mW | 156.5 mW |
| Setup, closed / recovered (sign-off) | +47.1 / +31.7 ps | +45.1 / +33.4 ps |
| Hold (sign-off, worst of SS and FF) | +10.6 ps | +11.2 ps |
| Static IR drop, worst rail | 1.02% | 0.85% |
| Flat timing, recovered pair, setup / hold | +2.0 / +8.1 ps (router's timer) | +22.4 / +8.1 ps (OpenSTA) |

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 1.3 (run r21, built at commit 2a449f3) unless another run
is named. The top's figures are those of the release's top, gavotte_metal.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +37.1 ps (recovered +9.4), top +22.1 ps; flat, top with recovered tiles, +9.4 ps | r21 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +7.6 ps, top +10.9 ps; flat +7.6 ps at FF | r21 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r21 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r21 | met |
| Starting utilization, tile | 62% | 61.6% (62.3% with the spare cells) | r03, r17 | met |
| Starting utilization, top | 56% | 50.9% (51.1% with the spare cells; 15.36 um spine, the lowest that routed) | r06, r11, r14 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 123,012 um2 | r21 | met |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r21 | met |
| SLVT share | <= 25% of cells | tile 2.2%, top 0.3% after recovery | r21 (check-vt) | met |
| RVT share after leakage recovery | >= 30% of cells | tile 76.9%, top 97.3% | r21 (check-vt) | met |
| Leakage recovery goal (the project's) | at most half of the closed level's own-cell leakage | tile 0.361, top 0.524 (all-RVT floor 0.34) | r21 | tile met, top open |
| Static IR drop | tile 1%, top 2% | tile 0.34%, top 0.90% worst rail | r21 | met |
| Size | about 450,000 cells | 413,463 at synthesis of the laid-out RTL (16 x 24,893 + 15,175); the changed RTL synthesizes to 15,227 top cells, for equivalence only | r21 | met |
| Flat timing across both levels | slack >= 0 | func SS +9.4 / +16.0 ps, func FF +229.4 / +7.6 ps, shift over +4,300 ps setup, +9.1 ps hold; in OpenSTA, port paths equal to the top's own sign-off | r21 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%), 17 of 20; tile 27 of 30, 19 of 20 | r21 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS at both stages; top OPEN on mutants and the leakage goal | r21 | open |

CI (.ci/run, which calls `make ci`, with an empty HOME and an empty build
folder) passed all 14 steps in 1,320 s on commit 97b1266, alone on the
machine, and in 1,977 s on commit 1c8fae7 with the release build running
beside it. The later commits change documents and run records only.

## Repository

| Folder | Contents |
|---|---|
| doc/ | block specification, interface specification, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and its accuracy script |
| tb/ | self-checking top-level testbench and the SRAM simulation model |
| tests/cases/ | test inputs written for this project, with their generators, and bad inputs of the project's checks |
| tests/mutants/, tests/formal/ | surviving mutants as patches, and the formal runs behind them |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, scan, placement, clock and ECO scripts by level, and the hand-off |
| eco/ | leakage-recovery ECO on the routed databases; the metal-only ECO stage on spare cells, release 1.3's change (addr_err.patch, addr_err.change), release 1.2's sums, and the trials on the top (eco/trial/) and the tile (eco/trial_tile/) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools (see tools/README.rst) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | the project's own checks and generators |
| runs/ | run table, run records and layout pictures |

## Building and testing

The project needs the tools named in tools/README.rst and the installed
`signoff` command, which is the project's sign-off. The test command, which
CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutation
checks of both draws side by side, the
tile's flow through placement with its early sign-off, the top's early
sign-off on its netlist, equivalence of the placed tile with its RTL, the
floorplan checks, the bad cases of the project's checks (floorplan, Vt,
scan shift, four-state, equivalence), the four-state check and the scan
shift of both levels, and ends with a pass and fail count. Other targets:

| Target | What it does |
|---|---|
| `make layout` | both levels from RTL to routed GDS, each stage rerun only when its inputs' content changes |
| `make recover` | leakage-recovery ECO of both levels (Vt swaps on the routed databases), then `make check-vt` and `make vt-report` |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels into build/handoff, with a manifest and a read-back check of each SDC |
| `make signoff` | the whole flow from a clean build (both levels from release 1.2's RTL recovered from rtl/), the recovery, the metal-only change of the top (`make metal`) and the hand-off, then the sign-off command on the two tiles and the release's top and the project's own checks (`make project-checks`) |
| `make release` | the sign-off command with the release bars on the recovered tile and the release's top, after `make signoff` with `SIGNOFF_FLAGS=--record` and a commit of runs/signoff.csv |
| `make check-base` | the rebuilt base layouts against release 1.2's sums (eco/release_1.2.sha256) |
| `make tile-trial`, `make tile-trial-flat` | the metal-only stage on the recovered tile with a spare flop brought into use, its sign-off and flat timing with sixteen changed tiles, in a scratch folder (run r19) |
| `make eco-trial`, `make eco-trial-new-cell` | the metal-only ECO stage on a netlist change and a released database, in a scratch folder outside the build (ECO_TRIAL), and its refusal of a change that needs a new cell |
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
