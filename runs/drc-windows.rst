DRC windows
===========

Sign-off's drc cuts a level's die into windows of about 10 um and runs the
deck on 36 of them, or a fifth, whichever is more. It draws them afresh for
each ``--seed``, favouring the windows that hold more wires. Release 1.1's
tile (66 windows) and top (1,269 windows) were checked with further seeds,
each in an ``--only drc`` run of its own, and ``scripts/drc_windows.py`` maps
each run's windows onto the die's grid. It places each window by the median
centre of its small shapes, because the cut keeps whole every shape that
reaches into the window. Given one run that read one window of eight, and a
run folder whose report has no drc check, it fails (``tests/drc/bad_windows.sh``,
in ``make check-tests``).

Seed 0 is the release run's own drc. Seeds 1 to 11 of the tile and 1 and 2 of
the top ran on a build of the same commits in a worktree, whose DEF files are
byte for byte those of the release run and whose tile GDS holds the same
shapes (KLayout's layout comparison). ``make drc-windows-tile`` and ``make
drc-windows-top`` repeat them after ``make signoff``.

Tile
----

Twelve seeds read all 66 windows. Every run passed, with no judged marker, and
23,793 to 25,189 markers of the nine or ten rules that stock blocks break too.
Each seed read 36 windows. The new windows that each added:

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - new windows
     - 36
     - 13
     - 8
     - 2
     - 2
     - 2
     - 2
     - 0
     - 0
     - 0
     - 0
     - 1
   * - windows read so far
     - 36
     - 49
     - 57
     - 59
     - 61
     - 63
     - 65
     - 65
     - 65
     - 65
     - 65
     - 66

The last window, at the tile's north-west corner, holds the second fewest
route points of the DEF's signal nets (2,014 against about 10,000 in most
windows), so the draw reached it only with seed 11. The table below gives the first
seed that read each window. It is made from the coverage file that
``scripts/drc_windows.py`` writes.

.. list-table:: Tile windows, the first seed that read each (columns west to east, rows north to south)
   :header-rows: 1

   * - y (um)
     - x 0.0 to 9.1
     - x 9.1 to 18.2
     - x 18.2 to 27.3
     - x 27.3 to 36.4
     - x 36.4 to 45.5
     - x 45.5 to 54.6
   * - 99.3 to 109.3
     - 11
     - 0
     - 0
     - 1
     - 0
     - 2
   * - 89.4 to 99.3
     - 0
     - 1
     - 0
     - 1
     - 3
     - 0
   * - 79.5 to 89.4
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
   * - 69.5 to 79.5
     - 0
     - 2
     - 0
     - 0
     - 2
     - 0
   * - 59.6 to 69.5
     - 1
     - 2
     - 0
     - 0
     - 6
     - 4
   * - 49.7 to 59.6
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 39.7 to 49.7
     - 0
     - 1
     - 3
     - 1
     - 0
     - 6
   * - 29.8 to 39.7
     - 0
     - 0
     - 1
     - 1
     - 2
     - 0
   * - 19.9 to 29.8
     - 0
     - 0
     - 0
     - 4
     - 0
     - 5
   * - 9.9 to 19.9
     - 0
     - 0
     - 2
     - 0
     - 1
     - 0
   * - 0.0 to 9.9
     - 2
     - 1
     - 0
     - 0
     - 5
     - 1

Top
---

Seeds 0, 1 and 2 read 454 of the top's 1,269 windows, and every run passed
with no judged marker (184,382 to 191,434 markers of the 13 or 14 rules that
stock blocks break too). The draw favours the spine, where the top's own cells
and most of its wires lie: the three seeds read 205 of the 235 windows that
touch the spine rows (y = 112.05 to 157.41 um), and 249 of the 1,034 over the
tile rows, where the tiles' insides are the tile's own layout, which its twelve
seeds read in full. The other 815 windows of the top were not read. Seeds 1
and 2 took 4,471 s and 4,539 s each with three threads, so reading every
window of the top was not attempted.

Release 1.2
-----------

The top of release 1.2 (commit e3aec27) was checked again with seeds 1 to 9,
each in an ``--only drc`` run of its own, on a build of the release commit in
the working checkout whose DEF files are byte for byte those of the release
run and whose GDS files hold the same shapes (KLayout's layout comparison).
Seed 0 is the release run's own drc. Seeds 1 to 6 ran with two threads each
(4,957 to 5,128 s), seeds 7 to 9 with three (3,417 to 3,466 s). Every run
passed with no judged marker, and 185,716 to 196,383 markers of the 14 rules
that stock blocks break too. The ten seeds read 823 of the top's 1,269
windows and 227 of the 235 that touch the spine rows (y = 109.8 to 159.7 um):

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - spine windows read
     - 165
     - 175
     - 166
     - 165
     - 154
     - 166
     - 161
     - 164
     - 170
     - 168
   * - new spine windows
     - 165
     - 37
     - 8
     - 6
     - 2
     - 6
     - 0
     - 2
     - 1
     - 0
   * - spine windows read so far
     - 165
     - 202
     - 210
     - 216
     - 218
     - 224
     - 224
     - 226
     - 227
     - 227

Eight spine windows were not read: six in the spine's middle row (y = 129.7
to 139.7 um) at columns 7, 8, 16, 31, 33 and 36, and two at column 44 in the
outer rows, counting from column 0 at the west edge, each 9.94 um wide. The draw favours
windows with more wires, and these hold few, so the last seeds added one new
window or none each. The next section reads them with further seeds. The
first seed that read each spine window, from north to south, west to east
(``-`` not read)::

     149.7- 159.7  0 0 0 0 1 0 0 0 0 0 2 0 0 0 0 0 0 1 0 0 0 3 0 0 0 0 0 0 2 1 0 0 0 1 0 1 0 0 0 0 0 0 0 0 - 1 1
     139.7- 149.7  0 0 0 1 0 1 0 0 1 0 0 0 0 3 0 2 0 0 0 0 0 0 0 0 0 0 0 0 0 5 0 0 0 0 0 0 0 0 0 0 0 5 3 1 0 0 0
     129.7- 139.7  0 0 2 1 0 2 2 - - 0 0 0 5 8 4 5 - 1 0 0 0 0 0 0 0 0 0 0 0 1 2 - 1 - 5 1 - 7 1 2 7 0 1 5 0 0 0
     119.8- 129.7  0 1 1 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 1 0 0 0 1 0 1 0 1 4 1 1 0 0 0
     109.8- 119.8  0 1 0 0 1 0 0 0 0 0 3 0 1 0 0 0 0 1 0 0 0 1 0 0 0 0 0 0 1 1 0 0 1 0 0 0 0 0 0 1 1 0 1 3 - 3 0

Release 1.2, every spine window
-------------------------------

The release 1.2 layouts were then read further, on the same build of the
release commit (DEF files byte for byte those of the release run, GDS files
with the same shapes by KLayout's layout comparison). Seed 0 is again the
release run's own drc.

The tile's seeds 1 to 8 read all 66 windows of the 1.2 tile. Every run passed
with no judged marker, and 23,825 to 24,705 markers of the nine rules that
stock blocks break too. They took 554 to 922 s each with two threads, the
longer ones while the top's runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - new windows
     - 36
     - 12
     - 9
     - 4
     - 1
     - 2
     - 1
     - 0
     - 1
   * - windows read so far
     - 36
     - 48
     - 57
     - 61
     - 62
     - 64
     - 65
     - 65
     - 66

For the top, the eight spine windows that seeds 0 to 9 left unread were
sought among seeds 10 to 56. Each run was started in full, and once sign-off
had cut its windows (about five minutes in) they were mapped onto the grid
by the rule of ``scripts/drc_windows.py``, with a quicker first guess from one
via layer that gave the same square for all 254 windows of seed 9. A run whose draw held an unread
spine window was left to finish; the others were stopped and their folders
removed, so they count as read for no window. Seeds 10 to 52 were mapped this
way and seeds 53 to 56 were stopped before their cut, once every spine window
had a run. The first runs of seeds 10, 11 and 18 failed when the disk filled
with the stopped runs' windows, and were run again from the start. The seven seeds that were kept each read at least one of the eight:

.. list-table::
   :header-rows: 1

   * - Seed
     - Unread spine windows it read (column, row)
     - Time (three threads)
     - Stock markers
   * - 10
     - (8, 13)
     - 5,838 s
     - 191,720
   * - 11
     - (44, 11)
     - 5,836 s
     - 191,912
   * - 18
     - (16, 13)
     - 5,904 s
     - 195,752
   * - 24
     - (33, 13), (44, 15)
     - 5,866 s
     - 195,095
   * - 25
     - (7, 13)
     - 5,857 s
     - 194,946
   * - 28
     - (36, 13)
     - 5,721 s
     - 191,069
   * - 50
     - (31, 13)
     - 4,758 s
     - 187,304

Every kept run passed with no judged marker. The seventeen seeds (0 to 11,
18, 24, 25, 28 and 50) read all 235 windows that touch the spine rows, and
1,015 of the top's 1,269 windows. The 254 windows that were not read all lie
over the tile rows. The tiles' insides there are the tile's own layout, read in
full above, but the top's own shapes in those windows (its straps and wires
above and between the tiles) were not read. The runs took longer than seeds 7 to 9 because up to seven of them
shared the machine. The first seed that read each spine window, from north to
south, west to east::

     149.7 to 159.7   0  0  0  0  1  0  0  0  0  0  2  0  0  0  0  0  0  1  0  0  0  3  0  0  0  0  0  0  2  1  0  0  0  1  0  1  0  0  0  0  0  0  0  0 24  1  1
     139.7 to 149.7   0  0  0  1  0  1  0  0  1  0  0  0  0  3  0  2  0  0  0  0  0  0  0  0  0  0  0  0  0  5  0  0  0  0  0  0  0  0  0  0  0  5  3  1  0  0  0
     129.7 to 139.7   0  0  2  1  0  2  2 25 10  0  0  0  5  8  4  5 18  1  0  0  0  0  0  0  0  0  0  0  0  1  2 50  1 24  5  1 28  7  1  2  7  0  1  5  0  0  0
     119.8 to 129.7   0  1  1  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  1  0  0  0  1  0  1  0  1  4  1  1  0  0  0
     109.8 to 119.8   0  1  0  0  1  0  0  0  0  0  3  0  1  0  0  0  0  1  0  0  0  1  0  0  0  0  0  0  1  1  0  0  1  0  0  0  0  0  0  1  1  0  1  3 11  3  0

``make drc-windows-tile`` and ``make drc-windows-top`` run these seed lists
(tile 1 to 8, top 1 to 11, 18, 24, 25, 28 and 50) after ``make signoff``. The
screening that chose the top's seeds is not part of the project's flow, and
the seed list repeats its result.

Release 1.3
-----------

From release 1.3 the further draws read the changed levels
(``signoff/txp_tile_eco.toml`` and ``signoff/txp_top_eco.toml``), whose GDS
files are the hand-off's. The top over the changed tile keeps the base top's
DEF, so its spine holds the same shapes as the base top's. Seed 0 is the
release run's own drc of each changed level, and the further seeds ran on the
release run's own build folder, after its sign-off runs of those levels.

The seeds were screened as at 1.2: each run was started in full, its windows
were mapped onto the grid by the rule of ``scripts/drc_windows.py`` once
sign-off had cut them, and a run that held no window still unread was
stopped and its folder removed. The screening is not part of the project's
flow; ``make drc-windows-tile`` and ``make drc-windows-top`` repeat the kept
seeds.

The changed tile's seeds 1 to 6 and 8 read all 66 windows; seed 7 added no
window and was stopped. Every run passed with no judged marker, and 23,651 to
25,231 markers of the rules that stock blocks break too. The further seeds
took 647 to 702 s each with two threads.

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
   * - new windows
     - 36
     - 12
     - 9
     - 4
     - 1
     - 2
     - 1
     - 1
   * - windows read so far
     - 36
     - 48
     - 57
     - 61
     - 62
     - 64
     - 65
     - 66

The changed top's further seeds ran in full once their draw was known to
hold a spine window that no earlier seed read. With seed 0, thirteen further
seeds read all 235 windows that touch the spine rows (y = 109.8 to
159.7 um) and 994 of the top's 1,269 windows. Every run passed with no judged
marker, and 186,488 to 197,610 markers of the rules that stock blocks break
too. Seeds 1 and 2 took 11,483 and 11,522 s with three threads, while the
release runs and up to nine other draws shared the machine; the others took
3,364 to 6,407 s with three threads, beside the release run at 17b0aef, its
``--release`` runs and up to four other draws.

.. list-table::
   :header-rows: 1

   * - Seed
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
     - 10
     - 11
     - 16
     - 18
     - 24
     - 33
   * - new spine windows
     - 159
     - 38
     - 11
     - 8
     - 5
     - 3
     - 1
     - 3
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
   * - spine windows read so far
     - 159
     - 197
     - 208
     - 216
     - 221
     - 224
     - 225
     - 228
     - 230
     - 231
     - 232
     - 233
     - 234
     - 235
   * - windows read so far, of 1,269
     - 254
     - 375
     - 466
     - 548
     - 615
     - 682
     - 737
     - 780
     - 825
     - 863
     - 898
     - 937
     - 966
     - 994

The first seed that read each spine window, from north to south, west to
east (``-`` not read)::

     149.7 to 159.7   0  0  0  0  1  0  0  0  0  0  2  0  0  0  0  0  0  1  0  0  0  3  0  0  0  0  0  0  2  1  0  0  0  1  0  1  0  0  1  1  0  0  0  0 24  1  1
     139.7 to 149.7   0  0  0  1  0  1  0  0  1  0  0  0  0  3  0  2  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  5  1  2  0  0  0
     129.7 to 139.7   0  0  2  1  4  6  2 16 10  0  0  0  5  8  4  5 18  1  0  0  0  0  0  0  0  0  0  0  0 33  2  0  1  3  4  1  8  0  4  2 10  3  1  1  0  0  0
     119.8 to 129.7   0  0  1  0  0  0  0  0  0  0  0  0  0  0  0  0  0  1  1  0  0  0  0  0  0  0  0  0  1  0  2  2  1  0  0  0  1  0  1  0  1  4  8  1  0  0  0
     109.8 to 119.8   0  1  0  0  1  0  0  0  0  0  3  0  1  0  0  0  0  3  0  0  0  1  2  0  0  0  0  0  1  1  0  0  1  0  0  0  0  0  0  1  1  0  1  3 11  3  0

Seeds 3 to 34 were screened. Seeds 7, 9, 12, 13, 14, 15, 17, 19 to 23 and 25
to 32 and 34 held no window that an earlier kept seed did not also read, and
were stopped at their cut (seed 12 was first kept for (36, 13) and then
stopped, since seed 8 holds that window too; seed 7's (40, 13) is also in
seed 16's draw). The last spine window, (29, 13), column 29 of the
middle row, is in the draw of seed 33, found at 08:36 UTC; that run passed
with no judged marker and 191,305 stock markers in 3,364 s.

``make drc-windows-tile`` runs the changed tile's seeds 1 to 6 and 8, and
``make drc-windows-top`` the changed top's seeds 1 to 6, 8, 10, 11, 16, 18, 24 and 33, after ``make
signoff``.
