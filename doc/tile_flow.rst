Tile flow
=========

The tile is synthesized at the SS corner, then floorplanned and placed by
OpenROAD-flow-scripts with the settings in ``flow/txp_tile/config.mk`` and the
scripts in ``flow/scripts``. Scan flip-flops go in after the floorplan, the MAC
row registers are fixed in bit-sliced bands before global placement, and the
scan chains are stitched by location after a first placement. The Tools
document names the tool that runs each step and lists the make targets. All
results go to ``build/txp_tile``.

Running the flow
----------------

From the project's root, ``make tile-place`` runs synthesis, the floorplan and
placement, and leaves the placed database, a DEF of it and a report in
``build/txp_tile/place``. ``make tile-views`` then writes the abstract and the
SS and FF timing views that the top reads. Each stage saves its database, and a
stage runs again only when its input or one of its scripts or settings has
changed, so after an edit you rerun the same target.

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

Outline
-------

The core holds the synthesized cells at 58% utilization in a 2:1 rectangle,
height twice the width. The die adds 0.27 um at each side and 0.54 um, two
rows, at the top and bottom, which keeps the outer supply rails inside the die
and the outline at 2:1. The flip-flops then grow by a quarter in the scan swap and
buffering adds more, so the core ends up about 67% full after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis, MULTIPLIERS = 10
     - 18,955, of them 4,702 flip-flops
   * - cell area after synthesis
     - 3,053 um2
   * - core, 3,053 um2 / 0.58 at 2:1
     - 51.300 x 102.600 um, 950 sites by 380 rows
   * - outline
     - 51.840 x 103.680 um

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

Results
-------

Placed at MULTIPLIERS = 10, with scan flip-flops, clock gates, 5% derates and
the clock uncertainty in, and ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, without taps
     - 21,092
   * - cell area
     - 3,546 um2, 67.4% of the core
   * - SLVT
     - 17.4% of the cells
   * - setup at SS, WNS and TNS
     - +7.5 ps, 0 ps
   * - hold at FF, WNS
     - -42.7 ps, on port paths only, before hold repair
   * - registers off their slice
     - 0 of 1,120
   * - scan chains
     - four, of 1,174 to 1,176 flip-flops
   * - static drop estimate
     - 0.36%

The latest paths at SS end at the product registers of the MAC rows (+7.5 ps),
through the multipliers, and at the accumulators (+22 ps). All other register
groups have more than 55 ps to spare. The hold misses at FF come from the port budgets, described in the
Tile port budgets document, and are left to the hold repair that follows the
clock tree.
