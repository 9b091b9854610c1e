======================================
r08 First full sign-off of both levels
======================================

1 Runs
======

Run r08 rebuilt both levels of commit ``15a5965`` with ``make layout`` and
ran the sign-off command on the whole of each, the slice first. The slice
passed every check but ``record``, which had no figures yet, and a second
run with ``--record`` (commit ``0c14a6c``) gave SIGNOFF PASS. The top passed
25 checks and failed six.

.. code-block:: text

   SIGNOFF PASS mxq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL rona_mxq (not signed off): 25 passed; failed: equiv, rtl, structure, ir, electrical, record

2 Findings of the top
=====================

The failing items of the top are listed below with their cause and the fix
that followed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - check
     - report line
     - cause and fix
   * - structure
     - 32 nets with drivers that can fight: scan_out[0] ...
     - A chain end kept its port's net name after its scan register was
       added, so the written netlist joined it to the port again. The net is
       renamed (``571acaa``).
   * - equiv, rtl
     - 32 of 1104 macro inputs differ: u_slice7/scan_in[0] ...
     - The slices' chain inputs now come from the scan port registers. No
       functional path reads them with scan_en low, so both checks hold
       them (``f98b256``).
   * - electrical
     - slew/func/SS: 1 pins over; worst rebuffer733/A 0.3218 ns (at most
       0.32)
     - Repair after global routing would buffer over 10,000 nets, so an ECO
       stage on the routed top sizes the drivers (``fb0f302``).
   * - ir
     - drop/VDD: 9.6281 % (at most 2), 67.4 mV at u_slice1
     - The grid was fed at the bumps alone for the first time. See r09
       (``c8109da``).
   * - record
     - runs/signoff.csv has no row for rona_mxq
     - A run with ``--record`` (r10).

The top's power was 322.3 mW, of which 297 mW is the slices' (their own runs'
power), and timing passed with +71.6 ps of setup and +12.4 ps of hold. The
five planted faults all failed their checks, and the level check found the
slice's PASS on the same GDS and RTL.

3 Not checked
=============

The slices were timed at the top by their Liberty views, not flat. Flat
timing is the project's own check, run in r10.
