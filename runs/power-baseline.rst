Power baseline of release 1.1
=============================

The block draws 167.8 mW at the workload. This record breaks that figure down
by group of cells, by net and by bus, so that later releases can be compared
with it. The figures come from the per-instance power tables of the release 1.1
sign-off runs at commit 4091fca, in the ``func`` mode at the TT corner: the
tile's run on ``test=random,seed=1`` (18,798 ns) and the top testbench's
``test=workload`` run (5,823 ns). Sign-off was not run again. The final netlists
of the same build give the net that each instance drives.

``scripts/power_breakdown.py`` sorts every instance of a table into a group by
its name and cell, names its output nets from the netlist, and follows buffer
chains back to the port or cell at their start. You run it from the top of the
checkout, with the release's build folder in place::

   python3 scripts/power_breakdown.py --level txp_tile \
     --table build/signoff/txp_tile/power/instances.tsv \
     --netlist build/txp_tile/final/txp_tile.v --port in_data \
     --output build/power/txp_tile.txt
   python3 scripts/power_breakdown.py --level txp_top \
     --table build/signoff/txp_top/power/instances.tsv \
     --netlist build/txp_top/final/txp_top.v --macro txp_tile \
     --output build/power/txp_top.txt

Each run takes a few seconds. It stops with an error on a missing file, a wrong
header, a row it cannot parse, a row whose parts do not add up to its total, an
empty table, or an instance that is in the netlist and not in the table. The
group totals must agree with the table's total within 0.1 %, and at both
levels they agree to the last printed digit. ``tests/power/bad_table.sh``
passes an intact table and then sees the script fail on eight bad tables
(truncated, cut mid-row, garbled number, wrong header, parts that do not add
up, a dropped instance, empty, missing) and on a missing netlist.

Groups
------

The clock tree holds the tree builder's ``clkbuf_*`` cells and, at the top,
the spine's own ``clk_*`` cells (trunk, H-tree, taps, branch roots, input and
gate buffers, root delay). Flip-flops and clock gates are taken by cell. Hold
buffers, repeaters (``rebuffer*``, and ``load_slew*`` at the top) and port
buffers (``input*``, ``output*``) are taken by name. Other logic holds the
synthesized cells (``_N_``), the ``remap*`` cells and the tie cells. Physical
cells are the decap, filler and tap cells, which draw nothing in the table.

.. list-table:: Tile, 10.12 mW (mW, share of the tile)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - clock tree
     - 589
     - 0.6147
     - 0.7332
     - 0.0208
     - 1.3687
     - 13.5 %
   * - flip-flops and clock gates
     - 4,858
     - 2.7264
     - 0.4429
     - 0.0044
     - 3.1737
     - 31.4 %
   * - of which clock gates
     - 156
     - 0.0822
     - 0.0164
     - 0.0000
     - 0.0987
     - 1.0 %
   * - hold buffers
     - 2,331
     - 0.5272
     - 0.1612
     - 0.0004
     - 0.6889
     - 6.8 %
   * - repeaters
     - 1,520
     - 0.1355
     - 0.7891
     - 0.0055
     - 0.9300
     - 9.2 %
   * - port buffers
     - 533
     - 0.1083
     - 0.6262
     - 0.0001
     - 0.7346
     - 7.3 %
   * - other logic
     - 13,973
     - 1.2911
     - 1.8982
     - 0.0310
     - 3.2203
     - 31.8 %
   * - physical cells
     - 26,441
     - 0
     - 0
     - 0
     - 0
     - 0
   * - whole tile
     - 50,245
     - 5.4032
     - 4.6508
     - 0.0622
     - 10.1162
     - 100 %
   * - leakage of the tile
     -
     -
     -
     - 0.0622
     - 0.0622
     - 0.6 %

.. list-table:: Top's own cells, 5.94 mW (mW, share of the top's own power)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - clock tree
     - 258
     - 0.5518
     - 0.7487
     - 0.0007
     - 1.3012
     - 21.9 %
   * - flip-flops and clock gates
     - 2,813
     - 2.0639
     - 0.1137
     - 0.0008
     - 2.1784
     - 36.7 %
   * - of which clock gates
     - 4
     - 0.0021
     - 0.0003
     - 0.0000
     - 0.0025
     - 0.0 %
   * - hold buffers
     - 1,619
     - 0.1845
     - 0.1358
     - 0.0000
     - 0.3203
     - 5.4 %
   * - repeaters
     - 4,664
     - 0.1452
     - 1.0218
     - 0.0021
     - 1.1690
     - 19.7 %
   * - port buffers
     - 1,030
     - 0.1798
     - 0.2049
     - 0.0001
     - 0.3848
     - 6.5 %
   * - other logic
     - 6,664
     - 0.0989
     - 0.4827
     - 0.0040
     - 0.5857
     - 9.9 %
   * - tiles (``txp_tile``)
     - 16
     - 0
     - 0
     - 0
     - 0
     - 0
   * - physical cells
     - 411,798
     - 0
     - 0
     - 0
     - 0
     - 0
   * - whole top table
     - 428,862
     - 3.2241
     - 2.7076
     - 0.0077
     - 5.9395
     - 100 %
   * - leakage of the top's own cells
     -
     -
     -
     - 0.0077
     - 0.0077
     - 0.1 %

The clock tree and the clock gates together make 1.4674 mW in the tile and
1.3037 mW at the top, the same as the clock power in each level's sign-off
report.

How the block's 167.8 mW splits
-------------------------------

The top's table gives each tile instance no power. Sign-off counts each of the
sixteen tiles with the 10.12 mW of the tile's own run and adds the top's own
cells.

.. list-table:: Block at the workload (mW, share of 167.80 mW)
   :header-rows: 1

   * - Group
     - 16 tiles
     - Top's own cells
     - Block
     - Share
   * - clock tree
     - 21.90
     - 1.30
     - 23.20
     - 13.8 %
   * - flip-flops and clock gates
     - 50.78
     - 2.18
     - 52.96
     - 31.6 %
   * - hold buffers
     - 11.02
     - 0.32
     - 11.34
     - 6.8 %
   * - repeaters
     - 14.88
     - 1.17
     - 16.05
     - 9.6 %
   * - port buffers
     - 11.75
     - 0.38
     - 12.14
     - 7.2 %
   * - other logic
     - 51.52
     - 0.59
     - 52.11
     - 31.1 %
   * - total
     - 161.86 (16 x 10.116)
     - 5.94
     - 167.80
     - 100 %

The tiles draw 96.5 % of the block. Leakage is 1.00 mW of it, 0.6 %.

Nets and buses
--------------

Switching power is charged to the cell that drives a net, so a net's cost is
the internal and switching power of its driver. At both levels the 25 most
costly drivers are all clock buffers. They carry 5.1 % of the tile's internal
and switching power and 7.5 % of the top's. The first ten are listed below.

.. list-table:: Most costly driver nets, tile (mW)
   :header-rows: 1

   * - Net
     - Driver cell
     - Internal
     - Switching
     - Sum
   * - clknet_leaf_4_clk
     - BUFx16f
     - 0.0095
     - 0.0218
     - 0.0313
   * - clknet_leaf_11_clk
     - BUFx16f
     - 0.0098
     - 0.0206
     - 0.0304
   * - clknet_leaf_6_clk
     - BUFx24
     - 0.0165
     - 0.0135
     - 0.0300
   * - clknet_leaf_5_clk
     - BUFx16f
     - 0.0096
     - 0.0182
     - 0.0278
   * - clknet_leaf_10_clk
     - BUFx16f
     - 0.0097
     - 0.0181
     - 0.0278
   * - clknet_leaf_8_clk
     - BUFx24
     - 0.0169
     - 0.0099
     - 0.0268
   * - clknet_leaf_12_clk
     - BUFx12f
     - 0.0074
     - 0.0180
     - 0.0254
   * - clknet_leaf_15_clk
     - BUFx12f
     - 0.0072
     - 0.0169
     - 0.0241
   * - clknet_leaf_13_clk
     - BUFx12f
     - 0.0075
     - 0.0159
     - 0.0234
   * - clknet_leaf_2_clk
     - BUFx16f
     - 0.0098
     - 0.0134
     - 0.0232

.. list-table:: Most costly driver nets, top (mW)
   :header-rows: 1

   * - Net
     - Driver cell
     - Internal
     - Switching
     - Sum
   * - clknet_0_clk_branch_4_out
     - BUFx24
     - 0.0118
     - 0.0258
     - 0.0376
   * - clk_h1_0_out
     - INVx13
     - 0.0038
     - 0.0251
     - 0.0289
   * - clk_h2_1_out
     - INVx13
     - 0.0049
     - 0.0167
     - 0.0216
   * - clk_h2_0_out
     - INVx13
     - 0.0051
     - 0.0157
     - 0.0208
   * - clknet_leaf_10_clk_branch_7_out
     - BUFx24
     - 0.0121
     - 0.0063
     - 0.0183
   * - clknet_2_1__f_clk_branch_7_out
     - BUFx24
     - 0.0121
     - 0.0059
     - 0.0180
   * - clknet_leaf_7_clk_branch_7_out
     - BUFx24
     - 0.0121
     - 0.0059
     - 0.0179
   * - clknet_leaf_17_clk_branch_7_out
     - BUFx24
     - 0.0121
     - 0.0057
     - 0.0178
   * - clknet_leaf_19_clk_branch_7_out
     - BUFx24
     - 0.0121
     - 0.0053
     - 0.0174
   * - clk_trunk_1_out
     - INVx13
     - 0.0040
     - 0.0132
     - 0.0171

Most nets of the final netlists carry no name (``_N_``, ``netN``), so the
script names a bus in one of four ways. A net on a port takes the port's name
without its bit index. A buffer chain goes to the port at its start or end,
else to the register or macro pin at its start (marked buffered). A register's
output goes to the register's name without its indices. Unnamed logic goes to
the one register bus, port or macro pin that its cone feeds. Logic that feeds
several buses is left as such, 0.07 mW in the tile and 0.007 mW at the top.

.. list-table:: Most costly buses, tile (internal and switching, mW, share of 10.05 mW)
   :header-rows: 1

   * - Bus
     - Drivers
     - Sum
     - Share
   * - logic into g_row.u_mac_row.product
     - 5,094
     - 1.5681
     - 15.6 %
   * - in_data (port)
     - 1,624
     - 1.2616
     - 12.5 %
   * - clk (port), the clock tree
     - 69
     - 0.7072
     - 7.0 %
   * - g_row.u_mac_row.product (registers)
     - 360
     - 0.6199
     - 6.2 %
   * - g_row.u_mac_row.accumulator (registers)
     - 400
     - 0.5680
     - 5.6 %
   * - g_row.u_mac_row.operand_b, buffered
     - 516
     - 0.4433
     - 4.4 %
   * - u_table.g_bin.g_word.value (registers)
     - 1,536
     - 0.4053
     - 4.0 %
   * - logic into g_row.u_mac_row.accumulator
     - 1,334
     - 0.3905
     - 3.9 %
   * - g_row.u_mac_row.operand_a (registers)
     - 180
     - 0.3323
     - 3.3 %
   * - g_row.u_mac_row.operand_b (registers)
     - 180
     - 0.3189
     - 3.2 %

.. list-table:: Most costly buses, top (internal and switching, mW, share of 5.93 mW)
   :header-rows: 1

   * - Bus
     - Drivers
     - Sum
     - Share
   * - clk (port), the clock tree
     - 183
     - 1.2026
     - 20.3 %
   * - g_row.u_port.port_data, buffered
     - 2,264
     - 0.8693
     - 14.7 %
   * - g_row.u_dealer.far_data, buffered
     - 2,418
     - 0.4521
     - 7.6 %
   * - g_row.u_collector.rec_data (registers)
     - 288
     - 0.4049
     - 6.8 %
   * - g_row.u_port.port_data (registers)
     - 672
     - 0.4039
     - 6.8 %
   * - g_row.u_collector.mid_data (registers)
     - 288
     - 0.3930
     - 6.6 %
   * - u_regs.counter (registers)
     - 256
     - 0.3303
     - 5.6 %
   * - trk1_data (port)
     - 1,008
     - 0.3219
     - 5.4 %
   * - trk0_data (port)
     - 1,008
     - 0.3127
     - 5.3 %
   * - logic into g_row.u_collector.rec_data
     - 1,446
     - 0.2135
     - 3.6 %

The MAC rows dominate the tile. The buses named ``g_row.u_mac_row``, with
their multiplier logic, registers, operand repeaters and gated clock branches,
make 5.97 mW, 59 % of its dynamic power. At the top, the buffered chains that
carry the port data and the dealers' far data to the tiles make 22 %.

The tile's in_data
------------------

Every one of the 336 in_data bits passes an input buffer and then two to seven
hold buffers in series before it reaches its ``u_input.port_data`` register
(three on 199 bits). On 17 bits the hold buffers come before the input buffer.
The chains were followed in the netlist, not guessed from names.

.. list-table:: Buffers on in_data, one tile (mW, share of the tile)
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Share
   * - hold buffers
     - 1,288
     - 0.4528
     - 0.1208
     - 0.0001
     - 0.5737
     - 5.7 %
   * - port buffers
     - 336
     - 0.0955
     - 0.5925
     - 0.0000
     - 0.6881
     - 6.8 %
   * - all buffers on in_data
     - 1,624
     - 0.5484
     - 0.7133
     - 0.0001
     - 1.2618
     - 12.5 %

Over sixteen tiles these buffers draw 20.2 mW, 12.0 % of the block, of which
the hold buffers are 9.2 mW (5.5 %). The in_data hold buffers are 55 % of the
tile's 2,331 hold buffers. The port buffers' cost is mostly switching on the
nets they drive, the hold buffers' mostly internal. The ``u_input.port_data`` registers
themselves draw another 0.155 mW. The top's stream ports trk0_data and
trk1_data have two hold buffers a bit (1,344 in all).

What the figures leave out
--------------------------

The activity comes from simulations without cell delays, so glitch power is
not in any figure. The multiplier logic of the MAC rows is where glitches would
add most. The top's table gives the tiles no power, and each tile is counted
with its own random-track run, so how busy each tile is in the top's workload
is not seen. The tile's in_data nets are driven from the top, so their wires
are charged to the top's repeaters and not to the tile. A register that never
toggles still draws clock-pin internal power. In the top's table 553 registers
show no switching at all over the workload and still draw 0.68 mW (202 of
``u_regs.counter``, 128 of ``u_regs.high_latch``). That count was taken from the
table by hand and is not part of the script. The script knows the output pins
of the ASAP7 cells by name (Y, Q, QN, GCLK, CON, SN, H, L) and stops on a cell
with none of them. ``make power-breakdown`` runs it on both levels after a
whole sign-off run.
