Mulhouse-TXP integration notes
==============================

Mulhouse-TXP is the track extrapolator and covariance-transport partition of
the trigger correlator. The chip carries two of them, one for each detector
end. Each one is a hardened top, ``txp_top``, that holds sixteen placements of
one hardened tile, ``txp_tile``, in two rows along a spine. It is built in ASAP7
and runs its core at 943 ps. These notes tell you what you receive and what
the block needs from the chip around it. The ports, registers and protocols are
in the Mulhouse-TXP interface document.

These notes describe release 1.3 (commit 17b0aef). You receive its changed
levels: the tile with the negative-variance change made in metal alone, and
the top over it (see Records and spare cells). Every figure below comes from
the release run at 17b0aef unless it names another run. The clock arrivals,
the insertion table, the scan chains and the view example were read on a
rebuild at commit eada42c, whose insertion report gives every range, spread
and offset that the release run recorded at SS and FF unchanged.

Views
-----

``make handoff`` builds both levels from a clean checkout where they are
missing and collects their views in ``build/handoff``, in one folder for each
level. ``build/handoff/SHA256SUMS`` holds the SHA-256 checksum of every file.
The hand-off passed the view check, in which the pins of every LEF and Liberty
view agree with the ports of that level's netlist (534 port bits on the tile
and 1,045 on the top). The LEF views of the changed levels are those of the
base levels byte for byte.

.. list-table::
   :header-rows: 1

   * - View
     - ``txp_tile/``
     - ``txp_top/``
   * - layout (GDS)
     - ``txp_tile.gds``
     - ``txp_top.gds``, with the sixteen tiles merged in
   * - abstract (LEF)
     - ``txp_tile.lef``
     - ``txp_top.lef``
   * - timing models (Liberty), ``func`` mode
     - ``txp_tile_ss.lib``, ``txp_tile_tt.lib``, ``txp_tile_ff.lib``
     - ``txp_top_ss.lib``, ``txp_top_tt.lib``, ``txp_top_ff.lib``
   * - netlist, scan inserted
     - ``txp_tile.v``
     - ``txp_top.v``, each tile an instance of ``txp_tile``
   * - parasitics (SPEF)
     - ``txp_tile.spef``
     - ``txp_top.spef``, the top's own nets
   * - constraints (SDC)
     - ``txp_tile_func.sdc``, ``txp_tile_shift.sdc``
     - ``txp_top_func.sdc``, ``txp_top_shift.sdc``
   * - scan chain description (STIL)
     - ``txp_tile.stil``
     - ``txp_top.stil``

The top's netlist and parasitics stop at the tile instances. To time the block
flat, read the tile's netlist and parasitics under each of the sixteen
instances. The flat insertion and timing figures in these notes were measured
that way.

Each Liberty view is written from the routed level with its extracted
parasitics, one corner to a session, from the ``func`` constraints without
their driving cells. The top's views take the tile's view of the same corner.
Every clock arc includes the block's own clock insertion. In the top's SS view
(rebuild at eada42c), for example, ``trk0_data[0]`` has a setup of about
-210 ps and a hold of about +360 ps against the edge at the ``clk`` port, so a
track input may settle as late as 210 ps after the capturing edge and must be
held until 360 ps after it. A launching register whose own clock arrives in the
block's register window (see Clocks) meets both.

The SDC files are the project's mode constraints, read on the routed level and
written out again, so their port budgets name the reference register directly
and need no helper procedure. The corners are SS (0.63 V, 100 C), TT (0.7 V,
25 C) and FF (0.77 V, 0 C). Both levels carry 5% on-chip variation derates,
28 ps of setup uncertainty and 8 ps of hold uncertainty in every mode.

The scan chain description files give the STIL scan structures of each level,
written from its routed netlist and layout. For every chain they list the
length, the scan input and output, the shift clock, the inversion and the
cells in shift order. The scan flush runs compare them with the chains that
they shift through, and fail on a chain of the wrong length or order.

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
between them, and the block keeps every crossing inside its ring bridge.

How the core clock tree is built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters on the west edge at the middle of the spine. A trunk of
two inverters carries it along the spine to the centre, and an H-tree of
inverters splits it three times into one tap for each of the eight tile
columns, every tap at the same distance from the centre. Each tap drives the
``clk`` pins of the column's north and south tile directly, and the roots of
the register branches near it. A tree of buffers was grown below each branch
root, and each root was then delayed by a chain of buffers until the mean
arrival of its registers met the tile registers' arrival, which is the tile
pins' arrival plus the tile's own insertion (217.6 ps at SS, as the tile's
views hold it). A delay just after the ``clk`` port sets the tile pins in
their window and costs no skew.

The registers that capture the track inputs have branches of their own and are
clocked early. Their input budgets leave no early margin, and the 5% derate on
the long insertion would otherwise ask for about 55 ps of hold at FF. The tree
aims them up to 45 ps early at SS, but no nearer than 45 ps to the start of
the register window on its estimated wires. Once routed, every port register
of the top lies within 19.6 ps of the mean (sign-off's port skew at SS,
against a limit of 47.2 ps).

Each tile builds its own tree from its ``clk`` pin, of SLVT buffers, with its
skew held to 20 ps and the slew at the registers to 40 ps. One buffer on the
tile's root then puts every tile register 200 to 240 ps behind the pin at SS.

The tree was built to these windows, from the ``clk`` port at SS. The tile
pins must arrive at 280 to 320 ps, the tile registers 200 to 240 ps after
their pin, and every register of both levels at 490 to 580 ps. The
specification allows at most 590 ps of insertion and 100 ps of spread, at SS
and at FF.

.. list-table:: Insertion from the ``clk`` port, measured flat on the final netlists and parasitics of both changed levels (``make top-eco-insertion``, rebuild at eada42c)
   :header-rows: 1

   * - Clock pins
     - SS
     - TT
     - FF
   * - tile ``clk`` pins
     - 303.8 to 309.4 ps
     - 237.1 to 241.6 ps
     - 199.3 to 203.2 ps
   * - tile registers, behind their tile pin
     - 204.7 to 235.0 ps
     - 156.6 to 176.3 ps
     - 125.4 to 144.0 ps
   * - top registers
     - 503.9 to 535.0 ps, mean 521.9 ps
     - 381.8 to 404.7 ps, mean 395.5 ps
     - 311.1 to 330.5 ps, mean 323.3 ps
   * - tile registers
     - 508.6 to 544.4 ps, mean 527.5 ps
     - 393.7 to 417.9 ps, mean 405.3 ps
     - 324.7 to 347.1 ps, mean 336.8 ps
   * - every register
     - 503.9 to 544.4 ps, spread 40.4 ps
     - 381.8 to 417.9 ps, spread 36.1 ps
     - 311.1 to 347.1 ps, spread 36.0 ps

Each arrival is taken midway between the early and the late arrival, as the
port budgets count it.

Balancing the neighbours
~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of the core clock at the block's
registers. Over every register of both levels that mean is 527.4 ps after the
edge at the ``clk`` port at SS, 405.0 ps at TT and 336.4 ps at FF (the
project's insertion report, rebuild at eada42c). The hand-off SDC names the
register that the budgets count from (``-reference_pin``): the register of the
top whose arrival sign-off finds nearest its own mean at every corner. The
budgets assume that the registers on the other side of each port are clocked
at the same mean arrival. Clock the registers of the track finder and the
correlator that drive or take these ports within the block's register window,
490 to 580 ps after the edge at the ``clk`` port at SS, and as near the mean
as you can at every corner. Where a neighbour's registers are clocked earlier
or later, move the difference between the two mean arrivals into that
neighbour's own budget.

The ring clock has a tree of its own, built from its port on the north edge.
Its registers see the edge 179 ps after the ``ring_clk`` port at SS, 126 ps at
TT and 96 ps at FF (means, sign-off's clocks check on the rebuild at eada42c),
and the ring port registers lie within 1.2 ps of that mean. The ring budgets
count from it. They are 8 ns long, so the neighbouring ring nodes need only
move any difference in mean arrival into their own budget.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each passes a
two-stage synchronizer inside the block, so you can assert and release them at
any time without a timing relation to the clocks. Every register behind them is
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
Keep both clocks running while their resets are asserted, and hold each reset
low for at least four cycles of its own clock. Either reset can be asserted
alone. What each one does is in the interface document, section Resets.

The top releases each tile's reset from a register beside the tile, a fixed
number of core cycles after its own synchronized core reset is released. A row
that is offered a track at every edge then takes eight tracks in eight
consecutive cycles out of every II. The offsets are the same in both rows
(tile i of the north row and tile 8 + i of the south row).

.. list-table::
   :header-rows: 1

   * - Tile of the row
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Reset released after the core reset, cycles
     - 0
     - 1
     - 2
     - 3
     - 5
     - 6
     - 7
     - 8

Port budgets
------------

The block is constrained with these budgets. Each one counts from the mean
arrival of its clock at the block's registers (see Clocks), not from the clock
port. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. Every minimum delay is zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Reference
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
   * - ``scan_in[0]`` to ``[18]``, ``scan_out[0]`` to ``[18]``
     - ``func``
     - ``clk``
     - 424 ps, hold only
     - 377 ps, hold only
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``func``
     - ``ring_clk``
     - 424 ps, hold only
     - 377 ps, hold only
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
   * - ``rst_n``, ``ring_rst_n``
     - both
     - ``clk``, ``ring_clk``
     - 0 ps, at most 943 ps to the synchronizer, no hold check
     -
   * - every other port but ``scan_en``
     - ``shift``
     - ``ring_clk`` for the ring ports and chain 19, ``clk`` for the rest
     - 2 ns
     - 2 ns

The chains carry data only while ``scan_en`` is high, so setup on the scan
ports is cut in the ``func`` mode and timed in the ``shift`` mode, and hold is
checked in both. ``scan_en`` is held at 0 in the ``func`` mode and at 1 in the
``shift`` mode, so its own paths are timed in neither.

Track inputs, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the west
edge, with ``clk`` at the middle of the spine. Records and ``scan_out`` are on
the east edge and the ring ports on the north edge. The floorplan document,
section Pins, gives the stretch of each group.

Software
--------

The ring reaches the block through its ring node, in the ``ring_clk`` domain.
A frame is three valid words (header, address and data) with an idle cycle
before and after it. The node delays every word by 12 ring cycles. It acts on a
frame whose hop count is zero and whose done flag is clear, reduces a nonzero
hop count by one, and passes everything else on unchanged. Send frames with
done and error clear.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - header
     - 15:12
     - hop count, the number of ring nodes that the frame passes before it
       reaches this one
   * -
     - 11
     - write (1) or read (0)
   * -
     - 10
     - done, set by the node that acted on the frame
   * -
     - 9
     - error, set when the access was not performed or not confirmed
   * -
     - 8:0
     - free for the sender, returned unchanged
   * - address
     - 15:0
     - register address
   * - data
     - 15:0
     - the value of a write, or the value read when the frame returns

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
   * - 0x0000
     - control (bit 0 and bit 1 enable stream 0 and 1, bit 2 clears the
       counters)
     - read, write
   * - 0x0001
     - status (bit s set while stream s holds tracks)
     - read
   * - 0x0010 + 8s + 2c
     - counter c of stream s, low half, which latches the high half
     - read
   * - 0x0011 + 8s + 2c
     - counter c of stream s, latched high half
     - read
   * - 0x1000 + 128i + a
     - table word a of tile i
     - read, write
   * - 0x1800 + a
     - table word a of every tile
     - write, reads zero

The four counters of each stream count tracks transferred, records sent,
stalled cycles and saturated records. The full map, with every bit and the
outcome of each access, is in the interface document, section Registers.

The two partitions of the chip need no strap to tell them apart, because the
hop count selects the node. Use this sequence to bring a partition into
operation:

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
Top chain c, for c = 0 to 15, runs through tile c, whose four chains it joins
in the order 0, 1, 2, 3. The ASAP7 scan flip-flops have only an inverting
output, so a chain can invert the data between its ``scan_in`` and
``scan_out``. The lengths and polarities below are those of the scan flush on
the final netlists of the changed levels (rebuild at eada42c). The scan
chain description files list every chain's cells in order. The spare
flip-flops (see Records and spare cells) are on no chain.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Shift clock
     - Contents
     - Flip-flops
     - From ``scan_in`` to ``scan_out``
   * - 0 to 15
     - ``clk``
     - the four chains of tile c (1,176, 1,176, 1,176 and 1,174 flip-flops)
     - 4,702 each
     - not inverted
   * - 16, 17
     - ``clk``
     - the top's own core-clock registers
     - 844 each
     - not inverted
   * - 18
     - ``clk``
     - the top's own core-clock registers
     - 842
     - not inverted
   * - 19
     - ``ring_clk``
     - the top's ring-clock registers
     - 279
     - inverted

No chain crosses from one clock to the other. The clock gates take their test
enable from ``scan_en``, so they are open while you shift. Hold ``scan_en`` at
0 in functional operation.

Test each pattern in this order:

#. Hold ``rst_n`` and ``ring_rst_n`` high for the whole test. The first stage
   of each reset synchronizer then captures a known 1, and you control the
   synchronized resets through the chains.
#. Stop both clocks and set ``scan_en`` to 1. Its paths are not timed, so
   change it only while both clocks are stopped and give it time to settle
   before the next edge.
#. Shift with both clocks at 10 ns. They may run at any phase to each other.
   Chains 0 to 18 shift on ``clk`` and chain 19 on ``ring_clk``, so give each
   clock as many edges as its longest chain needs. Change ``scan_in`` within
   2 ns after each edge and strobe ``scan_out`` in the last 2 ns before the
   next edge, both counted from the registers' mean arrival (see Clocks).
#. Stop both clocks and set ``scan_en`` to 0.
#. Capture with one clock only, ``clk`` or ``ring_clk``, and keep the other
   stopped. The paths between the two clocks are bounded to 943 ps and have no
   hold check, so an edge of both clocks in one capture can load an undefined
   value. Leave at least one functional period of the capturing clock (943 ps
   for ``clk``, 20 ns for ``ring_clk``) between its last shift edge and the
   capture edge, because the ``func`` mode times the captured paths at those
   periods.
#. Stop the clock, set ``scan_en`` to 1 and shift the result out while you
   shift the next pattern in.

Power
-----

The tiles route their signals on M1 to M5 and carry their supply straps on M5,
a VDD and a VSS strap every 2.16 um. The top routes its signals on M1 to M7 and
carries a mesh on M8 and M9, which reaches the tiles' M5 straps and the spine's
rails through M6 and M7. Each mesh layer holds one VDD and one VSS strap in
every 10.8 um, 5.4 um apart, and no signal wire.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Pitch of each rail
   * - M6
     - horizontal
     - 0.288 um
     - 10.8 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um

Connect the chip's grid to the top's M9 straps, which are the block's supply
pins in its LEF view. They run the whole height of the die, with VDD straps
centred at x = 8.1 + 10.8k um and VSS straps at x = 2.7 + 10.8k um from the
block's west edge. Inside the block one more VDD strap on M5, 0.54 um from the
west edge, feeds the west ends of the spine rails.

The specification allows a static drop of 2% of the supply on each rail, 0.5%
in the tile and 1.5% at the top. The drop of the chip's grid up to the M9
straps comes on top of that. Sign-off gives 0.88% (6.2 mV) on VDD and 1.02%
(7.1 mV) on VSS at the top and 0.14% in the tile.

The top's figure rests on a supply model of the project's own choosing. It
takes the chip's bumps as 16 um pads on a 50 um grid for each rail, with the
VSS grid offset by half a pitch, and feeds each rail at five points, 3.2 um
apart, along every M9 strap of its net that a pad covers (350 points for each
rail). The chip must therefore provide a 16 um bump of each rail every 50 um,
VDD at (25 + 50i, 25 + 50j) um from the block's south-west corner and VSS offset
by 25 um in x and y, each touching the straps of its net along about 13 um, or
a feed that is at least as good. With one feed point at each bump's centre the
top of release 1.1 read 1.70% on VDD and 1.54% on VSS, over its 1.5% share,
and 1.90% and 1.73% with the tile's drop added, still within 2% for each rail
(commit 4091fca; the floorplan document, section Power plan, gives the runs).
That run has not been repeated since.

The block draws 150.0 mW (sign-off's power check). The figure is taken in the ``func`` mode at the TT corner, on the top testbench's
workload run, which keeps both streams at full rate (2,000 tracks per 1,000
cycles) after loading the tables over the ring, with both clocks at their
functional periods and the final netlist's activity over 5,823 ns. Each of the
sixteen tiles counts with 9.006 mW, the power of the tile's own sign-off run
(its random-track run at full rate, ``func`` mode, TT), which makes 144.1 mW,
and the top's own cells draw the other 5.9 mW. The spare cells draw leakage
alone, 0.0005 mW in each tile. The activity comes from a simulation without
cell delays, so glitch power is not counted.

Each tile holds 25.5 pF of decap cells and the top's spine 112.0 pF, 520 pF in
all, against the 289 pF that the block switches in each cycle at the workload
(its power over V\ :sup:`2` f). The floorplan document's Decoupling section
gives the budget, the capacitance of each cell and where the cells sit. No
dynamic drop analysis was run, so the chip must provide the rest of the
decoupling in its package and bumps and check the block's dynamic drop with
its own tools.

Records and spare cells
-----------------------

A record whose status bit 2 (negative variance) is set has a zero bin mask and
status bit 5 set; its other fields follow the specification's rules. Such a
record touches no correlator bin, since its covariance lost its meaning in
rounding or saturation.

Both levels carry spare cells in their base layers, so that a later
functional change can be made in metal alone: clusters of sixteen spares
(inverters, a buffer, NAND, NOR, AND, OR, AOI, OAI, XOR and AO22 gates and a
flip-flop) and a tie cell whose output holds every spare input. The tile holds
357 spare cells in 21 clusters, of which the negative-variance change uses
five (a NAND2 and four OR2), and the top 238 in 14 clusters along the spine.
Every spare output is open and every spare input tied, so the spares draw
leakage alone and no spare flip-flop joins the clock tree or a scan chain. The
floorplan document's Spare cells section gives the clusters and their places.

Measured results
----------------

The partition is built with 10 multipliers a tile (II = 8, LT = 25), so the
port-to-port latency is 28 cycles and the partition sustains 2,000 tracks per
1,000 cycles. Clock insertion, IR drop and power are given above. Setup is at
SS and hold at FF, and every figure is that of the changed levels unless
marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup and hold WNS, sign-off
     - +54.6 ps, +7.0 ps
     - +45.9 ps, +9.9 ps
   * - flat timing of both levels, ``func`` mode
     -
     - setup +33.1 ps, hold +7.5 ps
   * - flat timing of both levels, ``shift`` mode
     -
     - setup +161.1 ps, hold +7.5 ps
   * - throughput and latency, workload run
     -
     - 2,000 tracks per 1,000 cycles, 28 cycles with no spread
   * - outline
     - 54.641 x 109.282 um
     - 467.208 x 269.46 um
   * - routed cells, spares apart
     - 22,714 and 357 spares
     - 17,018 and 238 spares, besides the tiles
   * - LVS and detailed routing (sign-off)
     - clean
     - clean
   * - DRC (sign-off), over the windows that it read
     - clean, all 66 windows read
     - clean, 994 of 1,269 windows read (see Known limitations)
   * - global routing over the router's derated capacity (base levels)
     - 680 tracks
     - 1,623 tracks
   * - the change: cells added, moved, resized or removed; nets rerouted
     - none; 14
     - none; none
   * - mutants caught, all and control
     - every one
     - 30 of 30, 19 of 20

Known limitations
~~~~~~~~~~~~~~~~~

These points need your attention:

* The top over the changed tile is not signed off (SIGNOFF OPEN). Sign-off's
  frozen check stops with "frozen.start is the final layout itself", because
  that top keeps every cell and wire of its own, so its layout equals its
  start, and the change's goals at the top read that check's figures. These
  are three of the four rows of the project's pending list, each with a
  reason that starts with ``tool:``. The project's own change record stands
  in: it finds no cell and no net of the top changed. Every other sign-off
  check of the changed top passes, and the changed tile is SIGNOFF PASS.
* Global routing at both levels leaves tracks over the router's derated
  capacity (table above), with free physical tracks on every such edge and no
  detailed-routing violation. This is the fourth row of the pending list
  (``global_route_overflow``). Clearing it needs the tile's slice plan or the
  top's spine budget revisited.
* Sign-off's DRC reads a drawn sample of windows. On the changed top, 275 of
  the 1,269 windows, all over the tile rows, were not read by any draw; all
  235 windows of the spine were. The tile's 66 windows were all read.
* The timing models leave out exceptions that name ``-to`` or ``-through``
  points. The top's ``func`` model therefore holds ``scan_out`` to the core
  period, which its SDC does not, so the model is tighter than the SDC there
  and never looser.
* The top's IR figure holds only for the supply model in Power. Check it
  against the chip's own bump map.
* One control mutant survives at the top. It holds bit 27 of stream 0's
  saturated-record counter at 0, which only a run long enough to count 2^27
  such records can reveal.
* ``scan_en`` is timed in neither mode at the top, so no settling time has been
  measured for it.
* ASAP7 has no antenna rules and no LVS deck with device extraction, so
  antenna checks do not apply, and LVS traces metal and vias to the cells'
  pins.
