.. ===========================================================================
.. specification.rst : Gavotte-MUD block specification
.. ===========================================================================

===============================
Gavotte-MUD block specification
===============================

1 Design
========

Gavotte-MUD computes the uplink MU-MIMO MMSE weights
W = (H\ :sup:`H` H + sI)\ :sup:`-1` H\ :sup:`H` for one 100 MHz carrier of a
massive-MIMO base station. H is the 64-antenna by 16-layer channel of one
bundle of two resource blocks and s is the noise variance held in a register.
The block forms the Gram matrix, factors it by Cholesky (G = L L\ :sup:`H`) and
finds W by forward and backward substitution. A bundle completes at least
every 2,400 core cycles in a sustained workload, so the 137 bundles of a
0.5 ms slot finish well within the slot.

The block is built as sixteen identical hardened tiles (``gavotte_tile``) and
a top level (``gavotte``) on ASAP7 at 1.0625 GHz in the SS corner (0.63 V,
100 C). Tile k holds column k of G and of its factor L in registers, its
complex multiply-accumulate lanes (one in this design, section 9), the rank-1 update path, the early-diagonal
unit and the links of the substitution chain. The top holds the sequencer,
the inverse-square-root unit, the operand broadcast, the up path, the
AXI4-Lite registers, the two streams and four 256 x 128 SRAMs.

The ports, registers, stream formats and reset behaviour seen by a user are
given in the Gavotte-MUD interface specification. This document defines the
arithmetic, the operation of the engine, the interface between the tiles and
the top, and the physical plan.

2 Number formats and arithmetic
===============================

2.1 Formats
-----------

Every value is a signed two's-complement integer with an implied binary point,
held as separate real (I) and imaginary (Q) parts. The formats are listed
below.

================================ ========= ====== ========================
Quantity                         Format    Bits   Range
================================ ========= ====== ========================
Channel estimate H               Q1.15     16     [-1, 1)
Gram accumulator A               integer   40     exact, never overflows
Gram and factor entries G, C, L  Q1.17     18     [-1, 1)
Substitution values x, y, z, w   Q3.15     18     [-4, 4)
Inverse square root mantissa R   Q2.16     18     unsigned, [0, 4)
Inverse square root shift t      integer   4      0 to 8
Block exponent e                 integer   5      0 to 21
Output weight                    Q3.13     16     [-4, 4)
================================ ========= ====== ========================

The value of r = 1 / sqrt(d) is R x 2\ :sup:`t-16`. With H and s counted in
units of the input LSB, the weight is the 16-bit integer on the weight stream
times 2\ :sup:`-(e+15)`, where e is the block exponent sent with the bundle.

2.2 Operators
-------------

Three operators define every rounding point.

- rnd(x, n) for n >= 1 is floor((x + 2\ :sup:`n-1`) / 2\ :sup:`n`), which
  rounds half up. rnd(x, 0) is x.
- sat18(x) limits x to [-131072, 131071] and sat16(x) to [-32768, 32767].
- scale(X, r) = sat18(rnd(X x R, 16 - t)), applied to the real and the
  imaginary part separately. It multiplies a Q1.17 or Q3.15 value by r and
  keeps its format.

A complex product P = X Y has P.re = X.re Y.re - X.im Y.im and
P.im = X.re Y.im + X.im Y.re, both exact. conj(X) negates X.im.

2.3 Gram matrix
---------------

For each tile k and each entry i = 0 to 15 the 40-bit accumulator is

    A[i][k] = (i = k ? s : 0) + sum over a = 0..63 of conj(H[a][i]) H[a][k]

computed exactly. The noise variance s (32-bit unsigned) enters the diagonal
before any rounding, so the block exponent and the rounding cover G + sI. Every
tile keeps its full column, upper entries included. The largest real part is
64 x 2\ :sup:`31` + 2\ :sup:`32` < 2\ :sup:`38`, so 40 bits never overflow.

2.4 Block exponent
------------------

M is the bitwise OR of the sixteen diagonal real parts A[k][k].re (bits 38 to
0, never negative). p is the position of the leading one of M, or -1 when M
is zero. The block exponent is e = max(0, p - 16). Every entry of every
column is then rounded to

    C[i][k] = sat18(rnd(A[i][k], e))      (real and imaginary part)

The largest diagonal lies in [2\ :sup:`16`, 2\ :sup:`17`] after rounding unless
e = 0. Because G + sI is positive semidefinite, no entry exceeds the largest
diagonal in magnitude, so the OR of the diagonals is enough.

2.5 Inverse square root
-----------------------

The unit takes an 18-bit pivot D and returns (R, t).

- If D <= 0 the pivot is clamped: R = 262143, t = 8 (the largest r that the
  format holds), and the sticky status bit PIVOT is set.
- Otherwise p\ :sub:`D` is the leading-one position of D (0 to 16),
  t = (16 - p\ :sub:`D`) >> 1 and m = D x 4\ :sup:`t`, so m lies in
  [2\ :sup:`15`, 2\ :sup:`17`).
- j = m >> 9 (64 to 255) selects the seed T[j] from a 256-entry table.
  T[j] = (floor(sqrt(floor(2\ :sup:`31` / (2j + 1)))) + 1) >> 1, an 11-bit
  value close to 2\ :sup:`14` / sqrt(j + 0.5).
- One Newton step follows: a = T x T, b = rnd(m x a, 21),
  c = 3 x 2\ :sup:`16` - b, R = rnd(T x c, 11).

Entries 0 to 63 of the table are never used. The table is generated by a
script that is committed beside it. The accuracy script of the reference model
measures the relative error of r over every pivot of its cases.

2.6 Cholesky factorization
--------------------------

The factorization runs in column steps k = 0 to 15. Tile m holds C[i][m] for
i = 0 to 15. The pivot of step 0 is D\ :sub:`0` = C[0][0].re. At step k, with
r\ :sub:`k` = isqrt(D\ :sub:`k`):

1. Tile k forms L[i][k] = scale(C[i][k], r\ :sub:`k`) for i = k+1 to 15,
   stores them in place of C[i][k], keeps r\ :sub:`k` and sends the column to
   the spine.
2. Every tile m > k forms u\ :sub:`m` = scale(C[k][m], r\ :sub:`k`) from its
   own upper entry. It stands for conj(L[m][k]).
3. Tile k+1 forms its next pivot by the early formula, without waiting for
   column k:

   - q = sat18(rnd(C[k][k+1].re\ :sup:`2` + C[k][k+1].im\ :sup:`2`, 17))
   - rr = rnd(R\ :sub:`k`\ :sup:`2`, 16)
   - E = min(rnd(q x rr, 16 - 2t\ :sub:`k`), 2\ :sup:`18`)
   - D\ :sub:`k+1` = sat18(C[k+1][k+1].re - E)

   D\ :sub:`k+1` replaces the diagonal of tile k+1 and is sent to the spine.
4. When L[i][k] reaches tile m > k, for i > k, the entry is updated:

       C[i][m] = sat18(C[i][m] - rnd(L[i][k] u\ :sub:`m`, 17))

   (complex product, real and imaginary part rounded separately). Tile k+1
   skips i = k+1, its diagonal, which step 3 has replaced.

All values of step 3 and step 4 are those before step k changes anything, so
the result does not depend on the order in which a tile applies its updates.
Step 15 only forms r\ :sub:`15`. Rounding half up breaks the conjugate symmetry
of G slightly (+2.5 rounds to +3, -2.5 to -2), and the early formula differs
from a pivot computed through L[k+1][k]. On random channels the difference is
at most two LSB, and mostly one or none. With small pivots it grows, up to
28 LSB on the full-scale constant channel with the largest s. Both effects
are part of the definition, so the reference model keeps both triangles as
the tiles hold them. The diagonal's imaginary part is never read.

2.7 Forward and backward substitution
-------------------------------------

For each antenna a = 0 to 63 the right-hand side is b\ :sub:`i` = conj(H[a][i])
in Q3.15, that is H[a][i].re and -H[a][i].im, both exact in 18 bits.

Forward wave. Tile k receives x\ :sub:`i` for i = k to 15 (tile 0 receives
b), forms y\ :sub:`k` = scale(x\ :sub:`k`, r\ :sub:`k`) and keeps it, and passes on

    x'\ :sub:`i` = sat18(x\ :sub:`i` - rnd(L[i][k] y\ :sub:`k`, 17))     for i = k+1 to 15.

Backward wave. Tile k receives w\ :sub:`j` for j = k+1 to 15 (tile 15 receives
none) and forms

    acc = sum over j of conj(L[j][k]) w\ :sub:`j`      (exact, 40 bits)
    z = sat18(y\ :sub:`k` - rnd(acc, 17))
    w\ :sub:`k` = scale(z, r\ :sub:`k`)

Output. The top rounds each weight to 16 bits: sat16(rnd(w\ :sub:`k`, 2)) in
real and imaginary part. W[k][a] is that value.

2.8 Accuracy
------------

The reference model is bit-exact to the RTL. Its accuracy against
floating-point MMSE is measured by the model's accuracy script on the cases in
tests/cases. On random full-scale channels the relative error of the weights
is about 2 x 10\ :sup:`-4`, and the relative error of r is below
3 x 10\ :sup:`-5` over every positive pivot. Weights of random full-scale
channels peak at about half of the Q3.13 range, so the formats leave about 6 dB
of headroom. A layer 12 dB stronger than the others drives the weights of the
weak layers to saturation (case diag_tile0). That is a limit of the formats,
not a fault.

3 Operation
===========

3.1 Bundle flow
---------------

The input stream writes each bundle of H into one of two H SRAMs while the
engine works on the other. When an H SRAM holds a complete bundle, the engine
is idle and enabled (CONTROL.ENABLE) and a weight SRAM is free, the sequencer
starts a bundle at most five core cycles after the last of these shows at the
ports (the frame's last beat taken, the CONTROL write taken, the last weight
beat of the bundle that held the weight SRAM taken, or DONE of the bundle
before set). The noise variance is sampled at the start. The bundle runs
through the phases below and leaves its weights in a weight SRAM, which the
output stream then sends while the engine starts the next bundle.

3.2 Phases and cycle budget
---------------------------

The number of complex MAC lanes per tile, LANES, is set in the design package
(section 9 gives the choice). A value moves every S = 2 / LANES cycles in each
wave of the substitution, and the Gram phase carries LANES values a cycle. The
phases of one bundle and their planned length at one lane are listed below. At
one lane a bundle covers four resource blocks with one 256-word H, so the
interval per two resource blocks is half the bundle's. Measured figures are in
section 9.

============================================ ========= ==========================================
Phase                                        Cycles    Derivation
============================================ ========= ==========================================
Gram, look-ahead preamble and 64 rows        1,040     (1 + 64) rows x 16 products / 1 lane
Block exponent and rounding                  30        answer, leading one, broadcast, rounding
Factorization, 16 column steps               384       16 x 24
Substitution, 64 antennas                    2,048     64 x 32 products / 1 lane at tile 0
Substitution fill and drain                  480       forward and backward wave across 16 tiles
Phase changes                                40
Bundle of four resource blocks               4,022
Interval per two resource blocks             2,011     limit 2,400
============================================ ========= ==========================================

3.3 Gram phase
--------------

The sequencer reads row a of H from the H SRAM and broadcasts it LANES values
a cycle (slot g carries entries LANES g to LANES g + LANES - 1). Each tile
accumulates conj(H[a][i]) H[a][k] into entry i of its column. The tile's own
element H[a][k] is needed before the row's first product, so the look-ahead
field carries row a+1 in the same slots, and a preamble of one row's slots
carries row 0.

3.4 Block exponent and rounding
-------------------------------

After the last row the sequencer sends EXPONENT. Every tile drives the real
part of its diagonal accumulator on the up path in the same cycle. The up path
ORs all sixteen (two OR chains and a root OR, section 5), so the spine
receives M directly, finds its leading one and
broadcasts e with ROUND. Each tile rounds its sixteen entries, entry 0 first,
and tile 0 sends its diagonal as the first pivot as soon as it is rounded.

3.5 Column step
---------------

Column step k is a loop through the spine. The pivot D\ :sub:`k` leaves tile k,
the inverse-square-root unit forms r\ :sub:`k`, the broadcast returns it, and
tile k+1 forms D\ :sub:`k+1` from its own upper entry while tile k scales its
column. The column goes up and back down on fields of its own, so it never
queues behind a pivot. The loop is budgeted below. The column step is counted
from one pivot leaving its tile's output register to the next pivot leaving
its own. It must be 24 cycles or fewer.

============================================================== ======
Segment                                                        Cycles
============================================================== ======
Tile output register to the sequencer's up input register      3
Inverse square root, to the broadcast output register          8
Broadcast to the tile input registers                          3
r\ :sup:`2`, product with q, subtract, saturate                5
Output register of the next pivot                              1
Reserve for placement                                          4
Column step                                                    24
============================================================== ======

Column k leaves tile k within 4 cycles of FACTOR k, takes 3 cycles up, 1
through the sequencer and 3 down, and each tile applies a column beat within
6 cycles. The column is sent in ascending order, LANES values a beat, so tile
k+2 updates C[k+1][k+2] and C[k+2][k+2], which it needs at step k+1, first.
At one lane they are ready 18 cycles after FACTOR k reaches the tiles, and
FACTOR k+1 arrives 20 cycles after it, so the next step never waits for the
column.

3.6 Substitution
----------------

The sequencer reads H a second time and sends b for one antenna every 32 /
LANES cycles, one value every S cycles, to tile 0. The forward wave runs down
the chain of tiles and the backward wave runs back up, each on its own link
direction. At one lane the lane serves the two waves on alternate cycles, and
at two lanes each wave has a lane of its own, so tile 0, which does 16
products per antenna in each wave, is busy in every cycle. Each tile keeps
y\ :sub:`k` for the antennas in flight in a 32-entry buffer indexed by the low
bits of the antenna number.

A tile passes the backward wave on as a burst: it receives w\ :sub:`k+1` to
w\ :sub:`15` one every S cycles, forms w\ :sub:`k`, and then sends
w\ :sub:`k`, w\ :sub:`k+1`, ..., w\ :sub:`15` one every S cycles. Bursts of
successive antennas are 16 S cycles apart and shorter than that, so they never
overlap and one accumulator serves each tile. Tile 0's bursts carry one
antenna's sixteen weights in layer order, which the top packs four to a word
into the weight SRAM.

4 Tile interface
================

4.1 Ports
---------

Every tile input goes straight into a register and every output comes from
one, so paths between the levels are register to register with only wire and
repeaters between. The tile's ports are listed below.

======================= ====== ============ =====================================================
Port                    Dir    Bits         Meaning
======================= ====== ============ =====================================================
core_clk                in     1            core clock
core_rst_n              in     1            the spine's reset stage, registered again in the tile
tile_index              in     4            strap, the column k that the tile holds
link_reverse            in     1            strap, 0 when upstream is east, 1 when it is west
bcast_cmd               in     3            control channel command
bcast_step              in     4            column step k of FACTOR
bcast_scalar            in     32           s, e or {t, R}
bcast_op_kind           in     2            operand channel kind
bcast_op_valid          in     LANES        lane valid
bcast_op_index          in     4            entry index of lane 0, lane l carries index + l
bcast_op_tag            in     6            row a, step k or antenna a
bcast_op_data           in     36 LANES     complex values, lane l in bits 36l+35:36l
bcast_ahead_data        in     32 LANES     look-ahead values of H, lane l in bits 32l+31:32l
up_diag_valid           out    1            pivot valid
up_diag                 out    18           pivot D
up_col_valid            out    LANES        column lane valid
up_col_index            out    4            entry index of lane 0
up_col_data             out    36 LANES     column values, or the exponent word (section 4.2)
up_exp_valid            out    1            up_col_data carries the diagonal accumulator
west_in_*, east_in_*    in     1+4+6+36     link input: valid, index, tag (antenna), value
west_out_*, east_out_*  out    1+4+6+36     link output
scan_en                 in     1            scan shift enable
scan_in                 in     2            scan chain inputs
scan_out                out    2            scan chain outputs, tied low in the RTL
======================= ====== ============ =====================================================

A complex value on a 36-bit field holds the real part in bits 17:0 and the
imaginary part in bits 35:18. A look-ahead value holds H.re in bits 15:0 and
H.im in bits 31:16. Every tile drives zeros on the up path outside its own
slot, because the spine ORs all sixteen.

4.2 Control channel
-------------------

The control channel carries one command a cycle. A command reaches every tile
in the same cycle.

============ ===== ============================ =========================================================
Command      Code  Scalar                       Tile action
============ ===== ============================ =========================================================
NOP          0
GRAM_START   1     s                            clear the accumulators, set the diagonal's real part to s
EXPONENT     2                                  once every accumulation is complete, drive up_exp_valid
                                                with the diagonal's real part on up_col_data
ROUND        3     e in bits 4:0                round the column (section 2.4), then tile 0 sends D0
FACTOR       4     R in bits 17:0, t in 21:18   column step ``bcast_step`` (section 2.6)
SUBST        5                                  clear the substitution state before the first antenna
============ ===== ============================ =========================================================

The exponent word is the diagonal accumulator's real part, bits 38 down,
as far as up_col_data reaches: bits 38:0 at two lanes, and bits 38:3 in
up_col_data[35:0] at one lane. The spine adds the dropped bits back to the
leading-one position. The exponent needs only bits 38:17, so nothing is lost.

4.3 Operand channel
-------------------

The operand channel carries up to LANES values a cycle, independent of the
control channel.

====== ===== ===================== ============================================================
Kind   Code  Tag                   Data
====== ===== ===================== ============================================================
AHEAD  0     0                     look-ahead of row 0 only, no products
GRAM   1     row a                 op_data lanes: H[a][index+l] sign-extended to 18 bits;
                                   ahead lanes: H[a+1][index+l]
COLUMN 2     step k                op_data lanes: L[index+l][k]
SUBST  3     antenna a             lane 0 only: b\ :sub:`index` for tile 0
====== ===== ===================== ============================================================

4.4 Up path
-----------

A tile drives the pivot (up_diag) of step k+1 after FACTOR k when it is tile
k+1, and D0 after ROUND when it is tile 0. It drives its column after FACTOR k
when it is tile k, LANES values a cycle in ascending order of i. The spine
forwards each column beat onto the operand channel as a COLUMN beat.

4.5 Links
---------

The downstream neighbour of tile k is tile k+1. With link_reverse = 0 (upper
row) downstream is west, with link_reverse = 1 (lower row) it is east. The
forward wave leaves on the downstream output and the backward wave on the
upstream output. Each value carries its entry index and the antenna number as
tag. Tile 0 takes its forward input from SUBST beats and its upstream output
carries the weights to the top. Tile 15 sends nothing downstream. The unused
link inputs at the two ends of the chain are tied low at the top.

4.6 Tile timing rules
---------------------

The top schedules the tiles by the fixed latencies below, and a tile must keep
them. A latency is counted from the cycle in which a field is in the tile's
input register.

=============================================================== =========================
Rule                                                            Cycles
=============================================================== =========================
GRAM beats accepted back to back                                1 a beat
FACTOR k to D\ :sub:`k+1` in the output register                6 at most
FACTOR k to the first column beat in the output register        4 at most
COLUMN beat to its update being visible to step k+1             6 at most
ROUND to D0 in the output register                              12 at most
Latency of each wave through a tile                             fixed, not data dependent
=============================================================== =========================

5 Memories and the spine
========================

The four SRAMs are the kit's fakeram_256x128 (single port, 16.72 um x 84 um,
pins on one long edge on M4), each behind a wrapper. Two hold channel
estimates and two hold weights, one bundle per macro. The input stream fills
one H SRAM while the engine reads the other twice (Gram and substitution), and
the output stream drains one weight SRAM while the engine fills the other. The
kit ships only a typical timing view for this macro, so every timing figure
that rests on it is an estimate. The IR-drop analysis takes 3 mW per SRAM.

The sequencer, the inverse-square-root unit and the root of the up path sit
at the centre of the spine, so that the round trip to the farthest tile is
the same on both sides. The spine is divided at the centre into a west half,
which serves tiles 4 to 11, and an east half, which serves tiles 0 to 3 and
12 to 15. Each half carries exactly one copy of the broadcast and one copy of
the up path, so that no cut of the spine carries two copies of either bus.

Every broadcast field leaves the sequencer's output register and passes two
more registers at the centre: one shared by both halves and then one for
each half. The half register drives the input registers of its eight tiles
on one net per bit, which runs out along the spine and is tapped at each
tile column. A field is therefore in the input register of every tile 3
cycles after it leaves the sequencer's output register, the same cycle for
all sixteen tiles, and the schedule of section 3 is unchanged.

The up path of each half is a chain of OR gates that runs along the spine
towards the centre. At each tile column the outputs of the upper and the
lower tile join the chain, and the chain ends in one register for the half
at the centre. The root ORs the two half registers into its own register,
which the sequencer's up input register follows, so a value is in the
sequencer's up input register 3 cycles after it is in a tile's output
register. Outside EXPONENT only the tile whose slot it is drives a nonzero
value, so the OR needs no arbitration and the order of the chain does not
matter. At EXPONENT all sixteen drive together, and the OR of their values is
the intended result (section 3.4).

The nets from a half register to the farthest tile and from the farthest
tile to a half register are about 230 um long. They are timed in the
top's share of the period at each tile port (section 6.3) and need only
repeaters and the OR gates of the chain. H data is read at the west end and brought to the sequencer in
2 cycles on one 128-bit bus.

6 Floorplan
===========

6.1 Arrangement
---------------

The block is a rectangle of about 2:1. Two rows of eight tiles sit on either
side of a horizontal central spine. The upper row uses the tile master as
drawn (R0) with its spine edge to the south, and the lower row is mirrored
(MX), so that its spine edge faces north while its east and west edges keep
their sides. Logical tile 0 is the upper row's east end, tiles 0 to 7 run east
to west, the chain crosses the spine at the west end, and tiles 8 to 15 run
west to east along the lower row, so every link is a short hop and the weights
leave tile 0 beside the weight SRAMs.

ASAP7 is a FinFET process, so no macro may be turned by 90 degrees. The SRAMs
stand upright (84 um tall) in widened ends of the spine beyond the tile rows:
the two H SRAMs at the west end (MY, pins facing east) and the two weight
SRAMs at the east end (R0, pins facing west), one above and one below the
spine in each end, with a strip of rows beside the pins for the wrapper
registers. The end columns have rows only beside the SRAMs, and the rest of
each end column is blocked (section 6.4). The
channel-estimate, AXI4-Lite, clock, reset and scan-in ports are on the west
edge and the weight and scan-out ports on the east edge.

Tiles route on M1 to M6 with pins on M5 at the spine edge and on M4 and M6 at
the side edges. The top routes on M1 to M7. M7 runs vertically over the tiles,
so all horizontal wiring of the top lies in the spine and the end columns. The
tile grid has M1 and M2 rails and M5 and M6 straps. The top adds M7 straps over
everything and M8 and M9 straps, fed at points on M9 at a 40 um pitch.

6.2 Sizes
---------

The sizes below follow from the synthesized areas at one lane. Tile
utilization is the tile's cells and taps over its core. Top utilization is
the top's own cells and taps and the SRAMs over the spine and the rows beside
the SRAMs.

================================ ==================== ================================================================
Item                             Value                Derivation
================================ ==================== ================================================================
Tile cells                       3,742 um2            synthesis
Tile core                        6,131 um2            (cells + 1,256 taps) / 0.62
Tile die                         55.44 x 114.24 um    aspect 2.1, on the track grids of both levels
Tile starting utilization        61.6%                target 62%
Channels between tiles           2.16 um              tile pitch 57.60 um, at most 10 um
Wires at the busiest spine cut   325                  120 broadcast + 61 up path + 128 H + 16 scan
Spine for the bus wires          12.48 um             325 / 48% / 62.38 tracks per um (M2, M4, M6) + 2 x 0.54 um halos
Central spine                    15.36 um             lowest spine routed with no violation (run r06)
Strip beside the SRAM pins       2.31 um              266 pins x SDFHx1 x 2 SRAMs / 0.5 density / 2 x 84 um
End columns                      23.04 and 22.30 um   1.08 um margin + 16.72 um SRAM + 2 x 1.08 um halo + strip
Die                              503.98 x 244.08 um   aspect 2.06, 123,012 um2 (goal 123,500 um2)
Top starting utilization         50.9%                target 56%, which would need an 11.52 um spine
================================ ==================== ================================================================

The busiest cut of the spine lies in the west half, where one copy of the
broadcast, one of the up path, the 128-bit H bus and the scan chains run side
by side. Beside a tile row the top has no horizontal layer, so they all run
on M2, M4 and M6 in the spine. The halos are 0.54 um at each tile edge, and
spine heights are rounded up to the 0.96 um grid, so the 325 bus wires alone
would fit a 12.48 um spine at 46% of its 711 tracks.

Other wires share the cut with the buses. The sequencer and its
inverse-square-root unit hold about 5,000 cells, which the placer spreads
along the west half of the spine between the H SRAMs and the centre, and the
configuration and status wires of the register block run beside them. At
placement a cut in the west half is crossed by about 440 nets. Spines from
12.48 um to 20.16 um were placed and routed (run r06). Global routing stopped
at 12.48 and 13.44 um, where 1,053 nets must cross a cut west of the centre
that has 752 tracks. Packing the sequencer into a region at the centre made
the overflow worse, and so did a lower placement density. From 15.36 um up,
detailed routing finished with no violation.

With the edge-rate buffers of section 6.5 gone, 14.40 and 13.44 um were
tried again (run r11). Global routing stopped at both: at 14.40 um, 512 nets
must cross a cut just east of tile column 2 that has 436 tracks, and at
13.44 um, 1,324 nets must cross the boundary of an area east of the centre
that has 1,064. At 15.36 um the same cut is crossed by 530 nets at placement,
which the router still fits. The table below lists the nets that cross it,
by the units at their two ends.

==================================================== =======
Nets across the cut east of tile column 2 (15.36 um)   Nets
==================================================== =======
Broadcast, half register to the western tiles           179
Sequencer to the shared broadcast register               117
Sequencer to itself, mostly the inverse square root      103
Up path, western tiles to the half register               61
Up path root to the sequencer                             36
Other                                                     34
==================================================== =======

Only the sequencer's own wires depend on placement. A region that held the
inverse-square-root unit east of the centre moved the overflow to the centre,
where 607 nets then had 420 tracks, with or without its logic cones in the
region (run r11). The register interface and the stream logic, which the
opened end corners could take, send about ten wires across the cut, so a
region for them there would not relieve it. The floorplan therefore keeps
15.36 um. With the end columns of section 6.4 the die meets the outline goal.

6.3 Spine timing
----------------

Every tile port is registered, so each path between the spine and a tile runs
from a register to a register with only wire and repeaters between. The tile
is given 35% of the period for its side of a port and the top 65% (612 ps),
which covers the clock-to-output of the half register, the net along the
spine into the tile pin, the clock uncertainty of 28 ps and 5% on-chip
variation. The longest broadcast net runs from the half register at the
centre to the input pin of the outermost tile column, about 230 um along the
spine and 6 um into the tile. With a BUFx8 repeater at each tile column it
takes about 390 ps at SS, including the uncertainty. The longest up-path net
runs back the same distance through four OR gates, each of which drives
about 58 um to the next. With OR3x2 gates it takes about 510 ps at SS,
including the half register's setup time and the uncertainty, and with OR3x1
gates about 610 ps, which leaves nothing. Both buses must therefore stay on
M4 and M6, and the chain needs gates of at least the x2 drive or a repeater
between columns. These are estimates that the sign-off timing replaces.

6.4 End columns
---------------

Each end column is the edge margin, the SRAM, a halo on each side and the
strip of rows beside the SRAM pins. The strip holds a wrapper register for
each of the SRAM's 266 signal pins at half density, which needs 2.31 um over
the two SRAM heights. The SRAM inputs need no hold buffers, because the
SRAMs are clocked ahead of their wrapper registers (section 7.1). The west
end is rounded up to the 2.88 um grid (23.04 um), which keeps the tiles and
their pins on the top's tracks of every vertical layer. The east end is
rounded to the 0.054 um site (22.30 um). Tapcell puts an end cap, which is
the tap cell, at both ends of every row segment, so the strips' rows beside
the SRAMs have taps although they are shorter than the 25 um tap pitch.

The corners of each end column, above the upper SRAM and below the lower
one, are about 23 um x 28 um. They stay blocked for cells and for M1 to M6,
because no logic needs them at the 15.36 um spine (section 6.2). No port
stands in them. Ports within the spine's height use M4 and M6, and the rest
stand beside the SRAMs on M6, which passes over the SRAMs' M1 to M4
obstruction, nearest the spine first (section 6.1).

6.5 Repair after global routing
-------------------------------

After global routing the router also buffers nets that run into or over
hardened blocks, to sharpen their edges against coupling from switching
neighbours. That took 5,226 buffers in run r10, and no limit asks for it.
It is turned off for the top. The repair after global routing still mends
slew, capacitance, fanout and wire length against the libraries' and the
constraints' limits, and setup and hold are repaired after it as before. The sign-off electrical check judges all three on
the routed and extracted layout. The setting, which is the router's own,
stands with the tool settings (tools/README.rst).

6.6 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a functional fix
after tape-out costs metal masks only. The spares are grouped in clusters.
A cluster is sized for a change of the register interface, a counter or a
state machine, and its cells are listed in the table below. ASAP7 has no
two-input multiplexer, so an AO22 with one of the inverters serves as one.

============== ===== ==========================================
Cell (RVT)     Count Use
============== ===== ==========================================
SDFHx1         2     register bits, the design's own scan flop
INVx2          2     inversions, multiplexer select
BUFx2          1     a buffer on a longer new wire
NAND2x1        2     gates
NOR2x1         2     gates, synchronous reset
AND2x2         1     gates, synchronous reset
OR2x2          1     gates
XOR2x1         1     counter bit, parity
AO22x1         2     two-input multiplexers
AOI22x1        1     complex gate
OAI21x1        1     complex gate
AO21x1         1     complex gate
TIELOx1        4     ties, at most 12 inputs each
============== ===== ==========================================

A cluster takes 2.41 um2 (8.9 um of row in two rows). The number of clusters
is 1% of the level's standard-cell area at placement, before repair,
divided by the cluster's area and rounded up. Two thirds of them stand on a regular grid over the band of rows
that spans the core, which is the whole tile and the top's spine. The grid
has the band's proportions. The other third stands among the logic that a
change most likely touches, at the medians of equal groups of its cells
taken along the band. In the tile that logic is the command, step and
rounding-sequence registers, and in the top it is the register interface,
the stream logic and the sequencer. The table below gives the figures of the
layout.

============ ================ ======== ========== ===== ========== ==========
Level        Cell area        Clusters Grid       Focus Spare area Grid pitch
============ ================ ======== ========== ===== ========== ==========
gavotte_tile 4,263 um2        18       3 x 4      6     43.3 um2   18 x 28 um
gavotte      2,773 um2        12       8 x 1      4     28.9 um2   63 um
============ ================ ======== ========== ===== ========== ==========

The grid is given as columns by rows. The top's band is the spine's rows,
which span the die, so its pitch is the die's width over eight. The
utilization figures of section 6.2 are those of the synthesized netlist and
leave the spares out. The placed layout's check reports the spares' area
and the points of utilization that they add.

Every spare input is tied low, and every output is open. The flops' clock,
data, scan input and scan enable are tied as well, so the spares switch
nothing, load no clock tree and take no part in scan. The spares are RVT,
the design's base flavour and the one that leaks least. A fix in metal must
meet the level's timing limits, but seldom lies on its critical paths. The leakage recovery therefore leaves them as
they are. The clusters are placed after global placement and scan stitching
and fixed before repair and legalization, so the other cells move around
them. The spares and their tie nets are protected from repair and buffer
removal. Their instance names begin with spare\_ and their tie cells and
nets with spare_tie\_, which a frozen check can name.

A spare flop brought into use after tape-out takes its clock from the
nearest leaf net of the clock tree of its own domain (core_clk, or axil_clk
beside the register interface), behind the same clock gate as the logic it
joins or behind none, by a metal change. It is then clocked like its
neighbours on that leaf, and its hold at FF in both modes is judged by the
sign-off of the changed layout. A hold miss is mended with the cluster's
buffer or inverter pair, or a longer route, never a new cell. Its reset is
synchronous, like every register's, from the registered reset of the unit
that it joins, through a NOR2 or AND2 of its cluster on its data input. It
stays out of scan, with its scan input and enable tied, so the chains and
their shift tests do not change. The change's record lists such a flop as
untested by scan.

Release 1.3 used two flops and 24 gates of the three clusters beside the
register interface (columns at 32 to 36 um, 70 to 75 um and 94 to 99 um of
the spine, section 6.7). The change used every AND2, AO21, AO22 and NOR2
of the two nearer clusters and some of the third's, while the XOR2s, BUFx2s
and inverters stayed free. The read multiplexer of the register interface had
15 ps of setup slack at SS, and its nearest spares lie 10 to 15 um from it,
so one gate on its path cost about 50 ps. A later base layout would
therefore gain from a cluster inside the register interface's read
multiplexer, twice the AND2, OR2 and AO21 in the focus clusters in place of
XOR2 and BUFx2, and some 70 ps of setup margin on the paths from the read
address into read_data. Release 2.0's base keeps the mix above, which the
tile shares and which must stay byte-equal there, and every spare of both
levels is free again in it. A mix of the top's own was not built.

6.7 Metal-only changes
----------------------

A functional fix after tape-out is made on the released routed database of
the level, which is the leakage-recovered one that was handed off, never by
a new run of the flow. The flow is deterministic, so make rebuilds that
database exactly from the release's commit. rtl/ stays the frozen RTL of
the release, so that make keeps rebuilding its base. The fix's RTL and test
changes are a patch in eco/, which make applies to a copy of rtl/ (and of
the bench, where the patch changes it) in the stage's own folder. That copy
is synthesized for the equivalence checks and runs the bench of the
change's sign-off configuration, which also holds a [frozen] table against
the released database and the level's limits. The fix joins rtl/ only with
the next base layout.

Release 1.3 kept its change in rtl/ and rebuilt release 1.2's base from a
copy with the patch taken back out, checked by sums. Release 2.0 is that
next base layout, so rtl/ is again the frozen RTL and eco/addr_err.change
stays as the record of release 1.3's edits, whose names are those of
release 1.2's recovered top. Release 1.3 is rebuilt from its own commit.

The netlist change is written as a short list of edits (eco/addr_err.change
for release 1.3), each with its reason. An edit moves an existing pin to
another net, or wires a spare of the named kind. The spare is either named
in the edit or the free one nearest the pins that it will join, within 40 um.
A spare is free while every input is on its tie and its output is open, in
the database being changed, so that a second fix on top of a first takes
other spares. A spare flop's clock is the leaf net of its domain's tree
whose nearest register is closest to the flop, found through buffers only.
Pins may also move to take a signal ahead of a hold buffer whose path keeps
its hold margin without it, to swap like pins of a gate, or to tie a cell
that drives nothing any more to a spare tie. The stage refuses a change that
needs a new cell, or that moves or resizes one.

The stage makes the new connections on the spares, routes the changed nets
globally in incremental mode, removes the old wires of every net whose pins
changed, and routes them in detail. Fillers and every cell stay where they
are. The changed layout is extracted and timed at both corners, and is
judged by its own sign-off configuration with the level's limits. Its
frozen check keeps the base layers of the released database (every cell,
fill included, with its master, place and orientation), so only wires and
vias may differ. Equivalence proves the changed netlist equal to the
synthesized netlist of the changed RTL and to the changed RTL itself. A
used spare keeps its name, and the proof matches its register by function.
The frozen check lists the spare flops that join a clock tree, since it
counts them as changed clock sinks. The stage's summary gives the spares used
and left by kind, each flop's clock leaf, the rerouted nets with their
length before and after, and setup and hold at both corners through the
moved pins before and after the change, through each spare used and at each
new flop's data pin. The trial of the stage on the released top
(make eco-trial) works in a scratch folder outside build/ and changes
nothing in the release.

The tile has one master, so a tile fix changes all sixteen tiles. The top
is then timed, checked and signed off again on the changed tile's views and
GDS, and the hand-off views of both levels are written again.

7 Clocks, resets and modes
==========================

Both clocks enter on the west edge. core_clk runs at 1.0625 GHz (941.176 ps).
axil_clk is core_clk divided by 2 outside the block (1,882.353 ps), and the
SoC keeps its rising edges within 20 ps of core_clk's at the pins, early or
late. Paths between the two are timed as synchronous paths. Both resets are synchronous
and active low, so every register can use an ASAP7 scan flop, none of which
has an asynchronous reset. The core reset is
registered at the west port, again in one register for each unit of the spine
(and one for each half of the broadcast, which drives the eight tiles of that
half), and once more inside each tile. It therefore acts at most three cycles after the pin,
well within its minimum length of 16 cycles. The functional mode runs
both clocks as above. The scan shift mode runs both clock ports at 10 ns with
scan_en held at 1. Uncertainty is 28 ps for setup and 8 ps for hold in both
modes. On paths between the two clocks the 20 ps pin-to-pin budget is added
to it, which gives 48 ps for setup and 28 ps for hold.

7.1 SRAM clocks
---------------

core_clk runs from the west pin along a trunk of buffers in the middle of
the spine to its centre, where the tree of the tiles' clock pins and the
spine's registers begins. The tree puts each tile pin ahead of the spine's
registers by the tile's own insertion delay. The SRAMs' clock pins are kept
off the tree while it is built, because the tree builder would give them a
tree of their own, clocked well ahead of the registers around them.

The kit's SRAM view asks 50 ps of hold on every input at every corner, and
its clock-to-output is 218 ps. A wrapper register whose clock reached the
SRAM at the same time would deliver its data about 44 ps after the edge at
FF, less than the 50 ps hold, the 8 ps uncertainty and 5% OCV on the
clock paths behind their common point. Each SRAM is therefore clocked
ahead of its wrapper registers. Its clock pin gets a BUFx4 of its own beside
the pin, at the SRAM's upper corner, fed from the tree net a few levels
above the leaf of the nearest registers. The buffer's input moves up the
tree one level at a time, six levels at most, until every input of the SRAM
meets hold at both corners with 15 ps in hand on estimated wires. Writes lose that lead from
their setup slack and reads gain it, and both keep hundreds of picoseconds.
Reads lose it from their hold slack, which the 218 ps clock-to-output
covers up to a lead of about 170 ps at FF. The leakage recovery keeps the
clock tree's cells and the SRAM clock buffers as they are. The table below
gives the lead and the worst slack of each SRAM's writes (its input pins)
and reads (the paths from its clock pin) on the recovered top of release
1.1, in the functional mode (scripts/sram_timing.tcl). The shift mode has
the same hold slack.

============== ====== ======== ========= ========= ========= =========
SRAM           Corner Lead     Write     Write     Read      Read
                      (ps)     setup     hold      setup     hold
============== ====== ======== ========= ========= ========= =========
u_hbuf0.u_ram  SS     61.9     451.3     107.6     616.2     134.8
u_hbuf1.u_ram  SS     43.5     523.6     88.7      599.1     150.8
u_wbuf0.u_ram  SS     94.8     382.9     131.6     598.0     96.9
u_wbuf1.u_ram  SS     105.4    484.4     115.5     585.8     91.1
u_hbuf0.u_ram  FF     29.0     675.7     22.6      643.7     161.4
u_hbuf1.u_ram  FF     23.8     705.5     16.5      635.7     163.3
u_wbuf0.u_ram  FF     45.3     645.7     32.8      619.5     145.1
u_wbuf1.u_ram  FF     54.8     686.0     33.2      607.2     138.5
============== ====== ======== ========= ========= ========= =========

The plan took the hold buffers of the top from 6,169 to 2,937, and those
beside the SRAM inputs from 4,742 to 2 (runs r10 and r11). Of those left,
1,518 are on paths from input ports or to output ports, whose budgets allow
a minimum delay of 0, 763 on paths from the tiles and 655 between the
spine's own registers.

7.2 Core clock tree
-------------------

core_clk's tree below the trunk is built in one pass with a skew bound of
30 ps, for the sixteen tile clock pins and the spine's registers, and axil_clk
gets a tree of its own behind a chain of delay buffers that brings its
registers to the mean arrival of the core registers at SS. Leaves drive at
most 24 registers. The tree builder keeps part of the bound for routing, and
routing then spreads the arrivals further, mostly between the west end,
which the tree reaches back from the centre, and the centre itself.

The arrivals are reported by region and by unit at both corners
(scripts/clock_regions.tcl), for the placed tree on estimated wires and for
the routed top on the extraction. The regions are fifths of the die along
the spine, the outer two holding the end columns and the outermost tile
columns, and the tiles count with their own insertion delay from their view.
The report also gives each clock's port registers against the mean arrival
that the port budgets count from, and the leaves' sinks by region. The
sign-off's clock figures count the top's own registers only, so a tile's
inside is seen only in this report and in flat timing.

In release 1.2 the east end (u_wbuf0, u_wbuf1, u_weight_collect and
u_stream_out) arrived 50 to 60 ps later than in release 1.1 (run r18). The
tree's settings were the same. The release 2.0 layout is checked against
that with the region report, and a spare flop that later joins an east leaf
adds its pin to a leaf of at most 24 sinks.

7.3 Port budgets and hold repair
--------------------------------

The port budgets count from the register whose clock arrival lies nearest
the mean arrival of its clock's registers (section 8 of the integration
notes). That choice depends on the parasitics that are loaded when the SDC is
read. On placement parasitics the clock stage took a register 22 ps early at
SS against the routed layout's, and on the global routes' estimates the
capture clocks of the input registers lie late against it, so that paths
from input ports read hold up to 60 ps lower at FF than on the extraction
(runs r18 and r22). Only the extraction after detailed routing gives the
sign-off's reference within a few picoseconds. Hold on port paths is
therefore left out of the clock stage's repair and the route stage's
repair before detailed routing, and is mended on the extraction.

Hold is mended on the branch of each register pin that misses: the input of
the gate ahead of the pin through which its hold-critical path comes,
passing buffers and inverters, since every path to the pin runs through
them. A cell on the pin itself or on a branch that other pins share also
slows paths that are setup-critical at SS and not hold-critical at FF. On
the enable multiplexer in front of each H-stream register the valid input
drives the select and is the setup-critical path at SS, while the data bit
is the hold-critical one at FF. In release 1.2 a 61 ps cell on a ten-load
branch and the router's own cells at the pin took the worst input path to
+21.9 ps (run r18). Each branch takes the smallest delay cells (HB1 to HB4)
that bring its pin to the hold margin of 5 ps at both corners, up to four,
and only while each cell gains hold at the pin and the setup slack through
the branch stays above a floor (25 ps before detailed routing, 10 ps on the
extraction). Cells placed before routing stand a quarter of the way from
the gate toward the driver of the branch's net, because the rows beside the
east SRAMs' pins have no room for a cell per bit.

The stages then run as follows. The clock stage mends hold on the
register-to-register paths. The route stage mends them again on the global
routes. After detailed routing, the top is extracted, the SDC is read on
the extraction, and hold is mended on the branches of every pin, port paths
included. The flow takes one reference register for both corners, while the
sign-off takes one on the mean at each corner, so port paths aim at 5 ps
plus the flow's register's lead on the FF mean. A pass mends one branch of
each pin, and the hold-critical path of a gate with two input branches
moves to the other once the first is padded, so passes repeat, up to
three, while they add cells. The new cells take legal places, and only the
nets of the new and moved cells are routed again. The router's own repair on the exact
extraction then closes what is left, padding only ends that miss, with
10 ps of setup kept and without taking out buffers.

8 Test and Vt
=============

Scan uses ASAP7 SDFH flops, which have only QN, so chains invert. Each tile has
two chains. The top has sixteen chains, one for each tile. The spine's
core-domain registers are divided by height into sixteen lanes of equal count,
the lower eight for the lower row's chains and the upper eight for the upper
row's. Chain c starts at the west end of its lane beside its scan_in pin, runs
east through the lane's registers, turns into tile c's two chains where it
passes the tile's scan_in pin, and runs on east to its scan_out pin. Each
chain therefore crosses every cut of the spine once. The
AXI4-Lite domain's registers form one segment behind a lockup latch. The
SRAMs' wrapper registers in the end columns belong to the lanes at their
height, like every other spine register. The SRAMs keep their clock in
shift mode and take shifted data on their enables, so their contents are
lost during shift. Scan does not test the SRAMs. Clock
gates are ICG cells behind a wrapper with SE tied to scan_en. SLVT cells are at
most 25% of the cells of every level, and after leakage recovery RVT cells are
at least 30% of the cells of each tile and of the top.

8.1 Leakage recovery
--------------------

Each routed level is recovered by Vt swaps alone (eco/recover.tcl): a cell
goes to its higher-Vt twin of the same footprint where
setup at SS stays above a margin and hold stays at or above 8 ps, in both
modes at SS and FF in one session. Clock tree cells and spare cells stay as
they are, and no wire moves. The recovery's goal is that the recovered
level's own-cell leakage at TT on the workload is at most half of that of
the closed level of the same build (the SRAMs' own leakage aside at the top).

The margin is what separates the recovery's reading of setup from the
sign-off's. The tile keeps 5 ps. The top kept 30 ps from release 1.0 on,
because its recovery read setup apart from the sign-off. Two causes made
that gap (run r22): the router's extraction gives the top's nets about 16%
more capacitance than the sign-off's, and the router's timer adds a delay
where inputs of one gate share a net and switch together, which the
sign-off's timer leaves out (6 ps on one path of the top). The top's
recovery therefore reads the sign-off's own extraction of the closed top,
from the sign-off's parasitics step on that top, and leaves the joint-input
delay out. It then reads release 1.2's closed top within 0.4 ps of the
sign-off at SS and FF, before and after the swaps, and the top takes the
tile's 5 ps.

9 Size and throughput
=====================

9.1 Lane count
--------------

The trial synthesis at two lanes counted 37,701 cells per tile and 17,289 of
the top's own, 620,505 in all against the planned 450,000. The lanes'
multipliers and their pipelines are the only part of a tile that scales with
LANES, and fewer lanes always bring the total down, so one lane is the setting
nearest 450,000. LANES is set to 1. The counts at one lane are listed below.

================ ======== ====== ============ =========================
Level            Cells    Flops  Cell area    Source
                                 (um2)
================ ======== ====== ============ =========================
gavotte_tile     24,893   5,070  3,742        synthesis
gavotte (own)    15,175   4,214               synthesis, RTL of 3b62f77
All levels       413,463                      16 tiles and the top
================ ======== ====== ============ =========================

9.2 Throughput
--------------

The figures below were measured by the testbench's sustained workload at one
lane (six bundles back to back).

================================== ========= =========
Figure                             Measured  Limit
================================== ========= =========
Bundle interval, four blocks       3,905     
Interval per two resource blocks   1,952     2,400
Column step                        20        24
================================== ========= =========

10 Verification
===============

The RTL was frozen at commit 94d0ee1. A later change to it needs a reason from
a sign-off report, a review finding or a failing test. Two have been made:
the spine halves of section 5 (commit 4d6c3eb, for the spine width of run
r04 and the review findings RR-1 to RR-6) and the internal invariant checks,
armed once a reset has been seen (commit 3b62f77, for gate-level runs from a
random start).

10.1 Testbench and model
------------------------

The self-checking top-level testbench was written from the interface
specification by an engineer who did not write the RTL. Its ten runs are
listed below. Every weight beat of every run is compared bit for bit with the
reference model, which the accuracy script holds against floating-point MMSE
(section 2.8).

======================= ====================================================================
Run                     Content
======================= ====================================================================
workload                six random bundles back to back, both figures, interrupt service
backpressure            random gaps on both streams, all four SRAMs full, BUNDLE_CYCLES held
axil                    reset values, access types, strobes, AW and W order, collisions
core_reset              core reset at input and output beats 0, 1, 100 and 255, requests
                        at every cycle around it, odd and even request counts
axil_reset              bus reset alone around requests and in each bus cycle after a taken
                        request, no response rising during it, configuration kept
reset_min               minimum-length resets alone and together in both core phases
framing                 short and long frames, drop count, ENABLE and NOISE_VAR timing
cases                   nine review and extreme cases from tests/cases
drop_saturation         DROP_COUNT stopping at 65,535
======================= ====================================================================

10.2 Coverage and mutants
-------------------------

The sign-off command's coverage and mutation checks were run in the whole
sign-off run of each level, last in run r12. The tile's run tests its
sixteen instances through the top-level bench and draws its mutants from
the tile's modules only. The figures, which repeat those of runs r05 (tile)
and r08 (top), are listed below.

================================ ========== ========== ==========
Figure                           Tile r12   Top r12    Bar
================================ ========== ========== ==========
Lines covered                    99.3%      96.1%      90%
Branches covered                 96.3%      91.9%      90%
Mutants caught, all modules      27 of 30   25 of 30   26
Mutants caught, control logic    19 of 20   17 of 20   14
================================ ========== ========== ==========

The changed RTL of section 5 drew new mutants, and the top's draw misses its
bar by one. The bench now catches a bus response that
rises during a bus reset. Of the five survivors of the top's draw, three
(a look-ahead word bit that is never read, a delay-line stage that tile 11
never reads, and the root's exponent valid without reset) and the control
draw's register read data captured every cycle were proved equivalent at the
block's ports by formal runs listed in tests/formal/README.rst. The control
draw's bundle cycle counter running while idle is not proved: its harness
assumes that the count stays below 61,440, and the run that asserts this
bound on the original had no answer after 40 minutes. For the weight reset
stage stuck high, a formal run proves that every weight SRAM write outside
a core reset is equal, and the comparison at the ports had no answer. The
extra H reads in the Gram preamble are analysed only, without a proof. The
sign-off's own proof, run with four times its usual patience (run r11),
decided none of them.
The tile's survivors (an inverted clock at one clock gate, one bit of
a low accumulator half on the pivot path, a lost reset of a late-slot valid,
the diagonal flag of entry 0 and a tile's exponent delay without reset) are
invisible at the top's ports. Their formal proof did not finish, and the
late-slot valid would need a testbench at the tile's own ports.
