Top placement: return chain as links
====================================

The first top placement (commit bd7bcb4) met 943 ps at SS with +69 ps, but
its global route overflowed by 2,983 tracks over 2,805 gcell edges, all of it
in the spine. The wire counts across the spine showed up to 1,569 wires
between tiles 2 and 3 against a derated budget of 1,706, and the congestion
map put the hot spots in front of the mid-row and output registers.

Synthesis had folded the AND-OR chain of each half-row into one wide OR in
front of its register, so up to three raw 145-bit records of each row ran
along each half of the spine instead of one running sum.

The chain is now written as one link module beside each tile
(``txp_return_link``), and synthesis keeps the links apart, so each link is
placed at its tile and carries one sum onward. The top bench's workload and
gaps runs pass unchanged (2,000 tracks per 1,000 cycles, latency 28, spread
0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global route overflow, tracks
     - 2,983
     - 655
   * - gcell edges over
     - 2,805
     - 590
   * - wires between tiles 1 and 2 (spine)
     - 1,262
     - 969
   * - wires at the middle cut
     - 1,660
     - 1,423

The router reports free physical tracks on every edge that is over; the
overflow is against the derated capacity. The worst setup path after global
route is now a scan input (``scan_in[7]``) into tile 7, 470 um from the west
edge, at -103.5 ps: in ``func`` the input carries the full 424 ps budget and
crosses the die in one cycle. It is open for the back-end run.
