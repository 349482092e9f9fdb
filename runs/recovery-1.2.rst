Power and area recovery for release 1.2
=======================================

Release 1.1 drew 167.8 mW at the workload, and its tile held 2,331 hold
buffers among 23,804 placed cells (Power baseline of release 1.1). This record
gives each change that was tried for release 1.2, in the order tried, with the
figures of the run that judged it. Each change was built from the synthesized
netlist to the routed and extracted tile, since the hold buffers and their
removal are only known there. The tile flow takes about two minutes.

Figures
-------

Placed cells and hold buffers are counted by ``scripts/cell_breakdown.py`` on
the final DEF, ties included and tap, filler and decap cells left out, as
sign-off counts placed cells. A cell of the kit's HB delay family counts as a
hold buffer whatever step placed it. Setup and hold are the routed tile's, from
the check per corner at SS and FF. Power is sign-off's power run at the TT
corner in ``func`` mode, on the tile's own random-track workload
(``test=random,seed=1``), as in the baseline. The block's figure is sixteen
tiles plus the top's own power on the top's workload run, where the top was
built and measured.

.. list-table:: Tile, change by change
   :header-rows: 1
   :widths: 34 9 9 12 9 9 18

   * - Change
     - Cells
     - Hold buffers
     - Setup SS / hold FF (ps)
     - Tile (mW)
     - Block (mW)
     - Kept
   * - release 1.1 (4091fca)
     - 23,804
     - 2,331
     - +25.8 / +6.6
     - 10.116
     - 167.8
     -
   * - early port budgets from the built tree, -20 and -35 ps
     - 22,935
     - 1,528
     - +27.1 / +6.4
     - 9.876
     -
     - yes, 1b802d4
   * - in_data held at zero outside the capture slot, setup aimed at 20 ps
     - 23,552
     - 1,523
     - +30.0 / +6.7
     - 9.521
     -
     - yes, 5f2910a and c95919e
   * - the port registers' clock gate hung nearer the root
     - (no change)
     -
     -
     -
     -
     - no: the tree step found the port registers 0.7 ps after the tile's
       mean at FF, so there was nothing to move
   * - delay cells HB1xp67 to HB4xp67 free for the repair
     - 23,307
     - 1,726
     - +15.5 / +11.5
     -
     -
     - no: the repair took HB1xp67 for its area and setup repair took it as a
       small buffer
   * - HB3xp67 and HB4xp67 only, root delay held 10 ps under the window's top
     - 22,913
     - 1,130
     - +32.1 / +9.9
     - 9.534
     - 158.7
     - yes, 23d0660 and c95919e
   * - HB4xp67 only
     - 23,081
     - 1,138
     - +29.2 / +8.8
     -
     -
     - no
   * - setup aimed at 15 ps instead of 20
     - 23,040
     - (not counted)
     - +17.8 / +10.6
     -
     -
     - no: 2.8 ps over the floor
   * - ``out_data`` behind a clock gate
     - 23,376
     - 1,343
     - +23.8 / +7.9
     - 9.255
     -
     - yes, d630e73
   * - spare hold buffers removed on the routed tile, 15 ps kept
     - 23,263
     - 1,230
     - +21.0 / +7.8
     -
     -
     - replaced by the 10 ps row
   * - ``out_data`` branch one root buffer later
     - 23,381
     - 1,226
     - +34.3 / +7.1
     -
     -
     - yes, 377fa7d
   * - spare hold buffers removed, the flow's 10 ps aim kept
     - 23,207
     - 1,052
     - +34.2 / +6.9
     - 9.231
     - 153.6
     - yes, 377fa7d, but sign-off failed it (below)
   * - frozen outline, port buffers before the gates, early leaves delayed,
       setup alone repaired where hold is met
     - 22,938
     - 974
     - +30.9 / +7.4
     - 9.035
     - 150.4
     - yes, 681bbfb to 6411a36

The first row with the budgets was built in a worktree of the release 1.1
commit with the new constraints alone. Its 1,528 hold buffers were still 816 on
``in_data``, 409 on scan links and 115 before outputs.

The delay-cell rows change only the repair's cell list. HB3xp67 gives 26 ps and
HB4xp67 34 ps at FF in one cell of a BUFx4's area, where BUFx2 and BUFx4 give 13
and 18 ps. The first run with delay cells added two root delay buffers and routed the
latest register to 241.1 ps at SS, over the insertion window's 240 ps, since
routing raised the latest arrival by 6 to 8 ps over the tree step's estimate.
The tree step now adds a root delay only while the latest register, one root
buffer later, stays 10 ps under the window's top.

Hold buffers found spare
------------------------

At FF on the extracted tile most port paths held far more hold slack than the
repair aims at: on the ``in_data`` paths of the isolation row, 329 of 336 bits
had 15 to 65 ps, against the 10 ps aim, with up to six buffers each. The
repair pads at placement and global-route estimates in one session with both
corners, whose port budgets refer to another register than sign-off's. The
check at FF now lists each hold buffer, slackest first, whose path keeps 10 ps
without it, and the repair round removes the listed buffers and routes their
nets again. In the kept layout that removed 228 of 1,201. A repair round that
also repaired hold put back 352 hold buffers on paths that every check per
corner found met, so a round repairs setup alone where every corner meets the hold margin.

What sign-off failed
--------------------

A release trial of 377fa7d failed two sign-off checks, and both were mended at
their cause:

- ``electrical`` failed 321 ``in_data`` ports that met their isolation gate with
  no buffer between. The flow's port buffering skips the held nets, so each pin
  now gets its port buffer in the three rows at the core's bottom, beside its
  gate in the three rows above.
- ``goals`` failed the die at 6,025.8 um2 against 5,972 um2. The core was sized
  from each build's synthesized area, so the added gates grew the outline. The
  floorplan now takes the frozen outline.

The denser frozen core and the rows of port cells changed the tree: the few
free-running registers landed at 198.6 ps at SS, under the window's 200 ps. A
delay buffer on the leaves of registers within 5 ps of the window's bottom
lifted 54 registers on 8 leaves.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Best kept
     - Met
   * - power at the workload, at most 158 mW
     - 167.8 mW
     - 150.4 mW
     - yes
   * - hold buffers per tile, at most 1,200
     - 2,331
     - 974
     - yes
   * - tile placed cells, at most 22,800
     - 23,804
     - 22,938
     - no

The release run's figures are in the release 1.2 run record. The placed-cell
target was attempted by three changes aimed at it: the budgets from the built
tree (869 cells fewer), the delay cells (639 fewer on the layout of the time),
and the removal of spare hold buffers on the routed tile (228 fewer in the
kept layout). Its
best figure misses by 138 cells. What limits it is the 672 cells that the power
recovery puts at the pin edge, 336 isolation gates and the 336 port buffers that
sign-off asks for in front of them, against the 336 port buffers of release
1.1. Between runs of the same RTL whose layouts differ only in a repair setting,
the count moved by 130 to 170 cells (the HB4xp67 and 15 ps rows against the
row they changed), so what is left lies within that spread and no further setting
was tried for it.

Release 1.2 against the baseline
--------------------------------

The release 1.2 run (e3aec27) gives the tile's power by the groups of the
baseline, from ``make power-breakdown`` on the same kind of run:

.. list-table:: Tile power by group (mW)
   :header-rows: 1

   * - Group
     - 1.1 cells
     - 1.1 power
     - 1.2 cells
     - 1.2 power
   * - clock tree
     - 589
     - 1.369
     - 580
     - 1.302
   * - flip-flops and clock gates
     - 4,858
     - 3.174
     - 4,859
     - 2.966
   * - hold buffers
     - 2,331
     - 0.689
     - 973
     - 0.066
   * - repeaters
     - 1,520
     - 0.930
     - 1,615
     - 0.997
   * - port buffers
     - 533
     - 0.735
     - 533
     - 0.184
   * - other logic
     - 13,973
     - 3.220
     - 14,378
     - 3.522
   * - tile
     -
     - 10.116
     -
     - 9.035

The buffers on ``in_data`` fell from 1.262 mW to 0.134 mW, and the 336 port
buffers there now drive only the short wire to their isolation gate. Other
logic holds the 336 isolation gates. The group counts by name (``hold*``)
give 973 hold buffers, and the cell count of the first table, which also takes
the HB cells that the repair sized from other buffers, gives 974. Of those,
504 sit on scan links between flip-flops of different clock branches, 306 on
the ``in_data`` paths behind the isolation gates, 70 before outputs (mostly
``scan_out``) and the rest behind the table and scan inputs.

Not tried
---------

The tile's clock tree (587 cells for 4,702 registers), sizing or Vt after
routing, and clock gating of the top's 553 idle registers (0.68 mW at release
1.1) were not tried, since the power target was met without them. The tile's
power is measured on its own workload: how busy each tile is in the top's
workload is not seen, as at release 1.1.
