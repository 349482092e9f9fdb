Top to GDS and its sign-off
===========================

The top was taken from placement through scan stitching, its clock trunk
and H-tree, repair, routing, fill and the GDS merge with the routed tile, at
commit e67008b, and judged by the whole sign-off run at commit 55d16b4.

Clock plan
----------

A two-inverter trunk runs from the west end of the spine to its middle, and
a three-level inverter H-tree feeds one tap per tile column. Each tap drives
the column's two tile pins and the branches of the spine's registers, whose
roots are delayed onto the tile registers' arrival (the tile's own insertion,
225.2 ps at SS, is read from the tile's final report). The track-input
registers are clocked about 20 to 25 ps early, within the port skew bar,
because the 0 ps minimum input budget and the 5% derate would otherwise cost
about 55 ps of hold on 672 inputs.

.. list-table:: Flat insertion from the ``clk`` port, final netlists and parasitics of both levels
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - tile ``clk`` pins
     - 294.9 to 301.2 ps
     - 195.0 to 199.6 ps
   * - top registers
     - 495.8 to 527.5 ps
     - 309.7 to 328.0 ps
   * - tile registers
     - 510.5 to 537.3 ps
     - 325.6 to 345.0 ps
   * - every register
     - 495.8 to 537.3 ps, spread 41.5 ps
     - 309.7 to 345.0 ps, spread 35.4 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold at FF
     - Overflow (derated)
     - DRC
   * - placement
     - +45.7 / 0 ps
     - ideal clocks
     - 1,012
     -
   * - clock tree
     - +23.5 / 0 ps
     - +11.9 ps
     -
     -
   * - global route, extracted
     - +46.9 / 0 ps
     - +9.1 ps
     - 480
     -
   * - final, extracted
     - +46.9 / 0 ps
     - +10.6 ps
     -
     - 0

Placing the mid-row registers in half-height columns four register widths
apart removed the hot spot at the spine's centre and cut the overflow from
591 to 480 tracks. The rest sits at the spine centre, where 76% of the
derated tracks cross, and along the tile pin edges; no gcell edge is short of
physical tracks and detailed routing is clean. Hold repair used 1,684 buffers,
1,417 of them on the track inputs and 264 on scan links, none on spine-to-tile
paths. Crosstalk buffering was turned off, which halved repair buffering at
placement.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func SS
     - +25.8 ps (inside a tile, accumulator to accumulator)
     - +29.5 ps
   * - func FF
     - +248.4 ps
     - +6.6 ps (inside tile 2)
   * - shift SS
     - +169.8 ps
     - +29.5 ps
   * - shift FF
     - +481.6 ps
     - +6.6 ps

Sign-off
--------

The whole run at commit 55d16b4 (before it, the same layout) passed lock,
design, bench, coverage (lines 100%, branches 99.2%), gatesim, size,
structure, crossings, equiv, rtl, placement, macros, grid, routing, power
(167.8 mW), ir (1.06% against 1.5%), drc, lvs, corners, parasitics, slack
(setup +54.7 ps, hold +9.6 ps at FF), clocks (port skew 17 ps), electrical,
sdc, constrained, exceptions, levels (the tile's PASS on the same GDS) and
goals (2,000 tracks per 1,000 cycles, latency 28, spread 0). It failed only
on record, because runs/signoff.csv had no row for the top yet, and on a
pending row for mutants under which nothing failed any more (16 of 20 control
mutants and 27 of 30 over all modules caught). The row was removed, and the
top was run again with ``--record``: ``SIGNOFF PASS txp_top: 29 passed``.

The IR figure rests on a bump model of this project's choosing (16 um bumps
on a 50 um grid for each rail, VSS offset by half a pitch); with one feed
point a bump it reads about 1.7%, so the chip's own bump map must be checked
against it.

Mid-row column trials at global route (commit d326afc)
-------------------------------------------------------

The global router's overflow against its derated capacity sits at the spine's
centre (x 175 to 250 um, about 330 of the 480 tracks) and at the port
registers on the west edge (about 60), one to three tracks on single gcell
edges across the spine's height, all horizontal (M2 308, M4 94, M6 78). The
centre holds the mid-row registers of both streams, whose pins take the lowest
layer's tracks where the buses cross. Two placements of those columns were
tried from the same netlist, each taken to global route:

.. list-table::
   :header-rows: 1

   * - Mid-row columns
     - Overflow (derated)
     - Setup WNS at SS, global-route estimate
     - Hold at FF, estimate
   * - four register widths apart, half of the rows each (kept)
     - 480
     - -50.9 ps
     - +9.1 ps
   * - six register widths apart, half of the rows each
     - 675
     - -40.6 ps
     - +4.6 ps
   * - four register widths apart, a third of the rows each
     - 447
     - -43.7 ps
     - +11.3 ps

Neither removes the overflow: wider columns spread the registers' own wires
over more gcells, and thinner ones move the peak rather than lowering it. The
placement was kept, since the routed and signed-off layout stands on it; the
setup estimates at global route are the unrepaired ones, which the extracted
repair round closes (+46.9 ps). The row ``global_route_overflow`` stays
pending.

Rebuild after the ring node's RTL change (commits 71ae74f, 32a8ff5)
-------------------------------------------------------------------

The ring node's stage arrays were each written by two ``always_ff`` blocks,
which SystemVerilog forbids and the bench's simulator reported; each now has
one block, with the same behaviour. The new top netlist differs from the old
one in cell choice only where synthesis ordered its work differently (9,886
cells against 9,896), so the top was taken to GDS again and signed off with
``--record``. The tile is unchanged and was signed off again at 71ae74f.

.. list-table::
   :header-rows: 1

   * - Figure
     - 55d16b4
     - 32a8ff5
   * - routed cells, area
     - 16,993, 2,227 um2
     - 16,981, 2,206 um2
   * - hold buffers
     - 1,684
     - 1,660
   * - global route overflow (derated)
     - 480
     - 386
   * - setup at SS, flow and sign-off
     - +46.9, +54.7 ps
     - +40.9, +50.5 ps
   * - hold at FF, flow and sign-off
     - +10.6, +9.6 ps
     - +9.5, +8.6 ps
   * - port skew, sign-off
     - 17 ps
     - 21 ps
   * - IR drop, power
     - 1.06%, 167.8 mW
     - 1.06%, 167.7 mW
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 30 of 30, 19 of 20
   * - flat insertion, SS and FF
     - 495.8 to 537.3 ps, 309.7 to 345.0 ps
     - 503.0 to 538.5 ps, 312.6 to 346.1 ps
   * - flat timing, func SS setup and FF hold
     - +25.8 ps, +6.6 ps
     - +25.8 ps, +6.6 ps

The flat timing's worst paths lie inside a tile, so they do not move. The
earlier column's mutant figures are those of the first whole run recorded for
55d16b4; the whole run at ccc1f96, on the same RTL and bench, already gave 30
of 30 and 19 of 20, so the change in that figure is not the RTL change's. The
one control survivor is still the counter's bit 27, which a short run cannot
reach.

