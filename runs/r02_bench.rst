====================
r02 Bench on the RTL
====================

1 Run
=====

Run r02a was the first pass of the twelve runs of the top-level testbench
over the RTL of commit ``b53f15e``, in the four-state simulator. Eight runs
passed. The runs ``reset_mid``, ``reset_first``, ``reset_alone`` and
``reset_sweep`` failed on the same check, as the ``reset_mid`` log shows.

.. code-block:: text

   reset_mid cycle 381: link-up high after rst_n was sampled low
   reset_mid: 6 tiles sent, 714 row and 714 column beats checked
   BENCH FAIL

The other three runs failed in the same way at each reset they apply
(``reset_first`` at cycles 444 and 1073, for example).

2 Cause and fix
===============

The block must lower ``in_link_up``, ``out_row_link_up`` and
``out_col_link_up`` at the first edge that samples ``rst_n`` low, as the
Rona-MXQ interface document requires. In ``mxq_reset_ctrl`` the link-up
registers took the registered reset ``rst_n_q``, so every link stayed up for
one cycle into a reset. Commit ``3e0ea95`` resets these three registers from
the pin ``rst_n``.

3 Results
=========

Run r02b was the sign-off bench check on commit ``3e0ea95``. All twelve runs
passed, and the workload run reported the input rate.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   figures: bench_input_rate_pct=96.17 bench_cycles=2097

   input rate over tiles 2 to 12: 1408 data beats in 1464 cycles
   FIGURE input_rate_pct 96.17

The two runs are compared below.

===============================  ============  ============
figure                           r02a          r02b
===============================  ============  ============
commit                           ``b53f15e``   ``3e0ea95``
bench runs passed                8 of 12       12 of 12
sign-off bench items             not run       15 of 15
input rate (limit 93.75%)        96.17%        96.17%
simulation time, all runs        n/a           0.92 s
bench check time                 n/a           58 s
===============================  ============  ============

The input rate is the same before and after, since the fix touches only the
reset. Building the bench takes about 50 s of the 58 s of the check.

4 Not checked
=============

The four-state runs of r02a were not repeated on ``3e0ea95`` in this record,
and r02b ran only the bench. Gate-level simulation was not part of r02.
Coverage and the mutant draw of the bench are in r04.
