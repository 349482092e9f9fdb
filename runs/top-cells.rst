Cell growth from synthesis to the routed layout
===============================================

The top grows from 9,886 synthesized cells to 16,981 routed cells (layout of
commit 32a8ff5), and the tile that it holds grows from 18,955 to 23,804. Both
counts leave out the tiles, tap cells, end caps, fillers and decaps, and keep
the tie cells, as sign-off's placed-cell figure does. The flow's final report
leaves the ties out as well, so it reads 16,980 cells for the top and 23,796
for the tile. The top's 16,981 in the runs table is sign-off's figure, while
the tile's 23,796 in the tile record is the flow's, 8 tie cells short of
sign-off's 23,804.

Each routed cell is sorted by its name. A cell that keeps its synthesized
name is counted with the netlist's own cells, and every other cell by the
prefix that the step which added it gives it. Which step gives which prefix
was read off the instance lists of the flow's stage databases, one stage
after the other.

Top
---

.. list-table::
   :header-rows: 1

   * - Category
     - Synthesized
     - Routed
     - Added by
   * - registers (scan flip-flops after the swap)
     - 2,809
     - 2,809
     -
   * - clock gates
     - 4
     - 4
     -
   * - other logic of the netlist
     - 7,072
     - 6,546
     - 526 cells removed by repair
   * - tie cells
     - 1
     - 1
     -
   * - port buffers (``input*``, ``output*``)
     - 0
     - 968
     - port buffering before global placement
   * - repeaters (``rebuffer*``, ``load_slew*``)
     - 0
     - 4,529
     - timing-driven global placement, design repair, setup repair
   * - logic rebuilt by the setup repair (``remap*``)
     - 0
     - 221
     - setup repair
   * - hold buffers (``hold*``, and port buffers sized into hold cells)
     - 0
     - 1,660
     - hold repair after the clock tree
   * - clock trunk, H-tree, taps and branch roots (``clk_*``)
     - 0
     - 30
     - the top's clock tree script
   * - clock delay cells (``clk_*_delay_*``)
     - 0
     - 88
     - root and branch delays after the tree
   * - clock tree builder (``clkbuf_*``)
     - 0
     - 125
     - trees below the branch roots and of ``ring_clk``
   * - total
     - 9,886
     - 16,981
     -

Not counted are the 16 tiles, 1,922 ``TAPCELL_ASAP7_75t_L`` (1,458 taps and
464 end caps) and 618,510 fillers. The top places plain fillers only, so it
has no decap cells. No cell is left unclassified.

Repeaters are most of the growth. The timing-driven global placement repairs
slew, load and fanout on its estimated wires while it places, and put 4,050
``rebuffer`` cells on the long nets of the spine, the ``scan_en`` tree among
them (159 of the 163 buffers of its 167 nets). The design repair after placement added 366
``load_slew`` buffers. The setup repair after the clock tree took out 1,689
buffers and put in 1,650, and rebuilt logic cones into 221 ``remap`` cells,
so 4,347 ``rebuffer`` and 182 ``load_slew`` cells remain.

The hold repair after the tree inserted 1,596 ``hold`` buffers (46 of them
during its setup pass) and sized 64 input port buffers into hold cells. The
flow's final report counts the same 1,660. Traced through the buffer chains
of the final DEF, 1,411 of them delay the track inputs (``trk0_data`` 701,
``trk1_data`` 709, ``trk0_valid`` 1), the 64 sized port buffers included,
247 delay scan links (245 between flip-flops, 2 behind ``scan_in``) and 2 lie
on other register paths.

Of the 1,043 port buffers placed before global placement, 968 remain as port
buffers, 64 became hold cells and 11 were removed by later repair. The clock
takes 243 cells: 2 trunk inverters, 7 H-tree inverters, 8 column taps and 13
branch roots (7 register branches, 2 of track-input registers and 4 behind
clock gates), 5 root delays and 83 branch delays, and 125 cells that the tree
builder grew below the branch roots and on the ring clock. No repair round
ran after routing, so no delay cell was added there.

The scan swap replaces each of the 2,809 flip-flops by the scan flip-flop of
the same size under the same name, which changes masters but not the count.
Stitching adds no cell either. Every chain holds the registers of one clock
(chains 16 to 18 ``clk``, chain 19 ``ring_clk``), so no lock-up latch is
needed, and the hold buffers on the links are counted above. The netlist's
one tie cell stays.

Of the synthesized cells, 9,360 keep their names, 6,181 of them with another
master (the 2,809 scan swaps and then sizing and Vt changes). The 526 removed
are mostly single inverters (341 ``INVx1``) that the repairs absorbed.

Tile
----

.. list-table::
   :header-rows: 1

   * - Category
     - Synthesized
     - Routed
   * - registers (scan flip-flops after the swap)
     - 4,702
     - 4,702
   * - clock gates
     - 156
     - 156
   * - other logic of the netlist
     - 14,092
     - 13,946
   * - tie cells
     - 5
     - 8
   * - port buffers (368 ``input*``, 165 ``output*``)
     - 0
     - 533
   * - repeaters (``rebuffer*``)
     - 0
     - 1,520
   * - logic rebuilt by the setup repair (``remap*``)
     - 0
     - 19
   * - hold buffers (``hold*``)
     - 0
     - 2,331
   * - clock root delays (``clk_root_delay_*``)
     - 0
     - 2
   * - clock tree builder (``clkbuf_*``)
     - 0
     - 587
   * - total
     - 18,955
     - 23,804

Not counted are 1,202 ``TAPCELL_ASAP7_75t_L`` (402 taps and 800 end caps),
22,715 fillers and 8,721 decaps.

The tile's growth is mostly hold buffers: 1,929 after the clock tree and 402
in the repair after global routing. Traced in the same way, 1,288 delay
``in_data``, 593 lie before outputs, 289 delay scan links (267 between
flip-flops, 22 behind ``scan_in``), 141 delay the table access inputs
(``cfg_*``), 10 delay ``scan_en``, 5 ``in_valid`` and 5 ``rst_n``. The
synthesized netlist shares 5 tie cells among their loads. The floorplan stage
gives each of the 12 loads its own tie, and the scan stitching removes the 4
that held the scan outputs, which leaves 8. Of the other synthesized cells,
146 were removed, mostly single inverters.

Command and output
------------------

The counts come from ``scripts/cell_breakdown.py``, run from the project's
root on the built files::

  python3 scripts/cell_breakdown.py --top txp_top --synth build/txp_top/synth/txp_top.v \
    --def build/txp_top/final/txp_top.def \
    --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef build/txp_tile/views/txp_tile.lef

  python3 scripts/cell_breakdown.py --top txp_tile --synth build/txp_tile/synth/txp_tile.v \
    --def build/txp_tile/final/txp_tile.def \
    --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef

Lines of the top's output::

  cell_breakdown: read build/txp_top/synth/txp_top.v, 10 modules
  cell_breakdown: read build/txp_top/final/txp_top.def, 637429 components, 20341 nets
  cell_breakdown: total                                                     9886    16981
  cell_breakdown: hold buffers by name: holdN 1596, inputN 64
  cell_breakdown: not counted, tap 0 synthesized, 1922 routed
  cell_breakdown: not counted, filler 0 synthesized, 618510 routed
  cell_breakdown: hold buffers behind input trk1_data: 709, such as hold10087 into g_row[1].u_port.port_data[15]$_DFF_P_/D

The DEF and netlists read are the ones that the recorded sign-off runs of
both levels hashed. The script sorts by name alone, so a flow change that
renames the cells it adds would move them to "other", which it prints with
examples. It stops on a netlist or DEF that is cut short or whose section
counts disagree, which was tried on truncated copies; no test of the suite
runs it yet. The split of the repeaters between global placement and the
later repairs, and of the hold buffers between the repair passes, comes from
the stage databases and logs, not from the script.
