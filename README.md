# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level of release 2.0 (run r23), the recovered top: sixteen tiles in two rows around the spine, SRAMs upright in the end columns](doc/gavotte_layout.png)

## Release 2.0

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

The figures below come from run r23 (`make signoff SIGNOFF_FLAGS=--record`
from an empty build at commit b85e0c6, then `make release`). The later
commits of release 2.0 change checks, trials, documents and records, not
the databases, so any of them rebuilds release 2.0.

| Configuration | Verdict |
|---|---|
| gavotte_tile | SIGNOFF PASS, 27 checks |
| gavotte_tile_recovered | SIGNOFF PASS, 28 checks; release bars: SIGNOFF PASS, 29 checks |
| gavotte (closed top) | SIGNOFF OPEN: 28 checks pass; the mutation score (25 of 30) stays open, as listed |
| gavotte_recovered (the release's top) | SIGNOFF OPEN: 29 checks pass, [frozen] against the closed top included; the mutation score stays open; release bars: SIGNOFF FAIL on the mutation score alone (30 checks pass, record 17 of 17) |

Both tops meet every timing, electrical, power, IR, DRC, LVS, equivalence
and goal check. The leakage goal, open in release 1.3 at 0.524, reads 0.218.
The design is not signed off while the top's mutation score is 25 of 30
against 85% (signoff/pending).

### Release 1.3 against release 2.0

The table gives the release's tops (release 1.3: release 1.2's closed top
and the metal-changed recovered top of run r21; release 2.0: run r23).

| Figure | Release 1.3 | Release 2.0 |
|---|---|---|
| Setup at SS, closed top | +21.9 ps | +56.4 ps |
| Setup at SS, recovered top | +22.1 ps (recovery margin 30 ps) | +5.3 ps (margin 5 ps) |
| Hold at FF, both modes | +10.9 ps | +1.35 ps |
| Hold cells in the closed top | 1,155 | 827 |
| core_clk arrival at SS, all registers mean / skew | 680.3 / 81.1 ps | 679.8 / 69.3 ps |
| core_clk arrival at SS, east fifth mean / skew | 699.3 / 74.4 ps | 671.4 / 20.8 ps |
| core_clk arrival at SS, west fifth mean / skew | 681.5 / 16.4 ps | 703.8 / 16.0 ps |
| Own-cell leakage at TT on the workload, closed / recovered | 7.8 / 4.1 uW | 15.8 / 3.4 uW |
| Leakage goal (recovered over closed, at most 0.5) | 0.524 | 0.218 |
| RVT / SLVT share of the recovered top's cells | 97.3% / 0.3% | 99.1% / 0.1% |
| Power on the workload, recovered top with tiles | 155.69 mW | 155.97 mW |
| Static IR drop, worst rail | 0.90% | 0.81% |
| Starting utilization of the top | 50.9% / 51.1% with spares | 50.9% (51.1% with the spare cells) |
| Top spares used | 26 (2 flops, 24 gates) by the metal-only change | none; all 12 clusters free (24 flops) |
| Flat timing, func SS setup / FF hold (recovered pair) | +9.4 / +7.6 ps | +5.3 / +1.4 ps, the top's own paths (all four modes and corners pass) |

The closed top leaks more of its own than release 1.2's, because its
repairs took more L and SL cells (RVT 87.3% against 91.5%), and the recovery
at 5 ps of margin takes back more (2,412 swaps against 1,268).

### Open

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

## Earlier releases

The notes of releases 1.3, 1.2 and 1.1, with release 1.0's figures, are in
the Gavotte-MUD release notes (doc/release_notes.rst). Each release is
rebuilt from its own commit: release 1.3 from c616325 (its figures from 2a449f3, run r21),
release 1.2 from 9f56e54 (run r17), release 1.1 from a232577 (run r12) and
release 1.0 from 5346bee (run r10).

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 2.0 (run r23, built at commit b85e0c6) unless another run
is named. The top's figures are those of the release's top, the recovered
top, with the closed top's where they differ.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +37.1 ps (recovered +9.4), top +5.3 ps (closed +56.4); flat, top with recovered tiles, +5.3 ps | r23 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +7.6 ps, top +1.35 ps; flat +1.4 ps at FF | r23 | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r23 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r23 | met |
| Starting utilization, tile | 62% | 61.6% (62.3% with the spare cells) | r03, r17 | met |
| Starting utilization, top | 56% | 50.9% (51.1% with the spare cells) | r23 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 123,012 um2 | r23 | met |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r23 | met |
| SLVT share | <= 25% of cells | tile 2.2%, top 0.1% after recovery | r23 (check-vt) | met |
| RVT share after leakage recovery | >= 30% of cells | tile 76.9%, top 99.1% | r23 (check-vt) | met |
| Leakage recovery goal (the project's) | at most half of the closed level's own-cell leakage | tile 0.361, top 0.218 (all-RVT floor 0.231) | r23 | met |
| Static IR drop | tile 1%, top 2% | tile 0.34%, top 0.81% worst rail | r23 | met |
| Size | about 450,000 cells | 413,515 at synthesis (16 x 24,893 + 15,227) | r23 | met |
| Flat timing across both levels | slack >= 0 | recovered pair func SS +5.3 ps setup, func FF +1.4 ps hold, shift over +4,300 ps setup and +1.4 ps hold; closed pair +37.1 / +1.4 ps; in OpenSTA, port paths equal to the top's own sign-off | r23 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%), 17 of 20; tile 27 of 30, 19 of 20 | r23 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS at both stages; both tops OPEN on mutants alone | r23 | open |

CI (.ci/run, which calls `make ci`, with an empty HOME and an empty build
folder) passed all 14 steps in 1,320 s on commit 97b1266 (release 1.3).
It was not run on release 2.0's commits in this session; they change the
Makefile's sources of the top (rtl/ directly) and the top's sign-off
configuration in scripts/ci.sh.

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
