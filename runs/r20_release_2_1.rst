==================================================
r20 Release run of 2.1
==================================================

1 Run
=====

Run r20 cloned commit ``5dab05d`` into an empty folder beside the locked
files, with an empty build folder, and ran, once each:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release          # 157 min
   make handoff RELEASE=2.1 HANDOFF_RUN=r20     # 24 min

The figures of 2.1 had been recorded before, with ``--record`` in the
development build of run r19 on the same flow (commit ``4f7afef``, rows of
``mxq_slice_1200sp`` and ``rona_mxq_1200sp`` in ``runs/signoff.csv``). The
clone rebuilt 2.1's finished slice and top byte for byte as that build (the
same DEF checksums, ``bac19a04...`` and ``007a63aa...``), so the release's
sign-off compared the same layout's figures with its record.

2 Sign-off
==========

Every sign-off run of the eight designs passed under ``--release``, with
the lock judged (``lock``, 2 of 2 items, in every run beside the locked
files) and the record compared. The last lines of each:

.. code-block:: text

   SIGNOFF PASS mxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mxq_slice_1200sp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rona_mxq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS rona_mxq_eco1: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rona_mxq_1200: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS rona_mxq_1200sp: 32 passed; not applicable: antenna, rebuilt

Release 2.1's two runs in full:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 73 s        (mxq_slice_1200sp)
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_rate_pct=96.17 bench_cycles=2097 synth_cells=22095 die_area_um2=8595.9 core_area_um2=8196.5 cell_area_um2=3976.1 wire_length_um=1.4877e+05 power_mw=41.741 period_ns=0.833 setup_slack_ns=0.024563 hold_slack_ns=0.0096 timed_endpoints=22116 exceptions=3 excepted_endpoints=0

   PASS  slack        36 of 36 items passed, 71 s      (rona_mxq_1200sp)
   PASS  clocks       10 of 10 items passed, 254 s
   PASS  frozen       4 of 4 items passed, 97 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 303 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_input_rate_pct=96.17 bench_cycles=2097 synth_cells=9024 die_area_um2=1.0058e+05 core_area_um2=99133 cell_area_um2=3227.2 wire_length_um=6.4414e+05 power_mw=363.08 period_ns=0.833 setup_slack_ns=0.055371 hold_slack_ns=0.004402 timed_endpoints=22512 exceptions=2 excepted_endpoints=0

No spare item is listed in either level's limits (S-1). The top's port skew
is that of r19: 38.4 ps at slow against 41.65 ps.

3 Own checks
============

``make check-all``, ``check-all-eco1``, ``check-all-g1200`` and
``check-all-g1200sp`` all exited 0. 2.1's lines:

.. code-block:: text

   FLAT PASS: setup WNS 0.019 ns, hold WNS 0.005 ns, 64 segments, 0 failures
   SHIFT PASS: 4 chains, 0 failed, 1580 cycles at 10 ns
   SHIFT PASS: 36 chains, 0 failed, 1582 cycles at 10 ns
   XPROP PASS: 700 cycles after a 4-cycle reset, 0 unknown control samples, 257 input beats, 256 row and 256 column beats
   OUTLINE PASS: utilization 62.8% (at least 56.0%), aspect 1:1.303 (1:1.0 to 1:1.5)
   CHANNELS PASS: widest channel 4.344 um (at most 8.0 um), 24 slice edges
   SLVT PASS: mxq_slice 2.9%, rona_mxq 1.9% (at most 35%)
   IR PASS: VDD 1.812%, VSS 2.043% over 2 levels (at most 3% per rail)
   CLOCK PASS: station to slice register at most 0.0233 ns apart (at most 0.030 ns) at slow, typical, fast
   LATENCY PASS
   MONITORS PASS
   SPARES PASS mxq_slice: 29 clusters, 530 spares, largest distance 13.559 um (limit 15)
   SPARES PASS rona_mxq: 32 clusters, 380 spares, largest distance 36.230 um (limit 40)
   SPARES CASE PASS: the check fails on the case with a cluster removed, as expected

The twelve bench runs with monitors passed on the grade's RTL. The spare
case's three ``SPARES FAIL`` lines before its verdict are the check failing,
as it must, on the placed slice with one cluster removed.

4 Checksums of 1.0, 1.1 and 2.0
===============================

.. code-block:: text

   checksums: 93 results of build in build/checksums.csv
   CHECKSUMS PASS: 87 results equal byte for byte (GDS files not compared)

The tune stage and the other flow changes of 2.1 left releases 1.0, 1.1 and
2.0 byte for byte as in ``runs/checksums_1_0_to_2_0.csv``.

5 Hand-off
==========

``make handoff RELEASE=2.1 HANDOFF_RUN=r20`` exited 0 after 24 minutes:

.. code-block:: text

   PORT PASS: 252 figures, largest bit difference 1.44 ps (at most 3 ps)
   MANIFEST DONE: 43 files, 465.4 MB, commit 5dab05d, run r20

The views of both levels read back in a wrapper agree with flat timing
within 1.44 ps at every port bit, mode and corner.

6 Pictures and tables
=====================

The spare maps of both levels in the integration notes (section 12.1) were
drawn from this run's build (``make spare-maps``), and the spare document's
tables (sections 3 and 6) were written from this run's sign-off reports and
builds (``make spare-tables SPARE_DOC_RUN="run r20, commit 5dab05d"``).

.. image:: pictures/spares_mxq_slice.png
   :width: 300
   :alt: slice of release 2.1 with its spare clusters marked

.. image:: pictures/spares_rona_mxq.png
   :width: 220
   :alt: top level of release 2.1 with its spare clusters marked

7 Not run or open
=================

* The top's hold at fast is +4.4 ps against 2.0's +10.1 ps (run record r19).
* The top's 412 spare and tie cells are 1.9% of its final netlist but 4.6%
  of its 9,024 synthesized cells (run record r16, section 3, gave the
  latter against the plan's estimate of about 2%).
* A later metal-only fix can't run the tune stage again, since it swaps
  cells; the check between levels keeps 6.7 ps at slow for what a fix moves.
* The limits of 1.0 (typical-only SRAM view, DRC on a window sample, no LVS
  deck) hold for 2.1 as for 2.0.
