# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level: sixteen tiles in two rows around the spine, SRAMs upright in the widened ends](doc/gavotte_layout.png)

**State: not signed off.** Both levels are routed to GDS at full size. The
misses and the checks not yet passed are listed below and in signoff/pending.

## Targets and results

The table below gives each target of the requirements against the measured
figure, the run that made it (runs/) and its state. Figures are from commit
FIGURES-COMMIT.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, functional, SS with 5% OCV | slack >= 0 at 941.176 ps | tile +28.4 ps, top +5.7 ps (flow extraction) | r03 | met in the flow, sign-off below |
| Hold, SS and FF | slack >= 0 | tile +8.2 ps, top +10.4 ps (flow extraction) | r03 | met in the flow, sign-off below |
| Column step | <= 24 cycles | 20 cycles | bench workload | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload | met |
| Starting utilization, tile | 62% | 61.7% | r03 | met |
| Starting utilization, top | 56% | 34.0% | r03 | open |
| SLVT share | <= 25% of cells | tile 12.0%, top 4.3% | r03 | met |
| RVT share after leakage recovery | >= 30% of cells | not built | | open |
| Static IR drop | tile 1%, top 2% | SIGNOFF-IR | SIGNOFF-RUN | SIGNOFF-IR-STATE |
| Size | about 450,000 cells | 414,679 at synthesis | r01, spec. 9 | met |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF-VERDICT | SIGNOFF-RUN | open |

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
