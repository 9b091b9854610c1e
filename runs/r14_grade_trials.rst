=================================================
r14 Trials of the 1,200 MHz grade
=================================================

1 Runs
======

Runs r14a to r14h built release 2.0, the 1,200 MHz grade, in a development
build folder, each from the commit named in its row and with the stages of
release 1.0 run with ``FLOW_GRADE=1200`` (four threads a stage, eight or ten
sign-off jobs). A whole grade, both levels from synthesis to GDS, took about
four minutes, a slice sign-off about 18 minutes with ``--record`` and a top
sign-off about 35. The release run of the grade is r15.

====  ===========  =========  ==========================================  ======  ======  =====================
run   commit       level      what it tried                               setup   hold    result
====  ===========  =========  ==========================================  ======  ======  =====================
r14a  ``a9eedbe``  both       synthesis at 833 ps                         +4      n/a     met by the estimate
r14b  ``a9eedbe``  mxq_slice  first layout, outline from synthesis        +16.4   +9.5    outline grew
r14c  ``a9eedbe``  mxq_slice  1.0's outline and pins, sign-off            +31.8   +11.1   all pass but record
r14d  ``a9eedbe``  rona_mxq   first routed trial, flat timing             -45.8   +9.4    one shift-only path
r14e  ``a9eedbe``  rona_mxq   scan_in from the mean arrival, flat timing  +27.1   +9.4    FLAT and CLOCK PASS
r14f  ``a9eedbe``  rona_mxq   first sign-off                              +46.1   +8.5    frozen, electrical
r14g  ``a3142e9``  rona_mxq   pins as boxes, scan enable's slews          +31.7   +9.0    both pass
r14h  ``a3142e9``  rona_mxq   flat timing of r14g                         +6.8    +10.8   CLOCK FAIL, 33.1 ps
r14i  ``f66e44c``  rona_mxq   stations' clocks one buffer later           +27.1   +10.8   FLAT and CLOCK PASS
r14j  ``a4f6c09``  rona_mxq   sign-off with record                        +51.8   +10.1   levels fail
r14k  ``97c6fc3``  both       sign-off again, with record                 +51.8   +10.1   slice PASS, top
                                                                                          routing stopped
====  ===========  =========  ==========================================  ======  ======  =====================

Setup and hold are in ps: the synthesis estimate for r14a, the flow's own
figures after the fill for r14b, flat timing across both levels for r14d,
r14e, r14h and r14i, and sign-off's for the others.

2 Synthesis at 833 ps
=====================

The slice of release 1.1's sources, synthesized with the grade's constraints
and the flavours of release 1.0 (RVT and LVT), took 22,095 cells against
1.1's 21,990 at 941 ps, and LVT for 13.4% of them against 8.8%. The
synthesis's own estimate met 833 ps by 4 ps. The lanes' shift calculation
stays a ripple of ``FAx1`` full adders; synthesis took LVT cells for it. A
trial with SLVT given to synthesis too gave 6.5% SLVT cells and the same
estimate, so the grade keeps 1.0's flavours in synthesis and lets the setup
repair in layout take SLVT where a path needs it. The synthesis log's line
on the estimate is kept in ``tools/excerpts/r14_grade.txt``.

3 Slice
=======

The first layout (r14b) sized its outline from the synthesized area, as 1.0's
floorplan does, and came out at 83.106 x 108.000 um, and ``place_pins`` put
the pins in another order. The grade's settings now give the floorplan 1.0's
outline, 81.216 x 105.840 um, and copy every signal pin from 1.0's floorplan.
The utilization at the floorplan is then 58.44% (cells with their scan twins,
taps and SRAMs over the core), against about 58.7% in the plan.

At placement (r14c) the path families at the slow corner, with the scan
flops, clock gates, derates and uncertainty in and ideal clocks, were:

.. code-block:: text

   family                                                     slack   arrival  required
   lane shift adders (scale register to shift register)        41.6     721.2     762.8
   stochastic-rounding bits to the output code                 53.5     708.8     762.3
   SRAM read through the rotation to the lane inputs          380.4     382.4     762.9
   column maximum loop                                         90.9     681.7     772.6
   clock-gate enables                                         247.3     498.9     746.2
   any path                                                    36.4     726.9     763.3

The two families that the plan named kept their margin through the tree and
routing, so no useful skew was added. The setup repair after the tree took
SLVT for 4.6% of the slice's cells (the shift path ends with ``FAx1`` cells
in LVT and an SLVT ``NAND2``, ``OA21`` and inverter), and the hold repair,
which the grade gives RVT and LVT cells only, added no SLVT cell. Sign-off
of r14c passed every check but the record, which had no row yet:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 78 s
   PASS  frozen       4 of 4 items passed, 68 s
   figures: ... power_mw=41.469 period_ns=0.833 setup_slack_ns=0.031763 hold_slack_ns=0.011094
   SIGNOFF FAIL mxq_slice_1200 (not signed off): 29 passed; failed: record

The run with ``--record`` gave SIGNOFF PASS with setup +31.8 ps and hold
+10.8 ps, and its 14 figures are the grade's rows of ``runs/signoff.csv``.

4 Top
=====

4.1 Routing
-----------

The first global route of the top at 833 ps left two gcell edges one track
over their adjusted capacity, at the east edge of the spine's north end
(139 to 141 um, 439 to 442 um), where the repair puts more buffers beside the
output registers than at 941 ps. With a fifth of the lower layers' tracks
kept back instead of a quarter, one vertical edge stayed one track over at
the spine's east edge (140 um, 276 um), where the row-2 down station's
inverters reach the pins of slice 5; with M3 keeping back 15%, the route had
no overflow and detailed routing left no violation.

4.2 Long hops
-------------

The first routed trial (r14d) decided the specification's long-hop rule. Its
flat timing gave the hop from the input registers to down station 3 128.9 ps
and the hop from up station 0 to the output registers 120.9 ps at the slow
corner, against 83.3 ps, 10% of the period; after the change of 4.3 the hops
gave 122.0 and 142.3 ps (r14e). The repair of 1.0's flow took the hops on M3,
M5 and M7 and sized their repeaters further than at 941 ps, and no station's
clock was moved. No second station is needed. At placement, with ideal
clocks, slew repair alone and the platform's mixed wire resistance, the
same hops read -58.7 ps (input registers to down station 3) and +87.8 ps
(up station 0 to the output registers) in r14d, and +59.4 and +105.0 ps in
the final trial; as at 941 ps, placement does not decide the rule.

4.3 Flat timing
---------------

The first flat timing at 833 ps (r14d) missed setup by 45.8 ps on a path
that only shift mode uses, from the top's chain register ``scan_in_reg_14``
to the first scan flop of slice 3, through eleven hold buffers of about
40 ps each at the slow corner inside the slice:

.. code-block:: text

   0.34  542.04 ^ scan_in_reg_14/CLK (DFFHQNx3_ASAP7_75t_R)
   ...
  40.30  942.50 v u_slice3/hold2190/Y (BUFx4_ASAP7_75t_R)
   ...
  39.23 1345.78 v u_slice3/hold2831/Y (BUFx4_ASAP7_75t_R)
        -45.78   slack (VIOLATED)

The slice's flow times ``scan_in`` in functional mode so that the shift paths
get hold repair, but counted its delays from the clock edge, a whole tree's
insertion ahead of the first scan flops' clock, and the hold repair filled
that with buffers. The grade counts them from the mean clock arrival, as the
shift constraints do; the top's chain register is clocked after the slice's
first flop, so the hop needs no buffer. Flat timing then passed (r14e):

.. code-block:: text

   FLAT PASS: setup WNS 0.027 ns, hold WNS 0.009 ns, 64 segments, 0 failures
   CLOCK PASS: station to slice register at most 0.0253 ns apart (at most 0.030 ns) at slow, typical, fast

4.4 Sign-off
------------

The first sign-off of the top (r14f) failed two checks besides the record:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 88 s
         fail pins: 1546 changes: in_data[0] (was M3 102.096 0.0 102.114 0.037,
         is M3 102.096 0.0 102.114 0.038), ...
   FAIL  electrical   11 of 13 items passed, 62 s
         fail slew/func/SS: 1 pins over; worst rebuffer2/A 0.3354 ns (at most 0.32)

The pins had been placed by their centre and size, which put the top's pins,
whose boxes have odd sizes in the DEF's units, 1 nm off; they are now copied
as boxes in database units, and the top's pins come out as 1.0's, byte for
byte in the DEF. The slew miss lay on the scan enable's net from the west
pin, which fed the buffers of three spine sections over some 400 um of
wire. The flow's extraction and sign-off's agreed on that net (7.5 kOhm,
61 fF), but the flow's timer read 203 ps and sign-off 335 ps: ``scan_en`` is
held at 0 by case analysis in functional mode, and the flow's timer gives a
constant net's driver no slew, so its limit checks saw only the wires'
share. Two tries that did not address that were taken back: buffering every
wire over 200 um left 38 scan-enable pins at up to 333 ps, and a 25% margin
in the ECO stage changed nothing, since the flow still read those pins under
240 ps. With ``scan_en`` free for the design repair and the ECO stage's limit
checks, the ECO stage found 24 pins near a limit, and sign-off's electrical
and frozen checks passed (r14g).

5 Clock between levels
======================

The slice's view sessions wrote its clock report at each corner; at slow the
279 port registers lie 205.9 to 247.3 ps after the clock pin (mean 227.3)
and the whole tree 202.8 to 248.1 ps (mean 225.8), from the earliest early
to the latest late arrival. The first copies of the views for the top
shifted the shortest and longest clock tree path to the port registers'
earliest and latest arrival, which moved them by +3.1 and -0.8 ps. The flat
station check gave 25.3 ps of 30 on the tree of r14e, but 33.1 ps on the
tree of r14h. That tree was built anew on the layout of r14g, whose pins and
scan enable's repair differ from r14e's:

.. code-block:: text

   CLOCK FAIL: slice 2 down at slow 0.0322 ns, slice 2 up at slow 0.0326 ns, slice 6 down at
   slow 0.0315 ns, slice 6 up at slow 0.0323 ns, slice 7 down at slow 0.0312 ns, slice 7 up at
   slow 0.0331 ns over 0.030 ns

The flat check and the top's clock report both give the station's clock
minus the slice register's, so a negative figure is a station clocked ahead.
In r14h every pair at slow had the station ahead, by 10.8 to 33.1 ps, and at
typical and fast by at most 22.6 ps. In r14e the stations were ahead by at
most 25.3 ps, and a few pairs of slices 4 and 5 had the station up to
13.9 ps later. Copies whose both clock tree paths give the port registers'
mean gave another tree, the one that r14i kept, and it left the stations up
to 36.5 ps ahead at slow by the top's clock report. The tree's own report
says why it balances no finer: it keeps 56 ps back for what cells,
legalizing and routing may add, which takes up the whole skew limit of
10 ps (its line is kept in ``tools/excerpts/r14_grade.txt``).

The grade therefore puts one ``BUFx4`` ahead of every leaf of the stations'
registers after the tree (234 leaves, 5 of them shared with other registers,
where the buffer drives the stations' pins alone). In this layout's flat
timing the buffers on the reported paths take 34 to 42 ps at slow and 18 to
23 ps at fast, and on the same tree the top's clock report went from -36.5
to +22.5 ps at slow. Flat timing then passed with every station within
25.6 ps of its slices' registers, now mostly after them (r14i):

.. code-block:: text

   FLAT PASS: setup WNS 0.027 ns, hold WNS 0.011 ns, 64 segments, 0 failures
   CLOCK PASS: station to slice register at most 0.0256 ns apart (at most 0.030 ns) at slow, typical, fast

Both long hops kept more than in r14e at slow, 161.5 ps (was 142.3) from up
station 0 to the output registers and 181.9 ps (was 122.0) from the input
registers to down station 3. The later stations help the second hop, whose
capture clock is at the station, and cost the first, whose launch clock is
there, but the tree and the setup repair after it were new as well. The
Rona-MXQ 1,200 MHz grade, section 6, splits the change.

With the stations later, the first flat timing of r14i held the outputs of
slice 2 in shift mode to a hold budget of 0 ps and failed five of them by
up to 14 ps. The slice's shift constraints give those outputs -40 ps, the
budget by which sign-off judged the slice, so the flat check had been
stricter than the slice's sign-off; it now reads -40 ps in shift mode as in
functional mode.

6 Sign-off of the final trial
=============================

The top's sign-off of r14j passed every check but one:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
         fail mxq_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rona_mxq_1200 (not signed off): 30 passed; failed: levels

The slice's own sign-off had judged its GDS before a change of the flow's
shared view script made the finish stage write the same layout again, with
a new write time in the GDS. Without that report the top counted its
slices with no power (29.1 mW for the whole block, against 360 mW with
them), so its record was not kept; the slice and the top were signed off
again in that order, with ``--record``, for the rows of ``runs/signoff.csv``
(r14k). The slice gave SIGNOFF PASS. The top passed every check but its
routing check, whose router was stopped by the system for want of memory
while a trial of ``make signoff`` with the tops side by side ran five more
sign-off runs and the grade's hand-off beside it:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 570 s
         error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 145 STEP 3042 ;; see ...
   figures: ... power_mw=360.85 period_ns=0.833 setup_slack_ns=0.051753 hold_slack_ns=0.010086
   SIGNOFF FAIL rona_mxq_1200 (not signed off): 30 passed; failed: routing

Its figures, which the routing check does not make, are the top's rows of
``runs/signoff.csv``; the same layout had passed the routing check in r14j.
``make signoff`` runs the tops one after another since. The grade's
hand-off on this build (``make handoff GRADE=1200``) wrote 43 files,
466.3 MB, and its views matched flat timing to 1.55 ps at every port bit:

.. code-block:: text

   PORT PASS: 252 figures, largest bit difference 1.55 ps (at most 3 ps)

7 What was not checked
======================

The runs of this record were made in a development build folder that also
held the layouts of 1.0 and 1.1, and their figures are superseded by the
release run r15. The checksums of 1.0's and 1.1's 51 results (databases,
DEF, netlists, SPEF, views; GDS files carry their write time) were listed at
the start of the work, from commit ``03a8e93``, and compared after each
change of the flow: all equal byte for byte.
