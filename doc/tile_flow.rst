Tile flow
=========

The tile is synthesized at the SS corner, then floorplanned, placed, given its
clock tree and routed by OpenROAD-flow-scripts with the settings in
``flow/txp_tile/config.mk`` and the scripts in ``flow/scripts``. Scan flip-flops go in after the floorplan, the MAC
row registers are fixed in bit-sliced bands before global placement, and the
scan chains are stitched by location after a first placement. The Tools
document names the tool that runs each step and lists the make targets. All
results go to ``build/txp_tile``.

Running the flow
----------------

From the project's root, ``make tile-final`` runs synthesis, the floorplan,
placement, the clock tree, routing and the final stage, and writes the final
DEF, GDS and netlist, the views that the top reads and a picture of the routed
tile. ``make tile-place`` stops after placement and leaves the placed database,
a DEF of it and a report in ``build/txp_tile/place``. Each stage saves its
database, and a stage runs again only when its input or one of its scripts or
settings has changed, so after an edit you rerun the same target. The Tools
document lists the targets of the single stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - What happens
   * - synthesis
     - SS libraries, LVT and RVT with SLVT where timing needs it, every RTL
       register kept under its own name and polarity, clock gates of the RTL
       kept, ``DFFHQx4`` barred as it has no scan twin
   * - floorplan
     - outline from the synthesized area, every flip-flop swapped for the scan
       flip-flop of its size and Vt, taps, power grid
   * - first placement
     - MAC row registers fixed in their slices, cells placed without the pins,
       four scan chains stitched by location
   * - pins
     - every port on the south edge in the order below
   * - global placement
     - ports buffered, timing-driven placement, then the constraint and supply
       checks
   * - repair and detailed placement
     - buffering and sizing, the ``scan_en`` tree check, legal placement, slice
       count after each step
   * - clock tree
     - tree of SLVT buffers, root delay into the insertion window, constraints
       read again against the built tree, setup and hold repair at both corners,
       insertion check, slice count
   * - global routing
     - routing on M2 to M5, setup and hold repair on the global routes, slice
       count, decap cells in the free sites
   * - detailed routing
     - routing, a stop on any violation the router leaves, plain filler cells
   * - repair round
     - extraction of the routed tile, and a repair with incremental routing
       only where setup misses or hold misses its margin
   * - final
     - final database, DEF, netlist, extraction, GDS, final report with the
       insertion check and the slice count, views and picture

Outline
-------

The core holds the synthesized cells at 58% utilization once every flip-flop
is a scan flip-flop, in a 2:1 rectangle, height twice the width. The flow sizes
the core from the netlist before the scan swap, so its utilization setting is
scaled by the area before the swap over the area after it; the swap adds the
difference between SDFHx1 and DFFHQNx1, 0.0729 um2, to each of the 4,702
flip-flops. The die adds 0.27 um at each side and 0.54 um, two rows, at the top
and bottom, which keeps the outer supply rails inside the die and the outline
at 2:1. Buffering, the clock tree and hold repair then fill the core to about
66%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis, MULTIPLIERS = 10
     - 18,955, of them 4,702 flip-flops
   * - cell area after synthesis
     - 3,053 um2
   * - cell area with scan flip-flops, 3,053 + 4,702 x 0.0729
     - 3,396 um2
   * - core, 3,396 um2 / 0.58 at 2:1
     - 54.054 x 108.000 um
   * - outline
     - 54.641 x 109.282 um

Pin plan
--------

All 534 signal pins lie on the south edge, which faces the spine. They
alternate between M3 and M5 from west to east, and a pin that would fall on an
M5 supply strap goes on M3 instead. Pins on one layer stay at least two tracks
apart, and the first and last micrometre of the edge stay free. ``clk`` sits at
the middle of the edge.

.. list-table::
   :header-rows: 1

   * - Stretch of the south edge
     - Ports, in this order
   * - west half
     - ``in_data[0]`` to ``in_data[335]``, ``in_valid``, ``cfg_valid``,
       ``cfg_write``, ``cfg_addr[0]`` to ``[6]``, ``cfg_wdata[0]`` to ``[15]``,
       ``rst_n``, ``scan_en``, ``scan_in[0]`` to ``[3]``
   * - middle
     - ``clk``
   * - east half
     - ``scan_out[0]`` to ``[3]``, ``cfg_rdata[0]`` to ``[15]``,
       ``out_valid``, ``out_data[0]`` to ``[143]``

The supply pins are the M5 straps themselves, 0.12 um wide, with a VDD and a
VSS strap every 2.16 um across the whole height. The top reaches them from M6.
M1 and M2 carry the rails under the rows.

Slice plan
----------

Each MAC row gets a band of the core, and the bands are stacked from the north
edge down, so that row 0 lies nearest the input stage and the table. The band
height comes from the largest row's logic (its registers and the cones that load
them) at the core's average fill. At MULTIPLIERS = 10 each band is 20 rows
(5.40 um) high, and the ten bands start 49.14 um above the south edge. The
input stage and the table fill the part of the core below the bands, and the
ellipse unit, the bin unit and the output register sit at the south edge beside
the pins.

Inside a band, each register is laid out in bit-ordered columns, bit 0 in the
band's lowest row, with as many columns as its width needs. ``operand_a`` and
``operand_b`` stand at the west side of the band. ``product`` (or
``product_sum`` and ``product_carry``) and ``accumulator`` stand at the east
side, the accumulator outermost, and the placer fills the multiplier and the
adder in between. The columns step around taps, and four sites are left
between columns.

A register's slice is its place in its column: the column's width in the
register's own row. The registers are fixed there before global placement. A
count of the registers that are off their slice, or missing, runs after repair,
after detailed placement and after timing repair, and stops the flow if it is
not zero. ``make tile-slice-test`` moves one register 5 um north and checks that
the count fails.

Scan
----

After the floorplan every ``DFFHQN`` becomes the ``SDFH`` of the same size and
Vt. Both have only a ``QN`` output, so every chain inverts from one flip-flop to
the next. After the first placement the flip-flops are shared out by x into four
chains of equal length, chain 0 westmost. Each chain climbs the west half of its
strip from the south edge and comes back down the east half, so that both ends
lie near the pins. ``scan_in[c]`` drives the first ``SI`` of chain c, and the
last ``QN`` drives ``scan_out[c]`` in place of the tie cell of the RTL. The
repair step buffers ``scan_en``, and a check after it stops the flow if a net
of the ``scan_en`` tree has more than 64 loads.

Checks
------

Global placement ends with these checks, and any fault stops the stage, so the
continuous integration build fails there.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails on
   * - constraints
     - any warning of ``check_setup``: unconstrained endpoints, ports without a
       delay, unclocked registers, loops
   * - names
     - any warning while the constraints are read again, such as a name that
       matches nothing
   * - macros
     - a macro that is unplaced, outside the core, off the manufacturing grid or
       overlapping another
   * - supplies
     - a cell supply pin on no net, or a supply grid that is not whole

``make tile-equiv`` proves the netlist at global placement equal to the RTL,
with ``scan_en`` held at 0 and ``scan_out`` taken off both designs.
``make tile-ir`` estimates the static drop on the placed tile at the SS corner,
with an activity of 0.3 on every net and each supply fed along its straps, and
fails above the tile's share of 0.5%. Before the clock tree each clock gate
drives its whole branch alone, so the drop at the gates themselves is reported
apart.

Clock tree
----------

The tile builds its own tree from its ``clk`` pin. The top's tree reaches the
tile pins 280 to 320 ps after its own ``clk`` port at the SS corner, so the tile
must put every register 200 to 240 ps behind its pin for all registers of both
levels to land in one window of 490 to 580 ps. The flow measures each register's
arrival midway between its early and late times, as the port budgets count it,
and the clock gates are not counted as registers.

The tree is built from SLVT buffers, with its skew held to 20 ps and the slew at
the register clock pins to 40 ps. Without the slew bound the tree builder aimed
at 37.5 ps, and once routed a few leaves behind the table's write gates reached
61 ps at TT, over sign-off's limit of 60 ps. The tree alone puts the registers
192 to 201 ps behind the pin, and one LVT ``BUFx2`` on the common root moves them
into the window. A delay on the root costs no skew inside the tile, because every
register path shares it, and it is kept from later repairs. The flow stops if a
register lies outside the window after the repair or in the final report. While
the tree is estimated, clock wires are priced as M5, where the tree is routed.
The platform's clock value is over twice that of M5 and would make the tree
deeper than it needs to be.

Every arrival that the flow reads for this window is taken with the clk pin
driven by the top's tap cell, an ``INVx13`` (``TILE_CLOCK_PIN_DRIVER``). With the
constraints' ``BUFx2`` port driver the tile of the 1.3 base read its registers
about 6 ps later than flat timing at the top did, so a tree that held the window
alone left it flat.

Three steps then fit the tree into the window, each only where it is needed.
If the arrivals lie outside a band 5 ps over the window's bottom and 10 ps under
its top, one buffer of the common trunk from the pin takes another size, the one
that leaves the least outside the band. A trunk buffer has a single load, so
this moves every register alike. Registers left within 5 ps of the bottom get a
delay buffer on their leaf net. Registers within 15 ps of the top get their
clock buffers upsized one step at a time, up to their clock gate, where this
lowers the latest arrival and keeps the earliest in the band. In the 1.3 base
that took the sixteen registers of one table word, behind a gate whose subtree
started with a ``BUFx4``, from 229.1 to 226.1 ps at the estimate, and the routed
tile reads 201.7 to 231.6 ps.

The port budgets count from the registers' mean arrival, so the constraints are
read again once the tree stands, and the timing repair follows. The ports then
refer to a register near the mean, as the Tile port budgets document describes.

Timing repair and routing
-------------------------

Setup and hold are repaired at the SS and FF corners together, after the tree
and again on the global routes. The tile keeps 5 ps of hold slack at every
corner as sign-off times it, because hold inside the tile reads 4 to 6 ps worse
when the top is timed flat. The repairs aim at 10 ps. With both corners in one
session the port budgets can refer to a register on the port registers' own
branch, and the common path then earns up to 5 ps that sign-off's sessions of
one corner each do not give. A first run that aimed at 5 ps came out at 0.02 ps
in sign-off at FF.

After routing, each corner is checked in a session of its own. Where only a
few hold ends (at most 20) fall short of the 5 ps margin and no setup end does,
each such end gets one ``HB3xp67`` delay cell in front of it. A repair of the
whole session with a raised aim, as at release 1.2, padded every path near the
aim: in the 1.3 base one end 3.5 ps short brought 444 hold buffers.

Of the 2,187 hold buffers, 1,480 sit on input port paths and 516 on output port
paths, whose early budgets ask for 40 ps and 65 ps. Most of the others delay the
scan chains' short links between neighbouring flip-flops.

Routing uses M2 to M5, with the clock on M4 and M5. Once global routing and
its repair are done, LVT decap cells (DECAPx1 to DECAPx10) go into the free
sites with the largest static drop first, so that the detailed router sees
their M1 shapes. They stop at three quarters of the free area at DECAPx10's
capacitance per area, because the tile's decoupling budget asks for far more
than its free sites hold. Narrow gaps take the smaller cells, so decap covers
about 82 % of the free sites, and the rest stays free for the repair after
routing. The floorplan document's Decoupling section derives the budget. After
detailed routing the remaining gaps are filled with plain fillers of LVT, RVT
and SLVT, because the filler placer gives each gap a filler of its neighbours'
Vt. The fill list is held in the tile's settings, since the platform appends
the decap cells and fillers of every further Vt to it. Release 1.0's tile was
filled in that way after routing, with 8,721 RVT and SLVT decap cells.

The global router reports 499 tracks over its derated capacity, one to three on
single gcell edges: along the west edge of the product and accumulator columns
of the MAC bands (x near 45 um, between 50 and 103 um), in the bands' adders,
and in the table below the bands. Each row of a band carries about eight nets
across the columns' west edge, the product and accumulator bits in and out,
which is more than the platform's 25% capacity derate leaves on M2 and M4 beside
the flops' pin access. Every such gcell edge still has free tracks, and detailed
routing finishes with no violation. Wider gaps between the register columns and
partial placement blockages over them moved the overflow without removing it;
the overflow record in ``runs/`` gives the figures.

``make tile-eco`` extracts the routed tile and times it at SS, TT and FF, each
in a session of its own as sign-off does, and counts the ends that miss setup,
or hold by the 5 ps margin. Only where there are such ends, a repair round takes
the plain fillers out (the decap cells stay in place), repairs timing with the hold aim raised by the largest
shortfall, legalizes the new and resized cells with the others locked, routes
the changed nets again and fills the rows. The round is then checked once more,
and the flow stops if any end is left. The extraction runs in a session that
writes no database, because extraction drops the router's metal patches. On a
copy of the tile, with the margin raised to 15 ps to make the check fail, it
found 31 ends at FF, routed 796 nets again without a violation, and stopped
because 22 ends were still short.

Views for the top
-----------------

The views come from the routed tile with its extracted parasitics:
``txp_tile.lef`` and ``txp_tile_ss.lib``, ``txp_tile_tt.lib`` and
``txp_tile_ff.lib`` in ``build/txp_tile/views``. Each corner is written in a
session that loads that corner's libraries alone, since with several corners
loaded the fast view would take the slow corner's clock-to-output. The
constraints are read without their ``set_driving_cell`` lines, because the
timing model would count the driving cell into every arc.

Results
-------

The figures below are those of the layout that was signed off at commit
79b0234 and rebuilt, to the same figures, at commit ccc1f96 (``make
signoff``). Placed at MULTIPLIERS = 10, with scan flip-flops, clock gates, 5%
derates and the clock uncertainty in, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, without taps
     - 20,877, of them 4,702 scan flip-flops
   * - cell area
     - 3,546 um2, 60.7% of the core
   * - SLVT
     - 16.3% of the cells
   * - setup at SS, WNS and TNS
     - +15.5 ps, 0 ps
   * - hold at FF, WNS
     - -39.7 ps, before hold repair
   * - registers off their slice
     - 0 of 1,120
   * - scan chains
     - four, of 1,174 to 1,176 flip-flops

The latest paths at SS end at the accumulators of the MAC rows (+15.5 ps) and
at the product registers (+36.1 ps), through the multipliers. All other
register groups have more than 60 ps to spare. The hold misses at FF come from
the port budgets, described in the Tile port budgets document, and are left to
the hold repair that follows the clock tree.

The next table gives the figures after each later stage, with propagated
clocks. The clock tree and global routing stages time estimated wires with both
corners in one session, and the final column gives the extracted wires, each
corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global routing
     - Final
   * - design area and fill of the core
     - 3,670 um2, 63%
     - 3,871 um2, 66%
     - 3,836 um2 in 23,796 cells, 65.7%
   * - setup at SS, WNS and TNS
     - +7.1 ps, 0 ps
     - +14.4 ps, 0 ps
     - +25.8 ps, 0 ps
   * - hold at FF and at SS, WNS
     - +10.0 ps, +28.1 ps
     - +10.0 ps, +31.6 ps
     - +6.6 ps, +29.5 ps
   * - registers off their slice
     - 0
     - 0
     - 0

The final SLVT share is 20.0% of the cells. Global routing leaves 499 tracks
over its derated capacity, with free physical tracks on every such edge, and
detailed routing leaves no violation; the repair round on the extracted tile
finds no end to repair.

.. list-table::
   :header-rows: 1

   * - Clock insertion, pin to registers
     - SS
     - FF
   * - tree alone
     - 183.1 to 195.0 ps
     - 111.1 to 123.3 ps
   * - after the tree's repair, with the root delay
     - 217.8 to 229.9 ps, skew 12.1 ps
     - 130.4 to 142.7 ps, skew 12.3 ps
   * - final, extracted
     - 216.4 to 236.0 ps, skew 19.6 ps
     - 130.6 to 145.1 ps, skew 14.5 ps

Sign-off extracts the final layout afresh and times each mode and corner in a
session of its own. Its layout, deck and timing checks pass with these figures
in the ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS
     - +39.1 ps
     - +284.1 ps
     - +382.5 ps
   * - hold WNS
     - +29.3 ps
     - +17.6 ps
     - +6.3 ps
   * - mean clock arrival at the registers
     - 224 ps
     - 168 ps
     - 136 ps

The clock slew at the registers is at most 35 ps, the skew 19 ps, the port
registers lie within 11 ps of the mean arrival, and the static drop is 0.22% at
10.1 mW.
