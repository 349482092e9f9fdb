Release 1.3 runs
================

Release 1.3 is made from one ``make signoff SIGNOFF_ARGS=--record`` at a
single commit, in a clean clone with an empty build folder and an empty home
folder and ``../shared`` beside it, followed by ``signoff run --release`` on
each of the four configurations. Three such runs were started; the third, at
17b0aef, is the release run. The first two built the same layouts and are
kept below as they ended.

Release run at 17b0aef
----------------------

Started on 2026-12-24 at 03:45:21 UTC in ``/work/rel13d``, a clean clone of
17b0aef, with ``build`` a link to an empty folder and ``HOME`` an empty folder:
``make signoff SIGNOFF_ARGS=--record`` ran for 6,850 s (1 h 54 min 10 s) and
exited 0. The ``--release`` runs followed in the same clone, one at a time,
each with ``-j 8`` and its own ``--out``. Up to three drc draws of the changed
top (``--only drc``, three threads, at the lowest priority) shared the machine
with it; no other ``signoff run`` did.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``--record`` in the release run
     - ``--release``
   * - ``signoff/txp_tile.toml``
     - SIGNOFF PASS txp_tile, 27 passed (excerpt ``txp_tile-signoff-1.3.txt``)
     - SIGNOFF PASS txp_tile, 28 passed, in 424 s; ``record`` 15 of 15
       figures as recorded (excerpt ``txp_tile-release-1.3.txt``)
   * - ``signoff/txp_top.toml``
     - SIGNOFF PASS txp_top, 29 passed (excerpt ``txp_top-signoff-1.3.txt``)
     - SIGNOFF PASS txp_top, 30 passed, in 2,397 s; ``record`` 18 of 18
       (excerpt ``txp_top-release-1.3.txt``)
   * - ``signoff/txp_tile_eco.toml``
     - SIGNOFF PASS txp_tile_eco, 28 passed: frozen 7 of 7, goals 6 of 6
       (excerpt ``txp_tile_eco-signoff-1.3.txt``)
     - SIGNOFF PASS txp_tile_eco, 29 passed, in 464 s: frozen 7 of 7,
       goals 6 of 6, ``record`` 15 of 15 (excerpt
       ``txp_tile_eco-release-1.3.txt``)
   * - ``signoff/txp_top_eco.toml``
     - SIGNOFF OPEN txp_top_eco, 28 passed; open: frozen and goals, both on
       the pending list as ``tool:`` items (excerpt
       ``txp_top_eco-signoff-1.3.txt``)
     - SIGNOFF FAIL txp_top_eco, 29 passed, in 2,208 s; failed: frozen and
       goals, the same two ``tool:`` items, since a release run takes no
       pending item; ``record`` 18 of 18 (excerpt
       ``txp_top_eco-release-1.3.txt``)

Every step of the run gave the figures that the table of the first run
(below) gives: the flows' reports, the four sign-offs, scan flush, flat
timing over the base and the changed tile, clock insertion and the offsets
across the tile's edge, floorplan and scan targets, SLVT share, decoupling,
power breakdown, per-tile power, the change record and the hand-off with its
view check. The layouts are those of the first two runs: the final DEF files
of all four levels are equal byte for byte to the run at d463b77's, the
hand-off's GDS files hold the same shapes by KLayout's layout comparison, and
every other hand-off file is equal byte for byte (``SHA256SUMS`` differs only
in the GDS lines). ``runs/signoff.csv`` was written again with the same
content.

The power breakdown by group of the changed tile is not a make target. It
was read by hand on this run's sign-off table of the changed tile
(``scripts/power_breakdown.py --level txp_tile --table
build/signoff/txp_tile_eco/power/instances.tsv --netlist
build/txp_tile/eco_final/txp_tile.v --port in_data``): 9.006 mW, of it
0.0005 mW in the 357 spare cells, 331 of them with every output open (336 in
the base); every other group within 0.001 mW of the base.

The frozen check of the changed top, tried again on 2026-12-24
--------------------------------------------------------------

On 2026-12-24 the machine's notes asked that every ``tool:`` row be tried
again. ``signoff --version`` still reads 1.6d. At 14:33 UTC
``signoff run signoff/txp_top_eco.toml --only frozen -j 4`` ran in the clone
of the release run above, on its build, and stopped as before with
"frozen.start is the final layout itself" (``SIGNOFF PARTIAL``, since
``--only`` is no sign-off; excerpt in ``runs/txp_top_eco-frozen-retry.txt``).
The three ``tool:`` rows stay in ``signoff/pending`` and issue 18 stays
open on them; nothing else was run again.

The same notes correct one line of sign-off's closing advice: a block's
timing views must be written one corner a session, since with several corners
loaded the fast view takes the slow clock-to-output and hides hold misses at
the top. The flow already does so (``tile-views`` and the top's views run one
session a corner, each reading one corner's libraries). Read on the release
run's views: the first clock-to-output table of ``txp_tile_ff.lib`` starts at
200.64 ps and that of ``txp_tile_ss.lib`` at 358.18 ps; the changed top's
views start at 387.3 ps (FF) and 672.08 ps (SS). Flat timing also loads one
corner a session.

Clock arrivals read on a rebuild at eada42c, 2026-12-24
-------------------------------------------------------

The integration notes of the 1.3 hand-off need the mean clock arrivals at SS,
TT and FF, which no record of the release run keeps. From 22:50 UTC the
levels were rebuilt in ``/work/main`` with ``build`` a link to an empty folder:
``make top-insertion`` rebuilt the base tile and top from the RTL (at 8c773f7,
whose design, flow and constraint files are those of 17b0aef), and the same
target at eada42c, which adds the TT session of the insertion report, read the
three corners. ``make top-eco-insertion``, ``make handoff`` and
``make scanflush-tile scanflush-top eco-scanflush`` followed on the same build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make top-insertion``, base levels
     - SS and FF give every figure of the release run unchanged: every register
       503.9 to 544.4 ps (spread 40.4 ps) and 311.1 to 347.1 ps (36.0 ps),
       tile registers 204.7 to 235.0 ps behind their pins, offsets 72.1 and
       57.0 ps at SS, 55.9 and 28.6 ps at FF. Mean over every register:
       527.4 ps (SS), 405.0 ps (TT), 336.4 ps (FF); TT range 381.8 to
       417.9 ps, spread 36.1 ps. PASS at all three corners, TT with its
       offsets reported and not held
   * - ``make top-eco-insertion``, changed levels
     - every arrival, mean, spread and functional offset equal to the base's
       at all three corners; only the scan-input offsets move, by up to
       0.8 ps (105.8 ps at SS)
   * - ``make top-insertion-bad-input``
     - fails, as it must, on a 10 ps spread limit, on 10 ps offset limits, on
       FF with its offsets unheld and on TT with a 10 ps spread limit
   * - ``signoff run signoff/txp_top.toml --only clocks -j 8``
     - PASS, 16 of 16 items; mean arrival of ``clk`` 532.2, 404.5 and
       331.9 ps and of ``ring_clk`` 178.9, 126.0 and 96.3 ps (SS, TT, FF);
       port skew 19.6 ps for ``clk`` (limit 47.2 ps) and 1.2 ps for
       ``ring_clk`` at SS. Sign-off's means cover the top's clock pins on its
       own extraction, so they differ from the project's report by up to
       4.8 ps
   * - ``make handoff``
     - view check PASS (534 tile, 1,045 top port bits), failing on its two
       bad inputs; in ``txp_top_ss.lib``, ``trk0_data[0]`` has setup -211.96 ps
       and hold +360.24 ps at the first table entry; the ``func`` SDC counts
       every core budget from ``u_regs.counter[140]``
   * - scan flush, base and changed
     - tile 4 chains (1,176, 1,176, 1,176, 1,174), top 20 chains (4,702
       through each tile, 844, 844, 842, and 279 on ``ring_clk``, inverting):
       PASS; the 21 spare flip-flops of the tile and the 14 of the top are on no
       chain
   * - ``signoff run signoff/txp_top_eco.toml --only frozen -j 4``
     - the same refusal, "frozen.start is the final layout itself" (signoff
       1.6d; the machine's notes asked again that every ``tool:`` row be
       tried); excerpt appended to ``txp_top_eco-frozen-retry.txt``
   * - ``signoff run signoff/txp_top_eco.toml --only power -j 8``
     - PASS; the top's own cells 5.875 mW on the workload run, whose activity
       window ends at 5,823.3 ns (an ``--only`` run counts no tile power)

Second release run at ed53f48
-----------------------------

Started on 2026-12-24 at 01:51 UTC, after the first (below) had been mended.
An earlier start of the same commit at 00:38 UTC was stopped by the kernel at about 01:28,
which ran out of memory while ten drc draws of the changed top shared the
machine (``make: *** [Makefile:95: signoff-top] Killed``); the draws were cut
to two before this start. The ``--release`` runs ran in the same clone
beside the release run, each once its level's ``--record`` run had ended, at a
lower priority. At the session's stop:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``--record`` in that run
     - ``--release``
   * - ``signoff/txp_tile.toml``
     - SIGNOFF PASS txp_tile, 27 passed
     - SIGNOFF PASS txp_tile, 28 passed, in 618 s; ``record`` 15 of 15 figures
       as recorded
   * - ``signoff/txp_top.toml``
     - SIGNOFF PASS txp_top, 29 passed
     - SIGNOFF PASS txp_top, 30 passed, in 2,797 s; ``record`` held the
       figures to the record
   * - ``signoff/txp_tile_eco.toml``
     - SIGNOFF PASS txp_tile_eco, 28 passed: frozen 7 of 7, goals 6 of 6
     - started at 03:23 UTC, not ended
   * - ``signoff/txp_top_eco.toml``
     - not ended
     - not started

The project's own checks, the power breakdown, the per-tile power, the change
record and the hand-off of this run had not been reached. The sign-off
figures that had been written equal those of the run at d463b77.

First release run at d463b77
----------------------------

Started on 2026-12-23 at 21:40 UTC. It ran every step up to the decoupling
report and then stopped at ``make power-breakdown`` (exit 2 after 161 min,
with up to ten drc draws of the changed levels sharing the machine from 22:51
UTC): the 336 spare cells of the tile have their outputs open, so the netlist
names no output pin of them, and the script took them for cells of an unknown
kind. ed53f48 mends the script: it counts the spares and their tie cells as a
group of their own, and accepts a cell with no output pin only where it is
named as a spare; its bad-input test gains a spare in the intact level and an
open gate under another name, which must fail, and the script before the mend
fails the new intact level. The steps after the stop then ran in the same
clone with the mended script and test copied in: ``make -k`` of
power-breakdown, power-tiles, eco-record, eco-top-unchanged, eco-scanflush,
top-eco-flat, top-eco-insertion and handoff, with the four sign-off targets
given as ``-o`` so that none ran again. They ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile to GDS and views
     - flow's final report: setup +47.0 ps at SS, hold +7.5 ps at FF; 23,071
       placed cells, of them 357 spares (21 clusters of 16 and a tie cell);
       737 hold buffers; 10,564 decap cells, 25.5 pF; global route overflow
       680 tracks over the derated capacity on 638 gcell edges, every one with
       free tracks
   * - ``signoff run signoff/txp_tile.toml --record``
     - SIGNOFF PASS txp_tile, 27 passed; setup +54.6 ps (SS), hold +7.0 ps
       (FF), 9.006 mW; mutants 30 of 30 and 20 of 20
   * - top to GDS
     - 17,256 placed cells, of them 238 spares (14 clusters); 1,609 hold
       buffers; 25,921 decap cells, 112.0 pF; global route overflow 1,623
   * - ``signoff run signoff/txp_top.toml --record``
     - SIGNOFF PASS txp_top, 29 passed; setup +45.9 ps (SS), hold +9.9 ps
       (FF), 149.97 mW; static drop VDD 0.88%, VSS 1.02%; mutants 30 of 30
       and 19 of 20
   * - patched tree and changed tile (``make eco-tree tile-eco-synth
       tile-eco-final``)
     - five spares connected, 14 nets rerouted, no cell added, moved, resized
       or removed; LEF byte for byte the base's
   * - ``signoff run signoff/txp_tile_eco.toml --record``
     - SIGNOFF PASS txp_tile_eco, 28 passed: frozen 7 of 7, goals 6 of 6,
       equiv against the patched synthesis, rtl against the patched RTL
   * - ``signoff run signoff/txp_top_eco.toml --record``
     - SIGNOFF OPEN txp_top_eco, 28 passed; open: frozen and goals, both on
       the pending list as ``tool:`` items (below); mutants 30 of 30 and 19
       of 20
   * - scan flush with the STIL descriptions, base and changed
     - tile 4 chains, top 20 chains: PASS at both; the changed levels'
       descriptions are those of the base
   * - flat timing, base
     - func: setup +33.1 ps (SS), hold +7.5 ps (FF); shift: setup +161.9 ps
       (SS), hold +7.5 ps (FF); 386,408 cells with 16 tile copies, no loaded
       net without parasitics
   * - flat timing, over the changed tile's netlist and SPEF
     - func: setup +33.1 ps, hold +7.5 ps; shift: setup +161.1 ps, hold
       +7.5 ps
   * - clock insertion
     - SS 503.9 to 544.4 ps (spread 40.4 ps), FF 311.1 to 347.1 ps (spread
       36.0 ps) over 77,762 registers; the tile's registers 204.7 to 235.0 ps
       behind its clock pins at SS; offsets across the tile's edge 72.1 ps in
       and 57.0 ps out at SS, 55.9 ps and 28.6 ps at FF
   * - floorplan and scan targets
     - PASS at both levels (tile 13 of 13, top 19 of 19); the spare
       flip-flops (21 in the tile, 14 in the top) counted apart from full
       scan
   * - SLVT share
     - tile 17.6% placed, 24.4% routed; top 0%
   * - decoupling report
     - tile 25.5 pF, top 112.0 pF
   * - power breakdown (after the stop)
     - tile 9.006 mW, of it 0.0004 mW in its 357 spare cells; top's own cells
       5.877 mW
   * - power with each tile at its own activity in the top's workload
     - block 46.1 mW (sixteen tiles 40.2 mW, top 5.9 mW) against sign-off's
       150.0 mW; 165.5 mW for the sixteen tiles while the streams run; the
       tile's random run reproduced within 0.75% of sign-off's figure
   * - change record (``make eco-record eco-top-unchanged``)
     - tile: 0 cells added, removed, moved or resized, 14 nets with new
       connections, 5 spares used; top: no cell and no net differs from the
       base, and the check fails on the changed tile as it must
   * - hand-off of the changed levels
     - 20 files with checksums; view pins agree (534 tile, 1,045 top port
       bits); the view check fails on its two bad inputs

Its ``--release`` run of the tile gave SIGNOFF PASS, 28 passed. The top's was
stopped once the fault was found, and the changed levels' were not made.

The two runs built the same layouts: the final DEF files of the base tile,
base top, changed tile and changed top are equal byte for byte, the GDS files
hold the same shapes by KLayout's layout comparison (which reports the base
and changed tiles as different), and the netlists, LEF and Liberty views
compared are equal byte for byte. Both wrote the same ``runs/signoff.csv``.

The changed top
---------------

The changed top is SIGNOFF OPEN in the runs at d463b77 and 17b0aef. Sign-off's frozen check stops
with "frozen.start is the final layout itself": the top over the changed tile
keeps every cell, place and wire of its own, so its DEF is byte for byte the
base top's, and the check refuses a start whose content is the final
layout's. A start from the base top's database cannot be read either, since
the router writes a newer database schema (0.139) than sign-off's reader
takes (0.129). The five goals of the change read the figures that the frozen
check measures, so they fail with it. ``signoff/pending`` keeps the three rows
with reasons that start with ``tool:``, and ``make eco-top-unchanged`` stands
in (table above).

DRC with further seeds
----------------------

``drc-windows.rst`` (Release 1.3) gives the further draws of the changed tile
and the changed top. They ran on the build folder of the run at d463b77, whose
layouts are those of ed53f48 and 17b0aef (above).
