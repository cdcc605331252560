# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed recovered top level (release 1.2, run r17): sixteen tiles in two rows around the spine, SRAMs upright in the end columns](doc/gavotte_layout.png)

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
release 1.1, with its worst path inside the weight collector
(u_weight_collect.link_data_q to rounded_q) and the input ports next; the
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
figure of release 1.2 (run r17, commit 9f56e54) unless another run is named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +37.1 ps (recovered +9.4), top +21.9 ps (recovered +22.0); flat closed pair +21.9 ps, recovered pair +9.4 ps | r17 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +7.6 ps, top +10.9 ps, both stages; flat +7.6 ps at FF, both pairs | r17 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r17 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r17 | met |
| Starting utilization, tile | 62% | 61.6% (62.3% with the spare cells) | r03, r17 | met |
| Starting utilization, top | 56% | 50.9% (51.1% with the spare cells; 15.36 um spine, the lowest that routed) | r06, r11, r14 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 123,012 um2 | r17 | met |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r17 | met |
| SLVT share | <= 25% of cells | tile 2.2%, top 0.3% after recovery | vt_recovery at 9f56e54 | met |
| RVT share after leakage recovery | >= 30% of cells | tile 76.9%, top 97.3% | vt_recovery at 9f56e54 | met |
| TT leakage of the cells, recovery | | tile -64.0%, top's own cells -44.8% (SRAMs unchanged) | vt_recovery at 9f56e54 | |
| Static IR drop | tile 1%, top 2% | tile 0.34%, top 0.91% worst rail (recovered top 0.90%) | r17 | met |
| Size | about 450,000 cells | 413,463 at synthesis (16 x 24,893 + 15,175) | r17 | met |
| Flat timing across both levels | slack >= 0 | closed pair: func SS +21.9 / +16.0 ps, func FF +229.6 / +7.6 ps; recovered pair: func SS +9.4 / +16.0 ps, func FF +229.6 / +7.6 ps; shift over +4,300 ps setup, +9.1 ps hold; in OpenSTA, with the top's port paths judged against its own reference pins (each equal to the top's own sign-off) | r17 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%), 17 of 20; tile 27 of 30, 19 of 20 | r17 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS at both stages; top OPEN on mutants | r17 | open |

CI (.ci/run, which calls `make ci`, with an empty HOME and an empty build
folder) passed all 14 steps in 1,980 s on commit fd1297e, with a release
build running beside it. The later commits change the top's route stage,
the leakage recovery, the recovered tile's sign-off goal and records, none
of which CI runs; CI was not rerun on them.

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
| eco/ | leakage-recovery ECO on the routed databases, and the metal-only ECO stage on spare cells with its trial (eco/trial/) |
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
| `make signoff` | the whole flow from a clean build, the recovery and the hand-off, then the sign-off command on all four configurations and the project's own checks (`make project-checks`) |
| `make release` | the sign-off command with the release bars on both recovered configurations, after `make signoff` with `SIGNOFF_FLAGS=--record` and a commit of runs/signoff.csv |
| `make eco-trial`, `make eco-trial-new-cell` | the metal-only ECO stage on a netlist change and a released database, in a scratch folder outside the build (ECO_TRIAL), and its refusal of a change that needs a new cell |
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
