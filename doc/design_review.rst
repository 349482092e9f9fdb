Mulhouse-TXP design review
==========================

The plan of Mulhouse-TXP was reviewed against the requirements before design
work started. The review looked for three kinds of failure (ordinary
operation, limits and mode changes, and budgets), worked concrete cases
through the plan step by step, and kept only faults that a failing case shows.
The specification carries the fixes. The tables below give each finding, its
fix and the test or run that covers it. A run marked open belongs to a later
stage of the flow and has not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The clock budget balanced the top's registers with the tile ``clk``
       pins (about 330 ps) while the tile registers sit a tile tree later
       (about 570 ps), so every tile input fed from a spine register missed
       hold at FF by about 100 ps.
     - Absolute arrival windows from the ``clk`` port: tile pins at 280 to
       320 ps, tile registers 200 to 240 ps after their pin, and every
       register of both levels at 490 to 580 ps. Skew is one window over both
       levels and is measured on the flat design.
     - Flat insertion script on the routed design (commit 32a8ff5): every
       register at 503.0 to 538.5 ps at SS and 312.6 to 346.1 ps at FF,
       spread 35.6 and 33.5 ps. Flat hold at FF +6.6 ps. The top's 1,660 hold
       buffers, none on spine-to-tile paths, in the top's run record.
   * - DR-2
     - high
     - A static schedule that overlaps track n + 1 with track n at a fixed
       offset loses operations of track n, or collides with another tile's
       record on the return chain, when a tile's next track comes later than
       II cycles.
     - Each tile's window runs freely from its reset, and the dealer raises
       ready only when the tile next in turn will be at a window start as the
       track reaches it.
     - Top bench, run gaps (random gaps and sparse traffic, bit-exact, latency
       spread 0, an assertion that no two valid records meet on a return
       chain). Tile bench, run random.
   * - DR-3
     - high
     - With one held set of J, noise coefficients and offsets, a track in a
       different bin overwrites the set while the S phase of the track before
       still reads it, giving S(n) = M(n) J(n + 1)^T.
     - J, noise coefficients and offsets are held two deep by track parity,
       and C and x two deep unless the M phase ends within II cycles.
     - Tile bench, runs bins and vectors, at MULTIPLIERS 6, 8 and 10.
   * - DR-4
     - medium
     - Return and output registers gated by valid keep the last record, so
       ``recs_data`` is not zero while ``recs_valid`` is low and stale mid-row
       data is ORed into the records of tiles 4 to 7.
     - Tile data is ANDed with its valid at the chain, and every return
       register loads on its incoming valid or its own valid, so it loads
       zeros once after each record.
     - Every run of both benches checks in every cycle that the data is zero
       while valid is low. The sign-off gatesim check runs every bench run on
       the synthesized and final netlists of both levels from three random
       starts and from all ones, and passes.
   * - DR-5
     - medium
     - After a core reset alone with a ring write pending, the frame returns
       with the error flag and the core side then performs the write anyway.
     - Toggle request and acknowledge with held registers. A request pending
       across a reset of either domain is dropped, never performed late, and
       its frame carries the error flag.
     - Top bench, run core_reset (reset during a ring write and a ring read,
       a ring access in the first cycle after the reset ends).
   * - DR-6
     - medium
     - A ring reset asserted or released mid-frame makes the node take a data
       word as a header, or forward a cut frame that the other partition then
       performs.
     - Frames are runs of three words between idle cycles. The node acts only
       on a whole run seen from its first word, forwards every other run
       unchanged and drives no valid word in reset.
     - Top bench, run ring_reset (reset asserted and released mid-frame, a
       frame in the first cycle after the reset). Top bench, run rings (runs
       that are not frames, hop counts other than zero).
   * - DR-7
     - medium
     - A 32-bit counter read as two halves a few ring cycles apart is 65,536
       too high when the low half wraps between the two reads.
     - A read of the low half latches the high half, and the interface gives
       the reading order.
     - Top bench, run rings (a counter read across a wrap of the low half).
   * - DR-8
     - medium
     - In the carry-save fallback, two 36-bit product words that are right
       modulo 2^36 sign-extend to a wrong 40-bit value (1 becomes 1 - 2^36),
       and the S sums carry the error through rounding.
     - Both product words are formed at 40 bits with the sign correction
       carried to bit 39. The slice script covers the extra registers.
     - Tile bench, run extremes (operands at -2^17 and 2^17 - 1, 1 x 1 and
       0 x any, in every MAC row). Model self-checks (saturation at both
       rails).
   * - DR-9
     - medium
     - A spine 30 um tall gives about 750 usable M4 and M6 tracks after
       derating and straps for about 1,050 bus wires, so global routing
       overflows or spills onto the M6 that feeds the tiles' power.
     - The spine is about 45 um tall, derived in the floorplan from the
       derated M2, M4 and M6 tracks with the power straps counted.
     - Spine track budget in the floorplan document. Open: the top's global
       route still leaves 985 tracks over the router's derated capacity at
       release 1.1 (386 at 1.0; 1 to 3 tracks on single gcell edges, none
       over the physical tracks), and detailed routing is clean. The router
       stops at the first round with no edge short of physical tracks, so
       the figure moves with the placement. Four attempts at the
       cause are recorded with their figures (the mid-row register columns
       wider and thinner, the buses held to M4 to M7), and none removed it.
       Listed as pending.
   * - DR-10
     - medium
     - The nearest-size rule can pick 6 or 7 multipliers, whose throughput
       (1,142 or 1,333 tracks per 1,000 cycles) fails a goal written for 8.
     - The throughput goal is 16,000 / II of the MULTIPLIERS value that the
       first synthesis fixes, and every value from 6 to 10 stays buildable.
     - Top bench, run workload (``FIGURE tracks_per_kcycle`` equal to 16,000
       / II, rounded down). Both benches at MULTIPLIERS 6, 8 and 10.

The review also checked these and found them sound: 79 products a track
and II of 14, 10 and 8 at 6, 8 and 10 multipliers, the track, record and
table bit maps, the 40-bit accumulator headroom, the split of the latency into
the top's stages and at most 34 cycles in the tile, the input order kept by
one extra stage for every tile on the way in or out, the tile outline and its
pin count, the channel widths and the split of the IR drop between the levels.

Second review
-------------

The revised plan was reviewed again in the same way. The second review found
five more cases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - With phi treated as a plain number, a track near +pi or -pi that bends
       across the seam gives a face phi out of range, and a box at the seam
       misses the phi bins on the far side.
     - phi is in turns, with one turn equal to 2^16 LSBs. Face phi is wrapped
       to one turn (status bit 3 records the wrap), and the phi bins are
       compared modulo 2^16.
     - Model self-checks, ``model/test_txp_model.py`` (phi near +pi and -pi,
       a box at the seam). Tile bench, run vectors (directed wrap and seam
       cases).
   * - R2-2
     - high
     - Top port delays counted from the ``clk`` port ignore the clock
       insertion of the neighbouring partitions, so their registers and this
       block's registers are timed on different edges.
     - Port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival``), which puts the registers outside on the same
       window as this block's registers.
     - Sign-off timing of the top with its port budgets at SS and FF (setup
       +50.5 ps, hold +8.6 ps, port skew 21 ps, commit 32a8ff5). Flat
       insertion script.
   * - R2-3
     - medium
     - A reset of one domain alone clears its toggle, which the other domain
       sees as a new request or acknowledge.
     - Each reset is carried into the other domain and held there until that
       domain acknowledges it. Both sides clear their toggles and ignore
       toggle changes while either reset is active.
     - Top bench, runs core_reset and ring_reset (each reset alone during an
       access, and an access in the first cycle after each reset ends).
   * - R2-4
     - high
     - With tile windows one cycle apart, the mid-row stage puts the transfer
       slot of tile 4 on the slot of tile 3, so the dealer misses tile 4's
       window every round and the throughput halves.
     - The tiles of a row come out of reset at the offsets 0, 1, 2, 3, 5, 6,
       7 and 8 cycles, so a row takes eight tracks in eight consecutive cycles.
     - Top bench, run workload (``FIGURE tracks_per_kcycle`` at 16,000 / II).
       Top bench, run gaps.
   * - R2-5
     - medium
     - After a core reset that drops the tracks in flight, or from power-up,
       the return data registers load nothing until the next record, so the
       record data is not zero while valid is low.
     - The data registers of the return path have a synchronous reset to
       zero.
     - Top bench, run core_reset (record data zero in every cycle after the
       reset). The benches on the netlists from random initial states at
       sign-off.

Recovery review
---------------

The records of release 1.1 were read again for power and area before the
recovery of release 1.2. Each finding below comes from those records or from
a run of the recovery, and the release 1.2 run closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - medium
     - The tile's early port budgets (-40 ps in, -65 ps out) took away a
       90 ps spread across the tile's edge, but the built tree spreads
       36.1 ps at SS and 34.3 ps at FF, so each tile padded about 50 ps of
       hold that the tree does not need: 2,331 hold buffers in 23,804 cells.
     - Early budgets of -20 ps and -35 ps from the offsets of the built tree
       at SS and FF with the derates and a 15 ps guard band (Tile port
       budgets). The insertion check fails above the offsets that the budgets
       assume.
     - Release 1.2 run: ``make top-insertion`` within its offset limits at SS
       and FF, and flat timing in both modes; ``make
       top-insertion-bad-input`` fails as it must.
   * - DR-12
     - medium
     - The four tiles on each half-bus saw ``in_data`` change with every
       track on their stream, though each takes one track in eight; the
       input and hold buffers on ``in_data`` drew 12.5% of the tile.
     - The bus is held at zero behind a port buffer at each pin outside the
       capture slot (5f2910a).
     - The input isolation test in ``make test`` and its bad input; the locked
       benches at 6, 8 and 10 multipliers; the tile's power in the release
       1.2 run.
   * - DR-13
     - low
     - The 144 ``out_data`` registers ran on the free clock while they hold
       zero between records, 2.1% of the tile's power.
     - A clock gate that opens to load, to clear and in reset (d630e73).
     - The locked benches; the tile's power in the release 1.2 run.
   * - DR-14
     - medium
     - The tile's core was sized from each build's synthesized area, so any
       RTL change after the freeze moved the frozen outline: 6,025.8 um2
       against the specification's 5,972 um2.
     - The floorplan takes the frozen die and core (681bbfb).
     - Tile sign-off's goals in the release 1.2 run (5,971.3 um2).
   * - DR-15
     - low
     - The flow's hold repair, at estimates and with both corners in one
       session, padded the port paths far beyond its aim: at FF on the routed
       tile 329 of 336 ``in_data`` bits held 15 to 65 ps against 10 ps.
     - Hold buffers that the routed tile at FF shows to be spare are removed
       and their nets routed again, and a repair round repairs setup alone
       where every corner meets hold (377fa7d, 6411a36).
     - Release 1.2 run: hold at FF at both sign-offs and in flat timing.
   * - DR-16
     - low
     - The tile's hottest tenth of 5 um squares lies along the pin edge, where
       the port registers and hold buffers filled the rows: 29.8% of the
       power on 4.3% of the decap.
     - The sites that the removed hold buffers free take decap, which the
       flow places after global routing in every free site it can.
     - ``make decap-budget`` in the release 1.2 run: the densest tenth draws
       28.0% of the power and holds 4.5% of the decap. Open: the two
       hottest squares, on the pin edge, still hold none, since the port
       buffers and isolation gates fill the rows there.

Release 1.3 review
------------------

The release 1.2 records were read again, and the base of 1.3 was checked as it
was built. Each finding below is closed by the run that its last column names,
in the working build of commit 418af79 unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - low
     - The top's setup fell from +40.7 to +31.9 ps between 1.1 and 1.2, and
       no record said why.
     - Recorded: the worst path is the carry of the first event counter,
       ``u_regs.counter[0]`` to ``u_regs.counter[31]``, whose launch
       register also drives a 34 um scan link; the top laid out again on the
       new tile views explains the drop, no single 1.2 change
       (``runs/top-setup-1.2.rst``).
     - The record's timing trial on the 1.2 files.
   * - DR-18
     - medium
     - Top mutant 31 (tile 5's result flag 7 held at 0) survived sign-off,
       because the extreme track bench probes the tiles' flags by hierarchy.
     - A version that judges only the top's ports, listed as an extra bench
       of both top configurations (11092d9).
     - ``make bench-extremes-ports`` and its bad input (mutant 31) in
       ``make test``; the top's sign-off mutant check.
   * - DR-19
     - low
     - The block's power counts each tile with its own random-track run, so
       the activity that a tile sees in the top is not measured.
     - ``make power-tiles`` replays each tile's ports from the top's workload
       on the tile netlist and powers it as sign-off does (11092d9).
     - On the release 1.2 layout: 46.4 mW for the block against sign-off's
       150.4 mW, and 166.0 mW for the sixteen tiles while the streams run.
   * - DR-20
     - medium
     - The tile read its clock insertion with the constraints' BUFx2 port
       driver, about 6 ps later than flat timing at the top, so a tree that
       met the 200 to 240 ps window alone left it flat (196.6 ps).
     - The insertion is read with the top's tap cell on ``clk``; the trunk
       and the buffers behind the latest registers are resized where the
       tree leaves the band (1f72a30, 418af79, e4be2f4).
     - ``make top-insertion``: tile registers 204.7 to 235.0 ps behind their
       pins at SS.
   * - DR-21
     - low
     - One FF hold end 3.5 ps short after routing made the repair round pad
       the whole session: 444 hold buffers, 1,280 in the tile.
     - Each of a few short ends gets one HB3xp67 delay cell (1f72a30).
     - Hold at FF at sign-off (+7.0 ps); 737 hold buffers in the tile
       (``scripts/cell_breakdown.py``).
   * - DR-22
     - low
     - Sign-off's benches of the changed levels ran from the repository root,
       where the locked benches open the locked vectors.
     - The patched tree's benches name the tree's own vectors (e325375,
       672b432).
     - ``make eco-bench`` and sign-off's bench check of both changed levels.
   * - DR-23
     - medium
     - The power breakdown took the spare cells, whose outputs are left open,
       for cells of an unknown kind and stopped the first release run of 1.3
       (d463b77) after its four sign-offs.
     - Spares and their tie cells are a group of their own; a cell with no
       output pin is accepted only where it is named as a spare (ed53f48).
     - ``tests/power/bad_table.sh`` in ``make check-tests``: a spare in the
       intact level passes, an open gate under another name fails; the
       steps after the stop of that run, made in its clone (exit 0).

Open after sign-off
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Item
     - Case
     - Status
   * - control mutant 109 of the top (105 at release 1.2)
     - Bit 27 of a 32-bit event counter held at 0 (``txp_regs``). A counter
       counts at most one event a cycle and has no load path, so a bench run
       reaches bit 27 only after 2^27 cycles, about 6.8 hours of simulation,
       against the bench's 20 s.
     - Survives the sign-off mutant check (19 of 20 control mutants caught,
       against a bar of 14), in the release run of 1.3 at 17b0aef as at 1.2.
       The counter boundary bench, on the RTL in ``make test``, preloads the
       counters by a hierarchical force and does catch it, but sign-off's
       mutant runs use a flattened netlist that it cannot address.
   * - top mutant 31 (release 1.2)
     - Tile 5's result flag 7 held at 0. The top's workload raises no flag of
       result 7 in tile 5, so no top bench run sees the flag.
     - Closed at 1.3 by DR-18: the port-only extreme track bench is an extra
       bench of both top configurations, and the top's sign-off mutant check
       catches 30 of 30 in the release run at 17b0aef.
   * - DR-9
     - Global route overflow against the derated capacity.
     - Tile 680 and top 1,623 tracks in the release run of 1.3 at 17b0aef
       (779 and 330 at 1.2, 499 and 985 at 1.1, top 386 at 1.0), listed as
       pending with the attempts in the run records.
   * - changed top, frozen and goals (1.3)
     - Sign-off's frozen check stops with "frozen.start is the final layout
       itself" on the top over the changed tile, whose own layout must equal
       the base's, and the change's goals at the top read its figures.
     - SIGNOFF OPEN in the release run at 17b0aef; pending as ``tool:``
       items. ``make eco-top-unchanged`` stands in (no cell or net of the top
       changed; fails on the changed tile) Tried again on 2026-12-24
       with signoff 1.6d (``--only frozen`` on the release run's build): the
       same refusal.
