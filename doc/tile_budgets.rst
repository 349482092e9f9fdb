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

Clock arrivals
--------------

The clock tree of the top is built to these arrival windows, measured from the
top's ``clk`` port at the SS corner.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Arrival
   * - tile ``clk`` pins
     - 280 to 320 ps
   * - tile registers
     - 200 to 240 ps after the tile pin
   * - every register, tile and top
     - 490 to 580 ps

A spine register and the mean of a tile's registers can therefore lie up to
90 ps apart, in either direction. At the FF corner the cells of the tree are
about 0.65 times as fast, which brings the same spread to about 60 ps.

Spine paths
-----------

The farthest tile that a spine register serves is about 240 um away. The
figures below come from that path timed on its own, with LVT cells, two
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
   * - clock to output of a spine register driving the nearest tile
     - 57 ps
     - 31 ps
   * - AND and one OR gate of the return chain, nearest tile
     - 42 ps
     - 21 ps
   * - setup of a spine register behind the return chain
     - 7 ps
     - 5 ps
   * - hold of a spine register
     - 10 ps
     - 9 ps

Budgets
-------

A late (max) budget adds the whole 90 ps spread to the spine path, with the
path raised by the 5% late derate. An early (min) budget takes the spread away
from the shortest spine path, lowered by the 5% early derate. The SDC gives one
number for both corners, so each early budget is the lower of its SS and FF
values, which is the SS value. Each budget is rounded outwards to 5 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Max
     - Min
     - Derivation
   * - all inputs but ``clk``
     - 335 ps
     - -40 ps
     - max 90 + 1.05 x 230, min 0.95 x 57 - 90
   * - all outputs
     - 325 ps
     - -65 ps
     - max 90 + 1.05 x 216 + 7, min 0.95 x 42 - 10 - 90

The scan ports take these budgets in the ``func`` mode. In the ``shift`` mode the
clock runs at 10 ns, and ``scan_en``, ``scan_in`` and ``scan_out`` get 4,000 ps
each way, which leaves room for the top's scan wiring from its west edge. Their
min budgets stay as above.

Every port has the driver ``BUFx2_ASAP7_75t_R`` and every output a load of
10 fF.

What the tile must meet
-----------------------

With these budgets a path from an input port to its first register has 580 ps
at SS, after the 28 ps of setup uncertainty, and a path from a register to an
output port has 590 ps. The hold budgets ask each input path for at least
40 ps beyond the register's hold time and the 8 ps of hold uncertainty, and
each output path for at least 65 ps. The flow repairs hold
once the clock tree is built, so placement reports show these misses at first.
