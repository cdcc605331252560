# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level: sixteen tiles in two rows around the spine, SRAMs upright in the widened ends](doc/gavotte_layout.png)

**State: not signed off.** Both levels are routed to GDS at full size. The tile
has SIGNOFF PASS. The top passes every sign-off check but DRC, which finds V6
spacing markers in its grid's M6-M7 via arrays. That, the top's starting
utilization and the RVT share after leakage recovery are open, as listed
below and in signoff/pending. The RTL is frozen at commit
94d0ee1.

## Targets and results

The table below gives each target of the requirements against the measured
figure, the run that made it (runs/) and its state. Figures are from the RTL of commit 94d0ee1 and
the layout of commit 577e45b.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +31.1 ps (sign-off), top +22.2 ps (sign-off); flat +16.3 ps | r05 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +8.1 ps (sign-off), top +11.1 ps (sign-off); flat +8.1 ps at FF | r05 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload | met |
| Starting utilization, tile | 62% | 61.7% | r03 | met |
| Starting utilization, top | 56% | 36.9% | r04 | open |
| SLVT share | <= 25% of cells | tile 12.0%, top 8.4% | r03, r05 | met |
| RVT share after leakage recovery | >= 30% of cells | not built | | open |
| Static IR drop | tile 1%, top 2% | tile 0.25%, top 0.95% worst rail (fed at its 13 M9 pins) | r05 | met |
| Size | about 450,000 cells | 414,679 at synthesis | r01, spec. 9 | met |
| Flat timing across both levels | slack >= 0 | func SS +16.3 / +22.0 ps, func FF +203.5 / +8.1 ps, shift SS +4,354 / +22.0 ps, shift FF +4,744 / +8.1 ps (setup / hold) | r05 | met |
| Sign-off | SIGNOFF PASS at every level | tile SIGNOFF PASS; top SIGNOFF FAIL on drc alone (V6 spacing in the grid's M6-M7 via arrays), 28 checks passed | r05 | open |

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

It runs the sign-off command's lock, design, bench and mutation checks, the
tile's flow through placement with its early sign-off, the top's early
sign-off on its netlist, equivalence of the placed tile with its RTL, the
floorplan checks and the four-state check, and ends with a pass and fail
count. Other targets:

| Target | What it does |
|---|---|
| `make layout` | both levels from RTL to routed GDS, each stage rerun only when its inputs' content changes |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels into build/handoff |
| `make signoff` | the whole flow from a clean build, then the sign-off command at each level and the project's own checks |
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
