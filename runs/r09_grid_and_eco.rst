===========================================
r09 Top grid for IR drop, and the ECO stage
===========================================

1 Grid
======

Fed at its bumps alone (40 um checkerboard, one point per bump), the top
dropped 9.6% of the supply on each rail in r08, against its share of 2.0%.
Sign-off's current files put the loss in M9 (47%), M6 (23%), M8 (20%) and M7
(9%). Sign-off draws each slice's current at the middle of its M6 pins, so
the current of a slice runs along its M6 pins to its centre line. The grid
was changed in two steps, each judged by a rebuild from the floorplan and
sign-off's power and ir checks, and the figures are given below.

=========  ===================================================  =====  =====  ============
run        grid                                                 VDD %  VSS %  worst at
=========  ===================================================  =====  =====  ============
r08        M8, M9 1.6 um at 21.6 um, one point per bump         9.63   9.63   u_slice1, 6
r09a       M8, M9 2.0 um at 8 um, four points on each strap     2.15   2.21   u_slice3, 1
           under a 16 um pad
r09b       as r09a, M7 0.544 um at 2.16 um over each slice      1.23   1.34   u_slice6, 0
=========  ===================================================  =====  =====  ============

The M8 and M9 straps are as wide as the deck allows, and their offsets put
two straps of each bump's own net under its pad. The spine keeps M7 at
10.8 um per net, which leaves its tracks to the vertical buses: global
routing of r09b has no overflow and detailed routing no violation. The grid
was committed as ``c8109da``, and pdngen warns (PDN-0178) that seven channel
pieces keep M7 of one net only, where no M8 strap of the other net crosses
them; they are fed along M6 and drop 6.9 mV, less than the slices.

2 ECO stage
===========

The top's ECO stage (``fb0f302``) extracts the routed database, finds the
pins within 10% of a slew or load limit and the setup and hold ends below 0
at the slow corner, and sizes or buffers their drivers, with only the
changed cells legalized and their nets routed again. The 10% margin is
needed because sign-off read 0.322 ns at ``rebuffer733/A`` where the flow's
extraction read 0.294 ns. On the top of r08 it resized 8 cells (seven input
and station registers from SDFHx1 to SDFHx2 and one inverter) and rerouted
36 nets in two rounds, with no router violation. The effect on sign-off's
checks is given below.

=====================  =============================  =============================
slow corner, func      before                         after
=====================  =============================  =============================
slew                   1 pin over, 0.3218 ns          0 over, worst 0.2921 ns
setup slack            +71.58 ps                      +71.48 ps
hold slack (FF)        +12.42 ps                      +12.42 ps
=====================  =============================  =============================

3 Not checked
=============

The deck's DRC was not run on r09a and r09b; it ran on the final grid in
r10. The ECO's setup and hold paths were exercised only on copies with
tightened constraints, because the real top needed none.
