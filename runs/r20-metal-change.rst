.. ===========================================================================
.. r20-metal-change.rst : register-map revision 2 in metal on release 1.2
.. ===========================================================================

==================================================
r20: register-map revision 2 made in metal only
==================================================

1 Run
=====

Register-map revision 2 (interface specification, sections 5 to 7) answers
a read or write of an unmapped address SLVERR, adds STATUS bit 3 (ADDR_ERR)
with its enable in IRQ_ENABLE bit 3, and reads ID as 0x47560002. The RTL
change sits in gavotte_regs alone (eco/addr_err.patch). It was made on
release 1.2's recovered top, in metal and vias only, by eco/metal_eco.tcl
with eco/addr_err.change, and the stage was then put into make as
build/gavotte_metal (eco/metal.mk).

The change file was written by reading the base's netlist. Spare flops
give QN alone, so the two new registers hold the true value and the logic
reads their QN. The read multiplexer forms each bit as an AND of OR pairs
(OA332, OA211) of an inverted word select and an inverted register output,
inverted once more before read_data's AO32, so a new term enters a bit
where its last inverter stood, as a NAND2 with the product. The write and
read error flops take quiet on their AO32 when a request arrives; an OR
with the unmapped decode takes its place there. Three spare clusters lie
beside the register interface, at 32 to 36 um, 70 to 75 um and 94 to 99 um
of the spine's x axis, y 122 to 123 um. The change uses 26 of their cells
and moves 19 pins of existing cells, as the table shows.

============ ==== ==== ===========================================
Kind         Used Left Use
============ ==== ==== ===========================================
SDFHx1       2    22   ADDR_ERR and its enable, out of scan
NAND2x1      3    21   bit 3 of read_data, read address decode
NOR2x1       5    19   read address decode, enable hold
AND2x2       3    9    bit 3 select, enable data, irq
OR2x2        2    10   bit 0 of ID, write error cause
AO21x1       3    9    write decode, read error cause, enable next
AO22x1       5    19   bit 3 terms, ADDR_ERR set and next, irq
AOI22x1      1    11   ADDR_ERR kept
OAI21x1      2    10   bit 1 of ID, write decode
INVx2        0    24
BUFx2        0    12
XOR2x1       0    12
============ ==== ==== ===========================================

2 Timing of the change
======================

The read multiplexer had 15.2 ps of setup slack at SS (read_address[3] to
read_data[3]) and 49.8 ps on bit 1, every read path from the address
crossing from axil_clk, whose tree reaches these flops 126 ps after
core_clk's at SS. The nearest spares lie 10 to 15 um from the multiplexer,
so a gate on its path cost 50 to 70 ps. Each attempt below was a scratch
run of the stage at 4 threads on release 1.2's recovered top, timed by the
router at the end of the stage; the design's worst setup at SS was 14.5 ps
before the change and its worst hold at FF -2.6 ps (the input ports of
u_hbuf1, the router's timer; the sign-off read +10.9 ps).

======= ================================================================ =========== ==========
Attempt What changed                                                     Setup SS    Hold FF
======= ================================================================ =========== ==========
1       decodes from hold-buffered nets, OR after the bit inverters      -206.4 ps   -2.6 ps
2       the loads of four hold-buffer chains on their inputs, NAND2 in   -116.4 ps   -2.6 ps
        place of bit 3's inverter
5       every decode taken ahead of hold buffers                         -23.8 ps    -2.6 ps
7f      dead buffer inputs tied off, like pins swapped to the faster     -10.0 ps    -2.6 ps
7i      the unmapped decode's 0x08-0x0B flag from its buffered copy      +2.3 ps     -2.7 ps
7k, 7m  loads of address bits 3 and 2 off bit 3's paths back behind      +14.5 ps    -2.7 ps
        their buffers
7o      a wrong tie-off of hold4605 (_24935_/A2 still read its chain)    +7.0 ps     -2.6 ps
        removed
7p      ADDR_ERR on the spare flop beside the write decode               +11.5 ps    -2.6 ps
======= ================================================================ =========== ==========

Attempt 1 lost most on hold4543, an HB4 hold buffer whose delay rose from
about 110 to 216 ps once it drove 40 um of new wire; a hold buffer's output
is never a tap for new logic. The error in 7m was found by reading the
change file before any sign-off, and equivalence would have failed on it.
Two other ideas were judged on paper and dropped: the new bit 3 terms in
the product's bundle-count pair (172 ps of slack there, but the select
paths reach it 100 ps too late through three spares), and useful skew for
read_data[3], since the leaves of core_clk around it arrive within 2.5 ps
of each other.

The hold buffers taken off the slowest select paths kept 95 to 115 ps of
hold slack at FF before, of which they gave 30 to 64 ps. The registers of
the interface, timed by the router before and after (setup at SS, hold at
FF, scripts in the scratch folder, not committed):

=========================== =============== ===============
Endpoints                   Before          After
=========================== =============== ===============
read_data                   +15.2 / +40.8   +11.5 / +40.9
write_error, read_error     +167.1 / +60.0  +26.0 / +60.0
status_q                    +149.7 / +58.4  +81.3 / +58.4
irq_enable_q, irq           +134.6 / +50.5  +29.9 / +50.5
=========================== =============== ===============

The two new flops hang on clknet_leaf_45 and clknet_leaf_76 of core_clk's
tree, whose nearest registers are 0.6 and 0.9 um away. Those leaves were
routed again whole, which moved their 21 sinks later by 0.8 to 1.3 ps at SS
and 0.3 to 0.5 ps at FF; the new flops lie inside their leaves' spread
(637.04 ps against 636.52 to 637.31 ps, and 633.19 against 632.63 to
633.22 ps at SS). ADDR_ERR's data pin has 96.1 ps of setup at SS and 33.9
ps of hold at FF, its enable's 137.5 and 85.6 ps.

3 Result
========

``make layout recover metal`` at 8 threads in the project's build, at
commit d1bd060, rebuilt the base from release 1.2's RTL recovered from
rtl/: the routed DEF and GDS of all four base databases matched release
1.2's sums (make check-base), and the changed top's DEF matched the scratch
run's byte for byte. The stage's summary:

.. code-block:: text

   nets_touched                   73
   touched_wire_change        923.66 um
   total_wire_before       314971.85 um
   total_wire_after        315900.12 um
   router_violations               0
   antenna_violations              0
   wiring_faults                   0
   base_layers             unchanged
   slow_setup                   15.2       11.5 ps, through the moved pins
   fast_hold                    50.8       64.5 ps, through the moved pins

A scratch sign-off of the same layout with signoff/gavotte_metal.toml
(frozen, equivalence, RTL, structure, crossings, placement, routing,
parasitics, corners, slack, clocks, electrical and the SDC checks) passed
every check it ran, with setup +22.1 ps and hold +10.9 ps (release 1.2's
recovered top: +22.0 and +10.9 ps). Frozen kept the base layers and listed
the two flops as changed clock sinks, and equivalence matched both new
registers to the resynthesized RTL. The whole sign-off is that of run r21.

.. figure:: pictures/r20_gavotte_metal_change.png

   The register interface at the spine's west end (x 0 to 110 um, y 108 to
   136 um) with the change's new nets highlighted.

4 Not run
=========

The stage's timing is the router's; the sign-off's is in run r21. The
scan shift test does not reach the two new flops, which are outside every
chain and untested by scan. No second change was made on top of this one.
