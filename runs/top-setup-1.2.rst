Top setup slack of release 1.2
==============================

The top's sign-off setup slack at SS in ``func`` mode fell from +40.7 ps at
release 1.1 (4091fca) to +31.9 ps at release 1.2 (e3aec27). In 1.2 the worst
path lies wholly inside the top. It runs from ``u_regs.counter[0]`` to
``u_regs.counter[31]``, the carry of the first 32-bit event counter, and
crosses no tile pin and no port. The flow's final report and the flat timing
end on the same path at +23.2 ps.

The figures of 1.1 come from the records committed after its release commit
(470bac8 and the decap record, whose top layout is the release layout). At
4091fca itself, ``runs/signoff.csv`` and ``runs/txp_top-signoff.txt`` still
hold the figures of release 1.0.

.. list-table:: Release figures of the top
   :header-rows: 1

   * - Figure
     - 1.1 (4091fca)
     - 1.2 (e3aec27)
   * - sign-off setup at SS, ``func``
     - +40.7 ps
     - +31.9 ps
   * - worst path at sign-off
     - not recorded
     - ``u_regs.counter[0]`` to ``u_regs.counter[31]``
   * - flow's final setup at SS
     - +30.3 ps
     - +23.2 ps, same path
   * - flat timing, ``func`` setup at SS
     - +25.8 ps, the tile's own figure
     - +23.2 ps, same path
   * - synthesized cells
     - 9,886
     - 9,882
   * - placed cell area
     - 2,224.59 um2
     - 2,234.36 um2
   * - wire length
     - 680,154 um
     - 688,828 um
   * - tile ``clk`` pins at SS, flow's final report
     - 302.4 to 305.0 ps
     - 295.7 to 300.5 ps

Worst path
----------

Launch and capture share the clock down to ``clkbuf_0_clk_branch_4_out``,
which is reached through the five root delays, the trunk, the H-tree,
``clk_tap_4``, ``clk_branch_4`` and its five branch delays. Below it the
launch register hangs on ``clkbuf_leaf_8_clk_branch_4_out`` and the capture
register on ``clkbuf_leaf_11_clk_branch_4_out``. The reconvergence credit of
89.3 ps takes back every difference above that point, so the root and branch
delays do not reach this path. The data path has 16 gates after the launch
register, an OR chain that ends in ``_15410_`` (XOR2) and ``_15412_`` (AO32).

The second column is a trial on the same netlist, described under Cause.

.. list-table:: ``u_regs.counter[0]`` to ``u_regs.counter[31]``, SS, ps
   :header-rows: 1

   * - Part
     - 1.2, sign-off
     - 1.2, scan link shortened
   * - launch clock at ``counter[0]/CLK``
     - 567.1
     - 567.1
   * - ``counter[0]`` CLK to QN (load)
     - 111.1 (9.6 fF)
     - 88.9 (4.8 fF)
   * - first gate, ``_15311_`` (OR4)
     - 58.8
     - 50.4
   * - 15 further gates to D
     - 669.7
     - 669.7
   * - data arrival
     - 1,406.7
     - 1,375.9
   * - capture clock at ``counter[31]/CLK``, early, less 943
     - 468.3
     - 468.3
   * - reconvergence credit
     - 89.3
     - 89.3
   * - skew against the path
     - 9.5
     - 9.5
   * - uncertainty, setup time
     - 28.0, 33.9
     - 28.0, 33.9
   * - slack
     - +31.9
     - +62.8

Release 1.1 has no column, because its worst path was never written down.
Lines from sign-off's ``timing/func/SS/setup.rpt``::

  Startpoint: u_regs.counter[0]$_SDFFE_PP0P_
  Endpoint: u_regs.counter[31]$_SDFFE_PP0P_
      15   54.9297    0.0477    0.0444    0.5179 ^ clkbuf_0_clk_branch_4_out/Y (BUFx24_ASAP7_75t_L)
      40   25.3648    0.0297    0.0461    0.5640 ^ clkbuf_leaf_8_clk_branch_4_out/Y (BUFx16f_ASAP7_75t_L)
       6    9.5993    0.1018    0.1111    0.6782 v u_regs.counter[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
                                          1.4067   data arrival time
                               -0.0280    1.3833   clock uncertainty
                                0.0893    1.4726   clock reconvergence pessimism
                               -0.0339    1.4387   library setup time
                                          0.0319   slack (MET)

Cause
-----

The weak point of the path is the launch register's output net ``_00707_``.
Besides four gates of the counter logic, ``counter[0]`` drives the scan
link to ``g_row[0].u_dealer.far_data[87]``, a fixed dealer register about
34 um to the west, and the link's hold buffer ``hold12107`` (HB2xp67) stands
at the far end beside that register. The link's branch holds 4.83 fF of the
net's 5.77 fF of wire. In the trial the branch was taken out of sign-off's
SPEF and the hold buffer's pin was joined at the register's own wire. The QN
delay then fell from 111.1 to 88.9 ps and the first OR4 from 58.8 to 50.4 ps,
and the path gained 30.8 ps. The top's worst path became ``counter[163]`` to
``counter[191]`` at +40.8 ps.

::

  Net _00707_
   Wire capacitance: 5.7302-5.7302
   Total capacitance: 8.4187-9.6003
   hold12107|A input (HB2xp67_ASAP7_75t_R) 0.3049-0.4537

None of the changes of release 1.2 acts on this path directly.

.. list-table::
   :header-rows: 1

   * - Change in 1.2
     - Reach on the worst path
   * - tile early port budgets, -20 and -35 ps
     - the tile's own constraints and timing views, and no tile pin is on the
       path
   * - ``in_data`` isolation gates
     - inside the tile, behind its ``in_data`` pins
   * - record register's clock gate
     - inside the tile. The worst path through a tile pin, ``out_valid`` of
       ``g_row[1].g_tile[0]`` into ``g_row[1].u_collector.mid_data[86]``,
       has +46.3 ps.
   * - removal of spare hold buffers
     - the routed tile's repair round only. The top's clock tree and hold
       repair scripts are those of 1.1.
   * - VDD strap at the west edge
     - about 250 um west of the path, and the timing takes no supply drop
   * - new tile timing views
     - read by the top's synthesis and placement (below)

The tile views are how 1.2 reached the top. The top's RTL and constraints are
those of 1.1, and its one new placement step (the ``scan_en`` split of
165a59d) did not act in the release run. Its synthesis and timing-driven
placement, however, read the tile's SS Liberty, which changed with the tile's
new constraints and layout. The synthesized netlist came out 4 cells smaller
from the same RTL, and in a trial on the new views the design repair had
left a ``scan_en`` net with 65 loads. The top was then placed, stitched,
repaired and routed anew, and the scan order and hold buffers above belong to
that new layout.

The counters show how far the layout alone moves this slack. All eight are
the same RTL, and their carry chains are the synthesized netlist's longest
register paths. Placed and routed they spread over 80 ps of slack, since
each one gets its own launch nets, clock leaves and repaired logic. The step
from 1.0 to 1.1 showed the same sensitivity, where tile views that differed
only in the fourth digit moved the top from +50.5 to +40.7 ps.

.. list-table:: Worst setup path into each counter, 1.2 at sign-off
   :header-rows: 1

   * - Counter bits
     - Worst path
     - Cells
     - Data path (ps)
     - Skew against (ps)
     - Slack (ps)
     - Synthesized, no wires (ps)
   * - 0 to 31
     - ``[0]`` to ``[31]``
     - 17
     - 839.6
     - 9.5
     - +31.9
     - 759.5
   * - 32 to 63
     - ``[34]`` to ``[63]``
     - 18
     - 814.7
     - 8.4
     - +58.7
     - 748.9
   * - 64 to 95
     - ``[64]`` to ``[94]``
     - 15
     - 776.1
     - 37.4
     - +79.7
     - 730.8
   * - 96 to 127
     - ``[99]`` to ``[125]``
     - 17
     - 779.8
     - 37.8
     - +75.3
     - 751.6
   * - 128 to 159
     - ``[131]`` to ``[153]``
     - 12
     - 742.6
     - 38.6
     - +112.3
     - 754.3
   * - 160 to 191
     - ``[163]`` to ``[191]``
     - 19
     - 839.5
     - 0.7
     - +40.8
     - 768.0
   * - 192 to 223
     - ``[192]`` to ``[221]``
     - 18
     - 837.6
     - 8.9
     - +47.0
     - 751.0
   * - 224 to 255
     - ``[225]`` to ``[251]``
     - 18
     - 818.2
     - 9.1
     - +55.3
     - 755.7

The last column is the synthesized netlist's worst path into the same
counter, with an ideal clock and no derate. Five of the eight worst
startpoints (``counter[0]``, ``[34]``, ``[64]``, ``[192]`` and ``[225]``)
drive a scan link with a hold buffer and 5.5 to 9.2 fF of wire.

The drop is therefore not the effect of any one 1.2 change on a path of 1.1.
It is the outcome of placing and stitching the top again on new tile views,
and in the 1.2 layout it sits in the scan link on ``counter[0]``, which costs
the path 30.8 ps. No fix was made, since +31.9 ps meets the 15 ps floor with
16.9 ps to spare. If more margin is needed, the scan order at the low bits of
the counters is where to act.

Not checked
-----------

* The 1.1 worst path. No build of 1.1 was at hand, and its records keep only
  the slack figures, so the drop cannot be split into clock, cells and wires
  on one path. Whether 1.1 had a long scan link on a counter's low bit is not
  known.
* The top's setup in the release trial at 6411a36, before the west strap. It
  was not recorded.
* The trial changes parasitics only. It does not stitch, repair or route
  again, and hold at FF on the shortened link was not timed.
* The collector's return-link nets, whose names hold a ``/``, had no
  parasitics in this read. None of them is on a counter path, and the worst
  path reads as in sign-off to 0.1 ps.

The reads used ``sta`` with two threads on the release run's routed netlist,
sign-off's SS extraction and the SDC that sign-off wrote, in a scratch folder.
