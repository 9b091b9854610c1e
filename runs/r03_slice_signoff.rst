===================================
r03 Slice sign-off, physical checks
===================================

1 Run
=====

Run r03a took the slice of commit ``bcb7657`` through the layout scripts of
``24e3f08`` to the finish stage and ran ``signoff`` on it without the bench,
coverage and mutant checks. Nineteen checks passed. Two failed, the
electrical check on ports without a buffer and the slack check on hold in
shift mode.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 164 s
           fail port_buffers: 7 ports meet logic with no buffer or pad between: in_type, in_valid, rd_adv, scan_in[0], scan_in[1] and 2 more
   FAIL  slack        33 of 36 items passed, 164 s
           fail hold/shift/SS: -0.06142 ns (at least 0), scan_in[0] to u_slice_out.col_field_q[19]$_DFF_P_/SI; 4 of 10495 endpoints miss, by 0.2218 ns in all

The seven ports are ``in_type``, ``in_valid``, ``rd_adv`` and ``scan_in[0]``
to ``scan_in[3]``. The same four hold endpoints missed at the typical and
fast corners, by 44.4 ps and 35.9 ps.

2 Cause and fix
===============

The functional constraints hold ``scan_en`` and ``scan_in`` by case
analysis. A port under case analysis is given no buffer and no hold repair,
so the scan inputs reached their first flops through bare wire, and nothing
repaired the shift paths from ``scan_in``. Placement did not buffer the
ports as such either, and three functional inputs (``in_type``,
``in_valid``, ``rd_adv``) reached logic without a buffer.

Commit ``4a2b0fb`` frees the scan ports from case analysis at placement and
after the clock tree, times ``scan_in`` like the data inputs (400 ps
maximum, 0 ps minimum) and runs ``buffer_ports`` on inputs and outputs. An
intermediate run with these changes still missed hold in shift mode at the
fast corner by 2.3 ps on ``in_data[25]``. The functional constraints gave
the inputs a minimum delay of 20 ps, while shift mode times the same inputs
from 0, so hold repair in functional mode left 20 ps uncovered. The minimum
input budget of the slice is 0 in the same commit, in the constraints and in
the slice's sign-off configuration.

3 Results
=========

Run r03b repeated the slack and electrical checks on the slice of
``4a2b0fb``. Both passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 94 s
   PASS  slack        36 of 36 items passed, 95 s
   figures: period_ns=0.941 setup_slack_ns=0.045116 hold_slack_ns=0.01062

The two runs are compared below. Slack is the worst over both modes and the
three corners.

===============================  =============  =============
figure                           r03a           r03b
===============================  =============  =============
commit                           ``bcb7657``    ``4a2b0fb``
ports without a buffer           7              0
hold endpoints missed            4              0
worst hold slack                 -61.4 ps       +10.6 ps
worst setup slack                +71.1 ps       +45.1 ps
electrical check                 fail           pass
slack check                      fail           pass
===============================  =============  =============

The worst setup path of r03b lies inside lane 3 of the row axis, from the
scale register to the L1 shift, away from the ports.

The other figures of r03a are listed below.

===============================  ==================================
figure (r03a)                    value
===============================  ==================================
die                              81.162 x 105.840 um
utilization, sign-off count      58.9%
utilization at the floorplan     55.99%
static IR drop (limit 1.0%)      0.39%
power, workload run at TT        36.8 mW
of which SRAMs                   23.0 mW
DRC                              0 violations
LVS                              pass
===============================  ==================================

The sign-off counts the placed cells, taps and SRAMs over the core after
buffering, the clock tree and hold repair, while the floorplan counts the
synthesized cells, which is why the two utilization figures differ. The SRAM
power includes the 2.0 mW per bank that the sign-off configuration adds to
the Liberty power of each bank.

4 Not checked
=============

Run r03b ran only the slack and electrical checks. The other nineteen checks
were not repeated on ``4a2b0fb`` in r03, and nine of them were next run on
the slice of r06b. The design rule deck ran on 36 of the 99 windows of the
die, and 14,027 markers in 11 rules that stock blocks also break were not
judged. The kit has no LVS deck, so LVS traced the metal to the cell pins
and extracted no devices. Timing through the SRAMs uses their typical view
at every corner. Power comes from a run without cell delays and leaves out
glitch power. The antenna check does not apply, as the kit has no antenna
rules, and equivalence was compared with ``scan_en`` at 0 only.
