.. ===========================================================================
.. interface.rst : Gavotte-MUD ports, streams, registers and resets
.. ===========================================================================

=====================================
Gavotte-MUD interface specification
=====================================

1 Overview
==========

Gavotte-MUD takes channel estimates on an AXI4-Stream slave, computes the MMSE
weights of each bundle and sends them on an AXI4-Stream master. Software
configures it through AXI4-Lite registers and is told of events by one
interrupt. Everything in this document can be seen at the block's ports. The
arithmetic is defined in the Gavotte-MUD block specification, section 2.

2 Ports
=======

The ports are listed below by interface. Port budgets are counted from the
mean clock arrival at the registers.

=================== ====== ====== ========== ========= =========================================
Port                Dir    Bits   Clock      Edge      Meaning
=================== ====== ====== ========== ========= =========================================
core_clk            in     1                 west      core clock, 1.0625 GHz
axil_clk            in     1                 west      core_clk / 2, rising edges within 20 ps
core_rst_n          in     1      core_clk   west      core reset, synchronous, active low
axil_rst_n          in     1      axil_clk   west      bus reset, synchronous, active low
s_axis_h_tdata      in     128    core_clk   west      channel estimates
s_axis_h_tvalid     in     1      core_clk   west
s_axis_h_tready     out    1      core_clk   west
s_axis_h_tlast      in     1      core_clk   west      last beat of a bundle
m_axis_w_tdata      out    128    core_clk   east      weights
m_axis_w_tvalid     out    1      core_clk   east
m_axis_w_tready     in     1      core_clk   east
m_axis_w_tlast      out    1      core_clk   east      last beat of a bundle
m_axis_w_tuser      out    6      core_clk   east      bit 5 first beat, bits 4:0 block exponent
s_axil_awaddr       in     8      axil_clk   west
s_axil_awvalid      in     1      axil_clk   west
s_axil_awready      out    1      axil_clk   west
s_axil_wdata        in     32     axil_clk   west
s_axil_wstrb        in     4      axil_clk   west
s_axil_wvalid       in     1      axil_clk   west
s_axil_wready       out    1      axil_clk   west
s_axil_bresp        out    2      axil_clk   west
s_axil_bvalid       out    1      axil_clk   west
s_axil_bready       in     1      axil_clk   west
s_axil_araddr       in     8      axil_clk   west
s_axil_arvalid      in     1      axil_clk   west
s_axil_arready      out    1      axil_clk   west
s_axil_rdata        out    32     axil_clk   west
s_axil_rresp        out    2      axil_clk   west
s_axil_rvalid       out    1      axil_clk   west
s_axil_rready       in     1      axil_clk   west
irq                 out    1      core_clk   west      level interrupt (section 5.2)
scan_en             in     1      both       west      scan shift enable, 0 in functional mode
scan_in             in     16     both       west      scan chain inputs
scan_out            out    16     both       east      scan chain outputs
=================== ====== ====== ========== ========= =========================================

The port budgets of the functional mode are listed below. In the scan shift
mode both clocks run at 10 ns and every port but scan_en has 30% of the period
each way. scan_en is constant in each mode and is not timed. It may change
only while both clocks are stopped.

================================ ============================= ==========
Interface                        Budget outside the block      Clock
================================ ============================= ==========
s_axis_h_*                       425 ps, in and out            core_clk
m_axis_w_*                       375 ps, in and out            core_clk
s_axil_*                         940 ps, in and out            axil_clk
irq, core_rst_n, axil_rst_n      50% of the period             own clock
================================ ============================= ==========

3 Channel-estimate stream
=========================

3.1 Word order
--------------

A bundle of H is 64 antennas by 16 layers of 16-bit complex values, 256 beats
of 128 bits. Beat j = 4a + q carries H[a][4q+l] for l = 0 to 3, with the
layout below.

============== =====================
Bits           Content
============== =====================
32l+15:32l     H[a][4q+l].re, Q1.15
32l+31:32l+16  H[a][4q+l].im, Q1.15
============== =====================

3.2 Framing
-----------

A frame starts at the first beat after the core reset and at the first beat
after every beat with tlast. Its beats are written in order to a free H SRAM.

- A frame whose tlast falls on its beat 255 is complete and is queued for the
  engine.
- A frame whose tlast falls on an earlier beat is discarded.
- A frame whose beat 255 has no tlast is discarded, and the beats that follow
  are dropped up to and including the next beat with tlast.

Each discarded frame increments DROP_COUNT once and sets STATUS.DROP in the
cycle after its discarding beat (an early tlast, or beat 255 without tlast) is
taken. A frame that starts after a core reset in the middle of the sender's
bundle ends early and is discarded, and the next complete bundle is taken.

3.3 Flow control
----------------

s_axis_h_tready is low during the core reset and in the first cycle after it,
and while both H SRAMs hold bundles that the engine has not finished with and
no beats are being dropped. It is high in every other cycle. The engine has
finished with a bundle's H SRAM before that bundle's DONE is set.

4 Weight stream
===============

4.1 Word order
--------------

The weights of a bundle are 16 layers by 64 antennas, 256 beats in the order
of the channel estimates. Beat j = 4a + q carries W[4q+l][a] for l = 0 to 3,
with the real part in bits 32l+15:32l and the imaginary part in bits
32l+31:32l+16, both 16-bit integers. With H counted in units of the input
LSB, the weight is the integer times 2\ :sup:`-(e+15)`.

4.2 Side band
-------------

m_axis_w_tuser[4:0] carries the block exponent e of the bundle on every beat.
m_axis_w_tuser[5] is high on beat 0 of every bundle and low on the others.
m_axis_w_tlast is high on beat 255.

4.3 Order and cut bundles
-------------------------

Bundles leave in the order in which their channel estimates arrived. A core
reset ends a bundle that is being sent, and it is not resumed. The receiver
must discard an unfinished bundle when it sees a beat with tuser[5] high. A
bundle is sent only once it is complete in its weight SRAM, so tvalid stays
high from beat 0 to beat 255 except while tready is low.

5 Registers
===========

5.1 Map
-------

The registers are 32 bits wide at the byte addresses below, decoded by word:
address bits 1:0 are ignored. Reserved bits read zero. A word address above
0x28 (0x2C to 0xFC) is unmapped: a read of it returns zero, a write changes
nothing, and both are answered SLVERR (section 6).

======= ============== ======== ========== ===================================================
Address Name           Access   Reset      Fields
======= ============== ======== ========== ===================================================
0x00    ID             RO       0x47560002 identification, metal revision 2
0x04    CONTROL        RW       0          bit 0 ENABLE, start bundles
0x08    NOISE_VAR      RW       0          s, unsigned, in units of the squared input LSB
0x0C    STATUS         W1C      0          bit 0 DONE, bit 1 PIVOT, bit 2 DROP, bit 3 ADDR_ERR
0x10    IRQ_ENABLE     RW       0          bits 3:0, enable of the STATUS bits
0x14    BUNDLE_COUNT   RO       0          bundles completed, wraps at 2\ :sup:`32`
0x18    DROP_COUNT     RO       0          bits 15:0, frames discarded, stops at 65,535
0x1C    COLUMN_STEP    RO       0          bits 7:0, longest column step of the last bundle
0x20    BUNDLE_CYCLES  RO       0          bits 15:0, cycles of the last bundle
0x24    EXPONENT       RO       0          bits 4:0, block exponent of the last bundle
0x28    BUFFER_STATE   RO       0          bit 0 engine busy, bits 2:1 H SRAM full,
                                           bits 4:3 weight SRAM full
======= ============== ======== ========== ===================================================

5.2 Fields
----------

- DONE is set when the last weight of a bundle is in its weight SRAM, before
  the bundle's first weight beat is offered. PIVOT is set when a pivot is
  clamped (block specification, section 2.5), before the DONE of its bundle.
  DROP is set when an input frame is discarded (section 3.2). ADDR_ERR is set
  when the core acts on a read or a write of an unmapped address. A request
  answered during a reset (section 7) is not acted on and does not set it.
- ID bits 1:0 give the metal revision. The first layout read 0x47560001. The
  metal-only change that added SLVERR at unmapped addresses and ADDR_ERR reads
  0x47560002, so that software can tell the two apart.
- COLUMN_STEP is the largest difference, in core cycles, between the arrival
  cycles of two successive pivots at the sequencer in the last completed
  bundle. The up path has the same latency from every tile, so this equals the
  interval at the tiles' output ports.
- BUNDLE_CYCLES is the number of core cycles from the last completed bundle's
  start (block specification, section 3.1) to the cycle in which its DONE is
  set.
- BUFFER_STATE shows an H SRAM full while it holds a complete bundle that the
  engine has not finished with, and a weight SRAM full from DONE until its
  bundle's last beat is taken. Bits 1 and 3 are the SRAMs that the first
  bundle after a core reset uses, and successive bundles alternate within
  each pair.
- irq is registered and follows STATUS AND IRQ_ENABLE one core cycle later.

5.3 Accesses that meet
----------------------

The outcome where requests meet on one register or resource is listed below.
A bundle's start is defined in the block specification, section 3.1.

============================================================ ==============================================
Case                                                         Outcome
============================================================ ==============================================
STATUS bit set by an event in the cycle of a write of 1      the bit stays set, the event is not lost
ADDR_ERR cleared in the cycle that an unmapped request acts  the bit stays set
ADDR_ERR clear and an unmapped read in flight together       order is free, the bit ends set or clear
Write and read of one register in flight together            order is free, the read returns old or new
NOISE_VAR written after a bundle's start                     the bundle keeps the value sampled at start
ENABLE cleared during a bundle                               the bundle completes, no new one starts
WSTRB with some bytes low                                    those bytes keep their value and clear nothing
Input stream and engine                                      never on one H SRAM
Engine and output stream                                     never on one weight SRAM
============================================================ ==============================================

6 AXI4-Lite behaviour
=====================

The slave holds at most one write and one read. AW and W can arrive in either
order or together. The write is performed once both have been taken, and B
follows. A read is answered on R. A response is valid two bus cycles after the
slave takes the request's last half. Each request acts exactly once in the
core domain.

The response of each request is given below. The core reset case takes
precedence, so a request to an unmapped address that a core reset aborts is
answered once, as section 7 states, and does not set ADDR_ERR. A request's
effect on STATUS and on irq is in place by the time its response is valid.

=================================================== ======== ===============================
Request                                             Response Effect
=================================================== ======== ===============================
Read or write of a mapped address                   OKAY     as section 5
Read of an unmapped address                         SLVERR   RDATA zero, ADDR_ERR set
Write of an unmapped address, any WSTRB             SLVERR   nothing written, ADDR_ERR set
Request held while the core reset acts (section 7)  SLVERR   RDATA zero, no effect
=================================================== ======== ===============================

7 Resets
========

7.1 Effects
-----------

Each reset is synchronous to its own clock and active low. The effect of each
reset alone is listed below.

=========== =======================================================================================
Reset       Effect
=========== =======================================================================================
core_rst_n  Clears every register of section 5, the sequencer and the bundle in flight, empties all
            four SRAMs' bookkeeping, ends any weight bundle being sent and restarts input framing.
            AWREADY, WREADY and ARREADY are low from the cycle in which the core reset reaches the
            bus interface until it releases. A request that the bus interface holds and the core
            has not acted on is answered once, with SLVERR and read data zero. One that the core
            has acted on keeps its own response. A request taken two or more core cycles before
            core_rst_n is first sampled low has been acted on, and one taken later has not. A
            write of which only the address or only the data was taken waits, and acts once the
            other half is taken after the release.
axil_rst_n  Clears only the bus interface. Requests in flight are abandoned without a response,
            and one that the core had acted on keeps its effect, ADDR_ERR included.
            Configuration, status, counters and the bundle in flight are kept.
=========== =======================================================================================

7.2 Minimum length and order
----------------------------

core_rst_n must be held low for at least 16 core_clk cycles and axil_rst_n for
at least 4 axil_clk cycles. The two may be asserted and released in any order
and may overlap. While either is asserted, and in the first cycle after it
releases, the core side follows the bus interface's request state without
acting on it, so no reset creates or repeats a request. The first request
taken after both resets have released acts normally.

7.3 Ports during reset
----------------------

The resets are registered before they act. From at most three core cycles
after core_rst_n is sampled low until it is sampled high again,
s_axis_h_tready, m_axis_w_tvalid and irq are low, and so are the AXI4-Lite
ready signals (at most three bus cycles there). s_axis_h_tready also stays low
in the first cycle after the release. While the bus reset is asserted, the
AXI4-Lite ready and valid outputs are low from at most two bus cycles after
it is sampled.
