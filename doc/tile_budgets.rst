Tile port budgets
=================

The tile registers every input at its port and drives every output from a
register, so each path across the tile's edge has a short part inside the tile
and a longer part in the spine. The tile's constraints give the spine's part as
input and output delays. This page shows how those delays follow from the clock
arrivals of both levels and from the spine's wires, so that you can check them
against the top when either level changes.

Reference point
---------------

Every delay counts from the mean clock arrival at the tile's own registers. The
constraints take it from ``at_mean_arrival clk``, which gives the ideal clock
edge before the tree is built and a reference register near the mean after it.
The tile's own skew around that mean is timed by the tile, so the budgets cover
only what lies outside it.

Clock offsets
-------------

The early budgets follow from the clock tree as built. ``make top-insertion``
times both levels flat at SS and FF, with the derates of the constraints, and
for every tile pin it takes the hold path through the pin. At an input it
reports the offset as the mean late arrival at the tile's registers less the
early arrival at the spine register that launches the path. At an output it
reports the late arrival at the capturing spine register less the tile's mean
early arrival. The common part of the two clock paths counts once, as in the
timer's reconvergence credit. The same run reports the shortest spine path
(from the launching register's clock pin to the tile pin, or from the tile pin
to the capturing register's data pin) and the early budget that each pin
actually gets.

The budgets below were derived from the layout of release 1.1 (commit 4091fca).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - largest clock offset at a tile input
     - 73.4 ps
     - 53.0 ps
   * - largest clock offset at a tile output
     - 53.6 ps
     - 27.2 ps
   * - shortest spine path into a tile
     - 103.3 ps
     - 49.3 ps
   * - shortest spine path out of a tile
     - 46.8 ps
     - 24.8 ps
   * - smallest early input budget that the layout gives
     - 44.0 ps
     - 3.2 ps
   * - smallest early output budget that the layout gives
     - -0.6 ps
     - 4.8 ps

The largest input offsets lie between the top's port registers, which sit
behind a clock gate on an early branch, and the port registers of tiles 0 to
3. The largest output offsets lie between the tiles' output registers and the
collector's mid-row registers. The offsets are larger than the spread of the
arrivals alone (36.1 ps at SS, 34.3 ps at FF) because the derates act on the
parts of the two clock paths that are not shared.

The scan links run from one tile's ``scan_out`` straight into the next tile's
``scan_in``, with no spine register between. Their offsets (103.5 ps at SS and
64.7 ps at FF) exceed the functional ones, so the scan ports keep their earlier
budgets.

Spine paths
-----------

The farthest tile that a spine register serves is about 240 um away. The
late figures below come from that path timed on its own, with LVT cells, two
``BUFx6f`` repeaters and the platform's wire resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - Path
     - SS
     - FF
   * - spine register clock pin to a tile port 240 um away
     - 230 ps
     - 145 ps
   * - tile port to a spine register 240 um away, through the AND gate and two OR gates of the return chain
     - 216 ps
     - 141 ps
   * - setup of a spine register behind the return chain
     - 7 ps
     - 5 ps
   * - hold of a spine register
     - 10 ps
     - 9 ps

Budgets
-------

An early (min) budget takes the largest clock offset and a guard band away
from the shortest spine path. The spine path is already lowered by the 5%
early derate. The guard band is 15 ps at both corners, about 40% of the tree's
spread, and covers a top tree that is built again on new tile views. An output
budget also gives the spine register its hold time. The SDC gives one number
for both corners, so each early budget is the lower of its SS and FF values,
rounded outwards to 5 ps.

A late (max) budget adds a 90 ps clock spread to the longest spine path,
raised by the 5% late derate. The late budgets are kept from the first
derivation, because the tile's port paths are one register at each side and
have several hundred picoseconds to spare.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max
     - Min
     - Derivation of the min
   * - all inputs but ``clk`` and the scan ports
     - 335 ps
     - -20 ps
     - FF: 49.3 - 53.0 - 15 = -18.7 (SS: 103.3 - 73.4 - 15 = 14.9)
   * - all outputs but the scan ports
     - 325 ps
     - -35 ps
     - FF: 24.8 - 9 - 27.2 - 15 = -26.4 (SS: 46.8 - 10 - 53.6 - 15 = -31.8)
   * - ``scan_en`` and ``scan_in``
     - 335 ps
     - -40 ps
     - kept, see the scan links above
   * - ``scan_out``
     - 325 ps
     - -65 ps
     - kept

Release 1.1 used -40 ps at every input and -65 ps at every output, from a
90 ps spread of the arrival windows that the top's tree was built to.

Holding the tree to the guard
-----------------------------

``make top-insertion`` fails when a functional offset exceeds what the budgets
allow, which is the measured offset plus the guard band.

.. list-table::
   :header-rows: 1

   * - Offset
     - SS limit
     - FF limit
   * - tile inputs
     - 88 ps
     - 68 ps
   * - tile outputs
     - 69 ps
     - 42 ps

The layout of release 1.2, whose tree was built on the new budgets, gives these
offsets (release 1.2 run, ``make top-insertion``):

.. list-table::
   :header-rows: 1

   * - Offset
     - SS
     - FF
   * - tile inputs
     - 69.3 ps
     - 54.9 ps
   * - tile outputs
     - 54.4 ps
     - 24.1 ps

``make top-insertion-bad-input`` runs the check with limits of 10 ps, which
must fail. Flat timing in both modes (``make top-flat``) stays the judge of the
real paths across the edge.

In the ``shift`` mode the clock runs at 10 ns, and ``scan_en``, ``scan_in`` and
``scan_out`` get 4,000 ps each way, which leaves room for the top's scan wiring
from its west edge. Their min budgets stay as in the ``func`` mode.

Every port has the driver ``BUFx2_ASAP7_75t_R`` and every output a load of
10 fF.

What the tile must meet
-----------------------

With these budgets a path from an input port to its first register has 580 ps
at SS, after the 28 ps of setup uncertainty, and a path from a register to an
output port has 590 ps. The hold budgets ask each functional input path for at
least 20 ps beyond the register's hold time and the 8 ps of hold uncertainty,
and each functional output path for at least 35 ps. The flow repairs hold once
the clock tree is built, so placement reports show these misses at first.
