.. ===========================================================================
.. r21-release.rst : release 1.3 from an empty build
.. ===========================================================================

======================================
r21: release 1.3 from an empty build
======================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder at
commit 2a449f3 (25 December, 00:28 to 02:54 UTC, 8,738 s). It
recovered release 1.2's RTL from rtl/ by eco/addr_err.patch in reverse,
built both levels from it to routed GDS, recovered their leakage, made the
metal-only change of the recovered top (build/gavotte_metal), wrote the
hand-off views, ran the sign-off command on gavotte_tile,
gavotte_tile_recovered and gavotte_metal, and ran the project's checks. CI
ran beside it from its 12th to its 45th minute. signoff/pending gained the release's
top's mutation row (commit 1c8fae7) before its sign-off started. The
figures were committed in d69849a (tiles) and cf1bde2 (top), and ``make
release`` then ran on each recovered configuration alone, the tile's beside
the top's sign-off and the top's beside the project's checks.

2 Verdicts
==========

======================== ===================================================
Configuration            Verdict
======================== ===================================================
gavotte_tile             SIGNOFF PASS, 27 checks
gavotte_tile_recovered   SIGNOFF PASS, 28 checks; release bars: SIGNOFF
                         PASS, 29 checks
gavotte_metal            SIGNOFF OPEN: 28 checks pass; mutants and goals
                         open, both listed; release bars: SIGNOFF
                         FAIL on the same two items, 29 checks pass
======================== ===================================================

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1660 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2988 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN gavotte_metal (not signed off): 28 passed; open: mutants, goals

With the release bars (``make release``, one configuration at a time):

.. code-block:: text

   SIGNOFF PASS gavotte_tile_recovered: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 4133 s
   FAIL  goals        3 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL gavotte_metal (not signed off): 29 passed; failed: mutants, goals

The mutation draw and its survivors are those of release 1.2 (the changed
RTL moves no drawn mutant); no drawn mutant lies in the revision-2 logic.
The goal that stays open is the leakage share, now taken against release
1.2's closed top: 0.524 against at most 0.5 (signoff/pending gives the
cause). Release 1.2's top configurations were not run; their verdicts of
run r17 stand.

3 The changed top
=================

The base rebuilt from the recovered RTL matched release 1.2's routed DEF
and GDS of all four databases (``make check-base``), and the changed top's
DEF matched that of run r20 byte for byte. The stage used 26 spares and
left 178, moved 19 pins of existing cells and touched 73 nets; the frozen
check counts 91 nets rerouted, the other 18 being neighbours whose wires
the router moved, and no cell added, removed, resized or moved.

=============================== ================== ==================
Figure                          Release 1.2 (r17)  Release 1.3 (r21)
=============================== ================== ==================
Setup SS, both modes            +22.0 ps           +22.1 ps
Hold, worst of SS and FF        +10.9 ps           +10.9 ps
Timed endpoints                 25,072             25,076
Registers                       4,214              4,216
Wire length                     314,649 um         315,575 um
Power, top with tiles, TT       155.68 mW          155.69 mW
Leakage, top                    0.5197 mW          0.5197 mW
Static IR drop, worst rail      0.90%              0.90%
DRC, LVS                        clean              clean
=============================== ================== ==================

Through the changed nets, the stage's own timing read setup at SS +15.2
ps before and +11.5 ps after, and hold at FF +50.8 and +64.5 ps. The new
flops' data pins read +96.1 and +137.5 ps of setup at SS and +33.9 and
+85.6 ps of hold at FF (run r20 gives each spare's figures).

The tile's hand-off views are byte-equal to release 1.2's, and so is the
top's LEF. The top's GDS, netlist, Liberty, SPEF and pin table were written
again; the pin table differs only in the database it names. The top's SDC
names other reference registers for its port budgets (the register nearest
the mean clock arrival moved with the two new sinks), with the same values.

.. figure:: pictures/r21_gavotte_metal_routed.png

   The release's top as routed and changed, run r21.

4 Project checks
================

Every check of ``make project-checks`` passed, and each bad case failed
as it must:

.. code-block:: text

   build/gavotte_tile/final.def: OK    (and the other seven base DEF and GDS)
   case check-base-stale: failed as it must
   PASS   signoff/gavotte_metal.toml: cell_leakage_share_of_closed = (leakage_power_mw - 0.5156) / (0.5234 - 0.5156)
   PASS   signoff/gavotte_tile_recovered.toml: leakage_share_of_closed = leakage_power_mw / 0.0503
   case goal-reference-stale: failed as it must
   case goal-reference-folded: failed as it must
   case goal-reference-no-report: failed as it must
   case flat-uncertainty: failed as it must
   case flat-no-parasitics: failed as it must
   case flat-no-reference: failed as it must
   build/gavotte_metal/final.def: 19878 cells (R 19332, L 488, SL 58)
   PASS   rvt_share    97.3% of the cells, at least 30%
   xcheck: ID reads 47560002
   xcheck: PASS
   scan_shift: 16 chains, 5406 shifts, 1178 bits compared, 0 wrong
   scan_shift: PASS

The closed top's leakage for the goal reference came from a power-only
sign-off run on the closed top of the same build (SIGNOFF PARTIAL, power
passed). The floorplan checks of both levels passed but the top's
utilization, which stays listed.

Flat timing of the changed top with its sixteen recovered tiles, in
OpenSTA:

.. code-block:: text

   flat_timing func SS: setup 9.4 ps, hold 16.0 ps (top alone 22.1 ps, 36.0 ps)
   flat_timing func FF: setup 229.4 ps, hold 7.6 ps (top alone 229.4 ps, 10.9 ps)
   flat_timing shift SS: setup 4313.4 ps, hold 26.9 ps (top alone 4313.4 ps, 36.0 ps)
   flat_timing shift FF: setup 4727.6 ps, hold 9.1 ps (top alone 4727.6 ps, 10.9 ps)

Every port path reads the same slack flat as in the top's own sign-off.

5 Not run
=========

Release 1.2's two top configurations, and the tile trial of run r19, which
stays outside the release. The two new flops are outside every scan chain,
so no scan test reaches them.
