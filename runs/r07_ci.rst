==========================
r07 Continuous integration
==========================

1 Run
=====

Run r07 ran ``.ci/run`` in a clean clone of commit ``b8f2207`` with an empty
build folder. All twelve steps passed in about 4 minutes, including the
set-up of the virtual environment for the model tests. Nothing failed, so
the record has no fix.

.. code-block:: text

   PASS  slice-early (49 s)
   PASS  top-early (27 s)
   PASS  latency (14 s)

   12 passed, 0 failed
   exit 0

The steps and their times in r07 are listed below.

============  ========  ====================================================
step          time (s)  content
============  ========  ====================================================
model         9         tests of the reference model against the cases
lint          2         lint of the RTL
slice-func    50        sign-off lock, design and bench checks of the slice
top-func      53        sign-off lock, design and bench checks of the top
synth         4         synthesis of both levels
slice-place   7         slice flow through placement
floorplan     2         floorplan and scan check of the placed slice
slice-equiv   9         equivalence of the placed slice with the RTL
top-equiv     2         equivalence of the top netlist with the RTL
slice-early   49        early sign-off of the placed slice
top-early     27        early sign-off of the top netlist
latency       14        latency bench of every slice
total         228
============  ========  ====================================================

2 Results
=========

The placed slice of r07 met timing with ideal clocks, and the floorplan
check passed all its rules.

.. code-block:: text

   outline 81.162 x 105.840 um, core 79.002 x 103.680 um, aspect 1.312
   utilization 55.99 % (cells, taps and SRAMs over the core)
   worst slack max 63.24
   tns max 0.00
   worst slack min -2.33
   PASS  scan_chains            4 chains of 1271 1272 1271 1272 flops, 5086 of 5086 covered
   18 rules, 0 failed

The hold figure of -2.3 ps is that of placement, before the clock tree and
its hold repair. The content of CI before and after commit ``618ca7f`` is
compared below.

=================================  ===============  =========================
item                               ``b8f2207``      ``618ca7f``
=================================  ===============  =========================
steps                              12               12
mutant draws                       none             slice and top, in the
                                                    two function steps
model tests                        venv in the      ``make test-model``
                                   CI script
run in a clean clone               r07, all pass    not yet run
=================================  ===============  =========================

3 Not checked
=============

CI takes the slice only to placement and the top only to synthesis, so no
clock tree, routing, extraction, DRC or LVS runs in CI. Equivalence is
proved with ``scan_en`` held at 0. The sign-off checks of CI are the
function checks and the early checks, without slack. The mutant draws of
``618ca7f`` have not yet run from a clean clone. In r04 they took 100 s for
the slice and 379 s for the top, so CI can be expected to take about 12
minutes with them.
