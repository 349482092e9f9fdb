Release 1.0 run
===============

One ``make signoff SIGNOFF_ARGS=--record`` at commit 56a2b3b, on 2026-12-22
from 20:17 UTC, in a clean clone with an empty build folder and an empty home
folder. It rebuilt both levels from the RTL to GDS, ran the sign-off command at
both levels with ``--record``, the project's own checks and the hand-off, and
ended with exit 0 after 3,138 s (52 min 18 s). The layouts are the ones signed
off before at 71ae74f (tile) and 32a8ff5 (top): every recorded figure came out
the same, and ``runs/signoff.csv`` did not change.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile to GDS and views
     - setup +25.8 ps, hold +6.6 ps in the flow's final report; 0 of 1,120
       scripted registers off their slice at all 11 checkpoints; overflow 499
       (derated capacity only)
   * - ``signoff run signoff/txp_tile.toml --record``
     - SIGNOFF PASS txp_tile, 27 passed (433 s)
   * - top to GDS
     - overflow 386 (derated capacity only); tile pins at 300.7 to 302.8 ps (SS)
   * - ``signoff run signoff/txp_top.toml --record``
     - SIGNOFF PASS txp_top, 29 passed (2,358 s, drc the longest)
   * - scan flush with the STIL descriptions
     - tile 4 chains, top 20 chains: PASS
   * - flat timing
     - func SS setup +25.8 ps, FF hold +6.6 ps; shift SS setup +187.2 ps, FF
       hold +6.6 ps; 397,861 cells with 16 tile copies, no loaded net without
       parasitics
   * - clock insertion
     - SS 503.0 to 538.5 ps (spread 35.6 ps), FF 312.6 to 346.1 ps (spread
       33.5 ps) over 77,762 registers
   * - floorplan and scan targets
     - PASS at both levels
   * - SLVT share
     - tile 16.3% placed, 20.0% routed; top 0%
   * - hand-off
     - 20 files with checksums; view pins agree (534 tile, 1,045 top port
       bits); the view check fails on its two bad inputs

Lines from the top's report::

  PASS  mutants      2 of 2 items passed, 1625 s
          note: survivor 105 (control): rtl/top/txp_regs.sv:97: u_regs.counter[123] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)
  PASS  drc          3 of 3 items passed, 2358 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS txp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts of both reports are in ``txp_tile-signoff.txt`` and
``txp_top-signoff.txt``. Continuous integration on a clean clone of the same
commit passed in 1,076 s. The global route overflow stays open (see the
overflow record), and ``signoff run --release`` was not run, since its bars
allow nothing open.
