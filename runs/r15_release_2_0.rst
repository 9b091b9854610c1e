=================================================
r15 Release 2.0: the 1,200 MHz grade
=================================================

1 Run
=====

Run r15 cloned the repository at commit ``3eb4ee7`` into a new folder, gave
it an empty build folder and ran ``make signoff SIGNOFF_ARGS=--release``,
then, as a run of its own, ``make handoff GRADE=1200 HANDOFF_RUN=r15``, with
the Makefile's settings (four threads a layout stage; five sign-off jobs for
each of the three slices side by side, eight for each top). It built
release 1.0 from the RTL to GDS, made the ECO of release 1.1 on it, built the
1,200 MHz grade from 1.1's sources at 833 ps, signed off the six designs
under the release bars, ran the own checks of the three releases and
compared 1.0's and 1.1's results with the committed checksums.

.. code-block:: text

   SIGNOFF PASS mxq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rona_mxq: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF PASS rona_mxq_eco1: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS rona_mxq_1200: 31 passed; not applicable: lock, antenna, rebuilt

The lock check had nothing to judge in the clone, which did not stand
beside the folder of the locked files (the clone of r13 had a link to it,
this one none), so each run counts one check fewer than in r13; in the
development runs of r14 it
passed 3 of 3 items at both levels of the grade, with the testbench, the
model and the patch equal to the locked copies. ``make signoff`` ended with exit 0 after 106 minutes: about 9 for the
layouts of the three releases, about 26 for the three slices' sign-off
side by side, about 60 for the three tops' one after another, and about 12
for the own checks side by side.

The routed top and slice of the grade are shown below.

.. image:: pictures/rona_mxq_1200.png
   :width: 180
   :alt: routed top level of the 1,200 MHz grade

.. image:: pictures/mxq_slice_1200.png
   :width: 220
   :alt: routed slice of the 1,200 MHz grade

2 Figures
=========

The main sign-off figures of the grade are below, with those of release 1.1
from the same run. Slack is the worst over both modes and the three corners.

=========================  ==============  ==============  ==============  ==============
figure                     mxq_slice 1.1   mxq_slice 2.0   rona_mxq 1.1    rona_mxq 2.0
=========================  ==============  ==============  ==============  ==============
period                     941 ps          833 ps          941 ps          833 ps
cells (synthesis)          21,990          22,095          9,023           9,024
setup slack                +32.8 ps        +31.8 ps        +152.7 ps       +51.8 ps
hold slack, SS / FF, ps    +32.8 / +7.9    +31.2 / +10.8   +19.0 / +3.3    +38.7 / +10.1
power at TT (workload)     37.9 mW         41.5 mW         328.9 mW        360.8 mW
static IR drop             0.41%           0.50%           1.37%           1.50%
router violations, DRC     0, 0            0, 0            0, 0            0, 0
mutants caught, modules    29 of 30        29 of 30        30 of 30        30 of 30
mutants caught, control    20 of 20        20 of 20        19 of 20        19 of 20
surviving mutant           mutant 5        mutant 5        mutant 97       mutant 97
=========================  ==============  ==============  ==============  ==============

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level. The last row names the surviving mutant by its index in those draws.
It is the same one in both releases, slice mutant 5 in the draw over all
modules and top mutant 97 in the control draw. The sign-off bench does not
catch either, and the project's monitor check (``make check-monitors``)
catches both (section 6).

Release 1.0's figures are those of r11 again (slice +32.8 ps and +8.2 ps,
top +152.7 ps and +3.3 ps, 37.1 and 322.6 mW), and 1.1's those of r13. The
grade's layouts are byte for byte those of the last development trial
(r14i and r14k): the 14 compared results of the grade (netlists, DEF,
databases, SPEF, views) equal that build's.

The frozen check held 1.0's outline, ports, pins and pin order at both
levels of the grade; the planted faults of the top (7 of 7) failed their
checks on the grade's sources; the levels check took the slice's own report
of this run.

3 Own checks
============

The own checks of the grade (``make check-all-g1200``) printed the lines
below; those of 1.0 and 1.1 passed as well, with the figures of r11 and r13
(flat +23 and +8 ps, clock between levels 23.0 and 29.1 ps, summed IR drop
VDD 1.580% and 1.640%, VSS 1.745% and 1.782%), and the comparison of 1.1's
slice views with 1.0's gave the 11.16 ps of r13.

.. code-block:: text

   FLAT PASS: setup WNS 0.027 ns, hold WNS 0.011 ns, 64 segments, 0 failures
   SHIFT PASS: 4 chains, 0 failed, 1580 cycles at 10 ns
   SHIFT PASS: 36 chains, 0 failed, 1582 cycles at 10 ns
   XPROP PASS: 700 cycles after a 4-cycle reset, 0 unknown control samples, 257 input beats, 256 row and 256 column beats
   OUTLINE PASS: utilization 62.0% (at least 56.0%), aspect 1:1.303 (1:1.0 to 1:1.5)
   CHANNELS PASS: widest channel 4.344 um (at most 8.0 um), 24 slice edges
   SLVT PASS: mxq_slice 4.6%, rona_mxq 4.6% (at most 35%)
   IR PASS: VDD 1.735%, VSS 1.997% over 2 levels (at most 3% per rail)
   CLOCK PASS: station to slice register at most 0.0256 ns apart (at most 0.030 ns) at slow, typical, fast
   LATENCY PASS
   MONITORS PASS

The flat check held the slice's port budgets at all eight instances and
timed the 64 bus segments; at slow the long hops kept 161.5 ps (19.4% of
the period) from up station 0 to the output registers and 181.9 ps from the
input registers to down station 3, over the 83.3 ps of the long-hop rule. The latency
bench read 2 cycles down and 2 up in every slice on the grade's routed
netlists, and the twelve bench runs passed with the monitors on the
grade's RTL. The SLVT share of the top is 4.6% at this grade against 0.1%
at 941 ps, from the setup repair of its spine.

4 Checksums of 1.0 and 1.1
==========================

``make checksums``, the last step of ``make signoff``, listed the 55
results of 1.0's and 1.1's stages and compared them with
``runs/checksums_1_0_1_1.csv``:

.. code-block:: text

   checksums: 55 results of build in build/checksums.csv
   CHECKSUMS PASS: 51 results equal byte for byte (GDS files not compared)

So the databases, DEF files, netlists, SPEF files and views of releases
1.0 and 1.1 came out byte for byte as in the builds from commit ``03a8e93``
on which the list rests; the four GDS files carry their write time and were
not compared. The build folder of r13, the last release run of 1.1, was not
kept, so its files could not be compared themselves; its sign-off figures,
which this run repeats, stand in for them.

5 Hand-off
==========

``make handoff GRADE=1200 HANDOFF_RUN=r15``, run on the build of the
sign-off run once it had ended, wrote the grade's views of both levels into
``build/g1200/handoff`` in 18 minutes and ended with exit 0. It wrote the
top's views by corner and mode in sessions of their own, the merged GDS
with the eight slices checked equal to the slice's GDS, the grade's SDC
under the levels' usual names, the slice's clock reports, the budgets and
the bus plan, and read the block's views back against flat timing:

.. code-block:: text

   LEF DONE rona_mxq: VDD M8 55, VDD M9 28, VSS M8 56, VSS M9 28 straps; obstruction dropped on M8 M9
   GDS PASS rona_mxq: 8 mxq_slice equal to mxq_slice.gds, 32 fakeregfile_128x64 empty, as allowed
   GDS PASS mxq_slice: 4 fakeregfile_128x64 empty, as allowed
   BUS PLAN DONE: 64 segments in 7 tables in build/g1200/handoff/budgets
   PORT PASS: 252 figures, largest bit difference 1.55 ps (at most 3 ps)
   MANIFEST DONE: 43 files, 466.3 MB, commit 3eb4ee7, run r15

6 What was not checked
======================

* The lock check had nothing to judge in the clone (section 1).
* The grade's margin between levels rests on the buffers ahead of the
  stations' leaves (run record r14, section 5), not on the tree's own
  balance.
* The two mutants that no output shows survive in the grade's draws as in
  1.0's and 1.1's, slice mutant 5 and top mutant 97; ``make check-monitors``
  catches both.
* The SRAM's typical-only view, the DRC window sample and the missing LVS
  deck are as in releases 1.0 and 1.1.
