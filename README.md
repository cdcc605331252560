# Gavotte-MUD

Gavotte-MUD is the uplink MU-MIMO MMSE weight engine of a massive-MIMO
baseband SoC. For each bundle of resource blocks it forms the regularized Gram
matrix of a 64-antenna by 16-layer channel, factors it by Cholesky and solves
for the 16 x 64 MMSE weights. Channel estimates arrive and weights leave on
128-bit AXI4-Streams, and software sets it up through AXI4-Lite registers. It
is hardened on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C) as sixteen identical
tiles (`gavotte_tile`) and a top level (`gavotte`) with four SRAMs.

![Routed top level of release 2.1 (run r24), the recovered top: sixteen tiles in two rows around the spine, SRAMs upright in the end columns](doc/gavotte_layout.png)

## Release 2.1

Release 2.1 gives the SoC a skew budget of its own between the two clock
pins and signs the top off with it. axil_clk is core_clk divided by 2
outside the block, so the skew between the pins comes from the SoC's clock
tree and is no part of the block's uncertainty (28 ps setup, 8 ps hold),
which is its own margin. The SoC keeps axil_clk's rising edges within 20 ps
of core_clk's at the pins, early or late, in both modes (integration notes,
section 3). The constraints of both modes add those 20 ps to every path
between the two clocks, both ways (48 ps setup, 28 ps hold), and the
hand-off SDC carries them. The flow laid the top out again with them. The
RTL, the tile (byte-equal to release 1.3's), the outline, the pins and the
abstract are release 2.0's.

The rebuilt top showed three faults of the flow, each mended at its cause
(run r24, specification 7.3):

- The routed hold ECO counted the port margin from the flow's single
  reference register, which can arrive after the FF mean where the
  sign-off takes its own (4.8 ps on the first rebuild, which read -2.1 ps
  of hold on 28 input ends). The margin now adds that lead.
- A pass of the branch repair mends one branch per register pin, and the
  hold-critical path moves to the other branch of a two-input gate once the
  first is padded. The pass now repeats while it adds cells.
- The route stage's removal of dead repair chains missed clock inverters,
  and one left undriven failed the sign-off's structure check.

The recovered top's leakage goal counts against the rebuilt closed top,
which leaks 0.5410 mW at TT on the workload (0.5314 mW in release 2.0).

No path between the clocks missed, on release 2.0's layout with the budget
or on the new one, so no ECO was needed for them. Worst slack of those
paths in the functional mode (setup at SS, hold at FF; run r24):

| Paths | Release 2.0, without the budget | Release 2.0's layout, with it | Release 2.1 |
|---|---|---|---|
| setup, core_clk to axil_clk | +100.4 ps | +80.4 ps | +48.8 ps |
| hold, core_clk to axil_clk | +22.3 ps | +2.3 ps | +20.1 ps |
| setup, axil_clk to core_clk | +20.6 ps | +0.6 ps | +81.7 ps |
| hold, axil_clk to core_clk | +35.1 ps | +15.1 ps | +14.1 ps |

The figures are the recovered top's; the closed top's are in the run
record. The figures below come from run r24: the layout, recovery and
hand-off of both levels at commit 1d10180 (the later commits change checks,
records, goals and documents, not the databases), the sign-off command with
`--record` on all four configurations, the release bars on the recovered
ones and `make project-checks`, each step of `make signoff` run by hand.

| Configuration | Verdict |
|---|---|
| gavotte_tile | SIGNOFF PASS, 27 checks |
| gavotte_tile_recovered | SIGNOFF PASS, 28 checks; release bars: SIGNOFF PASS, 29 checks |
| gavotte (closed top) | SIGNOFF OPEN: 28 checks pass; the mutation score (25 of 30) stays open, as listed |
| gavotte_recovered (the release's top) | SIGNOFF OPEN: 29 checks pass, [frozen] against the closed top included; the mutation score stays open; release bars: SIGNOFF FAIL on the mutation score alone (30 checks pass, record 17 of 17) |

Both tops meet every timing, electrical, power, IR, DRC, LVS, equivalence
and goal check, with the budget, in both modes at SS and FF. The design is
not signed off while the top's mutation score is 25 of 30 against 85%
(signoff/pending).

### Release 2.0 against release 2.1

The table gives the release's tops (release 2.0: run r23; release 2.1:
run r24).

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Skew between the clock pins, booked | none (edges taken as aligned) | 20 ps either way, on top of 28 / 8 ps |
| Setup at SS, closed top | +56.4 ps | +39.9 ps (s_axis_h_tvalid to u_stream_in.ready_q) |
| Setup at SS, recovered top | +5.3 ps | +5.2 ps (recovery margin 5 ps) |
| Hold at FF, both modes | +1.35 ps | +5.3 ps (s_axis_h_tdata[123] to u_hbuf1) |
| Hold cells in the closed top | 827 | 1,033 |
| Port skew at the port registers | 37.6 ps | 23.4 ps |
| core_clk arrival at SS, all registers mean / skew | 679.8 / 69.3 ps | 689.0 / 49.1 ps |
| axil_clk registers after core_clk's mean, SS / FF | 74.9 / 22.3 ps | 65.5 / 18.0 ps |
| Closed top's leakage at TT, with the SRAMs | 0.5314 mW | 0.5410 mW |
| Leakage goal (recovered over closed, at most 0.5) | 0.218 | 0.124 |
| RVT / SLVT share of the recovered top's cells | 99.1% / 0.1% | 99.1% / 0.0% |
| Power on the workload, recovered top with tiles | 155.97 mW | 156.00 mW |
| Static IR drop, worst rail | 0.81% | 0.84% |
| Wire length of the top | 318,675 um | 315,778 um |
| Flat timing, func SS setup / FF hold (recovered pair) | +5.3 / +1.4 ps | +5.2 / +5.3 ps, the top's own paths (all four modes and corners pass) |

### Open

- The top's mutation score: 25 of 30 caught against 85%, the same draw and
  survivors as releases 1.0 to 2.0 (signoff/pending).
- The top's starting utilization: 50.9% (51.1% with the spare cells) against 56%, because the
  spine cannot come lower than 15.36 um (signoff/pending).
- Weaknesses: the flow takes one port reference register for both
  corners and times on the router's extraction, so the sign-off can read
  input-port hold at FF a few ps below the flow's aim (+1.06 ps on a trial
  build, +5.3 ps on the release; design review RW-5). axil_clk's
  registers arrive 65.5 ps after core_clk's mean at SS, because its delay
  chain is sized on placement estimates (RW-9). The spare mix of
  specification 6.6 for a later base was not built (RW-10). The flow's own
  final report times on the router's extraction, which reads the top's
  setup below the sign-off on carry chains (run r22). The routed branch
  repair's second and third passes placed 109 delay cells for 15 ends
  (run r24).
- The metal-only stage's trial on the top (`make eco-trial`, the interrupt
  one cycle later through a spare flop) runs at commit b53d086 on release
  2.0's layout (run r23). Its change names that layout's nets, and on
  release 2.1's layout it stops at its first edit, finding no pin on the
  net it names (run r24); it stays in eco/trial/, outside the build and CI.
- The limits of a speed grade 2 (1.1875 GHz in grade 1's outline) stand in
  signoff/ as given; no grade-2 configuration is built.

## Earlier releases

The notes of releases 2.0, 1.3, 1.2 and 1.1, with release 1.0's figures,
are in the Gavotte-MUD release notes (doc/release_notes.rst). Each release
is rebuilt from its own commit: release 2.0 from b53d086 (its figures from
b85e0c6, run r23), release 1.3 from c616325 (its figures from 2a449f3, run r21),
release 1.2 from 9f56e54 (run r17), release 1.1 from a232577 (run r12) and
release 1.0 from 5346bee (run r10).

## Targets and results

The table below gives each target of the requirements against the measured
figure of release 2.1 (run r24, databases built at commit 1d10180) unless
another run is named. The top's figures are those of the release's top, the
recovered top, with the closed top's where they differ.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, SS with 5% OCV, func and shift | slack >= 0 at 941.176 ps | tile +37.1 ps (recovered +9.4), top +5.2 ps (closed +39.9); flat, top with recovered tiles, +5.2 ps | r24 | met |
| Hold, SS and FF, both modes | slack >= 0 | tile +7.6 ps, top +5.3 ps; flat +5.3 ps at FF | r24 | met |
| Paths between the clocks, with the SoC's 20 ps pin-to-pin budget | slack >= 0, both modes, SS and FF | setup +48.8 ps, hold +14.1 ps at worst | r24 (crossing-timing) | met |
| Column step | <= 24 cycles | 20 cycles | bench workload, r24 | met |
| Bundle interval per two resource blocks | <= 2,400 cycles | 1,952 cycles | bench workload, r24 | met |
| Starting utilization, tile | 62% | 61.6% (62.3% with the spare cells) | r03, r17 | met |
| Starting utilization, top | 56% | 50.9% (51.1% with the spare cells) | r24 | open |
| Die area, top (outline goal) | <= 123,500 um2 | 123,012 um2 | r24 | met |
| Die area, tile (outline goal) | <= 6,350 um2 | 6,333 um2 | r24 | met |
| SLVT share | <= 25% of cells | tile 2.2%, top 0.0% after recovery | r24 (check-vt) | met |
| RVT share after leakage recovery | >= 30% of cells | tile 76.9%, top 99.1% | r24 (check-vt) | met |
| Leakage recovery goal (the project's) | at most half of the closed level's own-cell leakage | tile 0.361, top 0.124 | r24 | met |
| Static IR drop | tile 1%, top 2% | tile 0.34%, top 0.84% worst rail | r24 | met |
| Size | about 450,000 cells | 413,439 at synthesis (16 x 24,893 + 15,151) | r24 | met |
| Flat timing across both levels | slack >= 0 | recovered pair func SS +5.2 ps setup, func FF +5.3 ps hold, shift over +4,300 ps setup and +5.3 ps hold; closed pair +37.1 / +5.3 ps; in OpenSTA, port paths equal to the top's own sign-off | r24 | met |
| Mutants caught | >= 85% all, 70% control | top 25 of 30 (83.3%), 17 of 20; tile 27 of 30, 19 of 20 | r24 | open |
| Sign-off | SIGNOFF PASS at every level | tile PASS at both stages; both tops OPEN on mutants alone | r24 | open |

CI (.ci/run, which calls `make ci`, with an empty HOME and an empty build
folder) passed all 14 steps in 1,078 s on commit 2fd9adf of release 2.1,
in a fresh clone; the later commits change documents only.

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
| flow/ | floorplan, scan, placement, clock and ECO scripts by level, the hand-off, and release 1.3's sums of the views that releases 2.0 and 2.1 keep |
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
| `make crossing-timing` | worst setup and hold of the paths between core_clk and axil_clk on each top's sign-off output, both modes, SS and FF (scripts/crossing_timing.tcl), into build/reports/crossing_timing.txt |
| `make clock-regions` | core_clk's arrival and skew by region and unit at both corners, port registers against the mean, leaves by region (scripts/clock_regions.tcl) |
| `make tile-trial`, `make tile-trial-flat` | the metal-only stage on the recovered tile with a spare flop brought into use, its sign-off and flat timing with sixteen changed tiles, in a scratch folder (run r19) |
| `make eco-trial`, `make eco-trial-new-cell` | the metal-only ECO stage on the recovered top with a spare flop brought into use (the interrupt one cycle later), its sign-off checks of the layout and netlist, in a scratch folder outside the build (ECO_TRIAL), and its refusal of a change that needs a new cell |
| `make check-floorplan`, `make test-checks` | floorplan, scan and Vt targets, and each check on its bad case |
| `make xcheck`, `make scan-shift`, `make ci-equiv` | four-state check, scan shift through every chain, equivalence |
| `python3 model/accuracy.py` | reference model against floating-point MMSE on tests/cases |
| `scripts/probe_column_step.sh` | column step timed at each tile's ports, against the COLUMN_STEP register |

The specification and the interface are in doc/. Sign-off configurations and
the list of open items are in signoff/.
