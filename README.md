# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level of release 1.3 (run r21), release 1.2's recovered top with the metal-only change: sixteen tiles in two rows around the spine, SRAMs upright in the end columns](doc/gavotte_layout.png)

## Earlier releases

The notes of releases 1.3, 1.2 and 1.1, with release 1.0's figures, are in
the Gavotte-MUD release notes (doc/release_notes.rst). Each release is
rebuilt from its own commit: release 1.3 from c616325 (its figures from 2a449f3, run r21),
release 1.2 from 9f56e54 (run r17), release 1.1 from a232577 (run r12) and
release 1.0 from 5346bee (run r10).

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
| doc/ | block specification, interface specification, design review, integration notes, release notes (release_notes.rst) |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and its accuracy script |
| tb/ | self-checking top-level testbench and the SRAM simulation model |
| tests/cases/ | test inputs written for this project, with their generators, and bad inputs of the project's checks |
| tests/mutants/, tests/formal/ | surviving mutants as patches, and the formal runs behind them |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, scan, placement, clock and ECO scripts by level, the hand-off, and release 1.3's sums of the views that release 2.0 keeps |
| eco/ | leakage-recovery ECO on the routed databases; the metal-only ECO stage on spare cells, release 1.3's change as its record (addr_err.change), and the trials on the top (eco/trial/) and the tile (eco/trial_tile/) |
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
| `make signoff` | the whole flow from a clean build (both levels from rtl/), the recovery and the hand-off, then the sign-off command on both tiles and both tops and the project's own checks (`make project-checks`) |
| `make release` | the sign-off command with the release bars on the recovered tile and the recovered top, after `make signoff` with `SIGNOFF_FLAGS=--record` and a commit of runs/signoff.csv |
| `make check-release-views` | the tile's routed DEF and GDS, closed and recovered, its hand-off views and the top's abstract and pin table against release 1.3's sums (flow/release_1.3.sha256) |
| `make clock-regions` | core_clk's arrival and skew by region and unit at both corners, port registers against the mean, leaves by region (scripts/clock_regions.tcl) |
| `make tile-trial`, `make tile-trial-flat` | the metal-only stage on the recovered tile with a spare flop brought into use, its sign-off and flat timing with sixteen changed tiles, in a scratch folder (run r19) |
| `make eco-trial`, `make eco-trial-new-cell` | the metal-only ECO stage on the recovered top with a spare flop brought into use (the interrupt one cycle later), its sign-off checks of the layout and netlist, in a scratch folder outside the build (ECO_TRIAL), and its refusal of a change that needs a new cell |
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
