====================
Rona-MXQ run records
====================

1 Runs
======

The records in this folder follow Rona-MXQ from its first synthesis to a
routed and signed-off top level. Each record names the commit of each of its runs, gives
the cause and fix of what failed with lines from the reports, and ends with
what failed or was left unchecked.

The runs of the records are listed below. WNS and TNS are the setup slack at
the slow corner, and hold is the worst hold slack of the corners loaded, all
in ps. Synthesis and placement runs are timed with ideal clocks. Overflow
counts the gcell edges over capacity in global routing, and DRC counts the
violations left by detailed routing, or found by ``signoff`` for r03a. Area
is the standard-cell area for synthesis runs and the die area for layout
runs, in um2.

====  ===========  =========  ==============================  ======  ======  =====  ========  ===  =======
run   commit       level      stage reached                   WNS     TNS     hold   overflow  DRC  area
====  ===========  =========  ==============================  ======  ======  =====  ========  ===  =======
r01   ``bcb7657``  mxq_slice  synthesis                       -27.0   -276    n/a    n/a       n/a  4,145
r01   ``bcb7657``  rona_mxq   synthesis                       +43.2   0       n/a    n/a       n/a  1,510
r02a  ``b53f15e``  rona_mxq   RTL bench, 8 of 12 pass         n/a     n/a     n/a    n/a       n/a  n/a
r02b  ``3e0ea95``  rona_mxq   RTL bench, 12 of 12 pass        n/a     n/a     n/a    n/a       n/a  n/a
r03a  ``bcb7657``  mxq_slice  sign-off, 2 checks fail         +71.1   0       -61.4  n/a       0    8,590
r03b  ``4a2b0fb``  mxq_slice  sign-off, slack and electrical  +45.1   0       +10.6  n/a       n/a  n/a
r04a  ``4a2b0fb``  rona_mxq   coverage and mutants pass       n/a     n/a     n/a    n/a       n/a  n/a
r04b  ``b8f2207``  mxq_slice  mutants pass                    n/a     n/a     n/a    n/a       n/a  n/a
r04c  ``fc95c0a``  rona_mxq   mutants pass                    n/a     n/a     n/a    n/a       n/a  n/a
r05a  ``24e3f08``  rona_mxq   placement                       -111.9  -388.1  -6.7   n/a       n/a  100,325
r05b  ``24e3f08``  rona_mxq   global route, failed            -85.2   -989.4  +10.0  573       n/a  100,325
r06a  ``bcb7657``  mxq_slice  detailed route                  +61.2   0       +10.6  4         630  8,590
r06b  ``15a5965``  mxq_slice  finish                          +22.3   0       +8.4   1         0    8,596
r06c  ``bcb7657``  rona_mxq   detailed route                  +25.7   0       +10.5  1,406     193  100,528
r06d  ``15a5965``  rona_mxq   finish                          +64.8   0       +12.5  0         0    100,576
r07   ``b8f2207``  mxq_slice  placement, CI                   +63.2   0       -2.3   n/a       n/a  8,590
r08a  ``15a5965``  mxq_slice  finish, rebuild                 +22.3   0       +8.4   1         0    8,596
r08a  ``15a5965``  rona_mxq   finish, rebuild                 +64.8   0       +12.5  0         0    100,576
r08   ``15a5965``  mxq_slice  sign-off PASS (with record)     +32.8   0       +8.2   n/a       0    8,596
r08   ``15a5965``  rona_mxq   sign-off, 6 checks fail         +71.6   0       +12.4  n/a       0    100,576
r09b  ``c8109da``  rona_mxq   power and ir pass               n/a     n/a     n/a    0         0    100,576
r10   ``ef29741``  mxq_slice  clean build, sign-off PASS      +32.8   0       +8.2   n/a       0    8,596
r10   ``ef29741``  rona_mxq   clean build, sign-off PASS      +152.7  0       +3.3   0         0    100,576
r11   ``e03ae34``  mxq_slice  release, sign-off PASS          +32.8   0       +8.2   n/a       0    8,596
r11   ``e03ae34``  rona_mxq   release, sign-off PASS          +152.7  0       +3.3   0         0    100,576
r12a  ``46bb5e2``  mxq_slice  ECO, first trial                -19.7   -32.3   +11.9  n/a       0    8,596
r12b  ``46bb5e2``  mxq_slice  ECO, repair on released nets    -44.0   -101.3  +11.9  n/a       0    8,596
r12h  ``46bb5e2``  mxq_slice  ECO, sign-off PASS              +32.8   0       +7.9   n/a       0    8,596
r12h  ``46bb5e2``  rona_mxq   1.0's top with the ECO's slice  +152.7  0       +3.3   0         0    100,576
r13   ``9f00949``  mxq_slice  release 1.1, sign-off PASS      +32.8   0       +7.9   n/a       0    8,596
r13   ``9f00949``  rona_mxq   release 1.1, sign-off PASS      +152.7  0       +3.3   0         0    100,576
r14b  ``a9eedbe``  mxq_slice  2.0, outline from synthesis     +16.4   0       +9.5   n/a       0    8,975
r14c  ``a9eedbe``  mxq_slice  2.0, sign-off but record        +31.8   0       +11.1  n/a       0    8,596
r14d  ``a9eedbe``  rona_mxq   2.0, global route, failed       n/a     n/a     n/a    2         n/a  100,576
r14d  ``a9eedbe``  rona_mxq   2.0, first routed trial, flat   -45.8   -0.1    +9.4   0         0    100,576
r14e  ``a9eedbe``  rona_mxq   2.0, flat timing passes         +27.1   0       +9.4   0         0    100,576
r14f  ``a9eedbe``  rona_mxq   2.0, sign-off, 3 checks fail    +46.1   0       +8.5   0         0    100,576
r14i  ``f66e44c``  rona_mxq   2.0, stations later, flat       +27.1   0       +10.8  0         0    100,576
r14k  ``97c6fc3``  mxq_slice  2.0, sign-off PASS (record)     +31.8   0       +10.8  n/a       0    8,596
r14k  ``97c6fc3``  rona_mxq   2.0, sign-off, routing stopped  +51.8   0       +10.1  0         0    100,576
r15   ``3eb4ee7``  mxq_slice  release 2.0, sign-off PASS      +31.8   0       +10.8  n/a       0    8,596
r15   ``3eb4ee7``  rona_mxq   release 2.0, sign-off PASS      +51.8   0       +10.1  0         0    100,576
r16c  ``942b26d``  mxq_slice  2.1, spares, finish             +14.4   0       +9.9   n/a       0    8,596
r16e  ``942b26d``  rona_mxq   2.1, spares, reach fails        +57.4   0       +12.4  0         0    100,576
r16i  ``8476fb2``  mxq_slice  2.1, sign-off PASS              +33.5   0       +10.8  n/a       0    8,596
r16i  ``8476fb2``  rona_mxq   2.1, sign-off PASS              +29.3   0       +11.7  0         0    100,576
r16l  ``b10a908``  mxq_slice  2.1, sign-off PASS              +24.6   0       +9.6   n/a       0    8,596
r16l  ``b10a908``  rona_mxq   2.1, sign-off, IR fails         +34.6   0       +7.2   0         0    100,576
r19a  ``c8473b1``  rona_mxq   2.1, flat, clock fails 34.0 ps  +19.5   0       +10.0  0         0    100,576
r19b  ``5dab05d``  mxq_slice  2.1, sign-off PASS (record)     +24.6   0       +9.6   n/a       0    8,596
r19b  ``5dab05d``  rona_mxq   2.1 tuned, sign-off PASS (rec)  +55.4   0       +4.4   0         0    100,576
r20   ``5dab05d``  mxq_slice  release 2.1, sign-off PASS      +24.6   0       +9.6   n/a       0    8,596
r20   ``5dab05d``  rona_mxq   release 2.1, sign-off PASS      +55.4   0       +4.4   0         0    100,576
r21c  ``a6c4f77``  mxq_slice  2.2 ICGx1, port skew fails      +31.6   0       +5.9   n/a       n/a  8,596
r21g  ``a6c4f77``  mxq_slice  2.2 ICGx2, power/clocks pass    +35.5   0       +9.8   n/a       n/a  8,596
r21h  ``a6c4f77``  mxq_slice  2.2 ICGx3, port skew fails      +20.0   0       +2.0   n/a       n/a  8,596
r21j  ``7c4316a``  mxq_slice  2.2, sign-off PASS (record)     +34.3   0       +9.5   n/a       0    8,596
r21k  ``98809db``  rona_mxq   2.2, tune stage stops 34.5 ps   n/a     n/a     n/a    n/a       n/a  100,576
r21l  ``79f8e7e``  rona_mxq   2.2, flat budget fails 353.5    +74.2   0       +4.5   0         n/a  100,576
r21m  ``7c4316a``  rona_mxq   2.2, sign-off PASS (record)     +74.2   0       +4.5   0         0    100,576
r22   ``7c4316a``  mxq_slice  release 2.2, sign-off PASS      +34.3   0       +9.5   n/a       0    8,596
r22   ``7c4316a``  rona_mxq   release 2.2, sign-off PASS      +74.2   0       +4.5   0         0    100,576
r23   ``2b6561b``  rona_mxq   replay bench, 134.0 cycles      n/a     n/a     n/a    n/a       n/a  n/a
====  ===========  =========  ==============================  ======  ======  =====  ========  ===  =======

The figures of r05b are those after the clock tree, since its global route
stopped. Those of r06a and r06c are after global routing, and r03a gives the
figures of the sign-off. The runs r12a and r12b give the slice's own
extraction after the ECO, and r12h its sign-off; the runs of r12 used the
ECO script of the commit named, as it stood at each trial.

2 Records
=========

The records are the files below.

* ``r01_synthesis.rst`` records the first synthesis of both levels and the
  decision on the number of lanes and the cell budget.
* ``r02_bench.rst`` records the first bench runs on the RTL, the late
  link-up levels in reset and their fix.
* ``r03_slice_signoff.rst`` records the first physical sign-off of the
  slice, its unbuffered ports and shift-mode hold misses, and their fix.
* ``r04_mutants.rst`` records coverage and the mutant draws of both levels,
  and the bench change that catches one survivor.
* ``r05_top_place.rst`` records the first placement of the top, its long
  hops and the overflow and clock tree that stopped it.
* ``r06_top_route.rst`` records how the top was routed clean, with its
  clock tree and sign-off fixes, and the rebuild of both levels (r08a).
* ``r07_ci.rst`` records the first CI run from a clean clone.
* ``r08_first_signoff.rst`` records the first full sign-off of both levels
  and the six findings of the top.
* ``r09_grid_and_eco.rst`` records the top's grid for IR drop at the bumps
  and the ECO stage for slew.
* ``r10_signoff.rst`` records the clean build and sign-off of both levels,
  with SIGNOFF PASS at both and every own check passing.
* ``r11_release.rst`` records release 1.0: the build from a fresh clone,
  SIGNOFF PASS at both levels under the release bars, the own checks, the
  hand-off views, and the changes judged since r10.
* ``r12_eco.rst`` records the ECO of release 1.1 on the slice: the patch's
  size, the free sites around the block maxima, the trials of repair, clock
  and scan, and the port timing that the new wiring moved.
* ``r13_release_1_1.rst`` records release 1.1: the build of both releases
  from a fresh clone, SIGNOFF PASS at both levels of both under the release
  bars, the frozen figures, the own checks and the hand-off.
* ``r13_views.rst`` is the table of the slice's port views of 1.1 against
  1.0, which ``make check-views-eco1`` wrote in r13.
* ``r14_grade_trials.rst`` records the trials of release 2.0, the 1,200 MHz
  grade: synthesis at 833 ps, 1.0's outline and pins, the placed path
  families, the long-hop rule decided on the first routed trial, the flat
  timing and sign-off misses and their fixes, and the stations' clocks.
* ``r15_release_2_0.rst`` records release 2.0: the build of the three
  releases from a fresh clone, the six sign-off runs under the release bars,
  the own checks, the checksums of 1.0's and 1.1's results and the grade's
  hand-off.
* ``checksums_1_0_1_1.csv`` lists the checksums of 1.0's and 1.1's results,
  written by ``make checksums``, against which ``make signoff`` compares.
* ``r16_spare_trials.rst`` records the trials of release 2.1, the grade with
  spare cells: the clusters' lattice and reach, the rows of the top, the
  spare flops' clocks, the stations' tuning, and the sign-off misses and
  their fixes.
* ``r17_drill.rst`` records the metal-only drill on 2.1's routed slice.
* ``checksums_1_0_to_2_0.csv`` lists the checksums of 1.0's, 1.1's and 2.0's
  results from the build of run r15, against which ``make signoff`` now
  compares.
* ``r18_release_2_1.rst`` records the release run of 2.1, which stopped
  before sign-off.
* ``r19_station_tuning.rst`` records the stations' clock leaves of 2.1's top
  through the stages, their causes and the tune stage on the routed top,
  with the per-leaf tables ``r19_station_stages_before.csv`` and
  ``r19_station_stages.csv`` (written by ``scripts/station_stages.py``).
* ``r20_release_2_1.rst`` records the release run of 2.1.
* ``r21_power_trials.rst`` records the power analysis of 2.1 by class and
  unit, the clock-gating trials of 2.2's slice and the trials of its top,
  and ``checksums_1_0_to_2_1.csv`` lists the checksums of the results of 1.0
  to 2.1 from the build of run r20, against which ``make signoff`` now
  compares.
* ``r22_release_2_2.rst`` records the release run of 2.2.
* ``r23_input_rate.rst`` records the input rate of replayable tiles in
  steady state, and what the bench's window of tiles 2 to 12 measures.

