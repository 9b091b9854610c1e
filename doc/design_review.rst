=======================
Rona-MXQ design review
=======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Rows DR-1 to DR-8 and the one finding not taken come from the
review of the plan, and rows R2-1 to R2-3 from the review of the changes that
answered it. Rows R3-1 to R3-4 give the changes to the specification after
the sign-off of run r10, each with the case that called for it. Rows E-1 to
E-4 come from the review of the plan of release 1.1, the round-up scale rule
made as a functional ECO on the routed layouts of release 1.0. Rows G-1 and
G-2 come from the review of the plan of release 2.0, the 1,200 MHz grade;
its three smaller corrections (the starting utilization, the second path
family, the hold cells) are in the Rona-MXQ 1,200 MHz grade, sections 2, 7
and 7.2. Rows S-1 to S-5 come from the review of the plan of release 2.1,
the grade laid out again with spare cells (the Rona-MXQ spare cells), and
rows S-6 and S-7 from its closure. Rows R-1 to R-4 come from the review of
a first plan of release 2.2, a per-tile reseed made in metal, which they
withdrew, and rows P-1 to P-5 from the review of the plan that replaced it,
the grade at lower power (the Rona-MXQ 1,200 MHz grade, lower power). Each
row gives the failing case, its severity, the fix or the
reason for none, the test or run that covers it, and its state. Sections named
in the table are those of the Rona-MXQ specification and the Rona-MXQ
interface document.

.. list-table::
   :header-rows: 1
   :widths: 7 32 8 25 16 12

   * - row
     - failing case
     - severity
     - fix or reason
     - covered by
     - state
   * - DR-1
     - A reset of the planned length arrives in mid-tile while the row link
       has no credit. No advance is made, the read-side clock gates pass no
       edge and the read side keeps its state. After reset the read sequencer
       resumes at its old step, stale valids send unreserved slots, and a
       stale ``rd_free`` frees a buffer that still holds a tile.
     - high
     - Every read-side clock gate is enabled by ``adv_q`` or the slice reset.
       The minimum reset length is derived from the reset path including that
       edge (specification, section 6).
     - bench run test=reset_mid, bench run test=reset_sweep
     - closed: runs reset_mid and reset_sweep pass (r02b)
   * - DR-2
     - The row write port stops returning credits. The field held in the
       slice output register while the read side stands is sampled by the
       free-running station every cycle and sent again each cycle, and a
       stall across step 127 adds 128 free slots every cycle.
     - high
     - ``row_valid``, ``col_valid`` and ``rd_free`` are ungated registers,
       loaded at an advance and cleared otherwise, so each is a one-cycle
       pulse.
     - bench run test=stalls, RTL assertions on the output credit counters
       (at most 16) and the free slots (at most 256)
     - closed: run stalls passes and the bound assertions never fire (r02b)
   * - DR-3
     - The sender holds credits through reset and sends beat 0 in the cycle
       ``rst_n`` rises. The registered reset still clears it, its credit is
       lost and every later patch of the tile lands one beat early.
     - high
     - Every sender starts with no credit, and the block pulses ``in_credit``
       8 times once every slice has left reset (interface, 6.3).
     - bench run test=reset_first
     - closed: run reset_first passes (r02b)
   * - DR-4
     - Two stochastic tiles with different seeds arrive back to back. The
       second tile's configuration reaches the slice while the first still
       waits for its read, so the first is rounded with the second seed and
       the bits depend on stalls.
     - medium
     - The configuration, seed included, is stored with its tile buffer and
       the seed is loaded with read step 0 of that tile.
     - bench run test=seeds +stall=1, bench run test=seeds +stall=2
     - closed: runs seeds +stall=1 and +stall=2 pass (r02b)
   * - DR-5
     - At 133 cycles a tile the block accepts 61.6 elements per cycle, but the
       figure was divided by 512 instead of 64 and printed 12.0% against a
       limit of 93.75%.
     - medium
     - ``input_rate_pct`` is accepted data elements per cycle as a percentage
       of 8 x ``LANES`` = 64.
     - bench run test=workload (``FIGURE input_rate_pct``, goal at least
       93.75)
     - closed: input_rate_pct 96.17 over tiles 2 to 12 of the workload
       (r02b); 95.88% (133.5 cycles a tile in steady state; specification,
       5.3)
   * - DR-6
     - Four banks of 8.36 x 33.6 um in one column need 134.4 um, longer than
       any side of an 8,400 um2 outline within 1:1.5 (112 um). A 2x2 group
       turns the outer pair's pins against the inner pair's blockage.
     - high
     - Two stacks of two banks (67.2 um each) with their pin edges facing
       each other across the write, rotation and lane-input logic.
     - slice floorplan and placement runs (R1 slack, macro orientation check)
     - closed: R1 slack +484.8 ps at placement, orientation check passes (r03a, r07)
   * - DR-7
     - A 40 um spine offers 1,458 vertical tracks on M5 and M7 for 1,172 bus
       bits (80%), and 1,028 south pins at two-track spacing do not fit 40 um
       of edge.
     - high
     - A spine of about 56 um (57% of the tracks), a die of about
       224 x 440 um, pins spread over about 64 um of each end, and M7 over
       the slice columns as reserve (specification, 8.3).
     - top placement and global route runs, track use per segment in the bus
       plan
     - closed: no overflow at global route, clean detailed route (r06d)
   * - DR-8
     - Sign-off counts each SRAM as its Liberty clock-pin power plus 2.0 mW,
       so four banks draw 23 to 31 mW per slice instead of 8 mW, which the
       1.0% slice share must carry.
     - medium
     - The IR budget counts SRAMs as sign-off does, each bank's clocks are
       gated when it is not accessed, and the slice's supply pins are its M6
       straps fed from the top grid at every crossing.
     - sign-off IR runs of the slice and the top, with the sum of their worst
       drops per rail against 3%
     - closed: slice 0.40% of 1.0%, top 1.34% of 2.0%, sum 1.75% of 3%
       (r10)
   * - not taken
     - An output credit loop of about 16 cycles, counted through the lanes
       and packers, would need more than 16 credits.
     - none
     - No change. An advance moves what already sits in the last read-side
       stage into the slice output register, so the loop is about 10 cycles
       and 16 credits cover it (specification, 5.2).
     - bench run test=workload
     - closed: no output stall in the workload, 96.17% (r02b)
   * - R2-1
     - The block is reset alone while its neighbours run. The tile buffer
       keeps the input credits it held and receives 8 more, so it can overrun
       the buffers, and the output credits that the write port had returned
       are lost.
     - high
     - Link-up outputs. While they are low the tile buffer drops its credits
       and restarts at a tile boundary, and the write port discards its
       partial output tile and keeps its credits. After the rise the credits
       are returned on every link. A reset of a neighbour alone is not
       supported.
     - bench run test=reset_alone
     - closed: run reset_alone passes (r02b)
   * - R2-2
     - One configuration beat is followed by several stochastic tiles. If
       every tile reloads its seed, the tiles repeat each other's random
       numbers, and if the LFSRs step on every advance, the numbers depend on
       stalls and empty advances.
     - medium
     - The seed is loaded only for the first tile after a configuration
       beat, and a lane steps only for an element that it rounds
       stochastically (specification, 2.5).
     - bench run test=seeds +stall=1, bench run test=seeds +stall=2
     - closed: runs seeds +stall=1 and +stall=2 pass (r02b)
   * - R2-3
     - The new seed is applied at the advance that starts step 0 of a tile,
       while the previous tile's last elements are still in the lanes ahead
       of the rounding stage. They are then rounded with the new sequence.
     - medium
     - The load travels with step 0 and is applied when step 0 reaches the
       rounding stage (L2), before that element is rounded.
     - bench run test=seeds +stall=1, bench run test=seeds +stall=2
     - closed: runs seeds +stall=1 and +stall=2 pass (r02b)
   * - R3-1
     - The long hop from the input register to the row-3 down station has
       52.4 ps (5.6%) at placement, under the 10% at which section 8.1 asked
       for a second station, and 197.3 ps in the routed flat timing.
     - medium
     - The rule is judged in the routed flat timing at the slow corner, as
       sign-off judges the hop. The gain from placement comes from the setup
       repair and the routed layers, and the clock skew works against the
       hop (bus plan, section 5).
     - flat timing check, long-hop paths of each mode and corner; latency
       bench, 2 cycles down and up in every slice
     - closed: 197.3 ps (21.0%) routed at func slow, latency 2 and 2 on the
       RTL and the routed netlists (r11)
   * - R3-2
     - The bus plan planned the spine on M5 and M7 and the station-to-slice
       hops on M4 and M6, while the router put part of every spine segment
       on M3 and the hops mostly on M2 to M5.
     - low
     - The global router has one layer range for all signal nets, so the
       plan gives the router's layers (spine M3, M5 and M7, hops M2 to M7)
       and sizes the spine on M5 and M7 alone (section 8.3).
     - bus plan tables (planned and routed layers, flat slack per segment)
     - closed: every segment meets in the flat timing, worst setup 176.6 ps
       and hold 25.3 ps (r11)
   * - R3-3
     - Bank 3 is written in a cycle without a data beat. The word is always
       overwritten before it is read, so no output shows it, and the mutant
       survived the top's draw.
     - low
     - Each tile writes 64 words in each bank, and no bank is written in a
       cycle without a data beat (section 4.2). Monitors on the register
       files count every bank's writes per beat and per tile and fail on an
       extra one.
     - tile store monitors (``make check-monitors``), planted fault
       ``bank_write_no_beat``; mutant draw of the top
     - closed: monitors pass on the RTL and catch the planted fault; the
       mutant still survives the sign-off draw, whose bench may not look
       inside the design (r11)
   * - R3-4
     - The bank 1 write clock gate takes the inverted clock, so the bank is
       written at the falling edge with the same address and data. No output
       shows it, and the mutant survived the slice's draw.
     - low
     - A gated clock rises only at a rising edge of ``clk`` (section 7.2).
       Monitors assert it at the output of every clock gate.
     - tile store monitors (``make check-monitors``), planted fault
       ``write_clock_inverted``; mutant draw of the slice
     - closed: monitors pass on the RTL and catch the planted fault; the
       mutant still survives the sign-off draw, whose bench may not look
       inside the design (r11)
   * - E-1
     - Tile 0 is E2M1, tile 1 E2M3 and tile 2 E4M3 (buffer 0 again) under
       the round-up rule. Beat 0 of tile 2 holds the largest element of row
       0 and column 0 with a mantissa that is over for E2M1 and not for
       E4M3. If the over bit were formed at the write of beat 0 from the
       buffer's format, which is loaded at that same edge, the block would
       take E2M1's threshold and a scale one too high, and the first tile
       after reset would read a format with no reset value.
     - high
     - The running maxima carry a 2-bit mantissa class that does not depend
       on the format, and the over bit is formed at the tile end from the
       tile's own format and rule (specification, section 2.3).
     - bench run test=rule (scenarios rule_formats, rule_change,
       rule_config_mid and rule_reset); model tests of the class and the
       over bit
     - closed: every bench run passes on the patched RTL and on the ECO
       netlists (r13)
   * - E-2
     - Release 1.0's slice ECO stage starts with the removal of every filler,
       then a repair that removes and resizes buffers and a full
       legalization, which moves start cells to make room for new ones.
     - high
     - The ECO fixes every start cell before anything is placed, takes out
       fillers only within 2 um of a new cell, legalizes the new cells
       alone, repairs with the start cells and the nets that only join them
       held as they are, and keeps the released wires of the nets that gain
       loads. The frozen check carries goals of no moved and no resized start
       cell.
     - sign-off frozen check of the ECO's slice against 1.0's routed slice,
       and its goals
     - closed: 0 start cells moved or resized, 32 removed and 2,059 added
       (r13)
   * - E-3
     - As logic beside 1.0's maxima the change needs the class compares, the
       class registers of every running maximum, an over bit and an
       increment: about 2,000 cells around the column registers of a slice
       routed at 59.5%, not a few hundred.
     - medium
     - The size is taken from the patched RTL's synthesis against 1.0's, the
       free sites around the block-maximum registers are measured before
       anything is placed, and a rebuild inside 1.0's outline and pins stands
       as the fallback.
     - ECO placement run: cells added, free sites of the window, placed
       timing of the column loop
     - closed: patch 1,320 cells; 719 um2 of free sites in the window around
       the maxima against 217 um2 of new logic; column class loop +108 ps at
       placement; no fallback needed (r12, r13)
   * - E-4
     - A new flop on a leaf of the slice's tree that also clocks a port
       register would move the clock of that register. The station to slice
       clock check has 7 ps to spare (23.0 of 30 ps) and flat hold 8 ps, and
       a top whose netlist and tree are kept can't make up for it.
     - medium
     - New flops go only on leaves that clock no port register, at most 12
       on each, and the slice's port timing views after the ECO are compared
       with 1.0's at every corner. The top keeps its netlist, placement,
       clock tree, pins and outline.
     - port view comparison, clock check between levels, flat timing of the
       ECO'd design
     - closed: the views differ by up to 11.2 ps at slow, because the new
       wiring adds capacitance to the slice's clock trunks; the clock check
       gives 29.1 of 30 ps and flat timing +23 ps setup and +8 ps hold, so no
       top fix is needed (r13)
   * - G-1
     - The top's tree and its clock report take a slice's insertion delay as
       the middle of its view's shortest and longest clock path, which spans
       the slice's whole tree. Useful skew on a lane's capture registers
       would move that middle by some 15 ps, and the top would clock every
       slice pin early against its station, while the port registers, which
       carry no skew, move by all of it; 1.1 already stands at 29.1 of 30 ps.
     - high
     - At the 1,200 MHz grade the top balances each slice's clock pin on the
       insertion delay of the slice's port registers at each corner, read
       from the slice's own clock report, through copies of the views whose
       clock tree paths are the port registers' range; the station check is
       run again after any skew inside the slice (none was added).
     - clock check between levels and flat timing of the grade; the table of
       port-register insertion by corner (Rona-MXQ 1,200 MHz grade, section
       6)
     - closed: the copies are in, and no skew was added inside the slice;
       the tree alone still put the stations up to 33 ps ahead of their
       slices (r14h), so one buffer ahead of each station leaf follows the
       tree, and flat timing gives at most 25.6 ps at every corner (r14i,
       r15)
   * - G-2
     - Scaled from 941 ps, the long hops keep about 69 ps (up station 0 to the
       output registers) and 89 ps (input registers to down station 3) at
       833 ps, against the 83 ps of the specification's long-hop rule, and
       the plan's answer changed the top's RTL in ``rtl/``, which builds 1.0
       and 1.1, and left the reset controller's copy of the one-station
       reset path.
     - high
     - The rule is decided on the first routed trial of the top at 833 ps. A
       second station, if needed, is a patch of the grade's own on every hop
       of the kind, with the reset path's copy, and the latency, credit loop,
       rate and reset length derived again.
     - flat hop slack of the first routed trial (run r14) and of the release
       run; with a second station, the latency bench and the bench's reset
       cases on the grade's sources
     - closed: the first routed trial gave 128.9 ps (input registers to
       down station 3) and 120.9 ps (up station 0 to the output registers)
       at slow, over the 83.3 ps of the rule, so no second station and no
       patch of the grade (r14d); the release run's hops are in the grade's
       bus plan (r15)
   * - S-1
     - Spare flops with tied clocks are unclocked registers to the timer, a
       tie cell included, so every spare flop of both levels (eight times
       over in flat timing) fails sign-off's constrained check, and listing
       them leaves the verdict open, which the release bars refuse.
     - high
     - Spares are placed after global placement of a new layout of the
       grade, and the spare flops hang on the free-running tree, on leaves
       that clock no port register (Rona-MXQ spare cells, section 4).
     - SIGNOFF PASS of both levels of 2.1 under ``--release`` with no spare
       item listed; the spare check's rule that every spare flop is on the
       free-running tree
     - closed: SIGNOFF PASS of both levels of 2.1 under ``--release`` with
       no spare entry, and the spare check at both levels, in the release
       run r20; the release run r18 had run no sign-off (S-7)
   * - S-2
     - Spares routed into 2.0's routed layout move neighbours and clock
       trunks, and 2.0 keeps 25.6 of the 30 ps between stations and
       slices; with the tree frozen nothing is left to tune.
     - high
     - 2.1 is a new layout. After the top's tree each station leaf is
       measured at each corner against the middle of its slices'
       port-register band and takes the delay cell, or none, that brings it
       nearest (section 5 of the spare cells).
     - the check between levels and flat timing of 2.1; the per-leaf table
       by stage in run record r19 (r18 holds none)
     - closed: the tuning at the tree alone left 28.8 to 34.0 ps (r16l to
       r17); with the tune stage on the routed top (S-6) flat timing gives
       23.3 ps at slow, 15.9 at typical and 16.6 at fast (r19), and the
       release run r20 passed the check between levels and sign-off
   * - S-3
     - The plan's spare flop had no scan pins, so a configuration-bit fix
       would leave a non-scan register in a full-scan block, and no spare
       could fix hold on a new hop.
     - high
     - The spare flops are ``SDFHx1`` RVT with scan enable and scan input
       tied, and every cluster holds ``HB1xp67`` delay cells.
     - the spare check's count by kind; the drill's re-stitched chain
       through the shift check and the new hops' hold at the fast corner
     - closed: every cluster holds every kind (r16, r17); the drill's clone
       joined its chain, the shift check passed through all 36 chains and
       the new hops kept at least +22 ps of hold at fast (r17)
   * - S-4
     - 408 of the top's cells lie outside the spine, 271 in the west strip
       and the channels' west ends, 75 to 85 um from the nearest spine
       cluster against the 40 um reach.
     - medium
     - Small clusters stand in the west strip, the north and south strips
       and along the channels, and the plan covers every row of the top,
       not only the cells placed so far.
     - the spare check's largest distance over every cell of the top
     - closed: a trial planned on the placed cells left 19 repair buffers
       beyond 40 um (r16e); with every row covered the top's largest
       distance was 36.5 um of 40 (r16)
   * - S-5
     - Two inverters inserted as a buffer pass the base-layer and
       equivalence checks by construction, and exercise none of what a
       configuration-bit fix needs.
     - medium
     - The drill clones a configuration register into a spare flop on the
       register's leaf, moves half its fanout to the clone and stitches the
       clone into its chain, routing only the changed nets.
     - the drill's run record and sign-off lines (frozen on base layers,
       equivalence, routing, slack at both corners), shift, hold of the new
       hops, flat timing and the check between levels
     - closed: run r17 passed frozen (base layers, pins, outline), equivalence,
       routing, slack, held wiring, shift and views; its flat timing shows
       2.1's miss of S-2
   * - S-6
     - The tuning of the stations' leaves right after the top's tree did not
       hold through routing: flat timing gave 34.0 ps from up station 1 to
       slice 3 at slow on the layout of ``c8473b1``, against 30 ps.
     - high
     - Cause (run r19): the tree's repair and legalization moved no station
       register by more than 4.1 ps, but the placement and global-route
       estimates moved stations and slices' registers apart by up to 25 ps
       against extraction, and the flat check pairs each station register
       with the slice register across the pin, whose spread behind one leaf
       reaches 36 ps, where the tuning aims at the mean of the slice's input
       or output registers. Fix: a tune stage on the routed top, measured
       with extraction against the flat check's own pairs, in rounds of
       trial swaps judged on every station register below a cell's driver;
       it also holds the port registers within sign-off's port skew and
       repairs hold at both corners after itself.
     - the per-leaf table by stage before and after (run record r19), the
       check between levels, sign-off's port skew and slack
     - closed: 34.0 to 23.3 ps at slow (r19), port skew 38.4 of 41.65 ps,
       and the release run r20
   * - S-7
     - The release run r18 was started with ``--release --record``, which
       sign-off refuses ("CI and releases compare figures with the record;
       write it in a run of your own"), so it ran no sign-off, and the record
       held no figures of 2.1 to compare with.
     - high
     - The figures of a new layout are recorded first, with ``--record`` in a
       development build of the release commit, and committed; the release
       run then compares with them (integration notes, section 12.5).
     - the release run's record item
     - closed: the rows of both levels of 2.1 were recorded in r19 (commit
       ``4f7afef``), and the release run r20 compared its figures with them
   * - R-1
     - A first plan of release 2.2 took reserved configuration bit 7 as a
       per-tile reseed. The interface document lists bits 31:7 as reserved
       and ignored without asking that they be written 0, and the testbench
       writes noise into them, so a driver written to 2.1's interface could
       set the bit and change its codes.
     - medium
     - The reseed option is withdrawn (R-2). A later use of a reserved bit
       states that software must write it 0 from that release on, and the
       testbench moves its noise off that bit.
     - nothing now: no release uses bit 7
     - closed: withdrawn
   * - R-2
     - With one reseed for every tile, element (r, c) of every tile is
       rounded with the same random value, so the rounding errors of T tiles
       add up coherently and their variance grows as T squared.
     - high
     - The option is withdrawn. Release 2.1 already loads every lane's
       LFSR from the seed of each accepted configuration beat, so software
       that wants replayable tiles sends one configuration beat with a seed
       of its own ahead of every tile (integration notes, section 13.3).
     - the integration note, and the testbench run of ``tb/replay_rate.sv``
       (``make replay-rate``): the workload's tiles with one seeded
       configuration beat ahead of each, checked against the model
     - closed: 95.52% input rate against 93.75% (134.0 cycles a tile with a
       configuration beat ahead of each; run r23)
   * - R-3
     - A flop added in metal lengthens a slice chain, so the eight top
       chains through it grow by one and flip their inversion, and a chip
       DFT flow working from the last release's chain description would read
       them wrongly.
     - low
     - Any metal-only fix that adds a flop gives the chain lengths and
       inversions in its integration notes. Release 2.2 is a new layout and
       gives its chains in the hand-off's chain reports and in the
       integration notes (section 13.2).
     - the scan shift check through every chain of both levels
     - closed for 2.2: every chain of both levels flushes (run r22); open
       as a rule for any later metal fix
   * - R-4
     - The clock between levels of 2.1 reads 23.3 ps at slow by flat timing
       and 25.8 ps by the top's clock report, so a later change has 4.2 ps
       of margin by the report, not 6.7 ps.
     - low
     - Every release quotes both figures at every corner and judges its
       change against the smaller margin.
     - the table of the clock between levels by flat timing and by the
       clock report in the release record (run record r22) and the
       integration notes (section 13.1)
     - closed: 2.2 gives 29.9, 21.0 and 18.6 ps by flat timing and 21.5,
       16.1 and 17.5 ps by the clock report at slow, typical and fast, so
       its smaller margin is 0.1 ps, by flat timing at slow (run r21)
   * - P-1
     - The plan counted 8.0 mW for the four register files and 29.6 mW for
       registers and logic, leaving out the files' access energy (1.345 pJ a
       read or write, about 16.9 mW at 833 ps).
     - high
     - The power split counts the access energy, and the goals are set from
       the pool that the levers reach: 40.0 mW for the slice and 349.2 mW
       for the block.
     - the power table by class and unit, 2.1 beside 2.2, from sign-off's
       workload run (the Rona-MXQ 1,200 MHz grade, lower power, section 2;
       ``make power-split``)
     - closed: the register files take 24.87 mW of 2.1's 41.74 mW (16.35
       access, 8.00 fixed, 0.52 leakage), and the pool is 16.87 mW (run
       r21)
   * - P-2
     - With the top's own 29.15 mW unchanged, eight slices at a goal of
       37.5 mW give 329.2 mW against a block goal of 327 mW.
     - medium
     - The block goal is eight slices at their goal plus 2.1's top, 349.2
       mW.
     - both goals in the same sign-off runs
     - closed: the slice at 38.84 of 40.0 mW and the block at 339.9 of
       349.2 mW, with the top's own cells at 29.19 mW, in the release run
       r22
   * - P-3
     - The RTL gating examples of the plan (a disabled axis, the stochastic
       path) save nothing in the workload run, which enables both axes in
       every tile and whose nearest-even tiles already hold the LFSRs.
     - medium
     - Both are out of the plan; levers are ranked by the analysis of the
       locked workload.
     - the analysis table and the enable banks' activity (section 2 and 3.1
       of the lower-power document)
     - closed: the block maxima's enable registers, loaded in under 1% of
       the cycles, hold 1.99 of the 2.40 mW that gating can reach (run r21)
   * - P-4
     - A gate keyed to a tile's axis enable stops at the next tile's read
       step 0 while the last tile's steps are still in the lanes and
       packers, so a frozen field is sent and the last fields never leave.
     - medium
     - No axis gating. Any new read-side gate keeps the slice reset in its
       enable (DR-1) and follows each stage's own valid.
     - the bench's axes run and the lane-latency assertion, if such a gate
       is ever added
     - closed: 2.2 adds no gate to the RTL; its inferred gates follow each
       register's own enable, proved equal to the RTL by the equivalence
       checks
   * - P-5
     - The don't-use list bars ``ICG*`` and feeds the settings of every stage
       of every release, so synthesis would infer no gate, and freeing the
       cell there would rebuild 1.0 to 2.1.
     - low
     - The grade takes a don't-use list of its own that frees one gate
       cell, ``ICGx2_ASAP7_75t_R``, and names it for gating.
     - the checksums of 1.0 to 2.1 in the release run, and the gate count of
       2.2's synthesis
     - closed: 148 inferred gates in the slice's synthesis (run r21), and
       the release run r22 found the 129 results of 1.0 to 2.1 byte for
       byte as in the committed checksums
