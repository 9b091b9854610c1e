==================
Rona-MXQ interface
==================

1 Design
========

Rona-MXQ takes BF16 tiles on one credit-based input link from the cluster's
tile buffer and sends the same tiles, quantized to an MX format, on two
credit-based output links to the write port, one in row layout and one in
column layout. Inside, eight slices (``u_slice0`` to ``u_slice7``) each own an
8-element share of every input beat and a 64-bit share of every output beat.
All ports are synchronous to ``clk``, and ``rst_n`` is a synchronous reset,
active low. The element codes and block scales are defined in the Rona-MXQ
specification, section 2.

2 Top ports
===========

The ports of ``rona_mxq`` are listed below. Every input and output is
registered next to its pins, apart from ``clk``, ``rst_n``, ``scan_en`` and
the scan chains.

===================  ===  =====  =====  ===================================================
port                 dir  width  edge   function
===================  ===  =====  =====  ===================================================
``clk``              in   1      west   clock, 941 ps (``func``), 10 ns (``shift``)
``rst_n``            in   1      west   synchronous reset, active low
``scan_en``          in   1      west   scan shift enable and test enable of the clock gates
``scan_in``          in   36     west   chains 4s to 4s+3 belong to slice s, 32 to 35 to the top
``scan_out``         out  36     west   same numbering, low until the chains are stitched
``in_valid``         in   1      south  beat present
``in_type``          in   1      south  0 data beat, 1 configuration beat
``in_data``          in   1024   south  element e in bits 16e+15 to 16e
``in_credit``        out  1      south  one pulse returns one input credit (8 in all)
``in_link_up``       out  1      south  link-up level (6.3)
``out_row_valid``    out  1      north  row beat present
``out_row_data``     out  512    north  field of slice s in bits 64s+63 to 64s
``out_row_scale``    out  64     north  E8M0 scale of that field in bits 8s+7 to 8s
``out_row_mask``     out  8      north  bit s set when slice s has a field in this beat
``out_row_credit``   in   1      north  one pulse returns one row credit (16 in all)
``out_row_link_up``  out  1      north  link-up level (6.3)
``out_col_valid``    out  1      north  column beat present
``out_col_data``     out  512    north  as ``out_row_data``, column layout
``out_col_scale``    out  64     north  as ``out_row_scale``, column layout
``out_col_mask``     out  8      north  as ``out_row_mask``, column layout
``out_col_credit``   in   1      north  one pulse returns one column credit (16 in all)
``out_col_link_up``  out  1      north  link-up level (6.3)
===================  ===  =====  =====  ===================================================

3 Slice ports
=============

The ports of ``mxq_slice`` are listed below. Every slice input goes straight
into a register and every slice output comes straight from one. ``LANES`` is
8, and any other value is rejected at elaboration.

=================  ========  ======  ======================================================
port               dir       width   function
=================  ========  ======  ======================================================
``clk``            in        1       clock
``rst_n``          in        1       reset from the row's down station, registered once
``scan_en``        in        1       scan shift enable
``scan_in``        in        4       four chains
``scan_out``       out       4       four chains, low until stitched
``in_valid``       in        1       beat present, from the down station
``in_type``        in        1       0 data, 1 configuration word
``in_data``        in        128     element i in bits 16i+15 to 16i, or the
                                     configuration word in bits 63 to 0
``rd_adv``         in        1       read-side advance, from the down station
``rd_free``        out       1       one-cycle pulse, a tile buffer has been released
``row_valid``      out       1       one-cycle pulse, ``row_field`` holds a field
``row_field``      out       64      row-layout field
``row_scale``      out       8       E8M0 scale of the row field's block
``col_valid``      out       1       one-cycle pulse, ``col_field`` holds a field
``col_field``      out       64      column-layout field
``col_scale``      out       8       E8M0 scale of the column field's block
=================  ========  ======  ======================================================

A slice sees every input beat two cycles after the top input register, and
every slice output reaches the top output register two cycles after the slice
output register, in every slice.

4 Input stream
==============

4.1 Data beats and tile order
-----------------------------

A tile is 128 data beats, and each slice builds its own 32x32 tile from its
share of them. Element i (0 to 7) of the slice's share of beat b (0 to 127) is
tile element (row, column) given below.

.. code-block:: text

   row    = 2 * (b / 8) + i / 4
   column = 4 * (b mod 8) + i mod 4

Beat b therefore carries a 2x4 patch, rows 2(b/8) and 2(b/8)+1 by columns
4(b mod 8) to 4(b mod 8)+3. The tile boundary is counted from the first data
beat after reset, and configuration beats do not count.

4.2 Configuration beats
-----------------------

A configuration beat (``in_type`` = 1) carries one 64-bit word per slice, in
bits 128s+63 to 128s of ``in_data``. The rest of each 128-bit share is
ignored. The word has the fields below.

=====  =========  ========================================================
bits   field      values
=====  =========  ========================================================
2:0    format     0 E4M3, 1 E5M2, 2 E3M2, 3 E2M3, 4 E2M1, 5 to 7 reserved
3      rounding   0 nearest-even, 1 stochastic
4      row        1 enables the row axis
5      column     1 enables the column axis
31:6   reserved   ignored
63:32  seed       LFSR seed
=====  =========  ========================================================

A word with a reserved format is dropped for its slice, and the other slices
take their own words. A configuration takes effect at the first data beat of
the next tile and stays with that tile through its read. A disabled axis
produces no fields for the tile. The state that each slice keeps is listed
below with its reset value.

=====================  =========================================  =======================
state                  function                                   reset value
=====================  =========================================  =======================
pending configuration  last accepted word, used by the next tile  E4M3, nearest-even,
                                                                  both axes, seed 0
reload flag            set by an accepted word, cleared when a    set
                       tile takes the pending configuration
tile configuration     one per tile buffer, with its reload flag  none
lane LFSRs             16 per slice, one per lane and axis        loaded by the first tile
=====================  =========================================  =======================

5 Output streams
================

5.1 Beats
---------

Each advance of the read side makes one output slot per link. A slot in which
at least one slice has a field is sent as a beat (``out_row_valid`` or
``out_col_valid`` high) with bit s of the mask set for every slice s that has
a field. The data and scale bits of a slice whose mask bit is 0 are undefined
and must be ignored. A slot with no field in any slice is not sent and does
not use a credit. All fields of one beat come from the same advance, so they
belong to the same read step in every slice. The links carry no tile marker.
A tile's beats on a link are the slots of section 5.3 in which a slice with
that axis enabled completes a field, so the write port counts them from the
tile's configuration, and a tile with no field on a link sends no beat there.

5.2 Blocks and fields
---------------------

Row block r is tile row r, with element k in column k. Column block c is
tile column c, with element k in row k. The 32 codes of a block form a string
of 32w bits, code k in bits wk+w-1 to wk, and field f is bits 64f+63 to 64f
of that string. Its scale is the block's scale. The codes held by each field
are listed below.

======  =====  ===========================  ===========================  ============================  ===========
format  width  field 0                      field 1                      field 2                       field 3
======  =====  ===========================  ===========================  ============================  ===========
E4M3    8      codes 0 to 7                 codes 8 to 15                codes 16 to 23                codes 24 to 31
E5M2    8      codes 0 to 7                 codes 8 to 15                codes 16 to 23                codes 24 to 31
E3M2    6      codes 0 to 9, bits 3:0 of    bits 5:4 of code 10, codes   bits 5:2 of code 21, codes
               code 10                      11 to 20, bits 1:0 of 21     22 to 31
E2M3    6      as E3M2                      as E3M2                      as E3M2
E2M1    4      codes 0 to 15                codes 16 to 31
======  =====  ===========================  ===========================  ============================  ===========

5.3 Field order
---------------

The read takes 128 steps a tile. At step t (a = t/8, j = t mod 8) each axis
reads four elements of block 2a and four of block 2a+1, elements 4j to 4j+3
of both. Lanes 0 to 3 of the row axis take row 2a and lanes 4 to 7 take row
2a+1, with lane l on column 4j + l mod 4. The column axis does the same with
columns 2a and 2a+1. Field f of a block is complete at the first step j whose
elements fill it, as listed below.

======  =========================
width   steps j completing fields
======  =========================
8       1, 3, 5, 7
6       2, 5, 7
4       3, 7
======  =========================

A field of the even block (2a) is emitted in the slot of its completing step
8a + j. A field of the odd block (2a+1) is emitted one slot later, in the slot
of step 8a + j + 1. The last field of block 31 is therefore emitted with the
advance after step 127, which is step 0 of the next tile or an empty advance.
Step 0 of a tile never completes a field, so each slice emits at most one
field per axis in each slot. Both axes follow the same order, with row blocks
on the row link and column blocks on the column link.

5.4 Examples
------------

The first 16 steps of one slice and one axis are listed below for each
width. Bn Fm is field m of block n. Step 0 carries the last field of the
previous tile (B31 F3, B31 F2 or B31 F1) when there is one.

====  ============  ============  ============
step  E4M3, E5M2    E3M2, E2M3    E2M1
====  ============  ============  ============
0     previous      previous      previous
1     B0 F0
2     B1 F0         B0 F0
3     B0 F1         B1 F0         B0 F0
4     B1 F1                       B1 F0
5     B0 F2         B0 F1
6     B1 F2         B1 F1
7     B0 F3         B0 F2         B0 F1
8     B1 F3         B1 F2         B1 F1
9     B2 F0
10    B3 F0         B2 F0
11    B2 F1         B3 F0         B2 F0
12    B3 F1                       B3 F0
13    B2 F2         B2 F1
14    B3 F2         B3 F1
15    B2 F3         B2 F2         B2 F1
====  ============  ============  ============

A tile with both axes enabled gives 128 fields per axis in E4M3 and E5M2, 96
in E3M2 and E2M3 and 64 in E2M1. Across slices with different formats, the
mask of each slot tells which slices have a field. For example, with slice 0
in E4M3 and slice 1 in E2M1, the slot of step 1 has mask 0x01 and the slot of
step 3 has mask 0x03.

6 Credits and link-up
=====================

6.1 Input link
--------------

The input link has 8 credits. Every beat, data or configuration, uses one, and
a beat may be sent in the first cycle after its credit arrives. The block
returns a credit only while it can reserve a beat slot in its two tile
buffers (256 slots), and it releases 128 slots after the read of each tile. A
configuration beat gives its slot back when it arrives.

6.2 Output links
----------------

Each output link has 16 credits, and every beat uses one. The block makes an
advance only when it holds a credit on both links and takes one from each, so
it never sends a beat without a credit. The credit of a slot that carries no
field is kept by the block (specification, section 5.2). The write port may
return a credit from the cycle that shows its beat, and its first credits
from the first cycle that shows link-up high.

6.3 Reset and link-up
---------------------

The sender on every link holds no credit after reset, and the receiver returns
its whole count once the logic behind it has left reset. ``in_link_up``,
``out_row_link_up`` and ``out_col_link_up`` carry one registered level. It is
low from the first cycle after ``rst_n`` is sampled low until every slice has
left reset, and high after that. The behaviour around a reset is given below.

=========================  ===================================================
phase                      behaviour
=========================  ===================================================
``rst_n`` low              ``in_valid`` and returned output credits are
                           ignored, and ``in_credit`` and both output valids
                           are low from the second cycle after ``rst_n`` is
                           sampled low until link-up rises
link-up low                the tile buffer drops the input credits it holds
                           and restarts at a tile boundary, so its next data
                           beat is beat 0 of a tile and every slice is back at
                           the reset configuration
link-up low                the write port discards what it holds of a partial
                           output tile and keeps its 16 credits per link
link-up rises              the block pulses ``in_credit`` 8 times, one per
                           cycle, and the write port returns 16 credits on
                           each output link
=========================  ===================================================

``rst_n`` must stay low for at least 4 cycles, and any longer reset works. A
reset of the tile buffer or of the write port alone is not supported. The
system resets the block whenever either neighbour is reset. Shift leaves
every register undefined, so the functional inputs are don't-care while
``scan_en`` is high, and a reset of at least 4 cycles must follow before the
links are used.

7 Where requests meet
=====================

The outcome of every case in which two requests meet on one resource, or in
which a request arrives out of the normal order, is listed below.

====================================  =================================================
case                                  outcome
====================================  =================================================
configuration beat in mid-tile        the current tile is unchanged, and the
                                      configuration takes effect at the next tile
several configuration beats           the last before the tile's first data beat wins,
                                      for each slice separately
reserved format in a configuration    dropped for that slice, which keeps its pending
                                      configuration and its reload flag
configuration beat and beat slots     uses an input credit and no slot
tiles after one configuration beat    the first reloads the LFSRs, and the later ones
                                      continue their sequence
LFSR load and the previous tile       the previous tile's last elements are rounded
                                      with the old sequence, and the load is applied
                                      before step 0 of the new tile is rounded
both readers on one word              read once and given to both (the diagonal,
                                      steps with a = 2j or a = 2j+1)
read and write in one bank            always in different buffers, both performed
writes to a released buffer           the buffer is released at the read of step 127,
                                      before any beat of the new tile can reach it
stall of one output link              both links stall, because an advance needs a
                                      credit on each, and nothing is lost or repeated
last field without a next tile        sent with the next advance, which is made
                                      whenever both links have a credit
beat sent without a credit            protocol violation with an undefined outcome
beat or credit in reset               ignored while ``rst_n`` is low
reset in mid-traffic                  partial tiles are discarded on both sides, and
                                      the links restart as in 6.3
reset of a neighbour alone            not supported, the system resets the block too
====================================  =================================================
