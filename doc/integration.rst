=============================
Rona-MXQ integration notes
=============================

1 Block
=======

Rona-MXQ is handed to chip integration as one hard block, ``rona_mxq``, with
eight instances of the hardened partition ``mxq_slice`` inside it. It sits
between the cluster's tile buffer (south edge) and the write port (north
edge), runs on one clock, ``clk``, at 941 ps, and has one synchronous reset,
``rst_n``. The ports and the protocols are given in the Rona-MXQ interface
document, and the function in the Rona-MXQ specification.

2 Hand-off views
================

The views below are built by ``make`` from the repository. None of them is
committed, and each is rebuilt from the sources by the target named.

=============================  ==============================================  =====================
view                           file                                            target
=============================  ==============================================  =====================
layout of the block            ``build/rona_mxq/finish/rona_mxq.gds``          ``make finish-top``
layout of the slice            ``build/mxq_slice/finish/mxq_slice.gds``        ``make finish-slice``
routed database of each level  ``build/LEVEL/finish/LEVEL.def``                ``make layout``
netlist of each level          ``build/LEVEL/finish/LEVEL.v``                  ``make layout``
parasitics of each level       ``build/LEVEL/finish/LEVEL.spef``               ``make layout``
slice abstract                 ``build/mxq_slice/views/mxq_slice.lef``         ``make finish-slice``
slice timing views             ``build/mxq_slice/views/mxq_slice_CORNER.lib``  ``make finish-slice``
constraints by level and mode  ``constraints/LEVEL.MODE.sdc``                  committed
slice port budgets             ``signoff/mxq_slice.toml``                      committed
bus plan                       Rona-MXQ bus plan                               committed
=============================  ==============================================  =====================

Each timing view of the slice is written in a session with only its own
corner loaded, from constraints without the input driving cell, so that the
view neither takes the slow corner's clock-to-output into the fast view nor
counts a driver into every arc.

3 Placement and pins
====================

The block is a rectangle with its pins on three edges, as listed below.
Layers M1 to M7 carry signals, and M8 and M9 carry power over the whole
block.

=========  ================================================================
edge       pins
=========  ================================================================
south      ``in_valid``, ``in_type``, ``in_data``, ``in_credit``,
           ``in_link_up``, spread around the spine
north      ``out_row_*``, ``out_col_*``, spread around the spine
west       ``clk`` (middle channel), ``rst_n``, ``scan_en``, ``scan_in``,
           ``scan_out``
=========  ================================================================

The outputs toward the write port cross a channel, and their budget of
470 ps assumes that channel. The inputs from the tile buffer have a budget of
425 ps. Both budgets count from the mean clock arrival at the block's port
registers.

4 Links and resets
==================

Each of the three links is credit based, and the sender holds no credit
after a reset. The block lowers ``in_link_up``, ``out_row_link_up`` and
``out_col_link_up`` at the first edge that samples ``rst_n`` low, and raises
them once every slice has left reset. Integration must keep these rules:

* The tile buffer drops its credits while ``in_link_up`` is low, and its next
  data beat after the rise is beat 0 of a tile. It sends a configuration beat
  first if the tiles need another configuration than the reset one.
* The write port discards a partial output tile while a link-up level is low,
  and returns its 16 credits on that link after the rise.
* The block must be reset whenever the tile buffer or the write port is
  reset. A reset of either neighbour alone would leave credits on the link
  that the block cannot count.
* ``rst_n`` must be low for at least 4 cycles, and each neighbour must see a
  link-up level fall within 2 cycles.

5 Clock, scan and power
=======================

The clock enters on the west edge in the middle channel, and the block's own
tree balances the stations and port registers against the slices' clock
pins. The insertion delay seen at the block's port registers is reported in
the run records.

Scan is full, with 36 chains: chains 4s to 4s+3 run through slice s, and
chains 32 to 35 through the top. Each chain has one register of the top next
to its input pin and one next to its output pin, so a chain is two flops
longer than its slice or top part. Shift runs at 10 ns with ``scan_en`` high.

The block's supply grid is M8 and M9 over the whole block, fed from the
chip's bumps. The static IR drop budget of 3% per rail is split into 2.0%
for the top grid and 1.0% inside each slice, and the slices' supply pins are
their M6 straps.
