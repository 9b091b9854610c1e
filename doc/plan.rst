=======================
Rona-MXQ specification
=======================

1 Design
========

Rona-MXQ converts a stream of BF16 tiles into OCP microscaling (MX) formats,
in row layout and in column layout at the same time. One block sits in each
compute cluster, between the cluster's tile buffer (south) and a write port
(north). The block is built from eight instances of one hardened partition,
``mxq_slice`` (``u_slice0`` to ``u_slice7``), placed in two columns of four on
either side of a spine that holds the top logic of ``rona_mxq``. There is one
clock, ``clk``, with a period of 941 ps, and one synchronous reset, ``rst_n``.

Every input beat carries 64 BF16 elements, and slice s takes elements 8s to
8s+7. The eight slices therefore fill eight independent 32x32 tiles in lock
step. A slice writes each tile into four SRAM banks while it finds the shared
exponent of each of its 32 row blocks and 32 column blocks. It then reads the
tile back by rows and by columns at once into two sets of eight lanes (the
``LANES`` parameter), which scale, round, saturate and encode. Two packers per
slice fill 64-bit fields, and the top merges the slices' fields into two
credit-based output streams, one per layout. The ports, the configuration
word and the field order are given in the Rona-MXQ interface document.

The element and scale formats follow the OCP Microscaling Formats (MX)
Specification, version 1.0, section 5, and the conversion follows its
section 6, with the choices stated in section 2 below.

2 Number formats
================

2.1 Input
---------

A BF16 input has a sign s, an 8-bit exponent field E and a 7-bit mantissa m.
An element with E = 255 is an infinity or a NaN. An element with E = 0 is a
zero or a subnormal, and a subnormal is read as a zero of the same sign
(denormals are zero).

2.2 Element formats
-------------------

The configuration selects one of the five element formats below for each
slice. MAXC is the largest magnitude code that the block produces, and w is
the code width including the sign.

====  ========  ==  ==========  ====  ====  ======  ===============
code  format    w   mantissa M  bias  emax  MAXC    largest value
====  ========  ==  ==========  ====  ====  ======  ===============
0     E4M3      8   3           7     8     0x7E    448
1     E5M2      8   2           15    15    0x7B    57,344
2     E3M2      6   2           3     4     0x1F    28
3     E2M3      6   3           1     2     0x1F    7.5
4     E2M1      4   1           1     2     0x07    6
5..7  reserved
====  ========  ==  ==========  ====  ====  ======  ===============

A code is the sign in its top bit followed by a magnitude of exponent and
mantissa fields, as in the OCP specification. E4M3 never produces its NaN
codes (0x7F, 0xFF) and E5M2 never produces its infinity and NaN codes
(0x7C to 0x7F and 0xFC to 0xFF), because every result saturates at MAXC.

2.3 Block scale
---------------

A block is 32 elements, one tile row (row block) or one tile column (column
block). Its E8M0 scale S is found from maxE, the largest exponent field E among
its 32 elements, as listed below.

==================  ==================  ==========================
condition           S                   meaning
==================  ==================  ==========================
maxE = 255          0xFF                NaN scale
maxE >= emax        maxE - emax         2^(maxE - 127 - emax)
maxE < emax         0x00                clamped at 2^-127
==================  ==================  ==========================

The scale never reaches 0xFF from a finite block, because maxE is at most 254
there. A block that holds an infinity therefore gets the NaN scale, like a
block that holds a NaN. Zeros and BF16 subnormals take part in the maximum
with E = 0, so a block of zeros has S = 0.

2.4 Element conversion
----------------------

In a block with S = 0xFF every element code is 0. In any other block an
element with E = 0 becomes a zero of its own sign, ``{s, 0}``. Every other
element is converted with the integer steps below, which are exact.

.. code-block:: text

   f      = E - S + bias                  signed, never above emax + bias
   sig    = {1, m}                        8 bits
   sh     = (7 - M) + max(0, 1 - f)
   q      = sig >> sh, rounded (2.5)
   mag    = min(((max(f, 1) - 1) << M) + q, MAXC)
   code   = {s, mag}                      w bits

A result with f <= 0 is an element subnormal. The extra shift 1 - f moves the
significand down, and ``max(f, 1) - 1`` is then 0, so a subnormal that rounds
up to ``1 << M`` becomes the smallest normal without any special case. A
normal result that rounds up to ``2 << M`` carries into the exponent in the
same way. A result below half of the smallest subnormal becomes a zero of the
element's own sign. Saturation is the ``min`` with MAXC, which is applied to
both signs.

2.5 Rounding
------------

The configuration selects one of two roundings for each slice. Nearest-even
takes the guard bit g (bit sh-1 of sig, or 0 when sh-1 is 8 or more) and the
sticky bit t (the OR of the bits of sig below sh-1).

.. code-block:: text

   nearest-even   q = (sig >> sh) + (g & (t | (sig >> sh)[0]))
   stochastic     A = (sig << 16) >> sh
                  q = (A + R) >> 16

R is 16 random bits of the lane. A keeps 16 fraction bits, so for sh of 24 or more
the value is 0 and stochastic rounding gives a zero of the element's sign.

Each of the 16 lanes of a slice has its own LFSR, numbered k = 8 x axis +
lane, with the row axis 0 and the column axis 1. The LFSR is a 32-bit Galois
register of maximal length (period 2^32 - 1) that shifts right.

.. code-block:: text

   shift     s' = (s >> 1) ^ (s[0] ? 0x80200003 : 0)
   use       R = s[15:0], then 16 shifts
   load      s = seed ^ C[k], C[k] = ((k + 1) * 0x9E3779B9) mod 2^32
             a load value of 0 is replaced by 0x00000001

A lane uses one R and moves 16 shifts for every element that it rounds
stochastically. This is every element that the lane receives in a tile whose
rounding is stochastic and whose axis is enabled, whatever its class, so
zeros and the elements of a NaN block also use their R. Elements rounded to
nearest-even do not move the LFSR, and neither do empty advances or stalls.

The seed is loaded only for the first tile that uses a configuration from a
new configuration beat, and the reset configuration counts as new for the
first tile after reset. Later tiles that keep the same configuration continue
the sequence. The load travels with read step 0 of that tile and is applied
when step 0 reaches the rounding stage (L2), in the lanes of both axes whether
or not the axis is enabled, before that element is rounded. This rule answers
two cases of the design review. Tiles that share one configuration beat do not
repeat each other's random numbers, and a tile's last elements are rounded
with its own sequence even when the next tile's load is already in the lanes.
The random numbers therefore depend only on the beats, never on stalls or
traffic gaps.

2.6 Special values and reset values
-----------------------------------

The outcome of each special input and the reset values are listed below.

=============================  ==================================================
case                           outcome
=============================  ==================================================
NaN or infinity in a block     scale 0xFF and every code of the block 0
BF16 zero or subnormal         code ``{s, 0}``, so a negative zero keeps its sign
finite value above the range   saturated to MAXC with its sign
value below the range          zero of its sign after rounding
format codes 5 to 7            the configuration word is dropped for that slice
configuration bits 31:6        ignored
reset configuration            E4M3, nearest-even, both axes enabled, seed 0
LFSRs after reset              loaded with seed 0 for the first tile
=============================  ==================================================

3 Pipeline
==========

The write side runs whenever a beat arrives. The read side moves only on an
advance: the top raises ``rd_adv``, every slice registers it once
(``adv_q``), and every read-side register is clocked through a clock gate
whose enable is ``adv_q`` or the slice reset. The read pipeline therefore
needs no skid buffer, and a stalled output link simply stops the advances.
The stages below are planned at the slow corner (SS, 0.63 V, 100 C), where
941 ps less the 28 ps setup uncertainty leaves 913 ps.

=====  ============================================  ======================
stage  content                                       planned use of 941 ps
=====  ============================================  ======================
W0     slice input register                          station to register
W1     SRAM write, row and column maxima update      8-bit 3-input maximum
W2     block scales at tile end                      8-bit subtract
W3     scale clamp, scale store                      compare and mux
R0     read addresses and rotation selects           step counter decode
R1     SRAM read, rotation, lane input register      about 450 ps
L1     exponent difference, shift amount, class      about 400 ps
L2     shift and round, LFSR use and update          about 650 ps
L3     saturate and encode, lane output register     about 350 ps
P1     barrel shift into the sub-packer field        about 550 ps
P2     field completion, odd delay, field register   about 300 ps
O      slice output register                         register to station
=====  ============================================  ======================

The SRAM read takes 218 ps (240 ps with the 10% derate), and R1 adds one
level of rotation multiplexers and the wire from the banks to the lane input
registers. The top input register leaves 941 - 425 - 28 = 488 ps from the
pins, and the top output register 941 - 470 - 28 = 443 ps to them.

A read step is registered in R0 at one advance and its field reaches the
slice output register eight advances later, in every slice. The top sees the
output slot of an advance five cycles after it raises ``rd_adv`` (advance
register, down station, ``adv_q``, slice output register, up station). Step
0 of a tile is started at the first advance after the tile's scales are
stored, and the buffer is released (``rd_free``) at the advance in which the
SRAM performs the read of step 127.

4 Tile store
============

4.1 Bank map and addresses
--------------------------

A 64-bit word holds a 2x2 square of BF16 elements, so a tile is 16x16 words
(R, C). Word (R, C) holds elements (2R, 2C), (2R, 2C+1), (2R+1, 2C) and
(2R+1, 2C+1) from bit 0 upwards. Each word is stored in bank
b = ((R + C) mod 2) + 2u, where u = 1 if R > C, u = 0 if R < C and u = R mod 2
on the diagonal. Every bank then holds exactly 64 words of a tile. Bit 6 of
the address selects the tile buffer, and bits 5:0 code the unordered pair
{R, C} as listed below.

================  ==========  ==================================
R + C             R           addr[5:0]
================  ==========  ==================================
odd               any         {e[3:1], o[3:1]}, e and o the even
                              and the odd one of R and C
even              even        {lo[3:1], hi[3:1]}
even              odd         {hi[3:1], lo[3:1]}
================  ==========  ==================================

Here lo = min(R, C) and hi = max(R, C). The code is unique within a bank. In
the odd banks the pair {e, o} is recovered directly. In the even banks the
pairs with both indices even have the upper half of the address below the
lower half, the pairs with both odd have it above, and the diagonal has both
halves equal. A word and its transpose share one address in two banks, so
the read side needs two addresses a step.

4.2 Write, read and conflicts
-----------------------------

A beat carries words (R, 2j) and (R, 2j+1), which differ in parity and so go
to two different banks. At read step t (a = t/8, j = t mod 8) the row reader
takes words (a, 2j) and (a, 2j+1), and the column reader takes words (2j, a)
and (2j+1, a). The two row words differ in parity, and each column word is the
transpose of a row word, so it has the same parity and the opposite u. The
four words therefore lie in four different banks. On the diagonal (16 of the
128 steps) one word is wanted by both readers, and it is read once and given
to both. The bank rule is checked by an assertion in the RTL, and the model
tests (``tests/test_model.py``) check the bank map, the address code and the
absence of conflicts over every word and every step of a tile.

A tile arrives as 128 data beats of two words each, so each tile writes 256
words, 64 in each bank. The two words of a beat are written at the edge after
the beat is in the slice input register, one into each of its two banks. No
bank is written in a cycle without a data beat, so a configuration beat, an
idle cycle and a cycle in reset write nothing. A tile cut short by a reset
writes only the words of the beats that it received.

The two tile buffers let tile n be read while tile n+1 is written. A read and
a write in one bank at one edge always belong to different buffers, and each
bank has one read port and one write port, so they never conflict. Tile n is
read only after its whole write and its scales are done and after tile n-1's
128 steps, because the column scales exist only once the whole tile is in.

5 Flow control and throughput
=============================

5.1 Input link
--------------

The top counts the free beat slots of the two tile buffers (256 at reset) and
returns a credit while a slot can be reserved and fewer than 8 credits are
outstanding. A configuration beat gives its slot back on arrival, and
``rd_free`` adds 128 slots. A credit comes back k + 3 cycles after the last
for a sender that sends its beat k cycles after it sees the credit (credit
register, sender, top input register, free-slot count), so 8 credits keep one
beat per cycle for k up to 5.

5.2 Output links
----------------

The top makes an advance only when both output credit counters are non-zero,
and takes one credit from each. The advance moves what already sits in the
last read-side stage into the slice output register, so the slot that a credit
pays for reaches the top output register five cycles later, whatever the depth
of the lanes and packers. A slot with no field in any slice sends no beat, and
its credit is counted again when the slot reaches the top output register, so
it pays for an advance seven cycles after the one that took it. The loop of
one credit is counted below, with the write port returning a credit two
cycles after the beat.

=====  ===========================================================
edge   event
=====  ===========================================================
0      advance register set, one credit taken on each link
1      down station
2      slice ``adv_q``
3      slice output register loaded through the read-side clock gate
4      up station
5      top output register, beat on the pins
7      write port returns the credit (turnaround of two cycles)
8      credit input register
9      credit counter incremented
10     next advance paid by this credit
=====  ===========================================================

The loop is 10 cycles, so 10 credits are the least that keep one advance per
cycle. Sixteen credits leave six cycles for a slower write port or a
registered channel. Because an advance needs a credit on both links, a stall
of one link stops both, and nothing is lost or sent twice.

5.3 Input rate
--------------

In steady state the writer fills one buffer while the reader empties the
other, and the writer waits for the release of the buffer that it fills next.
The cycle of two tiles, from the read of step 0 of tile n to the read of step
0 of tile n+2, is counted below.

===============================================================  ======
interval                                                         cycles
===============================================================  ======
read of step 0 to read of step 127 of tile n (release)           127
release to first beat of tile n+2 in the slice input register    8
first to last beat of tile n+2                                   127
last beat to the read of step 0 of tile n+2 (W1 to W3, R0, R1)   5
total for two tiles                                              267
===============================================================  ======

The release path is the slice's ``rd_free`` register, the up station, the
top's flow control register, the free-slot count, the credit register, the
sender's turnaround, the top input register and the down station. Two tiles
take 267 cycles, so the block accepts 95.88% (133.5 cycles a tile in steady
state) of the lanes' rate of 8 x ``LANES`` = 64 elements per cycle, against
the specification's 15/16 (93.75%, 136.5 cycles a tile). A configuration beat
costs one more input cycle and no slot. For replayable tiles the rate is
95.52% (134.0 cycles a tile with a configuration beat ahead of each; run r23
of the run records). The testbench prints ``FIGURE input_rate_pct`` over tiles
2 to 12 of a workload of back-to-back tiles. Tile intervals alternate between
a short and a long one, and that window holds one more short interval than
long ones, so its figure reads about 0.3 points above the steady state.

6 Reset
=======

``rst_n`` is registered once at the top and reaches each slice through the
down station of its row, so the top, the stations and the slices leave reset
in that order. Control registers have a synchronous reset and data-path
registers have none. Edge 1 below is the first edge that samples ``rst_n``
low at the pin, and N is the number of cycles it stays low.

=============================  ==================  =======================
register                       low after edges     clears control bits at
=============================  ==================  =======================
top reset register             1 to N              edges 2 to N+1 (top)
station reset register         2 to N+1            edges 3 to N+2
slice reset register           3 to N+2            edges 4 to N+3
=============================  ==================  =======================

Three conditions set the minimum length.

* The read side gets its reset through the clock gates, whose enable includes
  the slice reset, so it is cleared even when no advance is made. One cycle
  of reset gives one gated edge (edge 4).
* A slice output (field valid or ``rd_free``) loaded at edge 3, the last edge
  before the slice's own reset acts, is sampled by the up station at edge 4.
  The station clears its control bits at edges 3 to N+2, so N >= 2 drops it.
* The tile buffer and the write port see the link-up level fall after edge 1
  and may take two cycles to stop their beats and credits. A pulse that they
  send before then is captured by the top's input or credit register at edge
  4 at the latest and would be counted at edge 5. The top clears these
  registers at edges 2 to N+1, so N >= 4 drops it.

The minimum reset length is therefore 4 cycles of ``rst_n`` low at the pin,
and the block works for any longer reset. The link-up level rises once every
slice has left reset, no earlier than edge N+3, and the credits return after
it as the Rona-MXQ interface document describes.

7 Floorplan and clocking
========================

7.1 Placement
-------------

Slice s is placed in row s/2, with row 0 at the south next to the input pins.
Even slices form the west column and are mirrored (MY), odd slices form the
east column, so every slice has its signal pins on the edge that faces the
spine. The items of the floorplan are listed below.

=============  ==============================================================
item           plan
=============  ==============================================================
slice          rectangle at 56% utilization, aspect 1:1 to 1:1.5 (8.2)
SRAMs          two stacks of two banks (67.2 um each) on the slice's far
               side, pin edges facing each other across the write, rotation
               and lane-input logic
channels       4 um between slice rows and at the die edge, never over 8 um
spine          about 56 um (8.3), input register at its south end, output
               registers at its north end, stations beside each slice row
die            2 x slice width + spine + 8 um wide, 4 x slice height + 20 um
               tall (about 224 x 440 um for an 80 x 105 um slice)
pins           ``in_*`` on the south edge and ``out_*`` on the north edge,
               each spread over about 64 um around the spine, with ``clk``,
               ``rst_n`` and ``scan_*`` on the west edge
layers         slice M1 to M6, top M1 to M7, M8 and M9 for power
power grid     slice M1 rails with M5 and M6 straps and its supply pins
               on the M6 straps, top M8 and M9 over the die, joined to each
               slice's M6 straps through M7 at every crossing
=============  ==============================================================

The vertical buses run in the spine rather than as feedthroughs, because a
feedthrough would exist in all eight instances of the one master and would
take the slice's M5. M7 over the slice columns, entering the spine in the
channels, is the reserve.

7.2 Clock, reset and scan
-------------------------

The clock enters on the west edge in the middle channel and is driven from the
centre of the spine. The top tree balances the slices' clock pins, allowing
for the insertion delay in their timing views, against the station registers,
so that a station and the slice register it talks to differ by at most 30 ps
at any corner. Each SRAM bank has its own clock gate per clock, enabled when
the bank is read at an advance or written. A gated clock rises only at a
rising edge of ``clk``.

Scan is full, with muxed-D scan flops and the clock gates' test enable on
``scan_en``. Each slice has 4 chains of about 1,100 flops, stitched by
location, and the top has 4. In the ``shift`` mode the clock runs at 10 ns
with ``scan_en`` high.

8 Budgets
=========

8.1 Latency
-----------

The path down is the top input register, the down station and the slice
input register, and the path up is the slice output register, the up station
and the top output register. Each is 2 cycles and the same for every slice,
against the specification's limit of 5. A second station at mid height,
which makes 3 cycles, is the answer if the long hop (about 350 um) has less
than 10% of the period in slack in the routed flat timing at the slow corner,
which is the figure that sign-off judges.

Slack at placement does not decide it. At placement the hop has had only
slew repair, with the weakest repeaters and no setup repair, and its wires
take the platform's mixed resistance, while the routed hop runs mainly on M5
and M7 behind repeaters sized by the setup repair after the clock tree. Both
repairs hold at sign-off. The clock does not help the hop, because the
tree clocks the row-3 station ahead of the input register.

8.2 Slice outline
-----------------

The outline follows from the standard-cell area of the first synthesis. With
A_cells the cell area and A_sram the area of the four banks with their halos,
the outline is found as below.

.. code-block:: text

   A_slice = A_cells / 0.56 + A_sram
   W = sqrt(A_slice / k),  H = k x W,  1.0 <= k <= 1.5
   H >= 67.2 um + halos    (one stack of two banks)

The figure is set from the first synthesis. The first estimate, 25,000 cells,
gave about 8,400 um2 (for example 80 x 105 um). No outline of that area with an
aspect within 1:1.5 has a side over 112 um, which is why the banks are in two
stacks. The synthesized slice (run r01) has 3,415 um2 of cells with their scan
flops, which gives a core of 79.0 x 103.7 um at an aspect of 1.31 and 56.0%
utilization, inside an outline of 81.2 x 105.8 um.

8.3 Spine and pin edges
-----------------------

Each slice sends 2 x (1 + 64 + 8) = 146 bits up, and each row adds one
``rd_free``. Above the top slice row the spine carries 8 x 146 + 4 = 1,172
bits. Between the two upper rows it carries the outputs of six slices
(6 x 146 + 3 = 879) and the inputs of the top row (2 x 130 + 2 = 262), about
1,140 bits. The vertical layers give the tracks below.

=====  ==========  ===============  ===============
layer  pitch (nm)  tracks per um    tracks in 56 um
=====  ==========  ===============  ===============
M5     48          20.8             1,167
M7     64          15.6             875
total                               2,042
=====  ==========  ===============  ===============

1,172 bits take 57% of the 2,042 tracks, which leaves the rest for the
station and register pins and for power. A 40 um spine (1,458 tracks) would
be 80% full, so the spine is about 56 um. At the ends the pins sit at two
tracks on M5 and M7, 18.2 pins per um. The south edge has 1,028 pins (56 um)
and the north edge 2 x 587 = 1,174 (64 um), so each end spreads its pins over
about 64 um.

The spine is sized on the M5 and M7 tracks alone. The router also takes M3
in the spine, because its one layer range for signal nets (M2 to M7) cannot
be narrowed for a single net, so the tracks above are a lower bound. The
bus plan gives the layers that carry each segment's wire.

8.4 Static IR drop
------------------

The specification's limit is 3% per rail for the two levels together, because
their drops add. It is split as 1.0% inside a slice and 2.0% in the top grid.
Each SRAM counts as sign-off counts it, the Liberty power of its clock pins
(about 4 to 6 mW per bank at this clock) plus 2.0 mW. Four banks then draw 23
to 31 mW per slice instead of 8 mW, so each bank's clocks are gated when it is
not accessed, and the slice's supply pins are its M6 straps, fed from the top
grid at every crossing, which keeps the slice's own drop local.

The chip's bumps stand on a 40 um grid over the block, with VDD and VSS
alternating like a checkerboard, so each rail has a bump every 56.6 um on the
diagonal, one for every 3,200 um2. A bump's pad is about 16 um across and
lands on every M9 strap of its own net that passes under it. Sign-off takes
points 4 um apart along those straps, within the pad, as the supplies'
sources, and the grid has no other feed.

The block draws 322 mW at 0.7 V, which is 0.46 A per rail on a die of
226.6 x 443.9 um, or about 14 mA per bump. M8 and M9 have 0.4 ohm a square,
so straps of width w at a pitch p per net spread the current like a sheet of
0.4 p / w ohm a square. The layers of the grid are listed below.

=====  ==========  =============  ===================  ====================
layer  width (um)  pitch per net  offset of VSS, VDD   where
=====  ==========  =============  ===================  ====================
M9     2.0         8.0 um         2 um, 6 um mod 8     whole die
M8     2.0         8.0 um         2 um, 6 um mod 8     whole die
M7     0.544       2.16 um        0.54 um either side  over each slice
                                  of its centre line
M7     0.544       10.8 um        as before            spine and channels
=====  ==========  =============  ===================  ====================

The width of 2.0 um on M8 and M9 is the largest that the deck allows. At 8 um
per net the two nets alternate every 4 um with 2 um between them, and each
layer spreads at 1.6 ohm a square instead of 5.4 ohm for 1.6 um straps at
21.6 um. The offsets follow the bumps, which stand at 20 um plus multiples of
40 um, so that every pad covers exactly two straps of its own net (at -6 and
+2 um from a VDD bump, at -2 and +6 um from a VSS bump).

Sign-off draws each slice's 37 mW at the middle of its M6 pins, so the whole
current of a slice flows along the pins to the slice's centre line. M7 over
the slices therefore covers half of the layer, in straps of 0.544 um (its
widest) at 2.16 um per net, with one strap of each net 0.54 um from that
line. The spine keeps M7 at 10.8 um per net, which leaves its tracks to the
vertical buses, and the top routes without overflow or violations.

The drops of each step are given below (run r09 of the run records). The
first row is the top's full sign-off before the change, and the others come
from sign-off's power and ir checks on the top rebuilt from its floorplan with
each grid. The last grid gave the same figures at commit ``fb0f302``, with the
ECO stage in the flow.

==================================================  =====  =====  ============
grid                                                VDD %  VSS %  worst at
==================================================  =====  =====  ============
M8, M9 1.6 um at 21.6 um, one feed point per bump   9.63   9.63   u_slice1, 6
M8, M9 2.0 um at 8 um, feed points under each pad   2.15   2.21   u_slice3, 1
as above, with M7 at 2.16 um over the slices        1.23   1.34   u_slice6, 0
==================================================  =====  =====  ============

The slices of the west column are the worst, because their centre lines lie
15 to 25 um from the nearest column of bumps, where the east column's lie on
one. With the slice's own 0.39%, the worse rail comes to 1.73% of the
specification's 3%.

8.5 Cells
---------

The first estimate was 25,000 cells per slice (mostly lanes and packers) and
14,000 at the top (stations, configuration decoder, output merge), 214,000 in
all. The first synthesis (run r01) gave 20,674 cells per slice with
``LANES`` = 8, and 9,031 at the top, so about 175,000 in all. ``LANES`` stays
at 8, because 4 lanes per axis would take the slice further from the
estimate and halve the throughput. The planned size is therefore 20,700
cells per slice and 9,000 at the top. Both counts are lower than estimated
because the lanes need no multiplier and the packers share one barrel
shifter per sub-packer, and because the top's stations are plain registers
with few gates between them. The specification's limits plan 50,000 cells
per slice and 28,000 at the top, and the synthesized netlists stay well
inside 1.5 times those figures.

8.6 Summary
-----------

The budgets are summarized below.

===================  ==========================================================
budget               value
===================  ==========================================================
period               941 ps, uncertainty 28 ps setup and 8 ps hold
corners              setup at SS 0.63 V 100 C, hold at SS and FF
port delays          425 ps input (south), 470 ps output (north)
latency              2 cycles down and 2 up, equal in every slice (limit 5)
slice outline        56% utilization, aspect 1:1 to 1:1.5, set from synthesis
spine                about 56 um, 57% of M5 and M7 tracks
static IR drop       1.0% slice and 2.0% top, 3% per rail in all
credits              8 input, 16 per output link
input rate           95.88% (133.5 cycles a tile in steady state; limit 93.75%)
minimum reset        4 cycles
SLVT                 at most 35% of cells
cells                20,700 per slice and 9,000 top (limits 50,000 and 28,000)
===================  ==========================================================
