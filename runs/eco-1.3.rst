Negative-variance change in metal
=================================

The change request of release 1.3 asks that a record with status bit 2 set
(S00 < 0 or S11 < 0) touch no correlator bin: its mask reads zero and status
bit 5 is set, and every other field stays the same. The RTL, the model, the
reference package, the vectors and the specification's entry change only in
``eco/negative_variance.patch``, which ``make eco-tree`` applies to a copy in
``build/eco/tree``. The routed tile of the 1.3 base takes the change in metal
alone, with spare cells that its base layers already hold
(``make tile-eco-final``, script ``flow/scripts/tile_eco_change.tcl``).

The figures below come from the 1.3 base and changed levels built from the
sources of commit 418af79 in a working build, not from a release run in a
clean clone, which is still to be made.

How the change is made
----------------------

Every bit of the record's mask and its empty flag is formed from the four
``eta_touch`` and the eight ``phi_touch`` registers of the bin unit. Clearing
the four eta touch bits of a flagged record therefore clears the mask and sets
the empty flag, and touches nothing else. The flip-flops hold QN only, so the
flag is the NAND of the QN outputs of the two sign bits
(``u_output.record_variance[17]`` and ``[53]``), and each eta touch output
feeds an OR with the flag whose output takes over every functional load. The
scan chain keeps the register's own output, so the chains do not change.

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Cell
     - Place (um)
     - Distance to its loads' centre (um)
     - Function
   * - ``spare_c03_nand2_0``
     - NAND2x1, LVT
     - (48.978, 5.940)
     - 5.19
     - the negative-variance flag
   * - ``spare_c03_or2_1``
     - OR2x2, LVT
     - (48.654, 5.940)
     - 2.94
     - eta touch 0 gated
   * - ``spare_c05_or2_0``
     - OR2x2, LVT
     - (50.814, 17.010)
     - 5.05
     - eta touch 1 gated
   * - ``spare_c03_or2_0``
     - OR2x2, LVT
     - (50.382, 5.940)
     - 2.56
     - eta touch 2 gated
   * - ``spare_c09_or2_0``
     - OR2x2, LVT
     - (50.976, 27.270)
     - 6.24
     - eta touch 3 gated

Eight functional loads moved from the touch registers to the gated nets. The
script frees each used spare and its tie net from dont_touch while it rewires
them, and holds them again after.

Nets rerouted
-------------

The script destroys the wires of the nets whose pins changed and routes them
again, incrementally, on M2 to M5. Detailed routing left no violation.
``scripts/eco_record.py`` compares the base's and the changed tile's routed
DEF, and sign-off's frozen check gives the same count.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - sign bits' outputs, which gain the NAND2 (``_00198_``, ``_00234_``)
     - 2
   * - eta touch outputs, which lose their functional loads and gain an OR2
       (``_04493_`` to ``_04496_``)
     - 4
   * - the flag (``eco_negative_variance``)
     - 1
   * - the gated touch bits (``eco_eta_touch_n_0`` to ``_3``)
     - 4
   * - tie nets of the three clusters whose spares were taken
       (``spare_c03_lo``, ``spare_c05_lo``, ``spare_c09_lo``)
     - 3
   * - every other net
     - 0

::

  eco_record: cells 50646, added 0, removed 0, moved 0, resized 0
  eco_record: 14 nets with new connections, 0 more nets with new wiring only
  eco_record: 5 spares used

Sign-off of the changed tile
----------------------------

``signoff/txp_tile_eco.toml`` includes the same locked limits as the base
tile, reads the patched tree's design file, and compares the layout with the
base's routed DEF under ``[frozen]`` (ports, clock tree, placement, base
layers, pins, pin order and outline). Its goals hold cells added, removed,
moved and resized to 0 and nets rerouted to 14.

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        6 of 6 items passed

Its report gives cells_added, cells_removed, cells_moved and cells_resized as
0 and nets_rerouted as 14. ``equiv`` proves the changed netlist against the synthesis of the patched RTL
(``make tile-eco-synth``), and ``rtl`` compares it with the patched RTL. The
first run failed only ``record``, because runs/signoff.csv had no row for the
new configuration yet.

.. list-table:: Timing before and after, ps
   :header-rows: 1

   * - Figure
     - Base
     - Changed
   * - tile setup at SS (sign-off)
     - +54.6
     - +54.6
   * - tile hold at FF (sign-off)
     - +7.0
     - +7.0
   * - worst setup path through the flag, SS
     - none
     - +569.9 (``record_variance[53]`` to ``out_data[120]``)
   * - worst hold path through the flag, SS
     - none
     - +154.8 (``record_variance[53]`` to ``out_data[143]``)
   * - worst setup path from ``eta_touch[0]`` to a mask bit, SS
     - +640.4
     - not the worst any more
   * - flat ``func``: setup at SS, hold at FF
     - +33.1, +7.5
     - +33.1, +7.5
   * - flat ``shift``: setup at SS, hold at FF
     - +161.9, +7.5
     - +161.1, +7.5
   * - clock insertion flat, SS
     - 503.9 to 544.4, spread 40.4
     - 503.9 to 544.4, spread 40.4
   * - tile power at its workload
     - 9.006 mW
     - 9.006 mW

The paths through the new gates have over half the period to spare, so the
change moves no sign-off figure. The path figures through the flag come from
an OpenSTA session on each level's final database and SPEF at SS; at FF they
were not read apart, and sign-off's hold at FF covers them.

The changed tile's abstract LEF (``make tile-eco-views``) is byte for byte the
base's, so its 536 pins, their shapes and their order are the base's.

What was not checked
--------------------

``make eco-scanflush`` traced, described and flushed the changed tile's four
chains alone and the top's twenty chains over it, and passed. Their STIL
descriptions equal the base's but for the first line, which names the
netlist. The changed tile's drc windows beyond sign-off's own draw (seed 0)
were not read in this session.
