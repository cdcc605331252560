# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level: sixteen tiles in two rows around the spine, SRAMs upright in the widened ends](doc/gavotte_layout.png)

**State: not signed off.** Both levels are routed to GDS at full size, and a
leakage-recovery ECO (eco/, `make recover`) gives a recovered copy of each.
The tile has SIGNOFF PASS, run again on its unchanged layout against the
changed bench after run r08 (27 checks). The top's sign-off (run r08)
passes 25 checks, with setup, hold, IR drop, LVS, equivalence and DRC clean,
and fails on the die-area goal, the mutation score of the new draw (five
survivors, four of them proved equivalent by formal runs) and two checks
that compare against figures of run r05 (levels, record), which a run with
--record after the tile's new sign-off clears. Open items
are listed below and in signoff/pending. The RTL changed after its freeze at
94d0ee1 in commits 4d6c3eb (spine halves) and 3b62f77 (internal checks).

## Targets and results

The table below gives each target of the requirements against the measured
figure, the run that made it (runs/) and its state. Top figures are from the
RTL of commit 3b62f77 and the layout of commit a60a391 (run r08), tile
figures from run r05, whose layout is unchanged.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +31.1 ps, top +47.1 ps (sign-off); flat +9.6 ps | r05, r08 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +8.1 ps, top +10.6 ps (sign-off); flat +1.1 ps at FF | r05, r08 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r08 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r08 | met |
| Starting utilization, tile | 62% | 61.6% | r03 | met |
| Starting utilization, top | 56% | 48.3% (15.36 um spine, the lowest that routed) | r06 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 124,120 um2 | r08 | open |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r05 | met |
| SLVT share | <= 25% of cells | tile 2.5%, top 0.4% after recovery | vt_recovery | met |
| RVT share after leakage recovery | >= 30% of cells | tile 76.5%, top 97.7% | vt_recovery | met |
| TT leakage of the cells, recovery | | tile -60.9%, top -74.0% (SRAMs unchanged) | vt_recovery | |
| Static IR drop | tile 1%, top 2% | tile 0.25%, top 1.02% worst rail | r05, r08 | met |
| Size | about 450,000 cells | 413,463 at synthesis (16 x 24,893 + 15,175) | r08 | met |
| Flat timing across both levels | slack >= 0 | func SS +9.6 / +22.6 ps, func FF +225.6 / +1.1 ps, shift SS +4,260 / +22.6 ps, shift FF +4,695 / +1.1 ps | r08 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%); tile 27 of 30 | r08, r05 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS (after r08); top FAIL: goals, mutants, levels, record | r08 | open |

Leakage recovery (run r09): the recovered tile had SIGNOFF PASS before its
port paths were kept, and that first recovery made the recovered top miss
setup by 7.3 ps on the up path. With the tile's port paths kept, the
recovered top's sign-off slack check reads +31.7 ps setup and +10.6 ps hold,
and the fixed recovered tile passes 28 checks of its sign-off and fails only
on record, whose row holds the first recovery's leakage share. The whole
sign-off of the recovered top on the fixed tile, the release run and
`make signoff` from an empty build have not been run.

## Repository

| Folder | Contents |
|---|---|
| doc/ | block specification, interface specification, design review, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and its accuracy script |
| tb/ | self-checking top-level testbench and the SRAM simulation model |
| tests/cases/ | test inputs written for this project, with their generators |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, scan, placement, clock and ECO scripts by level |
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
floorplan checks and the four-state check, and ends with a pass and fail
count. Other targets:

| Target | What it does |
|---|---|
| `make layout` | both levels from RTL to routed GDS, each stage rerun only when its inputs' content changes |
| `make recover` | leakage-recovery ECO of both levels (Vt swaps on the routed databases), then `make check-vt` and `make vt-report` |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels into build/handoff, with a manifest and a read-back check of each SDC |
| `make signoff` | the whole flow from a clean build, then the sign-off command at each level and the project's own checks |
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
