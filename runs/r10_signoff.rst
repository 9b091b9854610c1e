===========================================
r10 Clean build and sign-off of both levels
===========================================

1 Run
=====

Run r10 emptied the build folder and ran ``make signoff`` with
``SIGNOFF_ARGS=--record`` on commit ``ef29741`` (whose flow, RTL and
constraints are those of ``c8109da``). It rebuilt both levels from the RTL
to GDS, ran the sign-off command on the whole of the slice and then of the
top, and ran the project's own checks, in 39 minutes on 12 threads. Both
levels are signed off, and every own check passes.

.. code-block:: text

   SIGNOFF PASS mxq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rona_mxq: 30 passed; not applicable: frozen, antenna, rebuilt, record

2 Figures
=========

The main figures of the two sign-off runs are listed below. Slack is the
worst over both modes and the three corners.

=========================  ==================  ==================
figure                     mxq_slice           rona_mxq
=========================  ==================  ==================
cells (synthesis)          20,670              9,023 (174,330 in
                                               all levels)
die                        81.216 x 105.840    226.584 x 443.880
                           um                  um
utilization (sign-off's)   59.5%               72.8%
setup slack                +32.8 ps            +152.7 ps
hold slack                 +8.2 ps             +3.3 ps
clock skew                 10.8 ps             19.7 ps
clock latency              252 ps              530 ps
power                      37.1 mW             322.6 mW
static IR drop             0.40%               1.34%
router violations, DRC     0, 0                0, 0
=========================  ==================  ==================

The project's own checks printed the lines below.

.. code-block:: text

   FLAT PASS: setup WNS 0.023 ns, hold WNS 0.008 ns, 64 segments, 0 failures
   SHIFT PASS: 36 chains, 0 failed, 1530 cycles at 10 ns
   XPROP PASS: 700 cycles after a 4-cycle reset, 0 unknown control samples, 257 input beats, 256 row and 256 column beats
   OUTLINE PASS: utilization 59.5% (at least 56.0%), aspect 1:1.303 (1:1.0 to 1:1.5)
   CHANNELS PASS: widest channel 4.344 um (at most 8.0 um), 24 slice edges
   SLVT PASS: mxq_slice 2.0%, rona_mxq 0.1% (at most 35%)
   IR PASS: VDD 1.580%, VSS 1.745% over 2 levels (at most 3% per rail)
   CLOCK PASS: station to slice register at most 0.0230 ns apart (at most 0.030 ns) at slow, typical, fast

The flow's own figures per stage were as follows (setup and hold in ps at the
slow corner, the top's placement with an ideal clock).

=========  =========  ======  ======  ======  ======  ======
level      placement  tree    route   ECO     finish  hold
=========  =========  ======  ======  ======  ======  ======
mxq_slice  +51.8      +24.9   +14.8   n/a     +22.3   +8.4
rona_mxq   +17.0      +96.1   +74.3   +119.6  +118.7  +1.0
=========  =========  ======  ======  ======  ======  ======

3 Not checked
=============

The latency bench runs on the RTL only, because it names the RTL's
registers; the gate-level runs of the sign-off bench cover the netlists'
function but do not measure latency. The hop from the input register to the
row-3 station had 52.4 ps at placement, 5.6% of the period, under the 10%
at which the specification asks for a second station; it has 197.3 ps in
the flat timing, and no station was added (see the bus plan). The DRC deck
ran on a sample of the die's windows (207 of 1,035 at the top, 36 of 99 in
the slice), as sign-off does on a large die.
