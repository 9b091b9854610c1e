===================================================================
r21 Release 2.2: power analysis of 2.1, clock-gating and top trials
===================================================================

1 Runs
======

Run r21 measures where release 2.1's power goes, then lays the slice out
with inferred clock gates in a series of trials, and the top on the chosen
slice. The slice trials ran in scratch build folders with four threads each,
two side by side; the layouts of the chosen flow ran in the development
build. The flow of each trial is that of the working tree at the commit
named; the trials that a commit replaced are described by the settings they
differ in.

=====  =========================================  ==========================================
run    flow                                       what it tried
=====  =========================================  ==========================================
r21a   release 2.1's build of run r20 (5dab05d)   power split by class and unit, enable banks
r21b   synthesis trials, working tree of a6c4f77  ``-min_bits`` 1, 4, 8, 16 and 32 with ICGx1
r21c   slice, working tree of a6c4f77             ICGx1, power recovery to a 15 ps floor
r21d   slice, same                                ICGx1, no recovery
r21e   slice, same                                ICGx1, recovery with the port paths held
r21f   slice, same                                ICGx1, tree skew bounded to 20 ps
r21g   slice, same                                ICGx2, recovery with the port paths held
r21h   slice, same                                ICGx3, recovery with the port paths held
r21i   slice, same                                ICGx2, recovery to a 5 ps floor
r21j   slice, commit 98809db                      ICGx2, no recovery (the release's slice)
r21k   top, commit 98809db                        2.1's flow on r21j's views
r21l   top, working tree of 79f8e7e               tune stage also tries bare station leaves
r21m   top, commit 4c40ee9                        ECO stage repairs slice output budgets
=====  =========================================  ==========================================

2 Analysis of 2.1 (r21a)
========================

``make power-split`` (``scripts/power_split.py``) read sign-off's instance
table of both levels of run r20 and reproduced it in a timer session of its
own to 0.1 uW at both levels, then held every register pin but the clock
still to measure the register clock pins. The classes add up to sign-off's
figures, 41.74 mW for the slice and 363.08 mW for the block.

========================================  ======  =========  ==========
class                                     slice   top cells  block
========================================  ======  =========  ==========
register-file access                      16.35   0.00       130.82
register-file fixed power                 8.00    0.00       64.00
clock network                             3.82    5.27       35.83
register clock pins                       7.19    6.13       63.62
register and logic switching              5.86    17.74      64.58
leakage (0.52 of it the register files)   0.53    0.01       4.22
total                                     41.74   29.15      363.08
========================================  ======  =========  ==========

The plan's estimates hold but one: the register files take 24.87 mW (plan
24.9), the clock network 3.82 mW (plan 3.6), and the pool that levers reach
is 16.87 mW, not 16.3, because the plan took the files' leakage off twice.
Standard-cell leakage is 0.01 mW, so threshold swaps cannot help. The
enable banks of the release's synthesis (148 gates over 1,794 registers,
banks of 9 to 16) hold 2.40 mW of register clock-pin power in 2.1, 1.99 mW
of it in the block maxima, whose registers toggle in 0.36% of the cycles
on average (the upper bound of the gates' duty being unknown in 2.1, the
data toggles bound it from below). Gating is therefore the only lever of
size, worth up to about 2.4 mW plus the tree behind the gates, against the
1.74 mW that the goal asks.

3 Bank width (r21b)
===================

The table below gives the inferred gates of synthesis by the least bank
width, with ICGx1 (``tools/excerpts/r21_power.txt``).

===========  =====  =====  =========  ======================
least width  gates  bits   cells      estimated slack (ps)
===========  =====  =====  =========  ======================
1            306    1,796  19,702     +1
4            304    1,794  19,697     +2
8            249    1,794  19,519     +1
16           148    1,794  19,422     +3
32           57     1,486  20,557     +4
===========  =====  =====  =========  ======================

Synthesis splits a set that shares an enable into banks of up to the least
width, so the width sets the number of gates and not the bits gated. At 16
every enable bit is gated with the fewest gates; at 32 the sets under 32
bits keep their multiplexers. 2.1's synthesis had 22,099 cells, and the
release's, with ICGx2, has 19,758.

4 Slice trials (r21c to r21j)
=============================

Each trial ran sign-off's power, clocks and slack checks. Power is sign-off's
at TT with the workload; the port skew is sign-off's at slow, against 41.65
ps; the slack is the worst over the corners.

=====  ====  ========  ==========  ===============  ==========  =========  ===========
run    gate  recovery  power (mW)  port skew (ps)   setup (ps)  hold (ps)  tree buffers
=====  ====  ========  ==========  ===============  ==========  =========  ===========
2.1    --    --        41.74       n/a              +24.6       +9.6       257
r21c   x1    15 ps     38.88       45.5 (fail)      +31.6       +5.9       438
r21d   x1    none      38.91       n/a              n/a         n/a        438
r21e   x1    15, held  38.88       n/a              n/a         n/a        438
r21g   x2    15, held  38.84       18.4             +35.5       +9.8       373
r21h   x3    15, held  38.82       57.2 (fail)      +20.0       +2.0       313
r21i   x2    5, held   38.84       18.2             +35.0       +9.0       373
r21j   x2    none      38.84       18.6             +34.0       +9.0       373
=====  ====  ========  ==========  ===============  ==========  =========  ===========

Gating alone took the slice from 41.74 to 38.84 mW. The tree builder puts a
leaf buffer behind every inferred gate and balances the gated branches
against the free ones, so the tree grows and its skew rises from 13.1 ps to
22.8 to 35.9 ps by the gate's size. With ICGx1 and ICGx3 some of the input
registers (``u_wr_ctrl.in_data_q``) came out over 41.65 ps from the mean at
slow, the worst 45.5 and 57.2 ps; with ICGx2 they stay within 18.6 ps. A
bound of 20 ps on the tree's skew (r21f) changed nothing: the builder keeps
51 ps back for legalization and routing and reported a skew of 35.4 ps.

In r21c a first output arc of the slice's views read 125 ps later than 2.1's
(``row_field[50]``). Its path had five hold buffers against two in 2.1:
the slice's mean clock, against which the output budget's minimum counts,
moved 16 ps later with the gated branches while the output register did
not. The same arc is within 43.5 ps of 2.1's in the release's slice, whose
views differ from 2.1's by at most 62.5 ps (an input's setup arc, at slow)
and pass the port budgets at all eight instances in flat timing.

Power recovery, downsizing cells on paths with slack after the global
route's repair, saved 0.03 mW with ICGx1 and nothing with ICGx2: at a 15 ps
floor it first sized 434 cells up to reach the floor, and at a 5 ps floor it
resized no cell and only rebuilt 51 cones of logic. The grade's don't-use
list bars every cell under ``x1`` in size, so the logic has little left to
give. The release's flow has no recovery step (commit ``98809db``).

The gates stand beside their registers: the median distance from a gate to
the centre of its bank is 0.9 um and the largest 6.5 um, with banks of 8.8
um median radius (``make gate-places`` on r21j). The worst gate-enable path
has 177.6 ps of slack at slow, and the slice's worst path 29.7 ps (path
families of the finish stage).

.. image:: pictures/mxq_slice_1200lp.png
   :width: 300
   :alt: routed slice of release 2.2

5 Top trials (r21k to r21m)
===========================

The release's slice moves the mean insertion of its port registers 5.0 ps
later at slow (232.8 against 227.8 ps), more than the 4.2 ps left between
2.1's clock between levels and 30 ps by the top's clock report, so the top
was laid out again by 2.1's flow on the new views.

r21k stopped in the tune stage: "the stations' pairs reach 34.5 ps after 2
passes, over the limit of 30.0 ps". The worst pair at slow,
``u_dn_station2.data_q[34]`` against ``u_slice4/u_wr_ctrl.in_data_q[34]``,
lay on one of 31 station leaves that the tuning after the tree had left
without a delay cell, and the tune stage only swaps delay cells in place.
The fix (``FLOW_TUNE_LEAVES``, 2.2 only): the tune stage also tries the
drivers of such leaves with buffers of drive 2 to 12.

r21l reached 29.9 ps at slow after one pass (21 delay cells and 88 leaf
drivers changed) and passed the stage, but the flat check failed one port
budget: "u_slice5/scan_out func slow outside delay 0.353 ns over the 0.350
ns budget". Five buffers of drive 2 carried the chain output to the top's
chain register, 307 ps, where 2.1 had four. The top's own slack on that path
is over 300 ps, so no repair looked at it. The fix (``FLOW_BUDGET_REPAIR``,
2.2 only): the ECO stage estimates each slice output's part outside the
slice from the views and the slice's clock report, and grows the slowest
stage behind every output within 10 ps of the 350 ps budget. r21m took
slice 5's ``scan_out`` to 335.2 ps and passed the flat check.

The stations' pairs keep 29.9 ps at slow in r21m: the new slice's input
registers spread over 28.8 ps at slow in flat timing (2.1: 12.8 ps), and
the stations' registers pair with both ends of that spread.

6 Not done
==========

* The gates' duty in the workload was not measured on 2.1, only bounded by
  the registers' toggles; 2.2's sign-off activity has it.
* The slice's input-register spread, which leaves the clock between levels
  0.1 ps under 30 ps at slow, was found but not mended.
* The trials of section 4 ran no other sign-off check than power, clocks and
  slack; the released slice's full sign-off is in run r22.
