First synthesis: choosing MULTIPLIERS
=====================================

The tile was synthesized at every setting from 6 to 10 multipliers against
the SS Liberty (RVT and LVT, no SLVT), with a 943 ps clock, 28 ps setup
uncertainty and 5% derates, with registers kept as written. The setting whose
count comes nearest the planned 30,000 cells is fixed.

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - II
     - LT
     - cells
     - flip-flops
   * - 6
     - 14
     - 26
     - 14,966
     - 3,889
   * - 8
     - 10
     - 26
     - 17,169
     - 4,303
   * - 10
     - 8
     - 25
     - 19,997
     - 4,702

Counts at 7 and 9 were taken without kept registers only (15,352 and 17,703
cells). The scan swap replaces flip-flops one for one, so it does not change
the count; clock-tree and repair buffers come later.

Every setting is well below the planned size, because the multipliers map to
compact ASAP7 full adders and the table is plain flip-flops. 10 comes nearest,
so the partition is built with 10 multipliers, II = 8, LT = 25 and L = 28. The
throughput goal follows as 16,000 / 8 = 2,000 tracks per 1,000 cycles, which
the top's sign-off configuration adds to the specification's minimum of 1,600.

The worst path before placement is the one-cycle 18 x 18 multiplier
(``g_row[5].u_mac_row.operand_b[1]`` to ``product[26]``, -44 ps with ideal
clocks and fan-out wire loads); the two-word product form was not needed at
this stage.
