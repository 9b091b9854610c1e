==================================================
r18 Release run of 2.1, stopped before sign-off
==================================================

Run r18 cloned commit ``c8473b1`` into an empty folder beside the locked
files and ran ``make signoff SIGNOFF_ARGS="--release --record"`` and then
``make handoff RELEASE=2.1 HANDOFF_RUN=r18``. The layouts of all four
releases were built (27 minutes in all), and 2.1's finished slice came out
byte for byte as the development build of run r16p (the same checksums of
its DEF and netlist). Every sign-off run then stopped at once.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare each run's figures with ``runs/signoff.csv`` and
refuse to write it in the same run, and the record held no figures of 2.1's
last layouts, so the run had been started with both. With no sign-off
report, the own checks of the four releases stopped too, and the checksums
step did not run. ``make handoff RELEASE=2.1`` then wrote 43 files into the
clone's hand-off folder (17 minutes, exit 0).

Nothing of r18 is signed off. The spare maps of the integration notes were
drawn from its build. The clock between levels of that layout, read in the
flat timing of run r17, is 34.0 ps against 30 ps, so a new release run would
not pass either until the stations' clocks are tuned after routing.
