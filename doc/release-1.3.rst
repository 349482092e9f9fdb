Mulhouse-TXP release 1.3
========================

Release 1.3 adds spare cells to the base layers of both levels and makes a
first functional change in metal alone: a record whose status bit 2 is set
(negative variance) touches no correlator bin. The RTL of the base is the
locked RTL of release 1.2, and the change is a patch applied to a copy.

Release 1.3 is commit 17b0aef. At that commit one
``make signoff SIGNOFF_ARGS=--record`` in a clean clone, with an empty build
folder and an empty home folder, rebuilt both levels of the base from the RTL
to GDS, made the change on the routed base tile, signed off all four
configurations, ran the project's own checks and built the hand-off of the
changed levels (``runs/release-1.3.rst``). It gave SIGNOFF PASS for the base
tile (27 passed), the base top (29 passed) and the changed tile (28 passed,
frozen 7 of 7, goals 6 of 6), and SIGNOFF OPEN for the changed top (28
passed). ``signoff run --release`` then gave SIGNOFF PASS for the base tile (28 passed), the base
top (30 passed) and the changed tile (29 passed), every figure held to the
record, and SIGNOFF FAIL for the changed top (29 passed; failed: frozen and
goals), since a release run takes no pending item.

The changed top passed every check but frozen and goals: the frozen check
stops with "frozen.start is the final layout itself", because the top over
the changed tile keeps its own layout exactly, and the goals read the figures
that frozen does not measure then. ``signoff/pending`` lists both as
``tool:`` items, and ``make eco-top-unchanged`` stands in: it finds no cell
and no net of the top changed against the base's DEF, and fails on the
changed tile. Since the changed top is not SIGNOFF PASS, release 1.3 does not
meet its own condition of four passing configurations; it is released with
that item open. Release 1.2 (e3aec27) stays buildable from its commit.

What changed since 1.2
----------------------

* Spare cells. Each level places clusters of sixteen spares and a tie cell
  after global placement: 21 clusters in the tile (357 cells), denser at the
  end of its pipeline, and 14 along the top's spine (238 cells) beside the
  dealer, the collector and the ring node. The floorplan document's Spare
  cells section gives the plan. The spares and their tie nets are dont_touch,
  and every cell count states them apart.
* The negative-variance change. ``eco/negative_variance.patch`` covers the
  RTL, the model, the reference package, the vectors and the specification's
  entry, and ``make eco-tree`` applies it to ``build/eco/tree``. On the routed
  base tile ``make tile-eco-final`` takes a NAND2 and four OR2 spares, gates
  the four eta touch bits with the record's flag and routes 14 nets, with no
  cell added, moved, resized or removed (``runs/eco-1.3.rst``). The top over
  the changed tile keeps every cell and wire of its own, and only its GDS merge
  and views change.
* Sign-off configurations ``signoff/txp_tile_eco.toml`` and
  ``signoff/txp_top_eco.toml``, each with the locked limits of its level, a
  ``[frozen]`` table against the base and goals on the change's figures.
* The tile's clock insertion is read with the drive of the top's tap, and the
  tree step resizes the trunk and the buffers behind the latest registers
  where the tree leaves the insertion band (Tile flow, Clock tree).
* The repair round after routing puts a delay cell in front of each of a few
  short hold ends instead of padding the whole session.
* The extreme track bench has a version that judges only the top's ports, an
  extra bench of both top configurations, so sign-off's mutant runs now catch
  mutant 31.
* ``make power-tiles`` estimates the block's power with each tile at its own
  activity in the top's workload.
* The hand-off views are the changed levels'.

Figures
-------

Each 1.3 figure comes from the release run at 17b0aef: the sign-off runs of
the four configurations and the project's own checks in the same
``make signoff``. The two earlier release runs, at d463b77 and ed53f48, built
the same layouts and gave the same figures as far as each went, and the
working build of 418af79, from which the in-progress notes took their
figures, gave the same figures except the tile's global route overflow
(below).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (e3aec27)
     - 1.3 base
     - 1.3 changed
     - Target
   * - spare cells, tile / top
     - none
     - 357 (21 clusters) / 238 (14 clusters)
     - 352 free, 5 used / 238
     - about 1 to 2% of each level's cells: 1.6% / 1.4%
   * - tile placed cells, the design's own (with spares)
     - 22,938
     - 22,714 (23,071)
     - 22,714 (23,071)
     - at most 22,800: met
   * - hold buffers per tile
     - 974
     - 737
     - 737
     - at most 1,200: met
   * - top placed cells, the design's own (with spares)
     - 17,045
     - 17,018 (17,256)
     - the same
     -
   * - tile setup at SS, hold at FF (sign-off)
     - +50.9 ps, +8.4 ps
     - +54.6 ps, +7.0 ps
     - +54.6 ps, +7.0 ps
     - setup at least +15 ps, hold not negative
   * - top setup at SS, hold at FF (sign-off)
     - +31.9 ps, +8.4 ps
     - +45.9 ps, +9.9 ps
     - +45.9 ps, +9.9 ps
     - setup at least +15 ps, hold not negative
   * - flat ``func``: setup SS, hold FF
     - +23.2 ps, +7.4 ps
     - +33.1 ps, +7.5 ps
     - +33.1 ps, +7.5 ps
     - setup at least +15 ps
   * - flat ``shift``: setup SS, hold FF
     - +293.5 ps, +7.4 ps
     - +161.9 ps, +7.5 ps
     - +161.1 ps, +7.5 ps
     - not negative
   * - insertion, every register, SS and FF
     - 494.6 to 536.2 ps, 307.7 to 349.9 ps
     - 503.9 to 544.4 ps, 311.1 to 347.1 ps
     - the same
     - at most 590 ps, spread at most 100 ps
   * - tile registers behind their pins, SS (flat)
     - 200.5 to 235.6 ps
     - 204.7 to 235.0 ps
     - the same
     - 200 to 240 ps
   * - power at the workload (sign-off)
     - 150.4 mW
     - 150.0 mW (tiles 144.1, top 5.9)
     - 150.0 mW
     - at most 158 mW: met
   * - power with each tile at its own activity
     - 46.4 mW
     - 46.1 mW
     - not run (the change touches records with a negative variance only)
     - estimate beside sign-off's figure
   * - spare cells' share of the power (``make power-breakdown``)
     -
     - tile 0.0004 mW of 9.006 mW; top below 0.0001 mW
     - changed tile 0.0005 mW of 9.006 mW, 331 spares with every output open
       (read by hand on the release run's table, ``runs/release-1.3.rst``)
     - counted apart
   * - decap, tile / top (``make decap-budget``)
     - 25.7 pF / 112.0 pF
     - 25.5 pF / 112.0 pF
     - the same cells
     - the decoupling report's budget
   * - static IR drop, tile VDD / VSS
     - 0.17% / 0.17%
     - 0.14% / 0.14%
     - 0.14% / 0.14%
     - 0.5%
   * - static IR drop, top VDD / VSS
     - 0.90% / 1.11%
     - 0.88% / 1.02%
     - 0.88% / 1.02%
     - 1.5%
   * - SLVT share, tile placed / routed
     - 17.9% / 24.5%
     - 17.9% / 24.4%
     - the same
     - at most 35%
   * - top mutants, all / control
     - 29 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 26 / 14
   * - throughput, latency, spread
     - 2,000, 28, 0
     - 2,000, 28, 0
     - 2,000, 28, 0
     - at least 2,000, at most 40, constant
   * - scan flush
     - 4 and 20 chains
     - 4 and 20 chains
     - 4 and 20 chains, descriptions equal to the base's
     - every chain
   * - global route overflow, tile / top
     - 779 / 330 tracks
     - 680 / 1,623 tracks
     - no new global route
     - none (open, pending)
   * - nets rerouted by the change, cells added, moved, resized or removed
     -
     -
     - 14, and 0 of each
     - what the change needs, no cell changed

The tile's overflow fell from 779 to 680 tracks (638 gcell edges, every one
with free physical tracks). The in-progress notes gave 574 for the 1.3 base
tile; the release run's global route log gives 680 in both its summary line
and its congestion table, and the 574 could not be traced to a log, so it is
withdrawn.

The top's overflow rose from 330 to 1,623 tracks over the router's derated
capacity. The excess is spread along the whole spine (x = 0 to 400 um), not
gathered at the spare clusters: 19 of the 1,369 congestion markers lie within
a cluster's box. The crossing wires at each cut of the spine use 1 to 4% more
tracks than at 1.2 (1,099 against 1,052 at 58.6 um, 1,329 against 1,301 at the
centre), after the top was placed and repaired again on the new tile views.
Every edge keeps free physical tracks, detailed routing is clean, and the
router stops at its first round with no edge short of physical tracks, so, as
at 1.0 to 1.2, the figure moves with the placement. The row stays pending.

What was not run
----------------

* drc on the changed top: seeds 0 to 6, 8, 10, 11, 16, 18, 24 and 33
  read all 235 spine windows but only 994 of 1,269 in all, with no judged
  marker; the 275 others, over the tile rows, were not read (``runs/drc-windows.rst``). The
  changed tile's 66 windows were all read.
* ``make power-tiles`` on the changed tile, and the power breakdown of the
  changed top (only the tile's views differ under it).

Open items
----------

* Control mutant 109 of the top (bit 27 of an event counter held at 0) still
  survives sign-off's mutant check; the counter boundary bench catches it on
  the RTL.
* Global route overflow, pending as above.
* The changed top's frozen check and the change's goals at the top, pending
  as ``tool:`` items as above.
* The tile's hottest pin-edge squares still hold no decap.
