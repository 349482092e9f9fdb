Tile parasitics read twice onto one net in the flat timing
==========================================================

The flat timing of both levels (``make top-flat``) reads the top's SPEF and
then the tile's, once for each of the sixteen tile copies by the copy's path.
On the layout of commit 32a8ff5 its log warns, for 48 nets, that the tile's
SPEF holds several entries for the net and that they are summed. Each tile
copy gives three of them, named by the top.

.. list-table::
   :header-rows: 1

   * - Tile copy
     - Nets
   * - ``g_row[0].g_tile[0]`` to ``g_tile[7]``
     - ``_05267_``, ``_05431_``, ``_05103_``, ``_04939_``, ``_04775_``,
       ``_04611_``, ``_04447_``, ``_04283_``, each with the next two numbers
   * - ``g_row[1].g_tile[0]`` to ``g_tile[7]``
     - ``_04119_``, ``_03955_``, ``_03791_``, ``_03627_``, ``_03463_``,
       ``_03299_``, ``_03135_``, ``_02971_``, each with the next two numbers

Cause
-----

The tile has four scan chains, and the top joins them into one chain through
each tile: the tile's ``scan_in`` takes ``{tile_scan_out[C][2:0],
scan_in[C]}``. Each of the 48 nets is such a link, from ``scan_out[i]`` of a
tile to ``scan_in[i+1]`` of the same tile, with no cell of the top on it.
Inside the tile, ``scan_out[i]`` (from its output or hold buffer to the pin)
and ``scan_in[i+1]`` (from the pin to its input buffer) are two nets, and the
tile's SPEF has one ``*D_NET`` for each. Once the timer links the hierarchy,
both tile nets and the top's wire between the pins are one net, and two
sections of the tile's SPEF land on it.

The tile's SPEF itself has no duplicate. The flow's final stage extracts the
routed tile and writes it, 25,752 ``*D_NET`` sections, none of them for a net
named twice. A timer that reads the tile alone finds nothing to sum: ``sta``
on the tile's netlist and SPEF gives no warning, and ``_02971_`` of the tile
(1.613 fF) is its section's total.

Figures
-------

The three pieces are distinct parts of one wire. In every one of the 48 nets
the flat net's wire capacitance equals the tile's two sections plus the top's
section to within 2 aF. Reading the tile's SPEF alone gives the two tile
pieces, and reading the top's alone gives the top's piece. The tile pieces
are the same in every copy; the top's wire differs with the tile's place.

.. list-table:: Wire capacitance in fF, SS corner
   :header-rows: 1

   * - Link
     - tile ``scan_out[i]``
     - tile ``scan_in[i+1]``
     - top wire, 16 copies
     - flat net, summed
     - sign-off extraction, same pieces
   * - 0 to 1
     - 0.429
     - 0.612
     - 0.165 to 0.278
     - 1.206 to 1.319
     - 1.103 to 1.243
   * - 1 to 2
     - 0.514
     - 0.456
     - 0.197 to 0.330
     - 1.167 to 1.300
     - 1.066 to 1.198
   * - 2 to 3
     - 0.318
     - 0.242
     - 0.189 to 0.365
     - 0.750 to 0.925
     - 0.657 to 0.837

For ``g_row[1].g_tile[7]``, link 0 to 1: 0.169382 + 0.428838 + 0.612155 =
1.210375 fF, which is what the flat timing reads on ``_02971_``.

Sign-off extracts both levels afresh. The flat figures lie 6 to 14% above
the sum of its pieces for the same nets, as the flow's extraction does for
every net: the flow's SPEF of the tile totals 38.40 pF against sign-off's 35.01 pF (9.7%
more), and the top's 124.26 pF against 115.60 pF (7.5% more). The summed
figure is therefore the right parasitic of these nets at the flow's
extraction, with no piece counted twice and none left out, and no script needs
a change. The warning will stay as long as the top links a tile's chains by a
wire with no cell of its own.

``sta`` given the same flat read also sums the pieces, without a warning. It
gives the same figure for links 1 to 2 and 2 to 3, and 0.017 fF less on
link 0 to 1 (1.194 fF on ``_02971_`` and 1.217 fF on ``_05267_``, the two
copies compared). The difference is exactly the one coupling capacitor of the
tile's ``scan_in[1]`` section that sits at the pin's own node.

Not checked: whether the timer joins the three RC trees at the tile pins or
lumps the later sections, which changes the delay along the link but not its
load. These links are scan paths, and every flat run met timing (worst hold
+6.6 ps at FF, worst setup +25.8 ps at SS).

The reads were run in a scratch folder on the built files: the flat read of
``scripts/flat_timing.tcl`` with the top's SPEF, the tile's, or both, each
followed by ``report_net`` on the 48 nets, and the same in ``sta``.
