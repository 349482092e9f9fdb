Mulhouse-TXP integration notes
==============================

Mulhouse-TXP is the track extrapolator and covariance-transport partition of
the trigger correlator. The chip carries two of them, one for each detector
end. Each one is a hardened top, ``txp_top``, that holds sixteen placements of
one hardened tile, ``txp_tile``, in two rows along a spine. It is built in ASAP7
and runs its core at 943 ps. These notes tell you what you receive and what
the block needs from the chip around it. The ports, registers and protocols are
in the Mulhouse-TXP interface document.

Views
-----

The project's Makefile builds every view from a clean checkout (``make
handoff`` collects them in ``build/handoff`` with their SHA-256 checksums), and
the project's README states what was run to make them.

.. list-table::
   :header-rows: 1

   * - View
     - Tile
     - Top
   * - GDS
     - yes
     - yes, with the sixteen tiles merged in
   * - LEF abstract
     - yes
     - yes
   * - Liberty
     - SS, TT and FF corners, ``func`` mode
     - SS, TT and FF corners, ``func`` mode
   * - netlist, scan inserted
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

Each Liberty view is written from the routed level with its extracted
parasitics, one corner to a session, from the ``func`` constraints without
their driving cells; the top's views take the tile's view of the same corner.
The timing models leave out exceptions that name ``-to`` or ``-through``
points, so the top's model holds ``scan_out`` to the core period in the
``func`` mode, which the SDC does not: it is tighter there, never looser.
Every clock arc includes the block's own clock insertion. At the SS corner a
track input must therefore be held until about 370 ps after the capturing edge
at the ``clk`` port, and may settle as late as about 220 ps after that edge
(setup -220 ps, hold +368 ps on ``trk0_data[0]``); a launching register whose
own clock arrives in the block's register window (below) meets both.

The hand-off SDC files are the project's mode constraints read on the routed
level and written out again: the port budgets then name their reference
register directly and need no helper procedure.
The SS corner is 0.63 V and 100 C. Both levels carry 5% on-chip variation
derates, 28 ps of setup uncertainty and 8 ps of hold uncertainty in every mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Logic
   * - core clock
     - ``clk``
     - 943 ps
     - 10 ns
     - tiles and all top logic except the ring node
   * - ring clock
     - ``ring_clk``
     - 20 ns
     - 10 ns
     - ring node and the ring side of the bridge

The two clocks are asynchronous to each other. You need no phase relation
between them, and the block keeps every crossing inside.

The core clock enters at the west end of the spine. Its tree puts every
register of the tiles and of the top 490 to 580 ps after the edge at the
``clk`` port, at the SS corner. The specification's limits are 590 ps of
insertion delay and 100 ps of spread. The track finder and correlator
partitions beside the block share the core clock, so balance their boundary
registers onto the same window. The tree is described in the floorplan
document.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each passes a
two-stage synchronizer inside the block, so you can assert and release them at
any time without a timing relation to the clocks. Every register behind them is
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
Keep both clocks running while their resets are asserted, and hold each reset
low for at least four cycles of its own clock. Either reset can be asserted
alone. What each one does is in the interface document, section Resets.

Port budgets
------------

The block is constrained with these budgets in its SDC. Every input is driven
by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``trk0_valid``, ``trk0_data``, ``trk1_valid``, ``trk1_data``
     - ``func``
     - ``clk``
     - 424 ps
     -
   * - ``trk0_ready``, ``trk1_ready``, ``rec0_*``, ``rec1_*``
     - ``func``
     - ``clk``
     -
     - 377 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - ``func``
     - ``ring_clk``
     - 8 ns
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - ``func``
     - ``ring_clk``
     -
     - 8 ns
   * - every port
     - ``shift``
     - ``clk`` or ``ring_clk``
     - 2 ns
     - 2 ns

The minimum delays are zero. The budgets count from the mean arrival of the
clock at the block's registers, not from the clock port. They assume that the
registers on the other side of each port are clocked at that same mean arrival,
which is why the neighbours' boundary registers must sit on the window of 490
to 580 ps. Where a neighbour's registers are clocked earlier or later, move the
difference between the two mean arrivals into that neighbour's own budget.

Track inputs, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the west
edge, with ``clk`` at the spine. Records and ``scan_out`` are on the east edge
and the ring ports on the north edge.

Software
--------

The ring reaches the block through its ring node. The hop count of a frame
counts the ring nodes that it passes before it reaches the partition, so the
two partitions of the chip need no strap to tell them apart. Use this sequence
to bring a partition into operation:

#. Assert both resets with both clocks running, release them, and send the
   first frame no earlier than 8 ring cycles after the later release.
#. Load the tables. Write each word that is common to all tiles once at the
   broadcast address 0x1800 + a, then write the words that differ from tile to
   tile at 0x1000 + 128i + a. The broadcast address reads zero, so read the
   tables back at the per-tile addresses.
#. Enable the streams by writing 0x0003 to the control register. The streams
   accept tracks from then on.
#. Read the counters and the status register as needed.

To reload the tables of a stream, disable it, wait until its status bit reads
zero, write the tables of its row (tiles 0 to 7 for stream 0 and 8 to 15 for
stream 1) and enable it again. A broadcast write reaches both rows, so use it
only when both streams are disabled and drained. A write to a table while its
tile holds tracks gives those tracks either the old or the new word.

Read a counter low half first, then the high half of the same counter. The
low-half read latches the high half, so the pair is consistent even when the low
half wraps between the two frames. If the low-half read returns with the error
flag, read the low half again before the high half. To clear the counters,
write bit 2 of the control register together with the enable bits that you
want to keep.

A frame that returns with the error flag set was not performed, or not
confirmed. Repeat it. A frame that does not return, which happens when a ring
reset cuts it, is treated in the same way. After a core reset, the streams are
disabled and the counters are zero, so repeat the sequence from step 3. The
tables keep their contents across both resets.

Scan
----

The block has full scan with muxed scan flip-flops, and 20 chains at the top.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Clock
     - Contents
   * - 0 to 15
     - ``clk``
     - the four chains of tile c, in the order 0, 1, 2, 3, for top chain c
   * - 16, 17, 18
     - ``clk``
     - the top's own core-clock registers
   * - 19
     - ``ring_clk``
     - the top's ring-clock registers

Set ``scan_en`` to 1 and run both clocks at 100 MHz to shift. The clock gates
take their test enable from ``scan_en``, so they are open while you shift.
Hold ``scan_en`` at 0 in functional operation. The ASAP7 scan flip-flops have
only an inverting output, so a chain can invert the data between its
``scan_in`` and ``scan_out``. Take the length and polarity of each chain from
the scan-inserted netlist.

Power
-----

The tiles route their signals on M1 to M5 and carry their supply straps on M5.
The top routes its signals on M1 to M7 and carries a power mesh on M8 and M9,
which reaches the tiles' M5 straps through M6 and M7. Connect the chip's grid to
the top's M8 and M9 mesh. The block holds static IR drop within 2% of each rail,
shared as 0.5% in the tile and 1.5% at the top, so the drop of the chip's grid
up to the block's mesh comes on top of that.

Measured results
----------------

The partition is built with 10 multipliers a tile (II = 8, LT = 25), so the
port-to-port latency is 28 cycles and the partition sustains 2,000 tracks per
1,000 cycles. The README's status table gives every measured figure with the
run and commit behind it: timing at SS and FF on the routed levels and flat,
clock insertion and spread from the ``clk`` port, IR drop, scan chain lengths
and power at the workload's activity.

These points need your attention:

* The top's IR figure (1.06%) assumes 16 um bumps on a 50 um grid for each
  rail; check it against the chip's own bump map.
* Global routing at both levels leaves tracks over the router's derated
  capacity, with detailed routing clean; see the pending list.
* ASAP7 has no antenna rules and no LVS deck with device extraction, so
  antenna checks do not apply, and LVS traces metal and vias to the cells'
  pins.
