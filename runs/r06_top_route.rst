=============
r06 Top route
=============

1 Runs
======

Run r06c (``top_run1``) took the top of commit ``bcb7657`` through the whole
flow for the first time, with the slice abstract and timing views of the
same commit. It routed with heavy overflow at the north end and left 193
violations. The runs that followed, ``top_run2`` to ``top_run20`` and
``slice_run2`` to ``slice_run4``, found the causes below. Their result was
committed as ``15a5965``, and r06b (``slice_run4``) and r06d (``top_run20``)
are the runs of that commit. The runs used 4 threads.

2 Slice route
=============

The slice layout of that commit, r06a (``slice_run1``), came out 0.324 um
narrower than the slice of r05 after an RTL change, which moved the east
SRAM stack by one M3 track against the M5 grid (M3 pitch 0.036 um, M5 pitch
0.048 um). The router then reached the M4 pins of that stack with V4 vias
whose M4 enclosure shorted to the SRAM supply bars, and detailed routing of
r06a left 630 violations, most of them M4 spacing and M4 shorts.

The east stack now snaps to a 0.144 um grid, the common period of M3 and M5,
at the phase of the last clean run (0.046 um). The core grows by whole sites
until the stack ends within one site of the core edge, which the floorplan
check holds as the rule ``sram_east_edge``. The slice runs are compared
below.

==============  ======================  ==========  ============
run             east stack x (um)       width (um)  violations
==============  ======================  ==========  ============
r06a            71.722 (phase 0.010)    81.162      630
``slice_run2``  71.614 (phase 0.046)    81.162      0
r06b            71.758 (phase 0.046)    81.216      0
==============  ======================  ==========  ============

3 North end of the top
======================

Global routing of r06c ended with 1,406 gcell edges over capacity by 2,135
tracks, vertical at y 410 to 420 um across the spine and horizontal at the
north edge. Detailed routing then ran for 1,342 s and left 193 violations.

In the placement of r06c, 3,040 nets crossed y = 412.5 um, the south edge of
the output register fence, and 800 of them were port nets. Each output
register drives its port through a synthesis inverter and a repair buffer.
Neither carried the unit name, so neither joined the fence, and placement
put them south of it, in the strip between the row-3 station fence and the
output fence or in the north channel. Such an output bit crossed the fence
edge twice, as the chain of ``out_row_data[100]`` in r06c shows.

.. code-block:: text

   out_row_data[100] <- rebuffer7896 at 146.88 440.91 (no fence)
   net7896 <- _09287_ (INVx1) at 146.934 440.1 (no fence)
   _03477_ <- u_out_row.data_q[100] at 136.458 426.33 (fence output)

``flow/rona_mxq/fences.tcl`` groups the free cells by the nets between them,
leaving out clock pins, SI pins, nets of more than 16 pins and registers. A
group that touches one fence joins it, and a group between two fences (bus
repeaters) stays free. It runs at the floorplan and after every repair. A
first version that joined cell by cell pulled whole repeater chains into the
input fence, and placement missed by 306 ps. The grouped version keeps
timing, as the runs below show.

===========  ====================================  ==================  ===============
run          nets across y = 412.5 um              overflow (edges)    placement WNS
===========  ====================================  ==================  ===============
r06c         3,040 (800 port nets via free cells)  1,406               -131.2 ps
top_run4     1,232 (bus to the output registers)   6                   +29 ps
===========  ====================================  ==================  ===============

The last few edges over capacity (6 in ``top_run4``, 39 after the clock
trunk was added) lay at the west edge of the spine beside the station
fences, where the wires to the slice pins turn off the vertical tracks of
the spine. With the station fences kept 3 um clear of the pin edges
(``station_inset``) global routing has had no overflow from ``top_run9`` on.
Taller station fences (``station_share`` 0.5) closed the gap between the
row-0 station fence and the input fence and were dropped, as ``top_run5``
missed by 498 ps at placement with 2,170 horizontal overflow at the south
edge. The router writes no congestion report when there is none, so
``route.tcl`` deletes the old report first.

4 Scan ports
============

In r06c ``scan_out[32]`` had -131 ps at placement, from a register in the
spine to a pin on the west edge. From ``top_run2`` on, each chain has one
register at each end beside the west pins
(``flow/scan/port_registers.tcl``), 72 DFFHQNx2 in all. At the finish of
r06d ``scan_out`` has +240.8 ps setup at the slow corner and +347.6 ps at
the fast corner, and +65.8 ps and +24.1 ps hold.

5 Clock tree and hold
=====================

The stock tree from the clock pin, in ``top_run4``, reached the registers
between 258 and 508 ps, took 4,532 hold cells at the tree stage with hold
still missed by 62 ps, and left the stations 29 to 38 ps from their slices.
The hold misses at ports were all on the inputs (1,024 bits of ``in_data``,
``in_valid``, ``in_type`` and the credits). The input delay refers to an
early clock and the capture register sees a late one, so each input misses
by the spread of the tree under derating (about a tenth of the latency),
plus uncertainty and hold time, about 50 ps at the fast corner.

The tree now starts with a trunk from the west clock pin to the centre of
the spine, with leaf clusters of 10 sinks and 20 um and a skew target of 10
ps (targets of 10 and 20 ps gave the same tree). The HB delay cells are
allowed for hold repair alone, where one cell stands for about four buffers.
At global routing any positive hold margin made the repair pad some 1,700
ends for coupling, so the route stage uses -1 ps. The settings are compared
below at the slow, typical and fast corners.

============  ==========================  ==============  ===============  ===========================
run           tree                        latency (ps)    hold cells       station to slice (ps)
============  ==========================  ==============  ===============  ===========================
top_run4      stock, from the pin         258 to 508      4,532 at tree    -38 / -32 / -29
top_run6      trunk, skew 20 ps, HB       220 to 474      2,303 at tree    -20 / -17 / -16
top_run15     trunk, default clusters     n/a             2,140 at tree    -21.9 / -27.9 / -30.5
top_run17     trunk, clusters 10, 20 um   n/a             2,075 at tree    -15.3 / -13.2 / -13.3
r06d          as ``top_run17``            558 mean, slow  3,033 at finish  +24.3 / -20.2 / -21.6
============  ==========================  ==============  ===============  ===========================

Over ``top_run15`` to r06d the worst station-to-slice figure moved between
15 and 31 ps, and runs with the same settings differed by placement noise
alone. A change to the tree must therefore be judged over more than one run.

6 Sign-off findings
===================

``signoff`` on ``top_run12``, with placement, macros, grid, routing,
antenna, slack, clocks and electrical, found three faults.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst rebuffer715/A 0.3408 ns (at most 0.32), u_up_station0.data_q[13]$_DFF_P_/SI 0.3378 ns (at most 0.32)
   fail port_buffers: 74 ports meet logic with no buffer or pad between: in_type, in_valid, out_col_credit, out_row_credit, scan_in[0] and 69 more
   fail hold/shift/SS: -0.099002 ns (at least 0), scan_in[0] to scan_in_reg_0/D; 36 of 10046 endpoints miss, by 3.214 ns in all

Each chain input now enters a register that takes it in either mode, so the
functional constraints no longer hold ``scan_in`` at 0 and give it the west
input budget (425 ps maximum, 0 ps minimum), and the flow repairs its hold.
Placement runs ``buffer_ports``, and ``repair_design`` with a 10% slew
margin. The same margin after global routing buffered 9,105 nets and left 11
gcell edges over capacity (``top_run13``), so it was dropped.

The sign-off on ``top_run17`` still found 13 pins over the 320 ps slew
limit, on long spine buses and the ends of the top chains. The fence
grouping had drawn the repeaters between the last flop of a top chain (in a
fence) and its ``scan_out`` register (free, at the west pins) back into the
fence, since a free register did not count as an anchor. From r06d on a free
register is an anchor of its own. The sign-off of r06d, with placement,
macros, grid, routing, slack, clocks, electrical, sdc and constrained,
passed every check but electrical.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 101 s
           fail slew/func/SS: 1 pins over; worst rebuffer733/A 0.3218 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst rebuffer733/A 0.3218 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 101 s
   figures: die_area_um2=1.0058e+05 core_area_um2=99133 cell_area_um2=3287.6 wire_length_um=6.4146e+05 period_ns=0.941 setup_slack_ns=0.07158 hold_slack_ns=0.012421 timed_endpoints=22512

The sign-off of r06b, with placement, grid, macros, lvs, electrical, slack,
routing, drc and clocks, passed all nine, with +32.8 ps setup and +8.2 ps
hold.

7 Results
=========

The first and the final top runs are compared below.

=====================================  ==============  ==============
figure                                 r06c            r06d
=====================================  ==============  ==============
commit                                 ``bcb7657``     ``15a5965``
die (um)                               226.476 x       226.584 x
                                       443.880         443.880
global route overflow, edges/tracks    1,406 / 2,135   0
detailed route time                    1,342 s         6 s
detailed route violations              193             0
setup WNS at placement (ideal clock)   -131.2 ps       -11.5 ps
setup WNS after the tree               -53.9 ps        +50.0 ps
setup WNS after global routing         +25.7 ps        +74.7 ps
setup WNS at finish (extracted)        n/a             +64.8 ps
hold at finish                         n/a             +12.5 ps
station to slice, slow/typical/fast    n/a             +24.3 / -20.2 / -21.6 ps
top register skew, slow/typical/fast   n/a             27.2 / 27.5 / 31.2 ps
=====================================  ==============  ==============

At the finish of r06d the top holds 3,033 hold cells, 2,274 port buffers and
22,475 cells without fill and taps. The clock lines of the finish stage of
r06d read as below.

.. code-block:: text

   clock slow: top skew 27.2, top and slices 32.7, station to slice 24.3 ps
   clock typical: top skew 27.5, top and slices 27.5, station to slice -20.2 ps
   clock fast: top skew 31.2, top and slices 31.2, station to slice -21.6 ps

The stages of both levels of r06b and r06d are listed below, with the worst
hold slack of the corners loaded.

=========  ========  ===================  ===========  ==========  ===========
level      stage     WNS (ps)             TNS (ps)     hold (ps)   violations
=========  ========  ===================  ===========  ==========  ===========
mxq_slice  place     +51.8                0            -2.4        n/a
mxq_slice  cts       +24.9                0            +10.0       n/a
mxq_slice  route     +14.8                0            +11.3       0
mxq_slice  finish    +22.3                0            +8.4        n/a
rona_mxq   place     -11.5 (ideal clock)  -11.5        -6.0        n/a
rona_mxq   cts       +50.0                0            +14.9       n/a
rona_mxq   route     +74.7                0            +11.2       0
rona_mxq   finish    +64.8                0            +12.5       n/a
=========  ========  ===================  ===========  ==========  ===========

8 Rebuild
=========

Run r08a rebuilt both levels at commit ``15a5965`` with ``make layout`` in 2
min 17 s. The slice netlist already in the build folder was kept, as its
inputs were unchanged, so only the top was synthesized again (9,030 cells).
The stages of r08a gave the figures of r06b and r06d above, to the hundredth
of a ps, as its finish lines show (other lines left out).

.. code-block:: text

   mxq_slice finish: running
   worst slack max 22.29
   tns max 0.00
   worst slack min 8.37
   rona_mxq finish: running
   worst slack max 64.78
   tns max 0.00
   worst slack min 12.51

Detailed routing of the top took 9 s in r08a. The finished layouts of r08a
are shown below.

.. figure:: pictures/rona_mxq_finish.png
   :width: 40%

   Top of r08a at finish, slices in two columns around the spine

.. figure:: pictures/mxq_slice_finish.png
   :width: 60%

   Slice of r08a at finish

9 Not checked
=============

The electrical check of r06d fails on one pin, ``rebuffer733/A``, at 321.8
ps against the slew limit of 320 ps at the slow corner in both modes. DRC,
LVS, power and IR drop of the top were not run, nor equivalence of the top
with the scan port registers, nor a shift simulation with the new chain
lengths (slice chains of 1,273 and 1,274 flops, top chains of 1,116 and
1,117). Global routing of r06b and r08a leaves one horizontal gcell edge of
the slice over capacity by one track (at x 51.3, y 70.1 um, beside the west
SRAM stack), and detailed routing is clean. The slice route stage, unlike
that of the top, does not stop on overflow. The antenna check does not
apply, as the kit has no antenna rules. The sign-off times the top with the
timing views of the slice, not flat. The long hop to row 3 keeps 8.6% of the
period at the placement of r06d (r05, section 4). No sign-off ran on r08a,
and its slice netlist came from an earlier synthesis of the same inputs.
