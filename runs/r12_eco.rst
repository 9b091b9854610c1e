=================================================
r12 Round-up scale rule as an ECO on the slice
=================================================

1 Runs
======

Runs r12a to r12h made the ECO of release 1.1 on the routed slice of release
1.0 (run r11), each from the same start database and the same patched
netlist, with the ECO script as it stood at the time. Each run took about 4
minutes on four threads. The patched RTL was synthesized as release 1.0's
was, and its cell count against 1.0's is the size of the change.

.. code-block:: text

   mxq_slice 1.0 synthesis   20,674 cells, 5,086 flops
   mxq_slice 1.1 synthesis   21,994 cells, 5,293 flops, worst slack by the layout estimate +13 ps

Before anything was placed the script measured the free sites around the
block maxima: a window of 61.2 x 31.9 um over the column and row maximum
registers held 896 um2 of cells and 719 um2 of fillers, against 217 um2 for
all 1,728 cells that the netlist change adds. The ECO could therefore be
placed without moving a start cell, and no rebuild inside 1.0's outline was
needed.

The picture shows where the 2,059 cells of run r12h went (red), over the
start cells (grey) and the register files (blue); it was drawn by
``scripts/eco_picture.py`` from the DEF of 1.0 and of the ECO. Most of them
lie around the block maxima at the north-west, next to the input pins.

.. image:: pictures/mxq_slice_eco1_cells.png
   :width: 220
   :alt: cells that the ECO added to the slice

2 Netlist change
================

Taken on as it was, the patched netlist turned all 5,086 scan flops back
into plain flops, because it has none, and replaced 6,155 cells:

.. code-block:: text

   Registers, blocks and cells that pair by name: 207 come, 0 go, 5086 change their kind
   Of 52480 cells 6155 go and 6818 come

``eco/keep_scan.py`` now gives the patched netlist each released flop's scan
master, enable and chain neighbour before the layout takes it on. The change
then adds 1,728 cells (1,199 gates, 207 flops and 322 inverters where new
logic reads a released flop's inverted output) and removes 32 inverters,
those between the read side's scale registers, whose input the patch
rewires.

3 Repair and clock
==================

The first run (r12a) left the new paths 20 ps short after extraction
(``in_data_q[41]`` to ``column_class[20]``, -19.7 ps), 34 ps worse than
at global route. Aiming 35 ps beyond the clock (r12b) made repair buffer
released nets of lane paths too, and a lane path
(``l2_random[4]`` to ``out_code[7]``) fell to -44 ps. Repair now keeps
every released net that only joins released cells as it is, and aims 35 ps
beyond the clock on the new logic alone: setup +22.3 ps and hold +8.5 ps
after extraction, the worst paths being 1.0's own.

Each new flop first hung on a copy of its leaf buffer, driven from the
leaf's parent net, so that no leaf of 1.0's tree gained a load. The copies
loaded the nets above them, and the slice's port timing views moved by up
to 39 ps in the tree's shortest insertion and 10 ps at the ports. The new
flops now go on existing leaves that clock no port register, at most 12 to a
leaf. Balanced scan chains put long scan wires across the slice, which
coupled 4.5 fF onto the clock trunk; a new flop now joins the chain with the
most room among the released flops within 10 um, and a buffer goes on each
scan wire longer than 5 um.

The table gives the largest change of a port arc between the views of 1.0
and of the ECO's slice, and the capacitance that the 47 nets of the slice's
clock trunk gained, from the finish stage's extraction.

======  ==================================================  ==========  =========  ===========
run     ECO clock and scan                                  slow (ps)   fast (ps)  trunk (fF)
======  ==================================================  ==========  =========  ===========
r12d    leaf buffer copies, balanced chains                 39.2        19.5       not read
r12e    existing leaves, at most 8 new flops, balanced      11.5        5.8        15.2
r12f    at most 12 to a leaf, chains within 10 um           9.0         4.6        12.1
r12g    released wires kept on the nets that gain loads     11.7        5.6        11.6
r12h    buffers only on scan wires over 5 um                11.2        5.4        11.0
======  ==================================================  ==========  =========  ===========

No change of method took the trunk's gain much below 11 fF. It is 7.9 fF of
capacitance to ground, which the wires that the ECO adds or reroutes around
the trunk give, and the rest is coupling to those wires. Keeping the released
wires of the nets that gain loads (r12g) took the overflow of the first
incremental global route from 7 gcell edges to none, but the router still
took off parts of the wires of 836 nets. The port registers' clock arrives about 7 ps later at slow
(``col_valid_q`` 272.6 ps in 1.0, 280.0 ps after r12e), which moves every
output arc later and every input hold requirement up. In flat timing with
the top of 1.0 (r12h) the station to slice clock check gave 29.1 ps against
30 ps, and flat setup and hold stayed at +23 and +8 ps.

4 Top
=====

The top's finish script of 1.0, run again on 1.0's routed top with the new
slice views, wrote a DEF, netlist and SPEF equal to 1.0's byte for byte. The
frozen check refuses a start that equals the final layout (``frozen.start is
the final layout itself``), so the top's configuration takes 1.0's last
routed database ahead of its fill as the start. Against it the check found
no change of netlist, placement, clock tree, pins or outline, and no net
rerouted.

5 Not done
==========

The clock trunk's gain was not removed: the router offers no way to keep
new wires off given nets in an incremental route, and the trunk's own cells
are start cells that the ECO may not resize. The release's figures are
those of run r13.
