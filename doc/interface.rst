Mulhouse-TXP interface
======================

Mulhouse-TXP takes tracks on two streams, hands each track to one of its
sixteen tiles and returns one record per track on two record streams, in input
order and after a fixed latency. A register ring in its own clock domain loads
the tiles' coefficient tables and reads the counters. This document describes
what you see at the ports and registers of ``txp_top``, and at the ports of
``txp_tile`` if you integrate the tile on its own. The bit maps of a track and
a record, and the arithmetic that turns one into the other, are in the
Mulhouse-TXP specification, sections Track and record formats and Arithmetic.
The specification is the reference for everything written here.

Every register is clocked on the rising edge. A signal is sampled at edge n
when its value is taken at the n-th rising edge of its clock. An output driven
from a register that loads at edge n is sampled at edge n + 1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west, at the spine
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - core reset, active low
   * - ``trk0_valid``, ``trk0_data``
     - in
     - 1, 336
     - clk
     - west
     - track stream 0, dealt to tiles 0 to 7 (north row)
   * - ``trk1_valid``, ``trk1_data``
     - in
     - 1, 336
     - clk
     - west
     - track stream 1, dealt to tiles 8 to 15 (south row)
   * - ``trk0_ready``, ``trk1_ready``
     - out
     - 1
     - clk
     - west
     - the stream takes a track at this edge
   * - ``rec0_valid``, ``rec0_data``
     - out
     - 1, 144
     - clk
     - east
     - records of stream 0
   * - ``rec1_valid``, ``rec1_data``
     - out
     - 1, 144
     - clk
     - east
     - records of stream 1
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock, 20 ns
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - north
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - north
     - ring words to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - 1 in the shift mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 20
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     -
     - east
     - scan chain outputs, zero in the RTL

Below, ``trks_valid`` stands for ``trk0_valid`` or ``trk1_valid``, and likewise
for the other stream ports. Tile i of a row is tile i of the north row or tile
8 + i of the south row.

Clocks and resets
-----------------

In functional operation ``clk`` runs at 943 ps and ``ring_clk`` at 20 ns. In
the shift mode ``scan_en`` is 1 and both clocks run at 10 ns. The two clocks
are asynchronous to each other.

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each passes a
two-stage synchronizer in its own clock domain, and the logic behind it is
reset synchronously, so the clock must run while its reset is asserted. Hold
``rst_n`` low for at least four ``clk`` cycles and ``ring_rst_n`` for at least
four ``ring_clk`` cycles.

Let m be the first ``clk`` edge at which ``rst_n`` is sampled low, and h the
first ``clk`` edge at which it is sampled high again. The synchronized core
reset is asserted at edge m + 1, the second edge at which ``rst_n`` is sampled
low, and released at edge h + 1, the second edge at which it is sampled high.
The synchronized ring reset follows ``ring_rst_n`` on ``ring_clk`` edges in the
same way, with m and h taken on ``ring_clk`` and ``ring_rst_n``.

Track streams
-------------

A track is transferred on stream s at every ``clk`` edge at which
``trks_valid`` and ``trks_ready`` are both sampled high. ``trks_data`` is
sampled at that edge and ignored at every other edge.

``trks_ready`` is driven from a register and does not depend on
``trks_valid`` in the same cycle. It is high for an edge when, and only when,
all of the following hold:

* the stream's enable bit in the control register is set
* the core is out of reset (see the ``trks_ready`` row of the Resets table)
* the tile next in turn will be at a window start as the track reaches it,
  which is one edge later for tiles 0 to 3 of the row and two edges later for
  tiles 4 to 7, behind the mid-row stage.

Each tile starts a track only at its own window start, once every II cycles.
Because the tiles of a row come out of reset at the offsets 0, 1, 2, 3, 5, 6, 7
and 8 cycles, a row that is offered a track at every edge takes eight tracks
in eight consecutive cycles out of every II, and ``trks_ready`` is low for the
remaining II - 8 cycles. Both streams together take 16 / II tracks a cycle
(1.6 at 8 multipliers). II is listed in the section Tile.

The dealer of each row hands the transferred tracks to tiles 0, 1, ..., 7, 0,
... in turn. The n-th track transferred on stream s after a core reset, counting
from n = 0, is processed by tile 8s + (n mod 8) with that tile's table.
Disabling and enabling a stream does not move the turn.

A transferred track is never held in a queue. If no track is offered at an
edge where ``trks_ready`` is high, the same tile stays next in turn and its
next window start is II cycles later, so ``trks_ready`` stays low for the next
II - 1 edges. Raise ``trks_valid`` as soon as a track is available and do not
wait for ``trks_ready``. A track can wait at the port for up to II - 1 cycles.
The top does not require you to hold a track until it is taken.

Record streams
--------------

A track transferred on stream s at edge t gives ``recs_valid`` high, with its
record on ``recs_data``, as sampled at edge t + L. The latency L = LT + 3 is
the same for every track at any traffic pattern and is at most 40 cycles. LT is
the tile's latency (see Tile), and the three cycles are the port register, the
mid-row stage and the output register. Records therefore leave in the order in
which their tracks were transferred, at most one per stream and cycle.

``recs_data`` is zero at every edge at which ``recs_valid`` is low.

The record streams have no ready. The receiver must take a record at every
edge at which ``recs_valid`` is high.

Register ring
-------------

The ring carries 16-bit words with a valid flag in the ``ring_clk`` domain.
``ring_in_data`` is ignored while ``ring_in_valid`` is low, and
``ring_out_data`` is zero while ``ring_out_valid`` is low.

Frames
~~~~~~

A frame is a run of three valid words (header, address and data) with an idle
cycle before its first word and after its last. Send frames with at least one
idle cycle between them, and with done and error clear in the header. The
address word holds a register address. The data word holds the value of a write
and is returned with the read value for a read.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - write (1) or read (0)
   * - 10
     - done, set by the node that acted on the frame
   * - 9
     - error, set when the access was not performed or not confirmed
   * - 8:0
     - free for the sender, returned unchanged

The hop count selects the node. A frame acts on the first node that it reaches
with a hop count of zero, and every node before that one reduces the count by
one.

Node behaviour
~~~~~~~~~~~~~~

The node delays every word by 12 ring cycles. A word sampled on ``ring_in`` at
ring edge r is sampled on ``ring_out`` at ring edge r + 12, whether the node
changes it or not. What it sends on depends on the run and the header.

.. list-table::
   :header-rows: 1

   * - Run on ``ring_in``
     - Hop count
     - done
     - Sent on ``ring_out``
   * - not a frame (fewer or more than three words)
     - any
     - any
     - the run unchanged
   * - frame
     - 1 to 15
     - any
     - the frame with the hop count reduced by one, no access
   * - frame
     - 0
     - 1
     - the frame unchanged, no access
   * - frame
     - 0
     - 0
     - the frame with done set, and the outcome below

A frame with a hop count of zero and done clear is passed to the core side
through the ring bridge, which carries one access at a time. The node sets done
in every case, so that no later node acts on the same frame.

.. list-table::
   :header-rows: 1

   * - Case
     - error
     - Data word
     - Access
   * - the core side answers before the header leaves the node
     - 0
     - the read value for a read, unchanged for a write
     - performed once
   * - the bridge is busy or not joined when the node would issue the request
     - 1
     - unchanged
     - not performed
   * - the core side has not answered when the header leaves the node
     - 1
     - unchanged
     - may have been performed

The node issues the request in the ring cycle after it has seen the idle that
follows the frame. With r the ring edge at which the frame's header is
sampled, an access acts at one ``clk`` edge between ring edges r + 6 and r + 8
of its frame; which edge is free. A frame whose error flag comes back clear was
performed once. With error set, repeat the access. Every write in the register
map gives the same result when it is repeated, except that a repeated counter
clear also clears what was counted in between.

Registers
---------

Addresses are 16 bits. A ring reset changes no register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - After a core reset
     - Content
   * - 0x0000
     - control
     - read, write
     - 0x0000
     - bit 0 stream 0 enable, bit 1 stream 1 enable, bit 2 counter clear
   * - 0x0001
     - status
     - read
     - 0x0000
     - bit 0 stream 0 has tracks in flight, bit 1 stream 1 has tracks in
       flight
   * - 0x0010 + 8s + 2c
     - counter c of stream s, low half
     - read
     - 0x0000
     - bits 15:0, latches bits 31:16
   * - 0x0011 + 8s + 2c
     - counter c of stream s, high half
     - read
     - 0x0000
     - bits 31:16 latched by the last low-half read of that counter
   * - 0x1000 + 128i + a
     - table word a of tile i
     - read, write
     - unchanged
     - i = 0 to 15, a = 16 x bin + word
   * - 0x1800 + a
     - table word a of every tile
     - write
     - unchanged
     - writes all sixteen tables in one access, reads zero
   * - any other
     -
     -
     -
     - reads zero, writes ignored

A write to the status register or to a counter is ignored. Like every other
access that the core side answers, it returns with done set and error clear.

Control and status
~~~~~~~~~~~~~~~~~~

A write to the control register sets both enable bits from bits 1:0 of the data
word. When bit 2 of the data word is 1, the same write clears every counter and
every latched high half. Bits 15:2 read zero. To clear the counters without
stopping the streams, write bit 2 together with the enable bits that you want
to keep.

Status bit s is 1 while stream s holds at least one track that has been
transferred and whose record has not yet left on ``recs_valid``. After a stream
is disabled, tracks already transferred are processed and counted normally, and
its status bit falls once the last of their records has left.

Counters
~~~~~~~~

Each stream has four 32-bit counters. A counter adds one at every ``clk`` edge
at which its event is sampled, and wraps from 2^32 - 1 to zero.

.. list-table::
   :header-rows: 1

   * - c
     - Counts the edges at which
     - Stream 0 low, high
     - Stream 1 low, high
   * - 0
     - ``trks_valid`` and ``trks_ready`` are high (tracks transferred)
     - 0x0010, 0x0011
     - 0x0018, 0x0019
   * - 1
     - ``recs_valid`` is high (records sent)
     - 0x0012, 0x0013
     - 0x001A, 0x001B
   * - 2
     - ``trks_valid`` is high and ``trks_ready`` low (stalled cycles), also
       while the stream is disabled
     - 0x0014, 0x0015
     - 0x001C, 0x001D
   * - 3
     - ``recs_valid`` is high and status bit 0 or 1 of ``recs_data`` is set
       (saturated records)
     - 0x0016, 0x0017
     - 0x001E, 0x001F

The counters hold zero while the synchronized core reset is asserted. After a
core reset, counting starts with the events at edge h + 2, where h is the first
``clk`` edge at which ``rst_n`` is sampled high. A read of the low half returns
bits 15:0 and copies bits 31:16 into that counter's own high-half latch at the
same edge. A read of the high half returns the latch.
Read the low half first and then the high half of the same counter, and the two
halves form the 32-bit value at the edge of the low-half read. A read of the
high half with no low-half read of that counter since the last clear or core
reset returns zero.

Table words
~~~~~~~~~~~

Tile i is tile i of the north row for i = 0 to 7 and tile i - 8 of the south
row for i = 8 to 15. The word address a is the tile address ``{bin[2:0],
word[3:0]}`` of the specification's Coefficient table section. Addresses with
bin 6 or 7 (a = 0x60 to 0x7F) hold nothing: a write there is ignored and a read
returns zero. The broadcast address 0x1800 + a writes word a of all sixteen
tiles and reads zero.

Resets
------

Either reset can be asserted alone at any time. Until the first core reset has
acted, the core outputs (``trks_ready`` included) are not defined, and until the
first ring reset has acted, the ring outputs are not defined. The table gives
what each reset does at the ports and registers. Edge m + 3 is the second
``clk`` edge after the synchronized core reset is asserted.

.. list-table::
   :header-rows: 1

   * - Item
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - ``trks_ready``
     - Follows the normal rule up to edge m + 2, and is low from edge m + 3
       until software enables the stream again. A track transferred at m + 1
       or m + 2 is dropped.
     - unchanged
   * - ``recs_valid``, ``recs_data``
     - Low and zero from edge m + 3 until the first record of a track
       transferred after the reset. A record of an earlier track that is due
       before that edge still leaves complete.
     - unchanged
   * - tracks in flight
     - dropped, no record appears for them
     - unchanged
   * - ``ring_out_valid``, ``ring_out_data``
     - unchanged, the node goes on forwarding
     - low and zero from ring edge m + 3 while the node is in reset, with m
       taken on ``ring_clk`` and ``ring_rst_n``
   * - ring access of a frame whose header is sampled at ring edge r
     - A core reset whose ``rst_n`` falls before ring edge r + 8 of the frame
       can give it the error flag. The access may have been performed before
       the reset took hold, and is never performed after it.
     - A ring reset that starts while the access is pending loses the frame.
       The access may have been performed before the reset took hold, and is
       never performed after it.
   * - control, status, counters, high-half latches
     - zero
     - unchanged
   * - dealer turn
     - tile 0 of each row
     - unchanged
   * - coefficient tables
     - unchanged
     - unchanged

The ring node takes the cycles that it spends in reset as idle, so words that
arrive during a ring reset are dropped. Words that have left the node before
the reset took hold stay on the ring, so a frame can leave cut short. A cut
frame is not a frame, and every node forwards it unchanged without acting on
it. After the reset, ``ring_out_valid`` stays low until the first word sampled
after the reset comes out 12 cycles later.

After a core reset, the ring bridge rejoins within 8 ring cycles of ``rst_n``
rising. At power-up, assert both resets together and send the first frame no
earlier than 8 ring cycles after the later of the two releases.

Where requests meet
-------------------

The table lists every place where two requests can meet on one address or
resource of the top, and the outcome.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - table write (per tile or broadcast) and tracks in flight in that tile
     - Each track in flight uses either the old or the new value of the word
       for all of its arithmetic. A track transferred after the write's frame
       has come back with done set and error clear uses the new value. Disable
       the stream and wait for its status bit to clear before you reload its
       tables, to avoid records made with a mix of old and new words.
   * - counter read and an increment of that counter
     - The read takes the counter at one ``clk`` edge. An increment at that
       edge appears in the next read and is never lost.
   * - counter clear and an increment at the same edge
     - The clear wins. The counter is zero after that edge and the increment is
       lost.
   * - counter read and a counter clear
     - They cannot meet, because the bridge carries one access at a time. They
       act in the order of their frames. A clear between the low-half read and
       the high-half read clears the latch, so the high half reads zero.
   * - low-half read, then high-half read, across a wrap of the low half
     - The high half returns the bits latched by the low-half read, so the pair
       is the 32-bit value at the low-half read even if the low half wraps in
       between. A read of another counter in between does not change this
       counter's latch.
   * - ring access and a core reset
     - If ``rst_n`` falls before ring edge r + 8, where r is the ring edge of
       the header, the frame can return with error set. The access may have
       been performed before the reset took hold, and is never performed after
       it. If ``rst_n`` falls after ring edge r + 8, the frame returns normally
       and the reset then acts as usual. While the core is in reset, and until
       the bridge rejoins, every frame for this node returns with error set and
       nothing performed.
   * - ring access and a ring reset
     - See the Resets table. A frame that was inside the node is lost or leaves
       cut short, and a cut frame is not acted on by any node.
   * - track offered in the first cycle after the core reset ends
     - Not transferred. The reset clears the enable bits, so ``trks_ready``
       stays low until software sets the stream's enable bit. The stalled-cycle
       counter counts these cycles from edge h + 2 (see Counters).
   * - ring frame in the first cycle after the core reset ends
     - Served, or returned with error set and nothing performed. A frame whose
       first word arrives 8 ring cycles or more after ``rst_n`` rises is served.
   * - ring frame in the first cycle after the ring reset ends
     - Served normally if the ring reset lasted at least four ring cycles. The
       first cycle is the first ``ring_clk`` edge after ``ring_rst_n`` rises.
   * - track offered in the first cycle after the ring reset ends
     - Transferred under the normal ready rule. A ring reset does not touch the
       core.
   * - both resets at the same time
     - Each acts as in the Resets table. Send the first frame no earlier than 8
       ring cycles after the later release.
   * - broadcast write and per-tile write
     - They cannot meet, because the bridge carries one access at a time. They
       act in the order of their frames, and the later write decides the word
       of the tile that both name.
   * - two frames back to back, one idle cycle apart
     - Both are frames and both leave 12 cycles after they arrived, still one
       idle cycle apart. A frame for another node is forwarded as usual. If both
       are for this node, the second is served when the bridge has finished the
       first by the time its request is due, and otherwise returns with error
       set and nothing performed. A frame for this node whose first word
       arrives 12 ring cycles or more after the first word of a served frame is
       served.
   * - two frames with no idle cycle between them
     - A run of six words, which is not a frame. Both are forwarded unchanged
       and neither is acted on.

Tile
----

The tile registers every input at its port and drives every output from a
register. All its ports are on the short edge that faces the spine, and all are
timed on ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_valid``, ``in_data``
     - in
     - 1, 336
     - track
   * - ``out_valid``, ``out_data``
     - out
     - 1, 144
     - record, ``out_data`` zero while ``out_valid`` is low
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 7, 16
     - table access
   * - ``cfg_rdata``
     - out
     - 16
     - table read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains, ``scan_out`` zero in the RTL

In the top, the tile's ``rst_n`` comes from a register near the tile and is
released o_i cycles after the top's synchronized core reset (E0 = h + 3 + o_i),
with o = 0, 1, 2, 3, 5, 6, 7, 8 for tile i = 0 to 7 of the row.

Windows and latency
~~~~~~~~~~~~~~~~~~~

The parameter ``MULTIPLIERS`` (6 to 10, default 10) sets the number of MAC rows
and the initiation interval II = ceil(79 / MULTIPLIERS).

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - 6
     - 7
     - 8
     - 9
     - 10
   * - II
     - 14
     - 12
     - 10
     - 9
     - 8

Let E0 be the first edge at which the tile samples ``rst_n`` high after a
reset. The tile's windows start at the edges E0 + k x II for k >= 0. A track is
started when ``in_valid`` is sampled high at a window start, and ``in_valid``
and ``in_data`` are ignored at every other edge. A track started at edge n gives
``out_valid`` high, with its record on ``out_data``, as sampled at edge n + LT.
LT is a constant of ``MULTIPLIERS``, set by the RTL, and is at most 34 at 8 and
at 10 multipliers. ``out_data`` is zero at every edge at which ``out_valid`` is
low.

While ``rst_n`` is sampled low the tile starts nothing and drops every track in
flight. ``out_valid`` is low and ``out_data`` zero from the second edge after
the first edge at which ``rst_n`` is sampled low, until the first record of a
track started at or after E0. The table keeps its contents.

Table access
~~~~~~~~~~~~

A request is sampled at edge n when ``cfg_valid`` is high, and one request can
be sampled at every edge. With ``cfg_write`` high, ``cfg_wdata`` is written to
``cfg_addr``. With ``cfg_write`` low, the word at ``cfg_addr`` is on
``cfg_rdata`` as sampled at edge n + 2. ``cfg_rdata`` is zero at every other
edge. Addresses with bin 6 or 7 hold nothing: a write there is ignored and a
read returns zero.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - table write at edge n and a track started at or before edge n
     - The track uses either the old or the new value of the word.
   * - table write at edge n and a track started at edge n + 1 or later
     - The track uses the new value.
   * - table write at edge n and a read of the same word at edge n + 1 or
       later
     - The read returns the new value.
   * - track or table request at E0, the first edge after the reset
     - Served normally. A track at E0 starts the first window.
   * - table request while ``rst_n`` is sampled low
     - Served as at any other time. The table and its access port have no
       reset, so the table can be loaded while the tile is held in reset.
