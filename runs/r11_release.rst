================================
r11 Release 1.0 of both levels
================================

1 Run
=====

Run r11 cloned the repository at commit ``e03ae34`` into a new folder, gave
it an empty build folder and ran ``make signoff SIGNOFF_ARGS=--release``
and then ``make handoff HANDOFF_RUN=r11``, with the Makefile's thread
settings (4 threads a layout stage, 8 sign-off jobs). It rebuilt both levels
from the RTL to GDS, signed off the slice and then the top under the release
bars, ran the project's own checks and wrote the hand-off views. Both levels
are signed off.

.. code-block:: text

   SIGNOFF PASS mxq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rona_mxq: 31 passed; not applicable: frozen, antenna, rebuilt

Since r10 the sign-off limits of both levels gained the outline goals (slice
at most 8,600 um2, block at most 100,600 um2), which the goals check passed
at 8,596 and 100,576 um2. The top's configuration gained two planted faults
for the tile store monitors, and ``faults`` passed all 7. The design
sources, constraints and flow that make the layouts are those of r10 but
for the views' guard on the input driving cell in the top's SDC, which the
layout stages do not see. The routed DEF, netlist and SPEF of both levels
were byte for byte those of r10.

The routed top of r11 is shown below, with the eight slices around the
spine and the stations and port registers in it. The slice's layout is the
one of r10 (``pictures/mxq_slice_finish.png``).

.. image:: pictures/rona_mxq_r11.png
   :width: 180
   :alt: routed top level of r11

2 Figures
=========

The main figures of the two sign-off runs are listed below. Slack is the
worst over both modes and the three corners.

=========================  ==================  ==================
figure                     mxq_slice           rona_mxq
=========================  ==================  ==================
cells (synthesis)          20,670              9,023 (174,330 in
                                               all levels)
die                        81.216 x 105.840    226.584 x 443.880
                           um, 8,596 um2       um, 100,576 um2
setup slack                +32.8 ps            +152.7 ps
hold slack                 +8.2 ps             +3.3 ps
power                      37.1 mW             322.6 mW
static IR drop             0.40%               1.34%
router violations, DRC     0, 0                0, 0
mutant survivors           1 (mutant 5)        1 (mutant 97)
=========================  ==================  ==================

The top's thinnest hold margin is the path from the ``rst_n`` pin to the top
reset register (``u_reset.rst_n_q``) at the fast corner, +3.3 ps in both
modes (+8.8 ps at typical, +19.0 ps at slow). The input delay of ``rst_n``
counts from the mean clock arrival at the port registers, 271 ps at the
fast corner, while the reset register's clock arrives at 304 ps, so a
reset that reaches the pin before the budget's minimum input delay of 0 ps
would miss hold there. The next margins at the fast corner, +13.1 to +13.7 ps, are
scan-shift hops between neighbouring output registers.

The project's own checks printed the lines below.

.. code-block:: text

   FLAT PASS: setup WNS 0.023 ns, hold WNS 0.008 ns, 64 segments, 0 failures
   SHIFT PASS: 36 chains, 0 failed, 1530 cycles at 10 ns
   XPROP PASS: 700 cycles after a 4-cycle reset, 0 unknown control samples, 257 input beats, 256 row and 256 column beats
   OUTLINE PASS: utilization 59.5% (at least 56.0%), aspect 1:1.303 (1:1.0 to 1:1.5)
   CHANNELS PASS: widest channel 4.344 um (at most 8.0 um), 24 slice edges
   SLVT PASS: mxq_slice 2.0%, rona_mxq 0.1% (at most 35%)
   IR PASS: VDD 1.580%, VSS 1.745% over 2 levels (at most 3% per rail)
   CLOCK PASS: station to slice register at most 0.0230 ns apart (at most 0.030 ns) at slow, typical, fast
   LATENCY PASS   (routed netlists, 2 cycles down and 2 up in slices 0 to 7)
   MONITORS PASS  (12 bench runs with the tile store and clock gate monitors)

``make signoff`` ended with exit 0 after 46.6 minutes.

3 Changes judged in this run
============================

3.1 Long hop
------------

The hop from the input register to the row-3 down station had 52.4 ps at
placement and 197.3 ps in the routed flat timing in r10. The flat check now
writes the hop's paths with their clocks, and one path of r10 was compared
at both stages (bus plan, section 5). The routed data path is 227.2 ps
faster, because the setup repair after the clock tree sizes the repeaters
and gates into LVT and the routed wires lie mainly on M5 and M7, while the
tree clocks the row-3 station 67.2 ps ahead of the input register and so
works against the hop. Nothing rests on useful skew, so section 8.1 of the
specification now judges the hop in the routed flat timing at the slow
corner, where r11 gives it 197.3 ps (21.0% of the period), and no station
is added.

3.2 Bus layers
--------------

The bus plan had planned the spine on M5 and M7 and the hops to the slices
on M4 and M6. OpenROAD's global router sets one layer range for all signal
nets and none for a single net, and every segment meets in the flat timing
with the layers that it chose, so the plan now gives the spine M3, M5 and
M7 and the hops M2 to M7. The planned and routed columns of the bus plan
stand side by side.

3.3 Tile store monitors
-----------------------

Both sign-off draws still leave their survivor: top mutant 97, a bank-3
write in a cycle without a data beat, and slice mutant 5, the bank 1 write
clock inverted. Sign-off's design check fails a bench that binds a monitor
into a module of the design (``bench/inside``), which a trial showed, so
the monitors that count every bank's writes and check every gated clock's
edge run as ``make check-monitors`` on the RTL. The planted faults
``bank_write_no_beat`` and ``write_clock_inverted`` fail it with "written 1
times in a cycle without a data beat" and "away from a rising edge of clk".

3.4 Latency on the routed netlists
----------------------------------

``make latency-netlist`` runs the latency bench on the routed netlists of
both levels without delays, reading the registers through taps written from
the netlists' flop names. Every slice takes 2 cycles down and 2 up, as on
the RTL. A netlist with one register renamed stops before the run with
"LATENCY FAIL: no register ...".

3.5 Slice view in the top's synthesis
-------------------------------------

The Makefile read the slice's slow view into the top's synthesis whenever
the build folder already held one. A clean ``make signoff`` never does, but
a rebuild of the top in a used folder then gave another top netlist, whose
flat shift-mode timing missed 17 slice output budgets by up to 14 ps. The
top's synthesis now times the slice as a black box unless ``SLICE_LIB`` is
set by hand, which is how r10 and r11 built it.

3.6 Hand-off
------------

``make handoff`` wrote the views of both levels and their manifest in 16
minutes after the sign-off, most of it in the twelve port timing sessions.

.. code-block:: text

   LEF DONE rona_mxq: VDD M8 55, VDD M9 28, VSS M8 56, VSS M9 28 straps; obstruction dropped on M8 M9
   GDS PASS rona_mxq: 8 mxq_slice equal to mxq_slice.gds, 32 fakeregfile_128x64 empty, as allowed
   GDS PASS mxq_slice: 4 fakeregfile_128x64 empty, as allowed
   BUS PLAN DONE: 64 segments in 7 tables in build/handoff/budgets
   PORT PASS: 252 figures, largest bit difference 1.56 ps (at most 3 ps)
   MANIFEST DONE: 40 files, 457.2 MB, commit e03ae34, run r11

The top's Liberty views, read back in a wrapper with the block's SDC, give
every port's setup and hold requirement and clock-to-output within 1.6 ps
of flat timing at every corner and in both modes (Rona-MXQ integration
notes, section 4).

3.7 CI
------

CI of commit ``e03ae34`` ran from a fresh clone, with ``env -i``, an empty
``HOME`` and a plain ``PATH``, and passed its 14 steps in about 9 minutes.
Its new first part installs the Debian packages that are missing (the
Python venv module, Verilator, make, g++ and patch) and fails when one of
the machine's own tools is missing.

4 Not checked
=============

The DRC deck ran on a sample of the die's windows (207 of 1,035 at the top,
36 of 99 in the slice), as sign-off does on a large die, and the markers of
rules that stock blocks break too were not judged. ASAP7 has no LVS deck,
so LVS traced the metal to the cells' pins. The SRAM has a typical view
only and no layout, so its timing, power and IR drop are estimates and its
cell is empty in the GDS. The tile store monitors run on the RTL only, and
the latency bench on the netlists runs without delays.
