========================
r04 Mutants and coverage
========================

1 Runs
======

Run r04a ran the coverage and mutant checks of ``signoff`` on the top of
commit ``4a2b0fb``, and run r04b the mutant check on the slice of commit
``b8f2207``, which the top-level bench tests where it stands. Both passed
their limits. The top draw left two control mutants alive and the slice draw
one, as the reports of r04a and r04b show.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 41 s
   PASS  mutants      2 of 2 items passed, 379 s
           note: survivor 91 (control): rtl/mxq_wr_ctrl.sv:179: bit 1 of 'tile_row_enable[buffer_q] <= pending_row_enable' stuck at 1 as the condition of ...
           note: survivor 97 (control): rtl/mxq_wr_ctrl.sv:138: u_slice0.u_wr_ctrl.data_beat stuck at 1 in 'data_beat & upper_odd', in the logic of u_slice0.u_tile_store.u_bank3.wr_enable

   PASS  mutants      2 of 2 items passed, 100 s
           note: survivor 5 (all): rtl/mxq_clock_gate.sv:12: u_tile_store.u_bank0.u_rclk_gate.clk inverted at pin CLK of u_tile_store.u_bank1.u_wclk_gate.u_icg

The coverage of r04a is given below.

============  ========  ===============  =============================
measure       r04a      limit            not covered
============  ========  ===============  =============================
lines         100%      at least 90%     none of 445
branches      99.4%     at least 90%     1 of 170, ``mxq_lfsr.sv:46``
============  ========  ===============  =============================

The branch not covered is the replacement of a zero LFSR load value by the
start value, which needs a seed equal to the salt.

2 Cause and fix
===============

Mutant 91 writes the row-axis enable of the next tile into the stored
configuration of buffer 1 even while the tile in buffer 1 has been written
and not yet read. No bench run held a tile back long enough for the next
tile's first beat to reach the slices before the read of the held tile
began, so the overwritten enable was never read. Commit ``fc95c0a`` adds a
held tile to ``test=config_mid``. The last tile in buffer 1 waits after its
first 64 beats until the tile ahead is read out, a configuration beat with
other axis enables, formats and seeds follows, and the next tile is sent
back to back. ``tb/README.rst``, section 2.1, describes the sequence.

Mutants 97 and 5 cannot be made visible by any input. ``tb/README.rst``,
section 4, gives the reason for each.

3 Results
=========

Run r04c repeated the mutant check of the top with the bench of commit
``fc95c0a``. Mutant 91 was caught, and 97 was left alone.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 375 s
           note: survivor 97 (control): rtl/mxq_wr_ctrl.sv:138: u_slice0.u_wr_ctrl.data_beat stuck at 1 in 'data_beat & upper_odd', in the logic of u_slice0.u_tile_store.u_bank3.wr_enable

The mutant figures of the three runs are compared below.

=========================  ===========  ===========  ===========
figure                     r04a top     r04c top     r04b slice
=========================  ===========  ===========  ===========
commit                     ``4a2b0fb``  ``fc95c0a``  ``b8f2207``
all mutants caught         30 of 30     30 of 30     29 of 30
control mutants caught     18 of 20     19 of 20     20 of 20
survivors                  91, 97       97           5
limits (all, control)      85%, 70%     85%, 70%     85%, 70%
=========================  ===========  ===========  ===========

4 Not checked
=============

Coverage was not measured again with the bench of ``fc95c0a``. Each draw
used the default seed, and no other draw was run. The reasons that mutants
97 and 5 cannot be seen are argued from the RTL and were not proved by a
formal check. The slice draw of r04b was not repeated with the bench of
``fc95c0a``.
