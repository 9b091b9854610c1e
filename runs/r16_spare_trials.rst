=================================================
r16 Trials of release 2.1, spare cells
=================================================

1 Runs
======

Runs r16a to r16i built release 2.1, the 1,200 MHz grade with spare cells,
in development build folders with ``FLOW_GRADE=1200`` and ``FLOW_SPARES=1``
(eight threads a stage, eight sign-off jobs). The flow's spare step was
still being written for r16a to r16g, so those rows give the working tree
that led to the commit named. A whole release, both levels from synthesis
to GDS, took about six minutes, a slice sign-off about 20 minutes and a top
sign-off about 25. The release run of 2.1 is r18.

====  ===========  =========  ==========================================  ======  ======  ==========================
run   commit       level      what it tried                               setup   hold    result
====  ===========  =========  ==========================================  ======  ======  ==========================
r16a  ``942b26d``  mxq_slice  square grid of 18 um, reach 11.5 um         +35.1   -2.2    38 clusters, 742 cells
r16b  ``942b26d``  mxq_slice  lattice of 18 x 15.6 um, lines shifted      +35.1   -2.2    34 clusters, 710 cells
r16c  ``942b26d``  mxq_slice  lattice of 20 x 17.3 um, to GDS             +14.4   +9.9    27 clusters, 537 cells
r16d  ``942b26d``  rona_mxq   first top with spares                       n/a     n/a     stopped in placement
r16e  ``942b26d``  rona_mxq   cells over the slices left out, to GDS      +57.4   +12.4   spare reach 76.7 um
r16f  ``942b26d``  both       every row covered                           n/a     n/a     clock 27.8 ps (top report)
r16g  ``942b26d``  both       spare flops off the station leaves          +19.1   +8.4    spare check passes
r16h  ``942b26d``  mxq_slice  sign-off of r16g                            n/a     n/a     9 checks fail
r16i  ``8476fb2``  both       sign-off with record, flat timing           +33.5   +10.8   slice and top PASS,
                                                                                          port registers to 273 ps
r16j  ``b10a908``  both       spare flops beside the nearest net's pin    +9.3    +10.3   top skew 591 ps
r16k  ``b10a908``  both       nearest low net, tree built without spares  +15.9   +10.3   CLOCK 25.5 ps, slice -17 ps
r16l  ``b10a908``  both       the top's tree alone without spares         +24.6   +9.6    slice PASS, CLOCK 28.8 ps,
                                                                                          top IR 2.08%
r16m  ``c8473b1``  rona_mxq   blockages over the strips beside the spine  n/a     n/a     stopped in placement
r16n  ``c8473b1``  rona_mxq   clock buffers moved out of the strips       +48.2   +12.9   IR passes, CLOCK 30.5 ps
r16o  ``c8473b1``  rona_mxq   slower delay cells, delay cell and buffer   +19.7   +11.9   CLOCK 32.9 ps, port skew
                                                                                          42.5 ps
r16p  ``c8473b1``  rona_mxq   targets on the registers a station reads    +35.1   +12.1   the release run's flow
====  ===========  =========  ==========================================  ======  ======  ==========================

Setup and hold are in ps: the flow's own figures at placement for r16a and
r16b, after the fill for r16c, r16e, r16g and r16j (the top's for r16e and
r16g, the slice's for r16j), and sign-off's for the slice of r16i, r16k and
r16l, and the top's flow figures after the fill for r16n to r16p (r16l's
top signed off at +34.6 and +7.2 ps). The commit named is the one that
followed each run; the runs ran the working tree on the way to it.

2 Slice clusters
================

The first grid (r16a) put a full cluster of 22 spares every 18 um and
planned every cell within 11.5 um. The centre of each grid square lies
12.7 um from its corners, so small clusters filled every square and the
slice took 38 clusters and 742 cells, 3.4% of its cells. A lattice whose
lines are shifted by half a pitch reaches every point from fewer sites: at
20 by 17.3 um no point lies more than 11.5 um from a site, and with a
planned reach of 12.5 um the slice took 27 clusters and 537 cells (r16c),
2.4%. Sites in a register file's stack move to the stack's edge when a free
row lies within 4.5 um and are dropped otherwise; the small clusters that
remain sit at the slice's west edge and beside the stacks.

The slice of r16c was routed and finished at +14.4 ps of setup slack by the
flow's figures, where 2.0's finished at +26.3 ps; the later trials, whose
clusters differ, finished at +26.8 ps (r16g). A sign-off run of the slice
passed every check (+36.0 ps, +10.85 ps, 41.76 mW), but the slice was laid
out again while it ran, so it stands as a trial only.

3 Top clusters
==============

The first top (r16d) stopped in its placement with "spares: no free site
reaches the cell at 27.91 162.88 um": global placement leaves some of the
top's cells over the slices, where no row lies, and legalization moves them
into the spine later. Cells over a macro are now left out of the plan.

The top of r16e took 10 full clusters of 16 spares along the spine and 12
small ones, 302 cells, and finished at +57.4 ps. The spare check then failed
it on the reach.

.. code-block:: text

   SPARES FAIL rona_mxq: largest distance 76.709 um over the limit 40 um, from load_slew11784 to spare_c16

Nineteen cells lay beyond 40 um, almost all of them repeaters that the
repair put into the channels between the slices and into the die's
south-west corner after the spares were in. The sites had been planned on
the cells placed so far. Since r16f the plan covers every row outside the
macros, the fences' rows included, sampled every 2 um along a row and every
fifth row, so a cell that the repair adds anywhere later still lies within
reach. The top then takes 10 full and 22 small clusters, 412 cells, 4.6% of
its cells, which is more than the plan's 2%: the rows of the channels and
of the north and south strips are long and far apart, and each stretch
needs a small cluster of 11 cells. The slice takes 29 clusters and 559
cells.

4 Spare flops and the stations' clocks
======================================

The tuning measures each station leaf right after the tree, at each corner
in a session of its own. In r16e and r16f the spare flops went on the
nearest leaf without port registers, which at the top was mostly a station
leaf. In r16f one station leaf (``clknet_leaf_452``) was already 20.9 ps
late against its slices' band at slow, so it took no cell, and at the end
the top's clock report gave 27.8 ps from ``u_up_station1`` to slice 2. The
loads of that leaf were not traced further, but a spare flop's branch on a
tuned leaf moves it in a way that the tuning cannot take back, so since
r16g the top bars the station leaves to spare flops, and a spare flop whose
nearest open leaf lies too far takes a leaf buffer of its own. The tuning
then left every leaf within 12.9 ps of the middle of its band at the tree,
and the finished top's clock report gave -17.6, -17.2 and -17.9 ps at slow,
typical and fast (station earlier than slice), against +22.5, +18.7 and
+18.3 ps for 2.0's fixed buffers (r15).

The sign-off of r16i passed at both levels, but its slice's port registers
spread from 204.5 to 273.5 ps at slow, against 205.9 to 247.3 ps in 2.0
(the slice's clock report). The late ones, 25 input registers of
``u_wr_ctrl`` on ``clknet_leaf_55_clk``, sit below ``clknet_3_8__f_clk``,
and that net also fed the leaf buffer of spare ``spare_c00_sdfh_1``, 53 um
away in the slice's south-west corner: the nearest leaf had been judged by
its driver's place, 30 um off, and the buffer was hung on the net above it.
From r16j a spare flop goes to the open net whose nearest pin lies nearest
to it. In r16j that net was sometimes the clock port's own net at the top,
whose spare flop was then clocked some 500 ps ahead of the rest (the top's
clock report gave a skew of 591 ps), so since r16k only leaves and the nets
right above them are open to spare flops.

In r16k the spare flops also left the clock net while the tree was built,
at both levels. At the top the slices' clock pins then lay within 12.8 ps
of each other at slow, against 26.0 ps in r16j and 5.0 ps in 2.0 (r15), and
flat timing gave 25.5 ps between stations and slices. The slice's tree
built without its spare flops, however, lost 17 ps of setup slack on a
lane's shift path (``in_scale_q[0]`` to ``l1_shift[0]``): sign-off gave
+15.9 ps, against +33.5 ps in r16i. So from r16l only the top builds its
tree without the spare flops, and the slice's tree takes them as sinks.

The per-leaf tuning of r16l was measured at the tree only; no record holds
it (record r18 ran no sign-off and gives no per-leaf table). Record r19
gives the per-leaf table by stage for the flow of r18, from the tuning to
flat timing, and the tuning on the routed top that followed. After the
tree's repair and routing the stations
spread again by up to 33 ps within one station at slow, and flat timing
gave 28.8 ps between stations and their slices' registers, within the 30 ps
of the specification but thinner than 2.0's 25.6 ps.

5 Sign-off
==========

The first sign-off of the slice of r16g (r16h) failed nine checks, all on
one line.

.. code-block:: text

   ERROR: Cannot add cell `\clock_leaf_spare_c00_sdfh_1' because a signal with the same name was already created

The spare flops' own leaf buffers and their nets had the same name, and a
netlist keeps cells and nets in one name space. The nets are now
``clock_leaf_net_*`` (``8476fb2``). The same layout then passed at both
levels (r16i: slice +33.5 ps and +10.8 ps, top +29.3 ps and +11.7 ps,
363.7 mW).

The flow of r16l, committed as ``b10a908``, gave the lines below.

.. code-block:: text

   SIGNOFF PASS mxq_slice_1200sp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=41.741 ... setup_slack_ns=0.024563 hold_slack_ns=0.0096
   FLAT PASS: setup WNS 0.019 ns, hold WNS 0.010 ns, 64 segments, 0 failures
   CLOCK PASS: station to slice register at most 0.0288 ns apart (at most 0.030 ns) at slow, typical, fast

The own spare check passed both levels from r16g on.

.. code-block:: text

   SPARES PASS mxq_slice: 29 clusters, 530 spares, largest distance 13.238 um (limit 15)
   SPARES PASS rona_mxq: 32 clusters, 380 spares, largest distance 36.393 um (limit 40)

``make handoff RELEASE=2.1`` ran once on the build of r16i and wrote 43
files (466.2 MB), with the top's views within 1.57 ps of flat timing at all
252 port figures.

The top's sign-off of r16l failed one item.

.. code-block:: text

   fail drop/VDD: 2.0831 % (at most 2), 14.6 mV at clkbuf_leaf_188_clock_trunk11603 (82.134, 440.37)

That leaf buffer of the output registers had been legalized into the strip
between slice 6 and the north edge, outside the spine and far from the
bumps. Hard placement blockages over those strips (r16m) stopped the
placement, since the taps and end caps already stand there ("102 of them
are fixed and lie under a placement blockage"), so from r16n the top moves
every clock buffer that its tree puts into those strips back into the spine
beside the fence it serves. The drop then passed (r16n), but flat timing
gave 30.5 ps from up station 1 to slice 3.

The leaves of row 3 had come some 60 ps early against their slices at the
tree, and the slowest candidate (``HB2xp67``) brought them only to -25 ps.
r16o added ``HB3xp67`` and ``HB4xp67`` and, on leaves shared with other
registers, a delay cell ahead of a buffer. Row 3 then stayed within 12.5 ps,
but flat timing gave 32.9 ps at up station 1 and sign-off's port skew of the
top read 42.5 ps against 41.65 ps (``u_out_col.data_q[247]``). The tuning
had aimed each leaf at the slices' port registers as a whole, while a down
station talks to the slices' input registers and an up station to their
output registers, whose means differ by 8 ps at slow (232.1 and 224.0 ps in
the slice's clock report). From r16p the slice's clock report gives both,
and each leaf aims at the registers its station talks to. r16p's flow is
that of the release run (r18); its top was not signed off before it.

6 Not run or open
=================

* The lock check had nothing to judge in the development folders (no link
  to the locked files beside them).
* The trials' layouts were pictured only in the release run (r18).
* The top keeps 4.6% of its cells as spares, more than the plan's estimate,
  for the reason given in section 3.
* The slice of 2.1 keeps less setup slack than 2.0's (+24.6 against
  +31.8 ps), and the stations less room to their slices (28.8 against
  25.6 ps of 30): the tuning works on the tree as built, and the repair and
  routing after it move the stations' leaves again. A second tuning after
  global routing was not tried.
