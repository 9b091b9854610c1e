==================================================
r22 Release run of 2.2
==================================================

1 Run
=====

Run r22 cloned commit ``7c4316a`` into an empty folder beside the locked
files, with an empty build folder, and ran, once each:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release          # 195 min
   make handoff RELEASE=2.2 HANDOFF_RUN=r22     # 13 min

The figures of 2.2 had been recorded before, with ``--record`` in the
development build of run r21 on the same flow (rows of ``mxq_slice_1200lp``
and ``rona_mxq_1200lp`` in ``runs/signoff.csv``, commit ``7c4316a``). The
clone rebuilt 2.2's finished slice and top byte for byte as that build (the
same DEF checksums, ``e7cdb3fe...`` and ``0d266e4a...``), so the release's
sign-off compared the same layout's figures with its record.

2 Sign-off
==========

Every sign-off run of the ten designs passed under ``--release``, with
the lock judged (``lock``, 3 of 3 items, in every run beside the locked
files) and the record compared. The last lines of each:

.. code-block:: text

   SIGNOFF PASS mxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_1200sp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_1200lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rona_mxq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rona_mxq_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rona_mxq_1200: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rona_mxq_1200sp: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rona_mxq_1200lp: 32 passed; not applicable: antenna, rebuilt

Release 2.2's two runs, with the power goals:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s         (mxq_slice_1200lp)
   PASS  frozen       4 of 4 items passed, 81 s
   PASS  goals        2 of 2 items passed, 0 s         power_mw 38.841 (at most 40)
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_rate_pct=96.17 bench_cycles=2097 synth_cells=19754 die_area_um2=8595.9 core_area_um2=8196.5 cell_area_um2=3828 wire_length_um=1.438e+05 power_mw=38.841 period_ns=0.833 setup_slack_ns=0.034262 hold_slack_ns=0.009498 timed_endpoints=22412 exceptions=3 excepted_endpoints=0

   PASS  slack        36 of 36 items passed, 66 s      (rona_mxq_1200lp)
   PASS  clocks       10 of 10 items passed, 227 s
   PASS  power        3 of 3 items passed, 252 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s         power_mw 339.92 (at most 349.2)
   PASS  faults       7 of 7 items passed, 256 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_rate_pct=96.17 bench_cycles=2097 synth_cells=9024 die_area_um2=1.0058e+05 core_area_um2=99133 cell_area_um2=3228.8 wire_length_um=6.3741e+05 power_mw=339.92 period_ns=0.833 setup_slack_ns=0.074223 hold_slack_ns=0.004516 timed_endpoints=22512 exceptions=2 excepted_endpoints=0

The top's port skew at slow is 27.4 ps against 41.65 ps, and the slice's
18.6 ps.

3 Own checks
============

``make check-all``, ``check-all-eco1``, ``check-all-g1200``,
``check-all-g1200sp`` and ``check-all-g1200lp`` all exited 0. 2.2's lines:

.. code-block:: text

   FLAT PASS: setup WNS 0.030 ns, hold WNS 0.005 ns, 64 segments, 0 failures
   SHIFT PASS: 4 chains, 0 failed, 1580 cycles at 10 ns
   SHIFT PASS: 36 chains, 0 failed, 1582 cycles at 10 ns
   XPROP PASS: 700 cycles after a 4-cycle reset, 0 unknown control samples, 257 input beats, 256 row and 256 column beats
   OUTLINE PASS: utilization 61.0% (at least 56.0%), aspect 1:1.303 (1:1.0 to 1:1.5)
   CHANNELS PASS: widest channel 4.344 um (at most 8.0 um), 24 slice edges
   SLVT PASS: mxq_slice 3.6%, rona_mxq 7.5% (at most 35%)
   IR PASS: VDD 1.801%, VSS 1.767% over 2 levels (at most 3% per rail)
   CLOCK PASS: station to slice register at most 0.0299 ns apart (at most 0.030 ns) at slow, typical, fast
   LATENCY PASS
   MONITORS PASS
   SPARES PASS mxq_slice: 30 clusters, 540 spares, largest distance 13.435 um (limit 15)
   SPARES PASS rona_mxq: 32 clusters, 380 spares, largest distance 36.424 um (limit 40)
   COMPARE PASS: 5220 arcs in 3 corners, largest difference 62.52 ps

The bench's twelve runs passed on the grade's sources in each release's
check (60 ``BENCH PASS`` lines in all). The slice's views differ from 2.1's
by at most 62.5 ps at slow, 37.5 ps at typical and 27.0 ps at fast (an
input's setup arc), and the flat check holds every port budget at all eight
instances. The summed IR drop of the development check in r21 (VDD 1.62%)
had read the top's report of a run whose levels check had not accepted the
slice, so the slices' power was missing from the top's drop; the figures
above are the release's.

4 Checksums of 1.0 to 2.1
=========================

``make checksums`` compared the results of 1.0, 1.1, 2.0 and 2.1 with the
committed list of run r20's build (``runs/checksums_1_0_to_2_1.csv``):

.. code-block:: text

   CHECKSUMS PASS: 129 results equal byte for byte (GDS files not compared)

2.2's own finished slice and top are byte for byte those of run r21, whose
figures were recorded.

5 Power
=======

The power of both levels by class, 2.1 beside 2.2, from sign-off's workload
run at TT (``make power-split`` on runs r20 and r21, whose layouts r22
rebuilt byte for byte):

===============================  =========  =========  ===========  ===========
class                            2.1 slice  2.2 slice  2.1 block    2.2 block
===============================  =========  =========  ===========  ===========
register-file access             16.35      16.36      130.82       130.84
register-file fixed power        8.00       8.00       64.00        64.00
clock network                    3.82       3.16       35.83        30.28
register clock pins              7.19       4.93       63.62        45.57
register and logic switching     5.86       5.87       64.58        64.98
leakage                          0.53       0.53       4.22         4.25
total                            41.74      38.84      363.08       339.92
===============================  =========  =========  ===========  ===========

The goals of the locked limits are 40.0 mW for the slice and 349.2 mW for
the block.

.. image:: pictures/mxq_slice_1200lp.png
   :width: 260
   :alt: routed slice of release 2.2

.. image:: pictures/rona_mxq_1200lp.png
   :width: 200
   :alt: routed top of release 2.2

6 Hand-off
==========

``make handoff RELEASE=2.2`` passed the flat check again, wrote the views
of both levels and the manifest into ``build/g1200lp/handoff``, and checked
every port bit of the hand-off's views against flat timing on the
hand-off's own files:

.. code-block:: text

   PORT PASS: 252 figures, largest bit difference 1.42 ps (at most 3 ps)
   MANIFEST DONE: 43 files, 453.6 MB, commit 7c4316a, run r22

7 Not done
==========

* The clock between levels keeps 0.1 ps of the 30 ps at slow by flat
  timing (29.9 ps); the slice's input-register spread behind it was found
  in r21 and not mended.
* The power tables' 2.2 split was taken from this run's sign-off reports;
  the units of logic cells whose names synthesis did not keep follow the
  cells they reach, so the split by unit is an allocation, while the split
  by class adds up to sign-off's figure.
* No other run than the one above was made of the release flow from a clean
  clone; CI ran from a fresh clone of ``186d9e8`` (37 steps, 19 min).
