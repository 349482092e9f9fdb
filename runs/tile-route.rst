Tile to GDS and its first sign-off runs
=======================================

The tile was taken from placement through its own clock tree, repair,
routing, fill and GDS, and its views were written from the routed tile, one
corner to a session.

First run (commit ac73a04, tile 51.84 x 103.68 um)
--------------------------------------------------

Every layout, deck and timing check passed (setup +24.0 ps at SS, hold
+8.2 ps at FF, IR drop 0.19%, no DRC or router marker). Two faults came up
and were fixed before the second run:

* Clock slew at TT was 60.8 ps against the 60 ps limit, on leaves behind
  the table's write gates. The tree is now built with a 40 ps sink slew
  bound; the worst clock slew fell to 31 ps.
* The bench's reset run failed: ``ERROR reset cycle 274: record of track
  started at 249``. The bench took table requests in reset as ignored, from
  an earlier draft of the interface document; the specification now says
  that the table and its port have no reset, and the bench follows it. The
  same run stopped gatesim, coverage and mutants.

The floorplan check also found the outline sized at 58% of the netlist
before the scan swap, which put the swapped netlist at 65% of the core.

Second run (commit 79b0234, tile 54.64 x 109.28 um)
---------------------------------------------------

The core now takes the synthesized area plus the scan swap's area at 58%.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - outline, um
     - 51.84 x 103.68
     - 54.64 x 109.28
   * - utilization at the floorplan, with scan flops
     - 65.1%
     - 58%
   * - routed cells, area
     - 24,257, 3,866 um2
     - 23,796, 3,836 um2
   * - global route overflow against derated capacity
     - 697
     - 499
   * - setup at SS, sign-off
     - +24.0 ps
     - +39.1 ps
   * - hold at FF, sign-off
     - +8.2 ps
     - +6.3 ps
   * - clock insertion from the tile pin at SS (FF)
     - 205 to 224 ps (125 to 139)
     - 216 to 236 ps (131 to 145)
   * - SLVT share
     - 19.1%
     - 20.0%

Lines from the second run's report::

  PASS  slack        30 of 30 items passed, 167 s
  PASS  bench        9 of 9 items passed, 341 s
  PASS  coverage     3 of 3 items passed, 453 s
  PASS  gatesim      12 of 12 items passed, 535 s
  PASS  mutants      2 of 2 items passed, 604 s
        note: survivor 10 (all): rtl/tile/txp_ellipse.sv:32: bit 0 of the value after 'if (widened[32:15] != '0) begin' stuck at 1
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL txp_tile (not signed off): 26 passed; failed: record

The record check wants the run's figures in runs/signoff.csv, which a run
with ``--record`` writes. The global router still reports overflow against
its derated capacity on the west edge of the product columns, with free
physical tracks on every such edge; detailed routing has no violation. One
mutant survives in the ellipse unit's normalization (an upper-bit test
stuck at 1), within the allowed count; it is listed for a better test.
