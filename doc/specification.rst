Mulhouse-TXP specification
==========================

Mulhouse-TXP is the track extrapolator and covariance-transport partition of
the trigger correlator. It takes tracks from the track finder on two streams,
extrapolates each track to the calorimeter face, transports its covariance to
that face as J C J^T + Q, and returns one record per track with the face
position, the 2x2 covariance, the correlator bins that the 3-sigma box touches
and a status word. The records leave in input order after a fixed latency.

The partition is built as two levels in ASAP7 at 943 ps. The tile
(``txp_tile``) does the arithmetic and is placed sixteen times. The top
(``txp_top``) deals the tracks to the tiles, collects the records, and runs the
register ring that loads the coefficient tables and reads the counters.

The RTL is frozen at commit 5fd629f. From then on every RTL change names the
report, review finding or failing test that asks for it.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Report
   * - 71ae74f
     - The ring node's stage arrays are each written by one ``always_ff``
       block; behaviour unchanged.
     - The bench's simulator reported a second writer of ``stage_data``
       beside an ``always_ff`` block, which SystemVerilog forbids.
   * - 5f2910a
     - The tile's input stage ANDs ``in_data`` with the window slot before
       the port registers, so that the bus behind the pins holds low outside
       the slot. The port registers capture only in the slot, so the outputs
       are unchanged.
     - The power baseline of release 1.1 (Power baseline of release 1.1,
       The tile's in_data): the 336 input and 1,288 hold buffers on
       ``in_data`` drew 12.5% of the tile's power, switching with every
       track on the stream.
   * - d630e73
     - The tile's ``out_data`` register is clocked through a clock gate that
       opens to load a record, to clear it one cycle later, and in reset. It
       holds zero between records, so the outputs are unchanged.
     - The power run of the layout at 23d0660 (Release 1.2, Recovery): the
       144 registers, on the free clock, drew 0.198 mW of clock-pin power and
       switched 0.006 mW, 2.1% of the tile.

This document is the reference for the RTL, the reference model and the
testbenches. Every number that verification needs is given here once. The
interface specification describes the same behaviour from the ports and
registers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - core clock
     - ``clk``
     - 943 ps in ``func``, 10 ns in ``shift``
     - tiles and all top logic except the ring node
   * - ring clock
     - ``ring_clk``
     - 20 ns in ``func``, 10 ns in ``shift``
     - ring node and the ring side of the bridge

The two clocks are asynchronous. Every register is clocked on the rising edge.
In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous active-low inputs
of the top. Each must be held low for at least four cycles of its own clock,
with the clock running. Each passes a two-stage synchronizer (``txp_reset_sync``) in its
own domain, and every register that needs a reset uses the synchronized reset
synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
Datapath and table registers have no reset, except the data registers of the
return path (see Return path).

A core reset alone:

* clears the dealers, the tile pipelines, the collectors, the counters and the
  control register's counter state, and drops every track in flight;
* holds ``trk0_ready`` and ``trk1_ready`` low from the second clock edge after
  the synchronized reset is asserted until the streams are enabled again
  (a track transferred in the two edges before is dropped);
* drives ``rec0_valid`` and ``rec1_valid`` low and ``rec0_data`` and
  ``rec1_data`` to zero from the second clock edge after the synchronized reset
  is asserted, until the first record of a track accepted after the reset;
* leaves the coefficient tables unchanged;
* can give a ring frame the error flag (see Ring bridge).

A ring reset alone returns the ring node to idle with ``ring_out_valid`` low,
drops the frames inside the node and drops a ring access pending across it.
The core logic, the tables and the counters are unchanged.

Track and record formats
------------------------

A track is 336 bits. All fields are 16-bit two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Symbol
   * - 15:0
     - q/pT
     - x0
   * - 31:16
     - phi0
     - x1
   * - 47:32
     - cot theta
     - x2
   * - 63:48
     - z0
     - x3
   * - 79:64
     - d0
     - x4
   * - 80 + 16k + 15 : 80 + 16k
     - covariance term k, in the order C00, C01, C02, C03, C04, C11, C12,
       C13, C14, C22, C23, C24, C33, C34, C44 (k = 0 to 14)
     - C
   * - 335:320
     - tag
     -

C is symmetric, so C(j,i) = C(i,j). phi0 is in turns, with one turn equal to
2^16 LSBs, so the field covers the full circle and wraps. The other fields are
in the track finder's units; the arithmetic below is exact in LSBs and needs no
physical scale.

A record is 144 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - face phi, 18-bit two's complement, wrapped to one turn
   * - 35:18
     - face eta, 18-bit two's complement
   * - 53:36
     - S00, 18-bit two's complement
   * - 71:54
     - S01, 18-bit two's complement
   * - 89:72
     - S11, 18-bit two's complement
   * - 121:90
     - bin mask, bit 8e + p for eta bin e and phi bin p
   * - 137:122
     - tag, copied from the track
   * - 143:138
     - status

Status bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - position saturated
     - P0 or P1 was clamped by sat18
   * - 1
     - covariance saturated
     - w, any M term or any S term was clamped by sat18
   * - 2
     - negative variance
     - S00 < 0 or S11 < 0
   * - 3
     - phi wrapped
     - the 18-bit position P0 lies outside -2^15 to 2^15 - 1
   * - 4
     - beyond last edge
     - \|cot theta\| is above the edges of bins 0 to 5
   * - 5
     - empty mask
     - the bin mask is zero

Coefficient table
-----------------

Each tile holds a table of 6 bins x 16 words x 16 bits (1,536 flip-flops). A
word is addressed by the 7-bit tile address ``{bin[2:0], word[3:0]}``.
Addresses with bin 6 or 7 hold nothing: a write there is ignored and a read
returns zero.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
     - Format
   * - 0 to 4
     - J00 to J04
     - signed, 14 fraction bits
   * - 5 to 9
     - J10 to J14
     - signed, 14 fraction bits
   * - 10, 11, 12
     - m00, m01, m11
     - signed
   * - 13
     - face phi offset o0, in face phi LSBs
     - signed
   * - 14
     - face eta offset o1, in face eta LSBs
     - signed
   * - 15
     - upper \|cot theta\| edge of the bin
     - unsigned

|eta| bin rule
~~~~~~~~~~~~~~

Let a = \|x2\| as a 17-bit unsigned number (\|-32768\| = 32768). The track
uses the first bin b, in the order 0 to 5, whose edge word satisfies
a <= edge(b), compared as unsigned numbers. If no bin qualifies, the track uses
bin 5 and status bit 4 is set. The edges need not increase.

Arithmetic
----------

Every multiplication is a signed 18 x 18 product of 18-bit operands, kept at
its full 36 bits. A 16-bit value is sign-extended to 18 bits to become an
operand. Every sum is accumulated at 40 bits; no sum in this section can
overflow 40 bits. Two functions turn a sum v into a stored 18-bit result:

* rnd(v, r) = floor((v + 2^(r-1)) / 2^r), rounding half up;
* sat18(u) = u clamped to -2^17 to 2^17 - 1.

With J, m and o the words of the track's bin, and C taken as the symmetric
5x5 matrix:

.. list-table::
   :header-rows: 1

   * - Result
     - Definition
     - Products
   * - position P_a, a = 0, 1
     - sat18(rnd(o_a * 2^14 + sum over j of J_aj x_j, 14))
     - 10
   * - w
     - sat18(rnd(x0 * x0, 13))
     - 1
   * - Q_ab, ab = 00, 01, 11
     - w * m_ab, kept at 36 bits
     - 3
   * - M_aj, a = 0, 1, j = 0 to 4
     - sat18(rnd(sum over k of J_ak C_kj, 14))
     - 50
   * - S_ab, ab = 00, 01, 11
     - sat18(rnd(sum over j of M_aj J_bj + Q_ab, 14))
     - 15

That is 79 products a track. In every product one operand is a 16-bit word
(x, C, J or m) and the other is at most 18 bits, so the extreme products are
-2^17 x -2^15 and (2^17 - 1) x -2^15. w is a rounded square and never
negative. A dot product may be split over two MAC rows; the second row then
continues from the first row's 40-bit sum, which gives the same result as one
row.

Face position
~~~~~~~~~~~~~

face eta is P1. face phi is P0 wrapped to one turn: its low 16 bits taken as a
signed number and sign-extended to 18 bits. Status bit 3 is set when the
saturated P0 lies outside -2^15 to 2^15 - 1. A clamped P0 therefore also sets
bit 3, and a clamped P1 lies outside every eta bin and also sets bit 5.

Half-widths
~~~~~~~~~~~

The ellipse unit gives the 3-sigma half-widths h_phi from the saturated S00
and h_eta from the saturated S11 with the function hw(v):

* If v <= 0, hw(v) = 0.
* Otherwise let k be the smallest even number, from 0 to 16, for which
  u = v * 2^k is at least 2^15 (u is then below 2^17). Let i = floor(u / 2^11),
  from 16 to 63, and let T(i) be the integer nearest to sqrt((2i + 1) * 2^18).
  Then hw(v) = floor(3 * T(i) / 2^(4 + k/2)).

T(i) is a 48-entry constant table (T(16) = 2,941, T(32) = 4,128,
T(63) = 5,770). hw is at most 1,081.

Bin mask
~~~~~~~~

There are 8 phi bins p = 0 to 7 and 4 eta bins e = 0 to 3. They overlap their
neighbours, and the phi bins wrap around the circle.

* phi bin p has its centre at c_p = p * 8,192, taken modulo 2^16 as a signed
  16-bit number, and a half-width of 5,120. It is touched when
  \|wrap16(face_phi - c_p)\| <= 5,120 + h_phi, where wrap16(d) is d modulo
  2^16 taken as a signed number from -2^15 to 2^15 - 1, and \|-2^15\| = 2^15.
* eta bin e has its centre at c_e = -6,144 + 4,096 * e and a half-width of
  2,560. It is touched when \|face_eta - c_e\| <= 2,560 + h_eta.
* Bit 8e + p of the mask is set when both eta bin e and phi bin p are touched.

Status bit 5 is set when the mask is zero.

Tile
----

Ports
~~~~~

All tile ports are on the short edge that faces the spine. The tile registers
every input at its port and drives every output from a register.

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
     - record; ``out_data`` is zero while ``out_valid`` is low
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
     - four scan chains; ``scan_out`` is zero in the RTL

The parameter ``MULTIPLIERS`` (6 to 10, default 10) sets the number of MAC
rows. The initiation interval is II = ceil(79 / MULTIPLIERS): 14 at 6, 12 at 7,
10 at 8, 9 at 9 and 8 at 10.

Windows
~~~~~~~

Let E0 be the first clock edge at which the tile samples ``rst_n`` high after a
reset. The tile's windows start at the edges E0 + k * II, k >= 0. A track is
started when ``in_valid`` is sampled high at a window start. ``in_valid`` at
any other edge is ignored. While ``rst_n`` is sampled low the tile starts
nothing, and every track in flight is dropped.

Latency
~~~~~~~

A track sampled at edge n gives ``out_valid`` high, with its record on
``out_data``, as sampled at edge n + LT, where LT is a constant of
``MULTIPLIERS``. LT is at most 34 at 8 and at 10 multipliers. The value of LT
for each setting is listed in the table of the section Latency budget.

Pipeline and schedule
~~~~~~~~~~~~~~~~~~~~~

The 79 products of a track form 16 dot-product jobs: P0 and P1 (5 products,
with the offset preloaded), w (1), M00 to M14 (10 jobs of 5) and S00, S01 and
S11 (5 products of M and J, then w times m). The jobs are laid end to end over
the MAC rows in a fixed order for each setting, II slots to a row, so a job
that runs past the end of row r continues on row r + 1 in the next window,
starting from row r's sum. Every accumulator starts at 2^13 (P at
o * 2^14 + 2^13), so the round unit drops 14 bits and clamps; the w product
uses 2 * x0 as one operand, which makes rnd(x0 * x0, 13) the same 14-bit
rounding.

With n the edge that starts a track, a product in slot t of the track's
schedule loads its operands at edge n + 3 + t, its product register at
n + 4 + t and its accumulator at n + 5 + t. A result register loads at
n + 6 + t for the job's last product, and an S product can read it from slot
t + 4. P, w and M start in the track's first window. Each S job is delayed by
whole windows until its operands are ready, so the S phase of one track
overlaps the M phase of the next. J, m and the offsets are held in two copies
that move on once a window; x and C come from the port register in the first
window and from one hold copy after it.

The record stage loads one edge after the last S result, the half-widths and
bin distances one edge later, the bin touches one more, and the output
register four edges after the last S result.

Table access
~~~~~~~~~~~~

A request is sampled at edge n when ``cfg_valid`` is high. With ``cfg_write``
high, ``cfg_wdata`` is written to ``cfg_addr``; a track started at or after
edge n + 1 sees the new value. With ``cfg_write`` low, the word at
``cfg_addr`` is on ``cfg_rdata`` as sampled at edge n + 2. ``cfg_rdata`` is
zero at every other edge. A write to a table word while a track of that tile is
in flight gives that track either the old or the new value of the word. The
table and its access port have no reset, and access goes on while the tile is
held in reset.

Top
---

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - west, at the spine
   * - ``trk0_valid``, ``trk0_data``, ``trk1_valid``, ``trk1_data``
     - in
     - 1, 336
     - clk
     - west
   * - ``trk0_ready``, ``trk1_ready``
     - out
     - 1
     - clk
     - west
   * - ``rec0_valid``, ``rec0_data``, ``rec1_valid``, ``rec1_data``
     - out
     - 1, 144
     - clk
     - east
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - north
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - north
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - north
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 20
     -
     - west
   * - ``scan_out``
     - out
     - 20
     -
     - east

Scan chain c of the top, for c = 0 to 15, runs through the four chains of
tile c in order. Chains 16 to 18 hold the top's core-clock registers and chain
19 its ring-clock registers. In the RTL ``scan_out`` is zero.

Track streams
~~~~~~~~~~~~~

A track is transferred on stream s at an edge where ``trks_valid`` and
``trks_ready`` are both sampled high. ``trks_ready`` is driven from a register.
Stream 0 is dealt to tiles 0 to 7 (the north row) and stream 1 to tiles 8 to
15 (the south row); below, tile i of a row means tile i or tile 8 + i.

The dealer of each row deals the transferred tracks to tiles 0, 1, ..., 7, 0,
... in turn, starting with tile 0 after a core reset. It raises ``trks_ready``
for an edge only when the tile next in turn will be at a window start as the
track reaches it, and only while the stream's enable bit is set and the core is
out of reset. A transferred track is therefore never held in a queue.

Tile reset offsets
~~~~~~~~~~~~~~~~~~

The top releases the reset of tile i of each row o_i cycles after its own
synchronized core reset is released, with o = 0, 1, 2, 3, 5, 6, 7, 8 for
i = 0 to 7. A track transferred at edge t reaches the port of tiles 0 to 3 at
edge t + 1 and that of tiles 4 to 7 at edge t + 2 (after the mid-row stage), so
at full rate a row accepts tracks in eight consecutive cycles out of every II,
and the partition sustains 16 / II tracks a cycle (1.6 at 8 multipliers).

Return path
~~~~~~~~~~~

Each row returns its records on an AND-OR chain beside the tiles. Each tile's
``out_data`` is ANDed with its ``out_valid`` where it joins the chain. The
records of tiles 0 to 3 pass a mid-row register, and the chain ends in the
output register at the east edge that drives ``recs_valid`` and ``recs_data``.
At most one valid record is on a chain in any cycle. Every data register of the
return path loads on its incoming valid or its own valid, so it loads zeros once
after each record, and is cleared to zero by the core reset. ``recs_data`` is
zero whenever ``recs_valid`` is low. There is no ready: the receiver takes a
record in every cycle.

Latency budget
~~~~~~~~~~~~~~

A track transferred at edge t leaves as a record sampled high on
``recs_valid`` at edge t + L, with L = LT + 3: the port register, the mid-row
stage (on the way in for tiles 4 to 7, on the way out for tiles 0 to 3) and the
output register. L is the same for every track, at any traffic pattern, and is
at most 40.

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - II
     - LT
     - L
     - tracks per 1,000 cycles
   * - 6
     - 14
     - 26
     - 29
     - 1,142
   * - 7
     - 12
     - 25
     - 28
     - 1,333
   * - 8
     - 10
     - 26
     - 29
     - 1,600
   * - 9
     - 9
     - 25
     - 28
     - 1,777
   * - 10
     - 8
     - 25
     - 28
     - 2,000

The partition is built with 10 multipliers, the setting whose first synthesis
came nearest the planned 30,000 cells a tile. Its throughput goal is therefore
2,000 tracks per 1,000 cycles and its latency 28 cycles.

The requirements' cell counts are estimates made before any synthesis: about
30,000 cells a tile, 13,000 for the top's own logic and about 493,000 placed in
all. At 10 multipliers the design is smaller, and its planned size is what
synthesis gives: 18,955 cells a tile and 9,886 for the top's own logic. Placed
and routed, a tile holds 23,804 cells and the top's own logic 16,981, so the
partition places 397,845 cells in all (sixteen tiles and the top, without taps
and fillers). The growth from synthesis to routing is mostly hold buffers,
repeaters and port buffers. The design is neither padded nor cut to meet the
estimate.

Register ring
-------------

The ring carries 16-bit words with a valid flag, in the ring clock domain. A
frame is a run of exactly three valid words: header, address and data. Frames
are separated by at least one idle cycle.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - write (1) or read (0)
   * - 10
     - done: the addressed node has acted on the frame
   * - 9
     - error: the access was not performed, or not confirmed
   * - 8:0
     - forwarded unchanged

The node delays every word by exactly 12 ring cycles from ``ring_in`` to
``ring_out``: a word sampled at ring edge r is driven from the output register
so that it is sampled at ring edge r + 12. ``ring_out_data`` is zero when
``ring_out_valid`` is low. The node takes the cycles it spends in reset as idle.

A run is a frame when the cycle before its first word was idle, it has exactly
three words and the cycle after it is idle. The node forwards every run that is
not a frame unchanged. For a frame:

* with a hop count other than zero, it forwards the frame with the hop count
  reduced by one and does nothing else;
* with a hop count of zero and done set, it forwards the frame unchanged;
* with a hop count of zero and done clear, it acts on the frame: it passes the
  access to the core side, sets done, and, for a read, replaces the data word
  with the read value. If the core side has not answered by the time the
  header leaves the node, error is set as well as done, and for a read the
  data word is forwarded unchanged.

Ring bridge
~~~~~~~~~~~

The bridge passes one access at a time from the ring node to the core side
with a toggle request and acknowledge and held request and response registers.
For a header sampled at ring edge r, the node samples the idle that follows the
frame at r + 3 and toggles the request at r + 6, but only when the bridge is
joined and idle. Otherwise the frame gets done and error at once and nothing
is performed. An access acts at one ``clk`` edge between ring edges r + 6 and
r + 8 of its frame; which edge is free. The core side answers about 9 core
cycles after the toggle, well inside the node's deadline: the answer must
reach the node's first synchronizer stage by ring edge r + 8, so that the
header, loaded into the output register at r + 11, carries its flags.

Each reset is carried into the other domain and held there until that domain
acknowledges it. While either reset, or its carried copy, is active, both sides
clear their toggles and the values they have seen, ignore toggle changes, and
the bridge is not joined. The rules that follow:

* A frame whose error flag is clear was performed exactly once.
* A core reset whose ``rst_n`` falls before ring edge r + 8 of a frame can
  give it the error flag. The access may have been performed before the reset
  took hold. It is never performed after the reset.
* A ring reset that starts while an access is pending loses the frame. The
  access may have been performed before the reset took hold. It is never
  performed after the reset.
* After a ring reset of at least four ring cycles, a frame whose first word is
  sampled at the first ring edge after the reset ends is served normally.
* After a core reset ends, the bridge rejoins within 8 ring cycles. A frame
  whose first word arrives earlier may return the error flag, without the
  access. A frame whose first word arrives later is served.

Register map
~~~~~~~~~~~~

Addresses are 16 bits. Unlisted addresses read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - control
     - read, write
     - bit 0 stream 0 enable, bit 1 stream 1 enable, both 0 after a core
       reset; bit 2 counter clear, writing 1 clears every counter and every
       latched high half, and reads 0
   * - 0x0001
     - status
     - read
     - bit 0 stream 0 has tracks in flight, bit 1 stream 1 has tracks in
       flight (tracks transferred minus records sent, two core cycles late;
       a counter clear does not change it)
   * - 0x0010 + 8s + 2c
     - counter c of stream s, low half
     - read
     - bits 15:0; the read latches bits 31:16 for the high half
   * - 0x0011 + 8s + 2c
     - counter c of stream s, high half
     - read
     - the bits 31:16 latched by the last read of the low half
   * - 0x1000 + 128i + a
     - table word a of tile i
     - read, write
     - i = 0 to 15, a as in Coefficient table
   * - 0x1800 + a
     - table word a of every tile
     - write
     - writes all sixteen tables at once; a read returns zero without a tile
       access

The counters are 32 bits and wrap. c = 0 counts tracks transferred, 1 records
sent, 2 cycles in which ``trks_valid`` was high and ``trks_ready`` low, and 3
records with status bit 0 or 1 set. A counter clear in the same cycle as an
increment wins. The core reset clears the counters, the latched halves and the
control register.

Software disables a stream and waits for its status bit to clear before it
reloads that stream's tables.

Physical targets
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - core clock insertion, from the top's ``clk`` port to every register of
       both levels, at SS and FF
     - at most 590 ps
   * - spread of those arrivals (one window over both levels, measured flat)
     - at most 100 ps
   * - arrival windows at SS
     - tile ``clk`` pins 280 to 320 ps, tile registers 200 to 240 ps after
       their pin, every register 490 to 580 ps
   * - SLVT cells at each level
     - at most 35% of the cells
   * - static IR drop
     - 0.5% in the tile and 1.5% at the top, 2% in all
   * - tile outline
     - 2:1, at 58% starting utilization
   * - channels between neighbouring tiles
     - at most 12 um
   * - routing layers
     - tile M1 to M5 with supply straps on M5; top M1 to M7, M8 and M9 for
       supply
   * - scripted MAC-row registers off their slice, after detailed placement
       and after every repair step
     - none

The floorplan document derives the die, the spine and the clock plan from
these targets.
