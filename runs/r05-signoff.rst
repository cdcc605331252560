.. ===========================================================================
.. r05-signoff.rst : whole sign-off runs of both levels
.. ===========================================================================

============================
r05: sign-off of both levels
============================

1 Runs
======

The sign-off command was run whole on each level, in both modes, at commit
94d0ee1 of the RTL: ``signoff run signoff/gavotte_tile.toml --record`` on the
routed tile, then ``signoff run signoff/gavotte.toml --record`` on the routed
top with the tile's views. The tile took 29 minutes on 6 cores.

2 Tile
======

The tile's verdict is::

    SIGNOFF PASS gavotte_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its main figures are listed below.

================================ =============== ==========
Figure                           Measured        Limit
================================ =============== ==========
Setup slack, func SS             +31.1 ps        >= 0
Hold slack, func FF              +8.1 ps         >= 0
Setup slack, shift SS            +6,754 ps       >= 0
Static IR drop                   0.25%           1%
Clock skew / latency             18.2 / 257 ps
Clock slew at TT                 25.0 ps         60 ps
Lines / branches covered         99.3% / 96.3%   90%
Mutants caught, all / control    90% / 95%       85% / 70%
Power on the workload            7.78 mW
Cells after routing              29,198
================================ =============== ==========

3 Top, first run
================

The first run of the top failed four checks, each on a fault of the flow or
the configuration, and was stopped after them:

- structure: the scan lockup latch and the byte-offset address bits were not
  listed, and twelve repair buffers had undriven inputs, cut off when scan
  stitching rewired their nets.
- clocks: 64.7 ps of clock slew at TT (limit 60) at 56 wrapper registers of
  the H SRAM, whose leaf also carried the SRAM's clock pin.
- lvs: the tile was drawn unlike its own GDS in the top's GDS, because via
  cells of the two streams shared names and merged.
- equiv and rtl: the tiles' scan_in[0] pins, which the chains now reach
  through spine flops while the RTL ties them to scan_in[c].

All other checks passed, slack among them (36 of 36 items). The fixes are in
commit 577e45b: dead buffers removed before global routing, a clock buffer of
each SRAM's own, the tile's via cells renamed before the GDS merge, and the
allowances and held pins in the configuration with their reasons.

4 Top, second run
=================

The second run of the top, on the layout of commit 577e45b, took 67 minutes
on 8 cores, most of it in DRC over 266 of the die's 1,326 windows. Its
verdict is::

    SIGNOFF FAIL gavotte (not signed off): 28 passed; failed: drc;
    not applicable: frozen, antenna, rebuilt, faults, record
    fail rule/V6.S.1-2-3: 26600 of 'Min. spacing between V6 : 45nm' at
    (13.69, 122.85) in gavotte ... (in the grid's via arrays, give
    add_pdn_connect a wider -cut_pitch)

Setup slack is +22.2 ps and hold slack +11.1 ps over both modes and all
corners, with the tile timed by its views. Static IR drop is 0.82% on VDD and
0.95% on VSS, fed over the 13 pin shapes of each rail on M9, against the top's
share of 2%. The levels check accepts the tile's passing run. The one failure
lies in the via arrays that join the top's M6 and M7 straps: their cuts stand
closer than the 45 nm that rule V6.S.1-2-3 asks for. It is listed in
signoff/pending, and the next layout gives those connections a wider cut
pitch.

5 Flat timing
=============

scripts/flat_timing.tcl read both levels' final netlists, the top's
parasitics and each tile's by instance, and timed the whole block in each
mode and corner. Its figures are listed below (worst setup / hold slack).

====== ====== ===================== =====================
Mode   Corner Setup                 Hold
====== ====== ===================== =====================
func   SS     +16.3 ps              +22.0 ps
func   FF     +203.5 ps             +8.1 ps
shift  SS     +4,354 ps             +22.0 ps
shift  FF     +4,744 ps             +8.1 ps
====== ====== ===================== =====================

The worst flat setup path runs inside tile 15 (a MAC lane's output register).
Run with a tile output folder that does not exist, the script stops with
"could not run" and exit code 2.
