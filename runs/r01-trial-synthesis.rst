.. ===========================================================================
.. r01-trial-synthesis.rst : first synthesis and the lane count
.. ===========================================================================

==================================
r01: trial synthesis at two lanes
==================================

1 Run
=====

Both levels were synthesized at the SS corner with all three Vt flavours, from
the first complete RTL at LANES = 2, with the top's tiles and SRAMs as black
boxes. The counts below were read from the synthesis statistics.

================ ======== ====== ========== ============ =========
Level            Cells    Flops  Clock      Cell area    SLVT
                                 gates      (um2)
================ ======== ====== ========== ============ =========
gavotte_tile     37,701   5,485  78         5,302        9.1%
gavotte (own)    17,289   5,518  0          2,635        0.4%
================ ======== ====== ========== ============ =========

2 Diagnosis
===========

Sixteen tiles and the top's own cells give 620,505 cells, 38% above the
planned 450,000. Each tile holds 1,280 accumulator flops, 1,152 in the y
buffer, 756 in the backward delay line, and two lanes of complex
multiply-accumulate and scaling logic with their pipelines (about 1,500
flops). The lanes' multipliers and their pipelines are the only part that
scales with LANES. Fewer lanes always bring the total down, and at least 16,400
cells per tile remain in any case, so one lane is the setting nearest 450,000
whatever its exact count.

3 Decision
==========

LANES is set to 1. A bundle then covers four resource blocks with one 256-word
H, and the interval per two resource blocks is half the bundle's, planned at
2,011 cycles against the limit of 2,400. The broadcast narrows from about 190
to about 120 wires and the up path from about 137 to 61, which also eases the
spine's track budget. The count at one lane is recorded in the next synthesis
run.
