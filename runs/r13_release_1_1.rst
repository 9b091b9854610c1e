=====================================
r13 Release 1.1 beside release 1.0
=====================================

1 Run
=====

Run r13 cloned the repository at commit ``9f00949`` into a new folder, gave
it an empty build folder and ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff HANDOFF_RUN=r13``, with the Makefile's thread
settings (4 threads a layout stage, 8 sign-off jobs). It rebuilt release 1.0
from the RTL to GDS and signed off both of its levels, applied
``eco/round_up.patch`` to a copy of the sources, synthesized the patched
slice, made the ECO on 1.0's routed slice, timed 1.0's routed top again with
the new slice views, signed off both levels of release 1.1, and ran the
project's own checks on both releases. ``make signoff`` took 92
minutes and ``make handoff`` 23. All four sign-off runs passed under the
release bars. Of the own checks, every one of release 1.0 passed, and every
one of release 1.1 but the summed IR drop, whose script failed (section 3).

.. code-block:: text

   SIGNOFF PASS mxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rona_mxq: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS mxq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rona_mxq_eco1: 32 passed; not applicable: antenna, rebuilt

Release 1.0's layouts came out as in r11, and its own checks gave r11's
figures. The ECO's slice, its sign-off figures and the top's timing are
those of the trial r12h, since the flow repeats exactly.

The ECO'd slice is shown below as routed, and beside it the cells that the
ECO added (red) over the start cells (grey) and the register files (blue).
The routed top looks as in r11 (``pictures/rona_mxq_r11.png``): its DEF is
1.0's.

.. image:: pictures/mxq_slice_eco1.png
   :width: 200
   :alt: routed slice of release 1.1

.. image:: pictures/mxq_slice_eco1_cells.png
   :width: 200
   :alt: cells that the ECO added to the slice

2 Frozen figures and goals
==========================

The frozen checks compare the ECO's slice with 1.0's finished slice, and
1.1's top with 1.0's routed top ahead of its fill. The lines below are from
the two sign-off reports.

.. code-block:: text

   mxq_slice_eco1 frozen: ports, pins, pin_order, outline 0 changes
     cells_added=2059 cells_removed=32 cells_resized=0 cells_moved=0 nets_rerouted=3524
     goals: cells_moved 0 (at most 0), cells_resized 0 (at most 0),
            eco_added_per_patch_cell 1.56 (at most 2.0), eco_removed_per_patch_cell 0.024 (at most 1.0)
   rona_mxq_eco1 frozen: netlist, placement, clock_tree, pins, outline 0 changes
     cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

The patch is 21,990 synthesized cells against 1.0's 20,670. Equivalence of
the ECO's netlist with the patched synthesis passed (6 of 6), as did the
check of the netlist against the patched RTL. The ECO's top step found the
top's DEF and netlist equal to 1.0's, byte for byte.

3 Figures
=========

The table gives the sign-off figures of both releases. Slacks are the worst
over both modes and all corners.

==========================  ===============  ===============  ===============  ===============
figure                      slice 1.0        slice 1.1        top 1.0          top 1.1
==========================  ===============  ===============  ===============  ===============
setup slack                 +32.8 ps         +32.8 ps         +152.7 ps        +152.7 ps
hold slack                  +8.2 ps          +7.9 ps          +3.3 ps          +3.3 ps
synthesized cells           20,670           21,990           9,023            9,023
utilization                 59.5%            62.6%            72.8%            72.8%
power (TT, workload)        37.1 mW          37.9 mW          322.6 mW         328.9 mW
static IR drop              0.40%            0.41%            1.34%            1.37%
port skew                   6.3 ps           8.3 ps           12.7 ps          12.7 ps
==========================  ===============  ===============  ===============  ===============

The own checks of release 1.1 gave the lines below. The summed IR check
failed in ``make signoff``:

.. code-block:: text

   IR FAIL: build/signoff/mxq_slice_eco1/report.json was not made on build/eco1/mxq_slice/finish/mxq_slice.def

The script matched the report's inputs by file name, and the report of the
ECO'd slice also reads 1.0's ``mxq_slice.def`` as the start of its frozen
check, so it took that file's digest. Commit ``54623c3`` matches inputs by
their whole path and requires the layout that the report's configuration
signs off. ``make check-all-eco1`` was then run again at ``54623c3`` on the
same build, which no layout or sign-off input of that commit changes, and
every check passed, the IR drop as below.

.. code-block:: text

   FLAT PASS: setup WNS 0.023 ns, hold WNS 0.008 ns, 64 segments, 0 failures
   SHIFT PASS: 4 chains, 0 failed, 1631 cycles at 10 ns
   SHIFT PASS: 36 chains, 0 failed, 1633 cycles at 10 ns
   XPROP PASS: 700 cycles after a 4-cycle reset, 0 unknown control samples, ... (RTL and netlists)
   OUTLINE PASS: utilization 62.6% (at least 56.0%), aspect 1:1.303 (1:1.0 to 1:1.5)
   CHANNELS PASS: widest channel 4.344 um (at most 8.0 um), 24 slice edges
   SLVT PASS: mxq_slice 3.4%, rona_mxq 0.1% (at most 35%)
   IR PASS: VDD 1.640%, VSS 1.782% over 2 levels (at most 3% per rail)
   CLOCK PASS: station to slice register at most 0.0291 ns apart (at most 0.030 ns) at slow, typical, fast
   LATENCY PASS (2 cycles down and 2 up in every slice, routed netlists)
   MONITORS PASS (12 bench runs with the tile store monitors, rule runs among them)
   COMPARE PASS: 5220 arcs in 3 corners, largest difference 11.16 ps

The port budgets of the slice hold at all eight instances: inputs take at
most 0.361 of 0.400 ns (0.364 in 1.0) and outputs 0.314 of 0.350 ns (0.310
in 1.0).

4 Port views of the slice
=========================

``make check-views-eco1`` compared every port arc of the slice's views of
1.1 with those of 1.0 at an input slew of 20 ps and a load of 11 fF, and
wrote the table below (``runs/r13_views.rst``, generated by
``scripts/compare_views.py``).

.. include:: r13_views.rst

Every output arc is later and every input hold requirement larger, by the
later clock of the port registers that r12 traced to the capacitance which
the new wiring adds to the slice's clock trunk. The flat timing, the port
budgets of all eight instances and the station to slice clock check still
pass, the last with 29.1 of 30 ps.

5 Hand-off
==========

``make handoff HANDOFF_RUN=r13`` wrote release 1.1's views into
``build/eco1/handoff``: the slice's GDS, netlist, Liberty and SPEF of the
ECO, the top's merged GDS, LEF, Liberty, netlist, SPEF and SDC, the budgets
and the bus plan, with their manifest. The slice's netlist and Liberty there
are those of the ECO'd slice; the top's netlist and SPEF are 1.0's.

.. code-block:: text

   PORT PASS: 252 figures, largest bit difference 1.56 ps (at most 3 ps)
   MANIFEST DONE: 40 files, 480.7 MB, commit 9f00949, run r13

6 Not checked, or open
======================

* The ECO moved the slice's port timing by up to 11.2 ps, and the station to
  slice clock check keeps 0.9 ps of its 30 ps.
* Mutants: the slice's draw on the patched RTL leaves survivor 5 and the
  top's survivor 97, both of release 1.0's logic and caught by the own
  monitor check only. The new logic left no survivor in these draws.
* The frozen check of the top starts from 1.0's routed database ahead of
  its fill, since the check refuses a start equal to the final layout.
* Every limit of release 1.0's record r11 (typical-only register file, DRC
  window sample, no LVS deck, slice views not compared with flat timing)
  holds for 1.1 too.
