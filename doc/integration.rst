.. ===========================================================================
.. integration.rst : notes for placing Gavotte-MUD in the SoC
.. ===========================================================================

=============================
Gavotte-MUD integration notes
=============================

1 Instances and clocks
======================

The SoC carries four instances of ``gavotte``, one per 100 MHz carrier. Each
needs core_clk at 1.0625 GHz and axil_clk at half that frequency, divided
outside the block from the same source so that their rising edges are aligned.
Both enter on the west edge. The SDC of the block states the phase relation,
and the integrator's clock tree must keep it at the block's pins within the
uncertainty of the block's constraints (28 ps setup, 8 ps hold).

2 Resets
========

core_rst_n and axil_rst_n are synchronous to their own clocks and active low.
The SoC's reset controller must assert core_rst_n for at least 16 core cycles
and axil_rst_n for at least 4 bus cycles. They may be asserted and released in
any order. After a core reset, software must write NOISE_VAR and set
CONTROL.ENABLE again, because every register returns to its reset value.

3 Streams
=========

The channel estimator sits across the die and must meet the 425 ps input and
output budgets of the channel-estimate stream at the block's west edge. The
equalizer is adjacent to the east edge and has 375 ps each way. The equalizer
must discard an unfinished weight bundle when it sees a beat with
m_axis_w_tuser[5] high, and must scale each weight by 2\ :sup:`-(e+15)` with e
from m_axis_w_tuser[4:0].

4 Power and test
================

The block's grid is fed on M9 at points that stand for the SoC's bump array at
a 40 um pitch. The static IR-drop limit of 3% per rail is shared as 1% for each
tile and 2% for the top level. The sixteen scan chains enter on the west edge
and leave on the east edge, and are shifted at 100 MHz with scan_en high.
