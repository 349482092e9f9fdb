Release 1.2 run
===============

One ``make signoff SIGNOFF_ARGS=--record`` at commit e3aec27, on 2026-12-23
from 06:05 UTC, in a clean clone with an empty build folder and an empty home
folder, where sign-off's lock check ran. It rebuilt both levels from the RTL to GDS,
ran the sign-off command at both levels with ``--record``, the project's own
checks, the decoupling report, the power breakdown and the hand-off, and ended
with exit 0 after 2,400 s (40 min 0 s). A build of the same commit in the
working checkout, on which the further DRC seeds ran, gave DEF files that are
byte for byte those of the release run, and GDS files with the same shapes
(KLayout's layout comparison).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile to GDS and views
     - setup +22.2 ps, hold +7.4 ps in the flow's final report (+30.9 ps and
       +7.4 ps in the check per corner); 228 of 1,201 hold buffers found spare
       at FF and removed, one setup end repaired in a second round; 0 of 1,120
       scripted registers off their slice; overflow 779 (derated capacity
       only); 10,661 decap cells, 25.7 pF
   * - ``signoff run signoff/txp_tile.toml --record``
     - SIGNOFF PASS txp_tile, 27 passed
   * - top to GDS
     - overflow 330 (derated capacity only); 25,924 decap cells, 112.0 pF;
       1,607 hold buffers
   * - ``signoff run signoff/txp_top.toml --record``
     - SIGNOFF PASS txp_top, 29 passed (drc the longest, 1,768 s)
   * - scan flush with the STIL descriptions
     - tile 4 chains, top 20 chains: PASS
   * - flat timing
     - func SS setup +23.2 ps, FF hold +7.4 ps; shift SS setup +293.5 ps, FF
       hold +7.4 ps; 384,069 cells with 16 tile copies, no loaded net without
       parasitics
   * - clock insertion
     - SS 494.6 to 536.2 ps (spread 41.5 ps), FF 307.7 to 349.9 ps (spread
       42.2 ps) over 77,762 registers; offsets across the tile's edge 69.3 ps
       in and 54.4 ps out at SS, 54.9 ps and 24.1 ps at FF, within the
       budgets' 88, 69, 68 and 42 ps
   * - floorplan and scan targets
     - PASS at both levels; tile utilization 61.4% placed
   * - SLVT share
     - tile 17.9% placed, 24.5% routed; top 0%
   * - decoupling report
     - tile 25.7 pF (1.48 times its switched capacitance), top 112.0 pF
   * - power breakdown
     - tile 9.035 mW, top's own cells 5.847 mW
   * - hand-off
     - 20 files with checksums; view pins agree (534 tile, 1,045 top port
       bits); the view check fails on its two bad inputs

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (4091fca)
     - 1.2 (e3aec27)
   * - tile setup / hold (sign-off)
     - +39.1 / +6.3 ps
     - +50.9 / +8.4 ps
   * - top setup / hold (sign-off)
     - +40.7 / +11.0 ps
     - +31.9 / +8.4 ps
   * - tile power at its workload
     - 10.116 mW
     - 9.035 mW
   * - block power at the workload
     - 167.8 mW
     - 150.4 mW
   * - tile synthesized / placed cells
     - 18,955 / 23,804
     - 19,323 / 22,938
   * - tile hold buffers
     - 2,331
     - 974
   * - top placed cells / hold buffers
     - 17,048 / 1,660
     - 17,045 / 1,607
   * - static drop, tile VDD / VSS
     - 0.20 / 0.19 %
     - 0.17 / 0.17 %
   * - static drop, top VDD / VSS
     - 1.32 / 1.06 %
     - 0.90 / 1.11 %
   * - mutants caught, tile all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - mutants caught, top all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - global route overflow, tile / top
     - 499 / 985
     - 779 / 330

The top's mutant draw differs from 1.1's, since the tile's RTL changed. Of
its 30 mutants, number 31 (``g_row[0].g_tile[5].u_tile.g_result[7].flag``
held at 0) survives: the top's workload raises no flag of result 7 in tile 5.
The tile's own sign-off catches every result-flag mutant of the tile. The
extreme track bench, added after the release commit (9912975, ``make
bench-extremes``), saturates each result of each tile alone and catches the
mutant on the RTL by a record mismatch in tile 5, in 1.3 s; it probes the
tiles' flag registers by hierarchy, so sign-off's mutant runs on the flattened
netlist cannot use it. Control
mutant 109 (bit 27 of an event counter held at 0) survives as control mutant
105 did at 1.1, and the counter bench catches it on the RTL.

Earlier release runs
--------------------

Two release runs before this one failed, and each fault was mended at its
cause before the next run:

- At 9e6a09a the tile's sign-off failed ``electrical`` (321 ``in_data`` ports
  meeting an isolation gate with no buffer between) and ``goals`` (die
  6,025.8 um2 against 5,972 um2). Mended by 798ba72 and 681bbfb.
- At 6411a36 the tile passed, and the top's ``ir`` failed at 1.53% on VDD
  against 1.5%, at the west end of the spine rails. Mended by e3aec27.

Release bars
------------

After the release run, ``signoff run --release`` ran once at each level in the
same clone at e3aec27, each with its own ``--out``. A release allows nothing
open, and its ``record`` check held the figures to the ``runs/signoff.csv``
that the release run had written.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Longest checks
   * - ``txp_tile``
     - SIGNOFF PASS, 28 passed (``record``: 15 of 15 figures as recorded), in
       6 min 34 s
     - rtl 391 s, mutants 333 s
   * - ``txp_top``
     - SIGNOFF PASS, 30 passed (``record``: 18 of 18 figures as recorded), in
       33 min 0 s
     - drc 1,976 s, mutants 1,236 s

Nothing that a plain run passes failed under the release bars. The project's
own pending row (``global_route_overflow``) names no sign-off check, so the
release bars do not see it, and it stays open in the project's own list.

Continuous integration
----------------------

``bash .ci/run`` on a clean clone of e320955, with an empty home folder, passed
in 17 min 22 s. The commits after the release commit add the extreme track
bench, which ``make test`` runs and ``make check-tests`` sees catch its bad
input, and documents and records.

DRC with further seeds
----------------------

The release run's drc read 36 of the tile's 66 windows and 254 of the top's
1,269. Further seeds, each in an ``--only drc`` run of its own on the release
layouts, brought the tile to all 66 windows (seeds 1 to 8) and the top to all
235 windows on the spine and 1,015 in all (seeds 1 to 11, 18, 24, 25, 28 and
50). Every run passed with no judged marker. The record of the DRC windows
gives the seeds, their windows and their figures.
