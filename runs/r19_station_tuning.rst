==============================================================
r19 Stations' clocks of release 2.1 through the stages, tuned
==============================================================

1 Change
========

Run r19 follows every clock leaf of the stations' registers of release 2.1's
top through the stages, finds what moves them, and tunes them again on the
routed top. It ran in the development build of the release flow:

* r19a, the layout of ``c8473b1``, rebuilt by the working tree that became
  commit ``9c316a3`` before its tune stage was added (its measurement
  scripts only), byte for byte (the same DEF checksum of the finished top, ``64a35b15...``), with
  the databases of two more points kept: right after the tuning at the tree
  and after global routing and its repair. The per-leaf table by stage of
  this layout is ``r19_station_stages_before.csv`` (before the fix).
* r19b, commit ``5dab05d``: the same layout up to detailed routing, then
  the new tune stage, the ECO stage and the fill. Its table is
  ``r19_station_stages.csv``. Both levels of this layout were signed off
  with ``--record``, and the rows are in ``runs/signoff.csv`` (commit
  ``4f7afef``). The slice is byte for byte r16p's and r18's (the same DEF
  checksum, ``bac19a04...``), so the drill of r17 started from the slice
  that is released.

2 Commands
==========

.. code-block:: text

   make g1200sp-layout THREADS=8
   make station-stages THREADS=4       # stage reports at each corner, flat timing, table
   make check-flat-g1200sp THREADS=4
   make signoff-g1200sp-slice SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record
   make signoff-g1200sp-top SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

``make station-stages`` runs ``flow/rona_mxq/station_report.tcl`` on the
database of each stage, one corner a session, with the parasitics of that
stage: the placement estimate right after the tuning (``tuned``) and at the
end of the tree stage (``cts``), the global route's estimate (``global``),
extraction of the detailed route (``route``) and the SPEF files of the tune,
ECO and fill stages. For every station register it writes the latency (the
midpoint of early and late arrival at the clock pin) and the target that the
tuning at the tree aims at: the slices' clock-pin arrival plus the mean
insertion of the slice's input registers (down stations) or output registers
(up stations). ``scripts/station_stages.py`` groups the registers by the
leaf that clocks them after the tuning and adds the flat check's station
pairs: for every path through a slice pin, the station register's latency
minus the slice register's, which the check between levels judges. In the
tables a leaf's figure at a stage is its registers' mean latency minus their
target, in ps; ``flat_low_ps`` and ``flat_high_ps`` are the lowest and
highest pair on the leaf; ``moves`` names each step of more than 5 ps with
the station's and the slices' share, and any cell added, resized or moved
on the leaf's clock path.

3 What moves the leaves (r19a)
==============================

The summary of the stage reports of r19a, over all 232 leaves:

.. code-block:: text

   stage      corner       min    mean     max  >5 ps >10 ps
   tuned      slow        -8.5    +2.6   +21.9     97     20
   cts        slow        -8.8    +2.9   +21.8     97     24
   global     slow        -5.7    +9.4   +37.4    176     82
   route      slow       -20.3    +0.6   +21.2    123     54
   eco        slow       -20.3    +0.6   +21.2    123     54
   finish     slow       -20.1    +0.7   +21.3    124     55
   flat       slow       -20.0    +0.8   +21.3    125     55

   leaves moved by more than 5.0 ps between stages (all corners)
     cts -> global: 346
       parasitics, mostly the slices' registers: 322
       parasitics, mostly the station: 24
     global -> route: 388
       parasitics, mostly the slices' registers: 10
       parasitics, mostly the station: 378

   flat pairs at slow: worst station minus slice 34.0 ps on clknet_leaf_27_clock_trunk11603
   flat pairs at typical: worst station minus slice 22.7 ps on clknet_leaf_27_clock_trunk11603
   flat pairs at fast: worst station minus slice 20.2 ps on clknet_leaf_68_clock_trunk11603

Each candidate cause of the issue, against the table:

==========================================  ===================================================
cause                                       found in r19a
==========================================  ===================================================
a buffer of the clock-net or hold repair    none: no cell was added on a station leaf's clock
on a station's clock net                    path after the tuning; the tree stage moved no
                                            station register by more than 4.1 ps
a delay cell legalized away from its        none: no cell of a leaf's clock path moved by
loads                                       more than 2.6 um, and none was resized, between
                                            the tuning and the finished top
a detour of the clock route                 not told apart from the estimate: the step from
                                            the global route's estimate to extraction
                                            spreads by up to 23 ps within one station
                                            (-56.0 to -33.4 ps in down station 2 at slow);
                                            the routed wire lengths were not compared with
                                            the global route's
the placement estimate against extraction   yes: from the tree's estimate to the global
                                            route's the slices' registers came 4 to 13 ps
                                            earlier at slow and the stations moved -9 to
                                            +13 ps; from the global route's estimate to
                                            extraction both came 27 to 56 ps earlier, the
                                            stations by up to 25 ps more than their slices
the references                              yes: the station latencies of the finished top
                                            equal those of flat timing within 0.3 ps, but
                                            the flat check pairs each station register with
                                            the slice register across the pin, and those
                                            spread by up to 36 ps behind one leaf; the
                                            tuning aims at their mean. Leaf 27 sat 5.9 ps
                                            early against its target and its pairs ran from
                                            -34.0 to -4.5 ps
==========================================  ===================================================

The two causes are fixed where they can be seen: after routing, with
extraction, against the flat check's pairs. Neither can be measured at the
tree, whose sessions see the slices through their timing views and time
the clock with the placement estimate.

4 The tune stage (r19b)
=======================

``flow/rona_mxq/tune.tcl`` runs on the routed top of release 2.1 (the Rona-MXQ
spare cells, section 5). Its report, ``build/g1200sp/rona_mxq/tune/station_tune.rpt``:

.. code-block:: text

   measured before pass 1: worst 34.1 (slow 34.1, typical 22.7, fast 20.1)
   port registers before pass 1: furthest 41.9 ps from the mean (slow 41.9, typical 0.0, fast 0.0), 11 leaves beyond 37.7 ps
   pass 1: 15 delay cells and 21 port leaf drivers change, 3 port leaves take a buffer; in the trials worst pair 23.4 ps, port registers 42.9 ps from the mean
   measured before pass 2: worst 23.4 (slow 23.4, typical 15.9, fast 16.5)
   port registers before pass 2: furthest 0.0 ps from the mean (slow 0.0, typical 0.0, fast 0.0), 0 leaves beyond 37.7 ps
   pass 2: 0 delay cells and 0 port leaf drivers change, 0 port leaves take a buffer; in the trials worst pair 23.4 ps, port registers 0.0 ps from the mean
   hold: u_out_row.data_q[212]$_DFF_P_/SI 0.6 ps, setup 649.0 ps: tune_hold16228 HB1xp67_ASAP7_75t_R
   hold: 1 delay cells ahead of endpoints within 3.0 ps of a miss
   cells changed 40, nets rerouted 52

The port figure lists only leaves beyond the window, so 0.0 means that none
was; sign-off's port skew is in section 5. The trials predicted the
stations' worst pair after pass 1 (23.4 ps) to the tenth of a ps. The
port trials of pass 1 read 42.9 ps in their last round because three leaves
could not be brought in by a driver; those took a ``BUFx2`` of their own.

Three earlier versions of the stage, on the same routed top, are the trials
that led to this one:

* Each delay cell chosen on its own registers' pairs, the others fixed:
  84 cells changed and the top measured 31.0 ps after pass 1 and 30.1 ps
  after pass 2 (predicted 23.0), and the stage stopped. The swaps changed
  the load on the buffers above their neighbours, whose leaves moved by up
  to 8.5 ps unseen.
* The same with rounds of trials with the last choice put in: the rounds
  stayed at 29.1 ps, on leaves with no delay cell that the swaps beside them
  had moved.
* The choice judged on the worst pair of all station registers below the
  cell's driver (this stage): 15 cells, 23.4 ps as predicted. Its first
  version held the port registers by weaker drivers in separate passes, and
  every pass moved their neighbours out again (42.4 ps after pass 2, stage
  stopped); they now take part in the same rounds, with a buffer of their
  own where no driver suffices.
* The first layout of this stage missed hold at fast by 0.45 ps at sign-off
  (section 6); the hold step at the end of the stage followed.

The picture below, written by ``make tune-picture`` (``scripts/eco_picture.py``),
marks the cells of r19b's tune stage over the routed top, each drawn 2 um
larger on every side: in orange the 15 delay cells of the stations and the
21 leaf drivers of port registers that took another master, in red the three
``BUFx2`` of port leaves and the hold cell, at the north end of the spine
beside the output registers.

.. image:: pictures/rona_mxq_1200sp_tune.png
   :width: 220
   :alt: top level with the tune stage's changed cells marked

5 Results
=========

Clock between levels: the largest station-minus-slice register difference
of the flat check, and the top's clock report (largest difference between a
station's earliest or latest register and the mean of its slices' port
registers), by corner, ps:

=============  =============  ==============  ==============  ============
corner         flat, r19a     flat, r19b      clock report    2.0 (r15)
                                              r19b
=============  =============  ==============  ==============  ============
slow           34.0           23.3            -25.8           25.6
typical        22.7           15.9            -18.4
fast           20.2           16.6            -14.8
=============  =============  ==============  ==============  ============

``make check-clocks`` (r19b): ``CLOCK PASS: station to slice register at most
0.0233 ns apart (at most 0.030 ns) at slow, typical, fast``. r15 gave 2.0's
figure over all corners.

Sign-off's port skew of the top (``clocks``, r19b), against 41.65 ps:

.. code-block:: text

   port_skew/func/SS/clk | 0.038395 ns (at most 0.04165), u_out_col.data_q[422]$_DFF_P_/CLK at 0.4919, mean 0.5303; 0 of 2275 port registers over
   port_skew/func/TT/clk | 0.026411 ns (at most 0.04165), u_out_col.data_q[422]$_DFF_P_/CLK at 0.354, mean 0.3804; 0 of 2275 port registers over
   port_skew/func/FF/clk | 0.020076 ns (at most 0.04165), u_out_col.data_q[422]$_DFF_P_/CLK at 0.2734, mean 0.2935; 0 of 2275 port registers over

Long hops in flat timing at slow (setup slack, ps):

====================================  ======  ======  ===========
hop                                   r19a    r19b    2.0 (r15)
====================================  ======  ======  ===========
up station 0 to output registers      150.5   142.9   161.5
input registers to down station 3     162.7   162.7   181.9
====================================  ======  ======  ===========

The first lost 7.6 ps because the output registers' leaves took weaker
drivers for the port skew (their clock comes later, the hop's capture, and
the hop keeps 142.9 ps against the 83.3 ps of the long-hop rule). Against
2.0 both hops lose what the spare cells and the tuning at the tree cost
(run r16).

Setup and hold at both levels, sign-off with ``--record`` (r19b), ps:

==============================  ============  ============  ============
figure                          2.1, r19b     2.0, r15      cause of a loss
==============================  ============  ============  ============
slice setup                     +24.6         +31.8         spare cells (r16): the slice is r16p's
slice hold                      +9.6          +10.8         as above
top setup                       +55.4         +51.8
top hold (FF)                   +4.4          +10.1         scan path u_up_station0.data_q[137]
                                                            to u_dn_station0.data_q[74] (SI):
                                                            the tuning moved the two stations'
                                                            clocks apart
flat setup (slow)               +19.5         +27.1         slice setup, as above
flat hold                       +4.9          +11           the scan path above
==============================  ============  ============  ============

Sign-off lines of r19b:

.. code-block:: text

   SIGNOFF PASS mxq_slice_1200sp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=41.741 period_ns=0.833 setup_slack_ns=0.024563 hold_slack_ns=0.0096 ...
   SIGNOFF PASS rona_mxq_1200sp: 31 passed; not applicable: antenna, rebuilt, record
   figures: ... power_mw=363.08 period_ns=0.833 setup_slack_ns=0.055371 hold_slack_ns=0.004402 ...
   FLAT PASS: setup WNS 0.019 ns, hold WNS 0.005 ns, 64 segments, 0 failures

6 Failed on the way
===================

The first full sign-off of the tuned top (before the hold step) failed one
item:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 53 s
           fail hold/func/FF: -0.00045 ns (at least 0), u_out_row.valid_q$_DFF_P_/QN to u_out_row.data_q[212]$_DFF_P_/SI; 1 of 10046 endpoints miss, by 0.00045 ns in all

Cause: ``u_out_row.data_q[212]``'s leaf took a weaker driver for the port
skew, so its clock came later than its neighbour's on the scan path; the
flow read +0.6 ps, and the ECO stage repairs hold at slow alone. Fix: the
tune stage's hold step (commit ``5dab05d``), which put one ``HB1xp67`` on
that input; the next sign-off passed with hold +4.4 ps. That run was stopped
before its end, since the layout under it was being rebuilt, and wrote no
record.

The station report of the detailed route first read the routed database
with no parasitics (the timer takes extracted parasitics from a SPEF file
alone) and gave stations 30 to 110 ps early; the report now writes and reads
a SPEF file, and the tables above come from the corrected reports. The flat
timing run inside the tune stage first came from a script of its own, which
crashed the static timer on its first path search; the stage runs the flat
check's own script instead.

7 Not run or open
=================

* The top's hold at fast is +4.4 ps against 2.0's +10.1 ps, on a scan path
  between two stations (section 5).
* The stations' tables judge the tuning at the tree against its own target,
  whose reference is not the flat check's; only the ``flat_low_ps`` and
  ``flat_high_ps`` columns give what the check judges.
* The leaves are grouped by the station of their first register in the
  ``side_row`` column; a leaf with registers of two stations lists one.
* A later metal-only fix at either level moves the stations' band again;
  2.1 keeps 6.7 ps to the 30 ps at slow for it (1.1's ECO moved it by 6 ps).
