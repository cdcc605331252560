.. ===========================================================================
.. r18-setup-analysis.rst : the top's setup, release 1.1 against 1.2
.. ===========================================================================

=====================================================
r18: the top's setup at SS, release 1.1 against 1.2
=====================================================

1 Runs
======

Release 1.1's build no longer exists, so its top was rebuilt from commit
a232577 by ``make layout`` in a scratch clone (17 minutes at 8 threads). Its
flow report equals the release 1.1 figures of run r14 (setup +10.8 ps at SS,
hold +8.0 ps at FF, 21,224 own cells, 2,937 hold buffers). Release 1.2 was
not rebuilt. Its routed top of run r17 (commit 9f56e54) was read in place.
Both tops were timed by the sign-off's slack check alone at 4 threads, 192 s
each, with the configuration and SDC of their own commit. Both reproduce
their release figures, and the 1.2 run gives the same setup and hold
reports as run r17, byte for byte.

.. code-block:: text

   a232577: PASS  slack  36 of 36 items passed, 192 s
            figures: period_ns=0.94118 setup_slack_ns=0.045086 hold_slack_ns=0.011221
   9f56e54: PASS  slack  36 of 36 items passed, 192 s
            figures: period_ns=0.94118 setup_slack_ns=0.021924 hold_slack_ns=0.010904

The detail below comes from OpenSTA reports of the same databases,
parasitics and SDC (worst setup 45.0859 and 21.9240 ps, as the check). The
main figures of the two tops are listed below.

================================== ============================== ======================
Figure                             Release 1.1                    Release 1.2
================================== ============================== ======================
Setup at SS                        +45.1 ps                       +21.9 ps
Hold, worst of SS and FF           +11.2 ps                       +10.9 ps
Reference register at SS           u_bcast_shared.out_op_data[21] u_h_pipe.data[12]
Reference register's clock, SS/FF  658.6 / 361.0 ps               696.5 / 384.6 ps
Own cells / hold buffers           21,224 / 2,937                 19,878 / 1,155
================================== ============================== ======================

2 Worst paths
=============

The worst setup path of release 1.2 enters at an input port of the H
stream. The weight collector's path from link_data_q to rounded_q is the
flow's own worst (14.5 ps in its final report, and the recovery's floor in
run r17), but at sign-off it comes ninth, behind eight input paths:

.. code-block:: text

   slack  max  setup  0.021924  u_hbuf0.request_data_q[127]$_DFFE_PP_/D  s_axis_h_tvalid
   slack  max  setup  0.024626  u_hbuf0.request_data_q[77]$_DFFE_PP_/D   s_axis_h_tvalid
   ...
   slack  max  setup  0.028692  u_weight_collect.rounded_q[21]$_DFFE_PP_/D
                                u_weight_collect.link_data_q[19]$_DFFE_PP_/QN

Release 1.1's worst path was a crossing from axil_clk into the register
interface. The table below gives the three paths in both releases.

================================================== =========== ===========
Path, setup at SS                                  Release 1.1 Release 1.2
================================================== =========== ===========
s_axis_h_tvalid to u_hbuf0.request_data_q[127]     +139.4 ps   +21.9 ps
u_weight_collect.link_data_q[19] to rounded_q[21]  +309.8 ps   +28.7 ps
u_axil_if.read_address[4] to u_regs.read_data[0]   +45.1 ps    +128.3 ps
================================================== =========== ===========

No spare cell, chain buffer or chain inverter lies on any of the three
paths or on their clock paths.

3 Cause
=======

3.1 Input paths of the H stream
-------------------------------

The input path lost 117.5 ps. Its data path grew by 103.1 ps, almost all of
it hold cells, and its budget's origin moved 17 ps later against its capture
register. The table below splits the loss.

============================= =========== =========== ===========
Input path at SS              Release 1.1 Release 1.2 Slack
============================= =========== =========== ===========
Reference clock, late         704.4 ps    743.6 ps    -39.2 ps
Port to D                     255.3 ps    358.4 ps    -103.1 ps
Hold cells on the path        102.7 ps    204.2 ps
Capture clock, early          631.6 ps    653.7 ps    +22.1 ps
Setup time                    20.7 ps     18.0 ps     +2.7 ps
Slack                         +139.4 ps   +21.9 ps    -117.5 ps
Hold slack at FF              +24.2 ps    +36.8 ps
Wire along the data path      116.0 um    90.7 um
============================= =========== =========== ===========

.. code-block:: text

       22   12.8682    0.0339    0.0524    0.7426 ^ clkbuf_leaf_55_clock_trunk_13549/Y (BUFx8_ASAP7_75t_R)
                       0.0340    0.0010    0.7436 ^ u_h_pipe.data[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.4250    1.1686 ^ input external delay
        1    1.8239    0.0492    0.0609    1.3131 ^ hold4664/Y (HB2xp67_ASAP7_75t_R)
        1    0.3325    0.0225    0.0744    1.4579 v hold4163/Y (HB3xp67_ASAP7_75t_R)
        1    0.7518    0.0186    0.0367    1.4947 v hold4164/Y (HB1xp67_ASAP7_75t_R)
        1    0.8839    0.0120    0.0322    1.5269 v hold5251/Y (BUFx2_ASAP7_75t_R)
                       0.0284    0.0009    1.5949 ^ u_hbuf0.request_data_q[127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0219   slack (MET)

At FF the sign-off reads +36.8 ps of hold on this path, so 31.8 ps of its
hold cells at FF (about 80 ps at SS) are beyond the 5 ps margin. Release
1.1 carried 19.2 ps beyond it. The four hold cells of release 1.2 came
from three stages:

* The clock stage added hold4163 and hold4164 (111 ps at SS). Re-timed in
  the router from the saved clock-stage databases, its reference register
  arrives earlier than the sign-off's in release 1.2 and later in release
  1.1 (table below, midway between early and late arrival), so in release
  1.2 its hold repair sees input paths shorter than the sign-off does.
  The register is the one that run r17 found as the route stage's
  reference of run r16.
* The route stage added hold4664 (61 ps at SS) on a branch with ten loads.
  It delays this path at SS but is not on its hold-critical branch at FF.
* The repair after detailed routing added hold5251 (32 ps at SS). That
  repair found 11 hold misses (worst -8.2 ps) and inserted 423 hold
  buffers, against 1 in release 1.1. The setting that keeps the other two
  hold repairs to missed ends is not given to it. The SDC was read again
  just before it, but the router's log states that its timer still held
  the global-routing estimates there, not the extraction.

============== ========================================== ============== ==============
Clock stage    Reference register of core_clk             Against the    Against the
                                                          sign-off's, SS sign-off's, FF
============== ========================================== ============== ==============
Release 1.1    u_h_pipe.stage_data_q[108]                 26 ps later    6 ps later
Release 1.2    g_half[0].u_bcast_half.out_ahead_data[30]  22 ps earlier  8 ps earlier
============== ========================================== ============== ==============

The clock arrival at the registers rose 38 ps on average at SS (late
arrival 705.9 to 744.0 ps). The registers of the east end (u_wbuf0,
u_wbuf1, u_weight_collect, u_stream_out) arrive 50 to 60 ps later than in
release 1.1, those of u_hbuf0 and u_hbuf1 about 20 ps later, and those of
the half stages as before. The clock tree has 263 buffers against 302,
with more sinks on each leaf.

3.2 Weight collector
--------------------

In release 1.1 the clock stage's setup repair rebuilt 129 cones of logic,
among them the OR chain behind link_data_q, which became seven mixed-Vt
cells (158 rebuilt cells remain in the routed top). In release 1.2 the same
repair started from 12 failing ends, the worst an input path at -21.9 ps,
instead of one at -6.4 ps. It ran with the broadcast chains' buffers kept
from removal (commit 67d52b5) and took back both its buffering and its
rebuilding steps, so no cone was rebuilt. The chain stays as synthesized,
14 RVT cells, and takes 559 ps from the register's output against 271 ps.

.. code-block:: text

   release 1.1
     5    3.1   57.8  111.2  835.7 v u_weight_collect.link_data_q[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     4    2.5   28.3   41.6  877.4 v remap4191/Y (OR3x1_ASAP7_75t_SL)
     3    1.7   29.5   57.4 1107.1 v remap4242/Y (OR3x1_ASAP7_75t_R)
     1    0.7   18.6   27.6 1295.7 ^ _28695_/Y (AO21x1_ASAP7_75t_R)
                             309.8   slack (MET)
   release 1.2
     4    2.4   50.7  103.9  872.1 v u_weight_collect.link_data_q[19]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     2    1.2   17.1   49.3  921.6 v _28658_/Y (OR2x2_ASAP7_75t_R)
     3    1.7   29.4   52.8 1431.2 v _28672_/Y (OR3x1_ASAP7_75t_R)
     1    0.5   16.2   26.1 1611.2 ^ _28695_/Y (AO21x1_ASAP7_75t_R)
                              28.7   slack (MET)

The table below splits the loss of 281.1 ps.

================================= =========== =========== ===========
Weight collector path at SS       Release 1.1 Release 1.2 Slack
================================= =========== =========== ===========
Launch clock, late                724.5 ps    768.2 ps    -43.7 ps
Capture clock, early, with CRPR   723.2 ps    758.4 ps    +35.2 ps
Clock pin to D                    571.3 ps    843.1 ps    -271.8 ps
Cells after the register          11          18
Setup time                        30.9 ps     31.6 ps     -0.7 ps
Slack                             +309.8 ps   +28.7 ps    -281.1 ps
Clock wire to the launch register 958 um      1,274 um
Data wire                         24.1 um     37.9 um
================================= =========== =========== ===========

3.3 Release 1.1's worst path
----------------------------

The crossing from u_axil_if.read_address[4] carried seven BUFx2 hold
buffers (185 ps at SS) in release 1.1, from the hold repairs that padded
ends which met the margin (run r14). In release 1.2 it carries one HB2 cell
(77 ps), and its capture clock arrives 45 ps later. It gained 83.2 ps in
all.

4 For the next layout
=====================

The input paths need their hold judged against a reference that the
sign-off would take, at the clock stage as well as after detailed routing,
and the routed repair should leave ends that meet the margin, as the other
two hold repairs do. With those paths mended, the weight collector's OR
chain at +28.7 ps is the next limit, and it needs a rebuild that the clock
stage no longer makes.

5 Not checked
=============

The rebuilt 1.1 top was not compared byte for byte with the released one,
which is gone. The slack check timed both modes, but only the closed tops
in the functional mode at SS and FF were compared path by path. The
recovered tops and flat timing were not compared. The clock-stage
references were re-timed from the saved clock-stage databases after their
hold repair, not at the moment the stage read the SDC. No trial build was
made, so it was not tried whether the kept chain buffers alone stopped the
clock stage's logic rebuild, and the cause of the later east end of the
clock tree was not traced. The reference that the last SDC read took from
the global-routing estimates was not measured.
