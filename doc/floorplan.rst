Top floorplan
=============

The top (``txp_top``) places its sixteen tiles in two rows of eight, with a
west-to-east spine between the rows. The north row (tiles 0 to 7) is placed
R0 and the south row (tiles 8 to 15) MX, so every tile has its pin edge
against the spine. The spine carries every tile port and holds all of the
top's own logic. Tracks enter from the west edge, records leave from the east
edge and the register ring reaches the north edge.

Die
---

The die follows from the tile outline, which the tile's abstract view gives,
and from four settings of the top's flow.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - spine height
     - 45.36 um (168 rows)
     - track budget below
   * - narrowest channel
     - 3.6 um
     - keeps the tiles' edges apart and leaves room for the ring wires
   * - west and east margins
     - 2.16 um
     - keeps the outer tiles off the die edge
   * - north and south margins
     - 2.70 um
     - keeps the tiles off the die edge

The column pitch is the tile width plus the narrowest channel, rounded up to a
multiple of 0.432 um. That is the common pitch of the placement sites and of
the M3 and M5 tracks, so every tile pin lands on a track of the top and every
column starts on a site. With the routed tile's view (54.641 x 109.282 um,
rows of 0.27 um, so 109.35 um of rows) you get:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - column pitch
     - 58.320 um
   * - channel between neighbouring tiles
     - 3.679 um
   * - die width, 2 x 2.16 + 7 x 58.32 + 54.641, on the 0.054 um grid
     - 467.208 um
   * - die height, 2 x 2.70 + 2 x 109.35 + 45.36
     - 269.46 um
   * - spine
     - y = 112.05 to 157.41 um

The channels stay well under the specification's 12 um.

Spine height
~~~~~~~~~~~~

About 1,050 wires cross the spine between tiles 1 and 2: the two 336-bit
broadcast buses, the two 145-bit return chains, the table access bus and the
tiles' valid and reset lines. The spine runs west to east, so these wires use
the horizontal layers M2, M4 and M6. M8 carries only supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks per um
     - Supply straps
     - Router derate
     - Usable tracks per um
   * - M2
     - 0.036
     - 25.9
     - rail under one track of seven: 22.2 left
     - 50 %
     - 11.1
   * - M4
     - 0.048
     - 20.8
     - none
     - 25 %
     - 15.6
   * - M6
     - 0.064
     - 15.6
     - a strap every 5.4 um takes 6 of 84 tracks: 14.5 left
     - 25 %
     - 10.9
   * - total
     -
     -
     -
     -
     - 37.6

M2 is derated by half because the spine cells need it for pin access. The
derates are the ones the global router is given, so its congestion map and
this budget count the same tracks.

The crossing buses should take no more than about 60 % of the usable tracks.
The rest is left for the spine's own nets (about 13,000 cells) and for the
drops into the 534 pins along each tile edge. 1,050 / (0.6 x 37.6) = 46.5 um,
and 168 rows (45.36 um) put the crossing at 62 %. M6 over the tiles stays
open to the long buses if the spine runs short.

Tiles
-----

The floorplan script finds the sixteen ``txp_tile`` instances and numbers each
one by the top scan chain that enters it, because top chain c runs through
tile c. It places tile c (c = 0 to 7) R0 with its lower edge on the top of
the spine, and tile 8 + c MX with its upper edge on the bottom of the spine,
both at x = 2.16 + c x 58.32 um, and fixes them. The rows outside the spine
are removed, so no standard cell stands over a tile or in a channel. Rows
within 1.08 um of a tile edge are cut as well, which keeps the tile pins free
for the router.

Pins
----

Pins on the west and east edges are on M4 and M6, those on the north edge on
M5 and M7. The placer chooses the order within each stretch.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Stretch
   * - ``clk``
     - west
     - middle of the spine, 1 um
   * - ``rst_n``, ``scan_en``
     - west
     - 1 to 4 um below the middle
   * - ``trk0_ready``, ``trk0_valid``, ``trk0_data``
     - west
     - upper half of the spine and 8 um above it
   * - ``trk1_data``, ``trk1_valid``, ``trk1_ready``
     - west
     - lower half of the spine and 8 um below it
   * - ``scan_in``
     - west
     - 8 to 14 um below the spine
   * - ``rec0_valid``, ``rec0_data``
     - east
     - upper half of the spine and 4 um above it
   * - ``rec1_data``, ``rec1_valid``
     - east
     - lower half of the spine and 4 um below it
   * - ``scan_out``
     - east
     - 4 to 10 um below the spine
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - north
     - 24 um centred on the die

Stream 0 serves the north row and stream 1 the south row, so each stream keeps
to its own half of the spine from its pins to its tiles.

Spine logic
-----------

The pipeline registers of each stream are placed by script in bit order, in
columns that fill the stream's half of the spine, and fixed before global
placement. Each bit then leaves its register on its own tracks. The placer
puts the rest of the logic. It puts the ring node, the bridge and the register
block within about 40 um of the middle of the spine. They are not fenced,
because a fence at the middle crowds the table access bus into the mid-row
register columns.

.. list-table::
   :header-rows: 1

   * - Registers
     - Per stream
     - Place
   * - port register (``port_data``)
     - 336
     - 5 columns from the west edge
   * - mid-row broadcast stage (``far_data``, ``far_valid``)
     - 340
     - 9 half-height columns, four register widths apart, from 2 um west of
       the centre
   * - mid-row return register (``mid_data``, ``mid_valid``)
     - 145
     - 4 half-height columns, four register widths apart, from 2 um east of
       the centre
   * - output register (``rec_data``, ``rec_valid``)
     - 145
     - 2 columns at the east edge

Every bus of the spine crosses its middle. A mid-row column that filled all
84 rows of its half would take the M2 tracks of every row there, where the
crossing wires need them, and global routing overflowed along each such
column. Each mid-row column therefore fills the lower or the upper half of its
rows in turn, and the crossing wires pass it in the other half. Spreading the
columns to four register widths took the global router's excess over its
derated tracks from 591 to 480 tracks; the top rebuilt after the ring node's
RTL change (commit 32a8ff5) leaves 386, still over, none over the physical
tracks.

The return chain must join each tile's record beside that tile, so that one
145-bit chain of each row crosses each channel. If the records of a half row
meet only in the gates in front of the mid-row or output register, up to three
records of each row run side by side, and the crossing grows by up to 580
wires.

Clock plan
----------

The core clock enters at the middle of the spine on the west edge. A trunk of
two inverters runs along the middle of the spine to its centre, and an H-tree
of inverters along the spine splits it three times, so that every one of the
eight tile columns gets a tap at the same distance from the centre. Each tap
drives the ``clk`` pins of the north and south tile of its column directly.
Each tile builds its own tree from its pin. The trunk and the H-tree use
inverters because an inverter stage on a long wire is faster than a buffer,
and every way from the port passes an even number of them.

The spine's registers are clocked with the tile registers, not with the tile
pins, because every port path of the spine runs between a spine register and
a tile register. Each tap therefore also drives the roots of register
branches: one for the registers nearest that column, one for the registers
that capture the track inputs, and one for each clock gate near the column.
The tree builder grows a tree below each branch root, and each root is then
delayed by a chain of buffers until the mean arrival of its registers meets
the tile registers' arrival, that is, the tile pins' arrival plus the
insertion that the tile's timing views hold. The ring clock gets a tree of its
own from its port.

.. list-table::
   :header-rows: 1

   * - Arrival of the clock from the ``clk`` port, SS
     - Window
   * - tile ``clk`` pins
     - 280 to 320 ps
   * - tile registers, after their tile pin
     - 200 to 240 ps
   * - every register, tile and top
     - 490 to 580 ps
   * - the specification's limit
     - 590 ps at most, spread 100 ps at most

A delay at the root, after the ``clk`` port, moves every register of both
levels alike, so it sets the tile pins inside their window without any skew.
The tree is built on estimated wires, which read the routed trunk and H-tree
about 20 ps late. The flow therefore aims the tile pins 10 ps past the end of
their window on the estimate, and checks the window again on the extracted
wires of the routed top. If the pins come out within 5 ps of the early end of
their window there, the repair round after routing adds a root delay.

The registers that capture the track inputs are clocked up to 45 ps earlier
than the others. On the estimated wires the flow keeps them 45 ps inside the
register window, which leaves them about 10 ps inside it once routed. The
input budgets leave no early margin (0 ps), and the 5 % derate on a clock path
of about 330 ps at the FF corner asks for some 55 ps of hold at these
registers. Their setup margin is over 400 ps, so the earlier clock costs
nothing. They stay within 47 ps (5 % of the period) of the mean arrival, as sign-off
requires of the registers on port paths.

Until the tree is built, the top's flow times every top register at 535 ps,
the middle of the register window. It times the tile ``clk`` pins earlier by
the part of the tile's tree that the tile's timing views already hold
(``TOP_TILE_VIEW_INSERTION``), so the tile registers land in the same window.
The flow reads that figure from the routed tile's final report, the mean
insertion at the SS corner, so it follows the tile's views.

The top's own checks measure the insertion flat, across both levels, on the
final netlists and the extracted parasitics of each level (``make
top-insertion``). For the routed top (commit 32a8ff5) they give:

.. list-table::
   :header-rows: 1

   * - Arrival from the ``clk`` port
     - SS
     - FF
   * - tile ``clk`` pins
     - 301 to 303 ps
     - 199 to 201 ps
   * - tile registers, after their tile pin
     - 216 to 236 ps
     - 131 to 146 ps
   * - top registers
     - 503 to 535 ps, spread 32 ps
     - 313 to 336 ps, spread 24 ps
   * - tile registers
     - 517 to 539 ps, spread 22 ps
     - 330 to 346 ps, spread 16 ps
   * - every register, flat
     - 503 to 539 ps, spread 36 ps
     - 313 to 346 ps, spread 34 ps

Hold repair after the tree adds 1,660 hold buffers. Of the 1,596 that carry
the repair's name, 1,347 delay the 672 track inputs, about two each, for the
reason above, and 247 the scan links between neighbouring flip-flops of
different branches (traced on the final netlist of commit 32a8ff5). None of
them lies on a path between the spine and a tile.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a functional
change found late can be made in metal alone. The cells are chosen from the
changes that are likely in this design: gating or forcing a field of the
record or of a bus with a status condition (AND, OR, NAND, NOR and inverters),
a correction of a compare or a parity (XOR), a new select between two values
and a register stage. The kit has no two-input multiplexer, so an AO22 with a
spare inverter on one select stands in for it. Every cluster holds the same
sixteen spares and one tie cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
   * - ``INVx1``
     - 2
   * - ``BUFx2``
     - 1
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1``
     - 1 each
   * - ``DFFHQNx1``
     - 1
   * - ``TIELOx1``, whose output ties every input of the cluster
     - 1

Every spare input, the flip-flop's clock pin included, is on the cluster's tie
net, and every output is left open, so the spares draw only leakage and never
join the clock tree. The spares are named ``spare_cNN_KIND_I`` and their tie
nets ``spare_cNN_lo``, and the scripts find them by that pattern. The tile's
spares use LVT cells like its logic, the top's RVT cells.

The flow creates the clusters after global placement, at the centres below,
and detailed placement legalizes them with the other cells. The spares and
their tie nets are dont_touch from then on, so no repair, sizing or buffering
changes them. The flip-flops are held only after the clock tree is built,
because the tree builder stops on a dont_touch register. Every figure of cell
counts in the project states the spares apart from the design's own cells.

The tile's clusters stand one in each cell of a 3 x 5 grid over the core
(18.0 x 21.6 um cells), and four in each of the two south-east grid cells,
where the ellipse units, the bin unit and the output register end the
pipeline and most late changes to the record would land. That gives 21
clusters, 357 cells or 1.6 % of the tile's own placed cells. A cell anywhere
in the tile then has a cluster within about 20 um (along x plus along y), and
a cell of the output end one within about 10 um.

.. list-table::
   :header-rows: 1

   * - Tile clusters
     - Centres (um)
   * - grid, columns at x = 9.29, 27.32, 45.35
     - rows at y = 11.36, 33.00, 54.64, 76.28, 97.92, less the two south-east cells
   * - south-east, two cells split 2 x 2
     - x = 40.85, 49.86 and y = 5.95, 16.77, 27.59, 38.41

The top's clusters stand along the spine, where all of its own logic is: two
rows of four at a quarter and three quarters of the spine's height, a pair
beside the dealer's port registers at the west edge, a pair beside the
collector's output registers at the east edge, and a pair beside the ring
node and the register block at the middle. That gives 14 clusters, 238 cells
or 1.4 % of the top's own placed cells.

.. list-table::
   :header-rows: 1

   * - Top clusters
     - Centres (um)
   * - spine rows
     - x = 58.4, 175.2, 292.0, 408.8 at y = 123.39 and 146.07
   * - dealer, west
     - x = 20.0 at y = 123.39 and 146.07
   * - collector, east
     - x = 447.0 at y = 123.39 and 146.07
   * - ring node and register block, middle
     - x = 213.6 and 253.6 at y = 134.73

Power plan
----------

The top has an M8 and M9 mesh with its supply pins on M9. M6 and M7 straps
take the mesh down to the tiles' M5 straps and to the spine, where M5 straps
feed the M1 and M2 rails. Every layer has one VDD and one VSS strap in each
10.8 um, 5.4 um apart. One more VDD strap on M5, 0.54 um from the west edge,
feeds the west ends of the spine rails, where the first VDD strap stands
8.1 um in and the track ports' input buffers, hold buffers and port registers
draw the most. Without it the rails' west ends dropped 1.53 % on VDD at
release 1.2's first sign-off run, against the top's 1.5 %.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - rails of the spine rows
   * - M5
     - vertical
     - 0.12
     - spine only (the tiles have their own M5 straps)
   * - M6
     - horizontal
     - 0.288
     - whole die, joins M5 to M7
   * - M7
     - vertical
     - 0.544
     - whole die
   * - M8
     - horizontal
     - 1.6
     - whole die
   * - M9
     - vertical
     - 1.6
     - whole die, supply pins

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias one of
0.114 um, because the default pitches break the V6 cut spacing and the GDS
check on V8. Signals route on M1 to M7, so the mesh layers hold no signal.

The specification allows 2 % static drop on each supply. The tile takes 0.5 %
from its M5 straps to its cells, and the top takes 1.5 % from its M9 pins to
the tiles' M5 straps and the spine rails.

Supply model
~~~~~~~~~~~~

The top's supply pins are its M9 straps, 1.6 um wide, which run the whole
height of the die. VSS straps are centred at x = 2.7 + 10.8k um from the west
edge and VDD straps at x = 8.1 + 10.8k um. The M8 straps cross them with the
same width and pitch (VSS at y = 2.7 + 10.8k um, VDD at y = 8.1 + 10.8k um),
and every crossing of one net has M8 to M9 vias. The chip connects its supply
to these M9 straps from above. The block's abstract view also shows the
supply shapes of M1, M2, M6 and M8 as pin shapes, but the grid is built with
its pins on M9, and sign-off feeds it there alone.

The chip's bump map is not known at this level, so sign-off feeds the top at
points that model it:

* one 16 um bump of each rail in every 50 um, VDD bumps centred at
  (25 + 50i, 25 + 50j) um and VSS bumps offset by half a pitch in both
  directions, at (50 + 50i, 50 + 50j) um, so 45 bumps of each rail fall on
  the 467.2 x 269.5 um die
* a bump covers one or two M9 straps of its own net, 14 straps under each row
  of bumps
* each covered strap is fed at five points 3.2 um apart, within 6.4 um of the
  bump's centre, 350 points for each rail

A bump lands on the strap across its whole width, so the current enters along
about 13 um of strap. One point at the bump's centre puts all of that current
into one node and adds a spreading drop in M9 that the bump does not have,
while the five points stay inside the pad.

The drop is taken at the workload's power of both levels, 150.4 mW at the TT
corner in the ``func`` mode, of which the sixteen tiles draw 144.6 mW, on a
0.7 V supply. The tile's figure is its own sign-off, fed over its M5 pins.

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
   * - top, five points on each covered strap (350 a rail)
     - 0.90 % (6.3 mV)
     - 1.11 % (7.8 mV)
   * - tile
     - 0.17 % (1.2 mV)
     - 0.17 % (1.2 mV)
   * - top and tile, five points
     - 1.07 %
     - 1.28 %
   * - top, the centre point alone (70 a rail), release 1.1
     - 1.70 % (11.9 mV)
     - 1.54 % (10.8 mV)
   * - top and tile, centre point alone, release 1.1
     - 1.90 %
     - 1.73 %

The sums add the worst point of each level, which need not lie in the same
place, so they bound the drop from above. With the five-point feed both rails
stay within the top's 1.5 % and the 2 % in all. At release 1.1, with a single
point under each strap, the top exceeded its own 1.5 % on both rails, although
the sum still stayed within 2 %. The figure therefore depends on how the bumps
meet the straps, and you must check the chip's bump map against these points
before you rely on it.

The five-point figures come from the whole sign-off runs of both levels in
the release 1.2 run at commit e3aec27, whose top has the west-edge VDD strap.
The worst top points lie at the west end of the spine (VSS) and under the
spine's clock branches (VDD). The centre-point figures come from a run of the
``ir`` check alone on the release 1.1 layout, with a copy of the top's
sign-off configuration whose sources keep only the middle one of each five
points (its ``include`` given as the absolute path of the limits file). That
run was not repeated on the release 1.2 layout. At release 1.0 the same runs
gave 1.01 % and 1.06 % with five points and 1.70 % and 1.56 % with one::

  signoff run txp_top_onepoint.toml --only ir --out ir_one

The spine takes the tiles' own LVT tap cell, so that the wells of both levels
are tied by one kind of tap in the merged layout.

Decoupling
~~~~~~~~~~

Both levels place decap cells in their free sites before detailed routing, by
a budget in switched charge. A level that draws a power P from a supply V at
a clock frequency f moves a charge Q = P / (V f) in each cycle, which is an
effective switched capacitance C = P / (V\ :sup:`2` f). If the decap alone had
to supply a whole cycle's charge, the supply would droop by V C / (C + C\
:sub:`decap`). The budget asks for ten times C, which keeps that droop under
10 % of the supply. The requirements set no limit on dynamic drop, so this
rule is the project's own. It is a crude model: the grid and the package also
supply charge within the cycle, and the circuit's own non-switching
capacitance is not counted.

The power is sign-off's figure at the workload, TT corner, 0.7 V, 943 ps
(1.060 GHz), from release 1.0. The decap cells have no Liberty view, so they
do not change it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (each)
     - Top's own cells
   * - power at the workload
     - 10.12 mW
     - 5.80 mW
   * - charge per cycle
     - 13.6 pC
     - 7.8 pC
   * - switched capacitance
     - 19.5 pF
     - 11.2 pF
   * - budget, ten times that
     - 195 pF
     - 112 pF
   * - free sites after global routing
     - 1,966 um2
     - 17,930 um2
   * - decap placed
     - 24.9 pF, 1.3 times the switched capacitance
     - 112.0 pF, 10.0 times
   * - decap cells
     - 10,268 LVT, 1,622 um2, 82.5 % of the free sites
     - 25,838 RVT, 6,830 um2, 38.1 % of the free sites
   * - droop if the decap alone supplied a cycle
     - 307 mV
     - 63 mV

The top meets its budget in a little over a third of its free sites. The
tile's free sites cannot hold its budget: at DECAPx10's capacitance per area
they would need about six times the free area, and the outline is fixed.
The tile's decap therefore stops at three quarters of the free area at that
density. Narrow gaps take the smaller cells, which hold less per area, so decap
covers 82.5 % of the free sites, and the rest stays free for the repair after
routing. The sixteen tiles and the top together hold 510 pF against a switched
capacitance of 323 pF. The chip must provide the rest of the decoupling, in
its package and bumps.

The capacitance of each decap cell comes from a circuit simulation of the
kit's extracted cell netlist with its BSIM-CMG models, in ngspice
(``make decap-cells``, table in ``runs/decap-cells.csv``). The supply is held at
each corner's voltage and the capacitance is read from a small-signal analysis
between VDD and VSS at 1 GHz. As a check of the models and netlists, the
charge into INVx1's input over a switching edge comes out within 1 % of its
Liberty capacitance.

.. list-table::
   :header-rows: 1

   * - Cell (TT, 0.7 V)
     - Width
     - LVT
     - RVT
   * - DECAPx1
     - 0.216 um
     - 0.57 fF
     - 0.56 fF
   * - DECAPx2
     - 0.324 um
     - 1.15 fF
     - 1.13 fF
   * - DECAPx4
     - 0.540 um
     - 2.22 fF
     - 2.19 fF
   * - DECAPx6
     - 0.756 um
     - 3.28 fF
     - 3.25 fF
   * - DECAPx10
     - 1.188 um
     - 5.42 fF (16.9 fF/um2)
     - 5.36 fF (16.7 fF/um2)

SS gives about 13 % less and FF about 19 % more. The series resistance of a
cell is 300 to 2,700 ohm, so its capacitance holds within 1 % up to 10 GHz.
The cells leak only by gate tunnelling, about 0.03 nA for a DECAPx10, which
makes under 0.5 uW for each level. The models leave out junction and
gate-to-body leakage, so that figure is a lower bound.

The flow places the cells with the router's ``insert_decap`` after global
routing, worst static drop first. The drop map comes from a run with every
net at one activity, since no workload runs inside the flow. After detailed
routing, plain fillers fill the remaining gaps: FILLER and FILLERxp5 of LVT,
RVT and SLVT in the tile, and of RVT and LVT at the top. The filler placer
gives each gap a filler of its neighbours' Vt. Each level names its fill cells
in its own settings, since the platform otherwise appends the decap cells of
every further Vt to the list. Release 1.0's tile was filled in that way after
routing, with 8,721 RVT and SLVT decap cells, and its top had no decap.

Where the current is drawn
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make decap-budget`` reads each level's routed DEF and the power of each cell
from its sign-off run, and weighs the decap within 5 um of each cell by that
cell's power. The figures below are from the release 1.2 run.

.. list-table:: Share of the power and decap within 5 um, power-weighted, against the level's mean
   :header-rows: 1

   * - Group
     - Tile, share of power
     - Tile, decap near it
     - Top, share of power
     - Top, decap near it
   * - clock tree (drivers of clock nets)
     - 14.4 %
     - 0.74
     - 21.7 %
     - 1.14
   * - flip-flops and clock gates
     - 32.8 %
     - 0.69
     - 37.5 %
     - 1.12
   * - buffers and inverters off the clock
     - 22.0 %
     - 0.92
     - 35.4 %
     - 1.14
   * - other logic
     - 30.7 %
     - 0.88
     - 5.4 %
     - 0.99
   * - all cells
     - 9.035 mW
     - 0.81
     - 5.847 mW
     - 1.13

At the top the decap sits where the current is drawn: every group sees 0.99
to 1.14 times the spine's mean density near it. The top's own cells drew
5.85 mW in the 1.2 run, so its 112 pF is 10.0 times their switched
capacitance, and the droop bound is 64 mV.

In the tile the decap sits beside the current rather than among it. The cells
that draw the most are packed where the rows have the least room, so every
group sees less than the tile's mean density. In 5 um squares ranked by power
per area, the densest tenth draws 28.0 % of the tile's power and holds 4.5 % of
its decap (29.8 % and 4.3 % at release 1.1), and two squares with 2.2 % of the
power hold none (seven with 6.4 % at release 1.1). Both lie on the pin edge (y
under 5 um, x 10 to 20 um). The flow gives decap every free site that it
finds after global routing, so the sites that the removed hold buffers freed
took decap wherever they lay. Along the pin edge they were taken first by the
port buffers and isolation gates of ``in_data``, which fill the six rows
there. Reserving free sites in those rows for decap would take cell padding or
a placement density screen, which was not tried, because the outline is fixed
and the rows are already the tile's fullest. At the top, the densest tenth of
the squares draws 53.5 % of the power and holds 7.3 % of the decap (55.5 %
and 10.0 % at release 1.1), and the 110 squares with no decap draw 8.3 % of
the power.

What is not analysed
^^^^^^^^^^^^^^^^^^^^

The budget is a charge balance, not an analysis of the grid in time. Dynamic
drop needs a vector-based or vectorless dynamic power-grid analysis with the
package's inductance. No tool on this machine performs one: the router's drop
analysis and sign-off's ``ir`` check are static. The decap's placement is also
judged only by distance to the cells that draw the current.

Checking the floorplan
----------------------

``make top-place`` places the top and writes, in ``build/txp_top/place/``, the
placed DEF, a picture, the timing reports, the global routing congestion
report, a map of horizontal track use in the spine (``congestion.png``) and
the wires that cross each channel on M2, M4 and M6 (``spine_tracks.txt``)
against the usable tracks of the budget above. Between tiles 1 and 2 you
should find about 1,050 wires, or 62 % of the 1,706 usable tracks.
