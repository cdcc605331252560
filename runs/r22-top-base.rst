.. ===========================================================================
.. r22-top-base.rst : release 2.0's top, setup and recovery at their causes
.. ===========================================================================

=================================================
r22: release 2.0's top, setup and hold at causes
=================================================

1 Runs
======

The top was laid out from rtl/ (register-map revision 2) at the outline,
tile positions, spine and SRAM places of release 1.2, with the tile of
release 1.2 unchanged. Each layout ran ``make top-route gds`` at 8 threads
(3 to 7 minutes) in a development build and was judged by the sign-off's
own slack check (``signoff run signoff/gavotte.toml --only slack``, with
clocks and electrical for the last), with OpenSTA reports of the sign-off's
database, SPEF and SDC for the paths. The table below lists the layouts in
order. Setup is the worst at SS, hold the worst at FF, both from the
sign-off, and hold cells are instances named hold* in the routed DEF.

===== ================================================== ======== ======== ======= =====================
Layout Change                                            Setup    Hold     Hold    Result
                                                         (ps)     (ps)     cells
===== ================================================== ======== ======== ======= =====================
base0 release 1.3's flow on rtl/                         +7.2     +11.2    1,153   routed
run1  clock stage leaves port hold out; cells at the     +7.6     +5.0     919     routed
      pin for input ends; routed repair missed-only;
      SDC read on the extraction
run2  sink repair before the router's at global route    n/a      n/a      n/a     final DB not written
                                                                                   (script fault)
run3  branch repair of every end at global route, cells  n/a      n/a      n/a     stopped at global
      beside the gate                                                              route (congestion)
run4  cells a quarter of the way to the driver; routed   +15.3    +2.7     1,081   routed
      repair on the exact extraction
run5  branch found past buffers; clock stage on branches n/a      n/a      n/a     stopped at global
                                                                                   route (-62.7 ps)
run6  only register paths at global route, gain rule     +16.9    +4.8     1,001   routed
run7  branch repair on the extraction, cells locked      n/a      n/a      n/a     legalization failed
run8  the same, legal cells left movable                 +56.4    +1.35    827     routed, kept
run9  run8 with the extraction's branches at 10 ps       +46.9    +2.0     860     routed, not kept
===== ================================================== ======== ======== ======= =====================

Release 1.2's top read +21.9 ps and +10.9 ps with 1,155 hold cells (run
r17). run8 is the flow of commit b122acb, and a second build of it (run10)
gave the same routed DEF byte for byte. Its sign-off also passed the clock
and electrical checks.

2 Causes and fixes
==================

2.1 Reference register at the clock stage
-----------------------------------------

The clock stage read the SDC on placement parasitics, and its port
budgets' register differed from the sign-off's by 22 ps at SS (run r18).
The clock stage now leaves hold on port paths out of its repair
(``set_false_path -hold`` from the inputs and to the outputs, in that
session only). Every stage writes the register it would take and its
offset from the mean arrival at each corner. On run8 the stages took the
registers below, against the sign-off's u_weight_collect.write_data[3] at
SS and u_stream_out.slot_data_q[0][3] at FF, both on the mean.

============= ======================================== ========= =========
Stage         core_clk reference                       SS offset FF offset
============= ======================================== ========= =========
clock         u_wbuf1.read_data[44]                    -3.3 ps   +0.8 ps
global route  u_weight_collect.write_data[37]          -2.9 ps   +2.9 ps
routed        u_weight_collect.write_data[56]          -3.0 ps   +2.7 ps
============= ======================================== ========= =========

One register serves both corners in the flow's two-corner session, so at
FF its budget starts 2.7 ps after the sign-off's. The mean arrival itself
moves far more between stages (738.8, 807.7 and 679.7 ps at SS on
placement, global-route and extracted parasitics), and not by the same
amount everywhere: on the global routes' estimates the input registers'
clocks lie late against the reference, and input paths read hold up to
60 ps lower at FF than on the extraction (run4: three HB4 cells on
s_axis_h_tdata[26]'s branch, which the sign-off then read at +62 ps of
hold at FF). Port paths are therefore mended only on the extraction.

2.2 Hold on a shared branch
---------------------------

Every hold repair of the top now puts its cells on the branch of the pin
that misses: the input of the gate ahead of the pin through which the
hold-critical path comes, past buffers and inverters. On the H-stream
registers the valid input reaches the enable multiplexer's select and is
setup-critical at SS, while the data bit is hold-critical at FF. run6 left
that to the router's repair after detailed routing, which put its cells at
the pin. The sign-off then read s_axis_h_tvalid to
u_hbuf0.request_data_q[126] at +16.9 ps of setup, with +69.8 ps of hold on
the same path and +10.8 ps on the data bit's. run8 mends the branches on
the extraction first, as an incremental change after detailed routing (new
cells legalized, the nets of new and moved cells routed again), and the
valid paths then read +56.4 to +78.5 ps.

2.3 Repair after detailed routing
---------------------------------

In release 1.2 the SDC was read again after an extraction that timing did
not take (``RCX`` message: estimates stay until write_spef or -for_timing),
so the port budgets kept the global routes' register, and the repair
padded ends that met the margin (423 cells for 11 misses). The extraction
is now for timing, the SDC is read on it, and the repair has
``-hold_missed_only``. It added 58 hold cells on run8. It also now extracts
every net exactly: on its sample of nets it put a 76 ps hold cell on a
carry chain of the inverse square root that it read at +12 ps of setup
and the full extraction read at -15 ps (run2's stage log).

2.4 Clock tree east end
-----------------------

scripts/clock_regions.tcl gives core_clk's arrival by fifth of the die and
by unit. The table below compares release 1.2's routed top (run r21's base
build) with run8, at SS on the extraction.

=================== ====================== ======================
Region or unit      Release 1.2 mean/skew  run8 mean/skew
=================== ====================== ======================
west                681.5 / 16.4 ps        703.8 / 16.0 ps
centre              646.9 / 45.5 ps        652.5 / 52.3 ps
east                699.3 / 74.4 ps        671.4 / 20.8 ps
u_wbuf0, u_wbuf1    703.8, 703.2 ps        675.8, 675.4 ps
u_weight_collect    701.9 / 74.7 ps        677.6 / 66.9 ps
u_stream_out        688.4 / 74.2 ps        665.8 / 40.6 ps
all registers       680.3 / 81.1 ps        679.8 / 69.3 ps
=================== ====================== ======================

The east end now arrives 8 ps before the mean, against 19 ps after it in
release 1.2. The tree had 282 buffers in release 1.2 and 298 here, with at
most 24 sinks on a leaf (20.5 on average in the east fifth). The tree
builder reported 26.6 ps of skew after the tree and 36.5 ps more to come
from routing; routing spread the arrivals most between the west end, which
the tree reaches back from the centre, and the centre. The port registers
lie 27.0 ps from the mean at SS (u_hbuf1.request_data_q[25]), and the
sign-off's clock check passed. No change was made to the tree's settings,
and the cause of release 1.2's late east end was not traced further than
this comparison.

2.5 Weight collector
--------------------

u_weight_collect.link_data_q to rounded_q, +28.7 ps in release 1.2, is not
among the 60 worst setup ends of run4's sign-off (the 60th reads +54.5 ps).
A rewrite of the rounding with a kept reduction for the saturation took
the path from 632 to 407 ps in synthesis (15 to 7 gates), was proved equal
to the old function by the equivalence tool and by all 2^18 inputs in
simulation, and passed the bench 10 of 10. It was not taken, because the
path no longer limits and the structure would rest on keep attributes.

2.6 Leakage recovery
--------------------

The top's recovery kept 30 ps of setup because its reading was said to
differ from the sign-off's by 10 to 15 ps. On release 1.2's closed top the
recovery read setup 7.4 ps worse at SS and 11 ps better at FF than the
sign-off. Two causes made up the gap: the router's extraction gives nets
about 16% more capacitance (median) and clock nets less, and the router's
timer adds a delay where inputs of one gate share a net (6.1 ps on an
OA331 of the weight collector). The derates, CRPR, the SRAM view, the tile
views and clock propagation agreed. The reference pins differed by 0.4 ps.
With the sign-off's SPEF and the joint-input delay off, the recovery read
22.3 ps against the sign-off's 21.92 ps, and a recovery at a 5 ps margin
was read at 5.17 ps by the sign-off's slack check (36 of 36 items). On
run8 the recovery at 5 ps swapped 2,412 cells (1,651 L to R, 651 SL to R,
110 SL to L) and read 58.5 to 5.2 ps. The same recovery on run9 read
5.257 ps at sign-off, and the leakage goal read 0.22 there.

3 Not checked
=============

The flow's final report still times on the router's extraction, which
read run8's input hold at FF 4.5 to 5.3 ps above the sign-off; 2.7 ps of
that is the single reference register of the two-corner session. The
shift mode was timed only by the sign-off's check, not path by path. The
branch repair's rule for a cell's gain and the 10 ps setup floor on the
extraction were not varied. run9 was measured and not kept.
