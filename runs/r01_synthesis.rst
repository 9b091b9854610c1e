===================
r01 First synthesis
===================

1 Run
=====

Run r01 synthesized both levels from commit ``bcb7657``, the slice first and
then the top with the eight slices as boxes. The synthesis reports now in
``build/`` come from later builds, so the figures below are those of r01
itself and not of the files in the build folder.

2 Size
======

The cell counts of r01 are compared below with the estimate of the Rona-MXQ
specification (section 8.5) and with the counts planned in the
specification's limits.

===============================  ===========  ===========
figure                           mxq_slice    rona_mxq
===============================  ===========  ===========
cells (r01)                      20,674       9,031
registers (r01)                  5,086        4,459
standard-cell area, um2 (r01)    4,145        1,510
estimate                         25,000       14,000
planned in the limits            50,000       28,000
===============================  ===========  ===========

The top count leaves out the eight slice boxes. The content of the slice in
r01 is listed below.

==========================  ==========
slice content (r01)         value
==========================  ==========
clock gates                 11
SRAM macros                 4
inverters                   4,520
RVT cells                   93.9%
LVT cells                   6.1%
SLVT cells                  0
==========================  ==========

3 Timing
========

By ideal clocks and before any buffering, the worst setup slack of r01 was
-27.0 ps in the slice (total -276 ps) and +43.2 ps at the top. The estimate
of the layout that synthesis adds (wires, clock tree and port buffers) met
the 941 ps period in the slice with 2 ps to spare. The ten worst slice paths
end in the L1 stage of the lanes and in the load of the lane LFSRs. These
paths were left to the repairs of the layout flow, which met them (r03a,
+71.1 ps setup at sign-off).

In an earlier synthesis build, before the load register was buffered, the
worst path ran from the L1 load register of column lane 6, with 34 pins on
its output, into that lane's LFSR, as the path report of that build shows.

.. code-block:: text

   Endpoint g_col_lane[6].u_lane.u_lfsr.state[30]$_SDFF_PP0_/D, slack -34.7078
   Startpoint g_col_lane[6].u_lane.l1_load$_SDFF_PP0_/CLK, rising edge of clk

4 Decision
==========

``LANES`` stays at 8. The slice of r01 is the closest of the possible sizes
to the estimate of 25,000 cells. With 4 lanes per axis the lane and packer
logic would be about half as large, while the tile store, the block maxima
and the read sequencer would stay, so the slice would move further from the
estimate. The cell budget of the specification is to be set from the counts
of r01, and the slice outline follows from the cell area of synthesis as
section 8.2 of the specification derives it.

5 Not checked
=============

Section 8.5 of the Rona-MXQ specification still gives the estimate of 25,000
and 14,000 cells and has not yet been set from r01. The top of r01 counts
the slices as boxes without timing, so its slack says nothing of the paths
into and out of the slices. Those were first timed with the slice views in
r06.
