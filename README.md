# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed recovered top level (release 1.0, run r10): sixteen tiles in two rows around the spine, SRAMs upright in the widened ends](doc/gavotte_layout.png)

## Release 1.0

Release 1.0 is the leakage-recovered pair of levels, built from an empty
build folder by `make signoff` and judged by the installed `signoff`
command in run r10 (runs/r10-release.rst). Its figures come from commit
5346bee. The RTL changed after its freeze at 94d0ee1 in commits 4d6c3eb
(spine halves) and 3b62f77 (internal checks).

| Configuration | Verdict (run r10) |
|---|---|
| gavotte_tile (closed) | SIGNOFF PASS, 27 checks |
| gavotte_tile_recovered | SIGNOFF PASS, 28 checks; with the release bars SIGNOFF PASS, 29 checks |
| gavotte (closed) | SIGNOFF OPEN: 27 checks pass, mutants and goals (die area) open |
| gavotte_recovered | SIGNOFF OPEN: 28 checks pass, mutants and goals (die area) open; with the release bars SIGNOFF FAIL on the same two open items (29 checks pass) |

Only SIGNOFF PASS counts as signed off: the tile is signed off at both
stages, and the top is not.

**Closed:** the tile at both stages, with the Vt mix met at both levels;
at the top, setup, hold, IR drop, DRC, LVS, equivalence, gate-level
simulation, coverage, power, the frozen-layout check of the recovery and
the hand-off views; flat timing in both modes at SS and FF; scan shift
through every chain; the four-state check.

**Open** (signoff/pending, each with the attempts behind it):

| Item | Figure | Cause |
|---|---|---|
| Top mutation score | 25 of 30 (83.3%) against 85% | five survivors, none of which is believed to change a port; three are proved equivalent at the ports by formal runs (tests/formal), the weight reset stage stuck high only in part, and the extra H reads of the Gram preamble are analysed only |
| Top die area (outline goal) | 124,120 um2 against 123,500 | the 15.36 um spine is the lowest that routed (r04, r06: spines of 12.48 to 20.16 um, a centre region and a lower density) |
| Top starting utilization | 48.3% against 56% | the same spine height |

Weaknesses: flat timing of the recovered pair leaves 2.0 ps of setup inside
tile 15 and the closed pair 1.1 ps of hold at FF; the top's routing stage
keeps 5,226 slew and load buffers that the layout tool adds on nets into or
over the tiles (tools/README.rst); the sign-off DRC check samples 255 of
the top's 1,275 windows.

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 1.0 (run r10, commit 5346bee) unless another run is named.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +31.1 ps (recovered +22.4), top +47.1 ps (recovered +31.7); flat +9.6 ps (recovered +2.0) | r10 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +8.1 ps, top +10.6 ps, both stages; flat +1.1 ps at FF (recovered +8.1) | r10 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r10 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r10 | met |
| Starting utilization, tile | 62% | 61.6% | r03, r10 | met |
| Starting utilization, top | 56% | 48.3% (15.36 um spine, the lowest that routed) | r06, r10 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 124,120 um2 | r10 | open |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r10 | met |
| SLVT share | <= 25% of cells | tile 2.9%, top 0.3% after recovery | r10 | met |
| RVT share after leakage recovery | >= 30% of cells | tile 75.5%, top 98.1% | r10 | met |
| TT leakage of the cells, recovery | | tile -57.4%, top -77.8% (SRAMs unchanged) | vt_recovery | |
| Static IR drop | tile 1%, top 2% | tile 0.25%, top 1.02% worst rail | r10 | met |
| Size | about 450,000 cells | 413,463 at synthesis (16 x 24,893 + 15,175) | r10 | met |
| Flat timing across both levels | slack >= 0 | closed: func SS +9.6 / +22.6 ps, func FF +225.6 / +1.1 ps; recovered: func SS +2.0 / +22.3 ps, func FF +242.4 / +8.1 ps; shift over +4,200 ps setup | r10 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%), 17 of 20; tile 27 of 30, 19 of 20 | r10 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS at both stages; top OPEN on mutants and die area | r10 | open |

CI (.ci/run, which calls `make ci`, with an empty HOME and an empty build
folder) passed all 14 steps in 1,569 s on commit 7fbf732, the release
commit. The top's bench, coverage and mutation checks take 1,084 s of it,
side by side with the tile's, so CI runs about six minutes over the 20
minutes aimed at; nothing is left out.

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
