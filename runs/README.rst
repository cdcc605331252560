.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

================
Gavotte-MUD runs
================

1 Run table
===========

Each run that decided something has a record in this folder. Timing is at the
SS corner with 5% OCV and 28 ps setup uncertainty, at 941.176 ps. The table
below lists the runs in order.

===== ============ ========== ============ ========= ========== ======== ======== ====== ================
Run   Level        LANES      Stage        WNS (ps)  TNS (ns)   Hold     Overflow DRC    Cell area (um2)
===== ============ ========== ============ ========= ========== ======== ======== ====== ================
r01   both         2          synthesis    n/a       n/a        n/a      n/a      n/a    5,302 / 2,635
r02   gavotte_tile 2          placement    -45.5     -10.72     +17.2    n/a      n/a    5,302 (synth)
r02   gavotte      2          placement    -65.2     -2.42      +18.2    n/a      n/a    2,635 (synth)
r03   gavotte_tile 1          routed       +28.4     0          +8.2     0        0      3,742 (synth)
r03   gavotte      1          routed       +5.7      0          +10.4    202      0      2,498 (synth)
r04   gavotte      1          routed       +33.1     0          +11.8    712      0      2,497 (synth)
r05   gavotte_tile 1          sign-off     +31.1     0          +8.1     0        0      4,532
r05   gavotte      1          sign-off     +22.2     0          +11.1    0        26,600 4,269
r06   gavotte      1          routed       +0.7      0          +6.2     1,605    0      2,274 (synth)
r07   gavotte      1          DRC only     n/a       n/a        n/a      n/a      0      n/a
r08   gavotte      1          sign-off     +47.1     0          +10.6    0        0      3,795
r09   tile recov.  1          sign-off     +22.4     0          +8.6     0        0      4,532
r09   top recov.   1          slack only   +31.7     0          +10.6    n/a      n/a    3,795
r10   gavotte_tile 1          sign-off     +31.1     0          +8.1     0        0      4,532
r10   tile recov.  1          release      +22.4     0          +8.1     0        0      4,532
r10   gavotte      1          sign-off     +47.1     0          +10.6    0        0      3,795
r10   top recov.   1          release      +31.7     0          +10.6    0        0      3,795
r11   gavotte      1          routed       +10.8     0          +7.0     2,441    0      3,123
r12   gavotte_tile 1          sign-off     +31.1     0          +8.1     0        0      4,532
r12   tile recov.  1          release      +22.4     0          +8.1     0        0      4,532
r12   gavotte      1          sign-off     +45.1     0          +11.2    0        0      3,123
r12   top recov.   1          release      +33.4     0          +11.2    0        0      3,123
r13   top recov.   1          ECO trial    +12.3     0          +10.3    n/a      0      n/a
r14   gavotte      1          global route n/a       n/a        n/a      17 edges n/a    2,773 (placed)
r14   gavotte      1          routed       +12.3     0          +10.9    0        0      2,773 (placed)
r15   gavotte_tile 1          sign-off     pass      0          pass     0        n/a    4,263 (placed)
r17   gavotte_tile 1          sign-off     +37.1     0          +7.6     0        0      4,559
r17   tile recov.  1          release      +9.4      0          +7.6     0        0      4,559
r17   gavotte      1          sign-off     +21.9     0          +10.9    0        0      2,987
r17   top recov.   1          release      +22.0     0          +10.9    0        0      2,987
r18   gavotte      1          slack only   +21.9     0          +10.9    n/a      n/a    2,987
r19   tile trial   1          ECO trial    +9.4      0          +7.6     0        0      4,559
r20   top metal    1          ECO stage    +11.5     0          -2.6     0        0      2,987
r21   gavotte_tile 1          sign-off     +37.1     0          +7.6     0        0      4,559
r21   tile recov.  1          release      +9.4      0          +7.6     0        0      4,559
r21   top metal    1          release      +22.1     0          +10.9    0        0      2,987
r22   gavotte      1          slack only   +56.4     0          +1.4     0        0      2,778 (placed)
r22   top recov.   1          slack only   +5.3      0          +2.0     n/a      n/a    2,778 (placed)
r23   gavotte_tile 1          sign-off     +37.1     0          +7.6     0        0      4,559
r23   tile recov.  1          release      +9.4      0          +7.6     0        0      4,559
r23   gavotte      1          sign-off     +56.4     0          +1.4     0        0      3,014
r23   top recov.   1          release      +5.3      0          +1.4     0        0      3,014
r24   gavotte_tile 1          sign-off     +37.1     0          +7.6     0        0      4,559
r24   tile recov.  1          release      +9.4      0          +7.6     0        0      4,559
r24   gavotte      1          sign-off     +39.9     0          +5.3     0        0      3,028
r24   top recov.   1          release      +5.2      0          +5.3     0        0      3,028
===== ============ ========== ============ ========= ========== ======== ======== ====== ================

Hold is the worse of SS and FF. The top's overflow counts tracks above the
capacity that keeps a 25% reserve. DRC is the router's own count, and in
sign-off and release rows the sign-off check's. The r20 row is the router's
timer at the end of the metal-only stage, whose hold figure is that of the
top's input ports before the change too; r18 is release 1.2's top timed
again by the sign-off's slack check.

2 Records
=========

- r01-trial-synthesis.rst: first synthesis at two lanes and the choice of
  LANES.
- r02-first-placement.rst: both levels placed at two lanes, the top's
  utilization and its timing misses.
- r03-one-lane-layout.rst: both levels routed to GDS at one lane.
- r04-spine-attempts.rst: the top's central spine from 30.72 to 12.48 um,
  judged by global-route overflow.
- r05-signoff.rst: whole sign-off runs of both levels and flat timing.
- r06-spine-restructure.rst: one bus copy per spine half, spines from 12.48
  to 20.16 um judged by routing (r06 row: the 15.36 um spine in the flow).
- r07-v6-cut-pitch.rst: the V6 spacing of the grid's via arrays fixed and
  judged by the sign-off DRC check alone.
- r08-signoff-spine-halves.rst: whole sign-off of the restructured top,
  flat timing and the cells added by the layout.
- r09-leakage-recovery.rst: Vt swaps on both levels, the top's setup miss
  after the first tile recovery and its fix.
- r10-release.rst: release 1.0 from an empty build, with the sign-off
  command on all four configurations, the release bars on the recovered
  ones and the project's checks.
- r11-top-recovery.rst: the top's end columns, SRAM clocks and router
  settings, spine trials at 14.40 and 13.44 um judged at global routing,
  the flat-timing gap traced to the timer, and the mutation check at a
  higher patience.
- r12-release.rst: release 1.1 from an empty build, with the sign-off
  command on all four configurations, the release bars on the recovered
  ones and the project's checks.
- r13-eco-trial.rst: the metal-only ECO stage tried on the recovered top,
  one register bit read back inverted through a spare inverter.
- r14-spare-cells.rst: spare cells in both levels, the top's global-route
  failure that followed and the chained broadcast nets that cured it, and
  the hold buffers by path group.
- r15-release-attempt.rst: the release 1.2 builds that stopped, the tile's
  sign-off with spares and what remains to run.
- r16-top-route.rst: the top routed again with spare-equipped tiles, the
  chain inverters that crossed the centre region and the fix.
- r17-release.rst: release 1.2 from an empty build; the first run's setup
  miss at the top's input ports and its cause, the reference register of
  the port budgets.
- r18-setup-analysis.rst: why the top's setup at SS fell from +45.1 ps in
  release 1.1 to +21.9 ps in release 1.2, from the paths of both tops.
- r19-tile-eco-trial.rst: the metal-only stage on the recovered tile with a
  spare flop brought into use, outside the release, and flat timing of the
  top with sixteen changed tiles.
- r20-metal-change.rst: register-map revision 2 made in metal on release
  1.2's recovered top, and the timing of the read multiplexer.
- r21-release.rst: release 1.3 from an empty build, with the base rebuilt
  from release 1.2's RTL, the sign-off of the tiles and the release's top,
  the release bars and the project's checks.
- vt_recovery.rst: Vt mix and TT leakage of both levels before and after the
  leakage-recovery ECO (generated by scripts/vt_report.py).
- r22-top-base.rst: release 2.0's top laid out again from rtl/, hold mended
  on branches and port paths on the extraction, the recovery on the
  sign-off's extraction (layouts base0 to run10 of the development build).
- r23-release.rst: release 2.0 from an empty build: both levels from rtl/,
  the sign-off of both tiles and both tops, the release bars, the project's
  checks, the clock tree by region, and the metal-only stage's trial with a
  spare flop on the new base.
- r24-clock-pin-budget.rst: release 2.1, the top laid out again with a
  20 ps pin-to-pin skew budget between core_clk and axil_clk; the paths
  between the clocks before and after, the flow's faults on the rebuilt
  top and their fixes, the sign-off of both tops and the release bars.
