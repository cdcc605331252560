# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed recovered top level (release 1.1, run r12): sixteen tiles in two rows around the spine, SRAMs upright in the end columns](doc/gavotte_layout.png)

## Release 1.2 (in progress, not signed off)

Release 1.2 adds spare cells to both levels and a metal-only ECO stage, and
takes on the weaknesses that release 1.1 lists. It has not been built and
judged as a release: at the current commit the top's flow stops at global
routing (run r15), so `make layout` and `make signoff` fail there. Release
1.1 below remains the signed-off state of the project, and its figures come
from commit a232577.

What has landed, with the run that shows it:

| Item | State | Run |
|---|---|---|
| Spare cells (specification 6.6): 18 clusters in the tile (43.3 um2, 1.02%), 12 in the top (28.9 um2, 1.04%), two scan flops and sixteen gates each, every input tied | in both flows; the tile's spare flops first left their clock pins open, which the tile's sign-off structure check failed (36 pins); the flow now ties them (commit 59180c6) | r14, r15 attempt |
| Metal-only ECO stage (specification 6.7, eco/metal_eco.tcl) | trial on the recovered top of commit a86fd7a: one spare inverter, 3 nets rerouted, frozen (base layers), equiv and rtl pass; a change that needs a new cell is refused | r13 |
| Top global route with spare-equipped tiles | broadcast nets chained along the spine and the centre region at 40%: routed clean at a86fd7a (setup +12.3 ps SS, hold +10.9 ps FF in the flow's report); after the clock-pin fix (commit 59180c6), the clock stage's repair removed chain buffers and setup read -299 ps at global route, so the flow stops there; keeping the chains from repair moved the overflow to the centre region's east edge (615 nets over 532 tracks). The top does not route at the current commit | r14, r15 |
| Hold buffers at the top | 2,937 to 1,301 (559 delay cells) at a86fd7a; the padding of the router's hold repair is off (tools/README.rst) | r14 |
| Flat timing of the top's port paths | judged against the top's own reference pins and counted in the verdict; on the layout of release 1.1 every port path reads the same slack flat as in the top's sign-off (input hold +22.0 ps SS, +11.5 ps FF), all four mode and corner runs pass | flat run on release 1.1's layout, commit 173e208 |
| Tile recovery margin | 20 to 5 ps; tile TT leakage 18.5 to 15.9 uW recovered, RVT 75.5% to 77.5%, SLVT 2.9% to 2.2% (runs/vt_recovery.rst, commit a86fd7a); the tile's sign-off slack check passed at a86fd7a | r15 attempt |
| Merged top GDS | written without time stamps: two merges of the same inputs are equal, and two builds of a86fd7a (working and clean) gave equal GDS and DEFs of all four databases | r15 attempt |

The sign-off run of commit a86fd7a (r15 attempt, stopped after the tile's
checks had run) passed every tile check that it reached (placement, size,
design, LVS, parasitics, electrical, slack, corners, grid, crossings, equiv,
routing, and frozen for the recovered tile) but structure, on the open
spare-flop clock pins. The tops were not judged.

Open for release 1.2: a routed top with spare-equipped tiles, then `make signoff`
from an empty build and `make release`; a spare flop brought into use (no
trial); a tile ECO trial. The two items of signoff/pending (top mutation
score, top utilization: 50.9% without spares, 51.1% with them) stand as in
release 1.1. Flat timing now takes about 11 minutes a mode and corner.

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
figure of release 1.1 (run r12, commit a232577) unless another run is named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +31.1 ps (recovered +22.4), top +45.1 ps (recovered +33.4); flat +31.1 ps (recovered +22.4) | r12 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +8.1 ps, top +11.2 ps, both stages; flat +8.1 ps at FF, both pairs | r12 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r12 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r12 | met |
| Starting utilization, tile | 62% | 61.6% | r03, r12 | met |
| Starting utilization, top | 56% | 50.9% (15.36 um spine, the lowest that routed) | r06, r11 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 123,012 um2 | r12 | met |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r12 | met |
| SLVT share | <= 25% of cells | tile 2.9%, top 0.2% after recovery | r12 | met |
| RVT share after leakage recovery | >= 30% of cells | tile 75.5%, top 97.9% | r12 | met |
| TT leakage of the cells, recovery | | tile -57.4%, top -78.1% (SRAMs unchanged) | vt_recovery | |
| Static IR drop | tile 1%, top 2% | tile 0.25%, top 0.85% worst rail | r12 | met |
| Size | about 450,000 cells | 413,463 at synthesis (16 x 24,893 + 15,175) | r12 | met |
| Flat timing across both levels | slack >= 0 | closed: func SS +31.1 / +21.1 ps, func FF +423.2 / +8.1 ps; recovered: func SS +22.4 / +21.2 ps, func FF +405.2 / +8.1 ps; shift over +4,200 ps setup, +8.1 ps hold; in OpenSTA, with the top's port paths left to its own sign-off | r12 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%), 17 of 20; tile 27 of 30, 19 of 20 | r12 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS at both stages; top OPEN on mutants | r12 | open |

CI (.ci/run, which calls `make ci`, with an empty HOME and an empty build
folder) passed all 14 steps in 1,157 s on commit 26e23b4, which adds only
the sign-off record and a report script to the release commit a232577. The
top's bench, coverage and mutation checks take 917 s of it, side by side with the tile's; nothing is left out,
and the run is within the 20 minutes aimed at.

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
| eco/ | leakage-recovery ECO on the routed databases |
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
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
