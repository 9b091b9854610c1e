==================================================
r23 Input rate with a configuration beat per tile
==================================================

1 Run
=====

Run r23 ran the replayable-tiles bench once on commit ``2b6561b``, with an
empty build folder, on the grade's patched sources (release 2.2's RTL at
833 ps, bench seed 1):

.. code-block:: text

   make replay-rate

The bench sends the workload's 14 tiles with one seeded configuration beat
ahead of each and checks every row and column beat against the model. Its
lines:

.. code-block:: text

   replay_rate: 14 tiles and 14 configuration beats sent, 1792 row and 1792 column beats checked
   input rate over tiles 2 to 12: 1408 data and 11 configuration beats in 1469 cycles
   FIGURE input_rate_pct 95.85
   FIGURE input_rate_with_config_pct 96.60
   FIGURE cycles_per_tile 133.55
   FIGURE cycles_per_tile_pairs 134.00
   RATE PASS: 95.85% against a limit of 93.75%
   BENCH PASS

2 Figures
=========

Tile intervals alternate between a short and a long one. The window of
tiles 2 to 12 holds eleven intervals, six short and five long, so its
figure (95.85%) leans to the short ones. Whole pairs of tiles give the
steady state: 134.0 cycles a tile with a configuration beat ahead of each,
so the block accepts 128 / 134.0 = 95.52% of 64 elements per cycle. The
five pairs take 1,340 cycles, which leaves 129 cycles for the short
interval of tile 12.

Without configuration beats the specification's count (section 5.3) gives
267 cycles for two tiles, 133.5 a tile, 128 / 133.5 = 95.88%. The sign-off
bench's ``input_rate_pct`` of 96.17 (every release) is the same window of
tiles 2 to 12 of the workload: 1,408 data beats in 1,464 cycles (the only
whole number of cycles that prints 96.17), which fits five pairs of 267 and
one short interval of 129.

3 Not run
=========

The steady state without configuration beats was not measured by a bench
of this run: it is the specification's count, which the workload's window
matches as shown above. Input rates with slower neighbours (a tile buffer
or write port with a longer turnaround) were not run here; the documents
give the limits from the count of the credit loops (specification, sections
5.1 and 5.2).
