Mulhouse-TXP release 1.2
========================

Release 1.2 is commit 6411a36. At that commit one ``make signoff`` in a clean
clone with an empty build folder rebuilt both levels from the RTL to GDS, gave
SIGNOFF PASS for ``txp_tile`` and ``txp_top`` against the locked limits, ran
the project's own checks and built the hand-off package. The commits after it
change only records and documents.

What changed since 1.1
----------------------

Release 1.2 recovers power and area. The outlines, the locked limits, the
ports and the behaviour at the ports are those of 1.1, and the locked benches
pass unchanged at 6, 8 and 10 multipliers.

* The tile's early port budgets follow from the built clock tree: -20 ps at
  the inputs and -35 ps at the outputs, in place of -40 and -65 ps (Tile port
  budgets). ``make top-insertion`` checks the offsets that the budgets assume
  and fails above them.
* The tile holds ``in_data`` at zero behind a port buffer at each pin outside
  the capture slot, so the wires and buffers behind the pins of the tiles
  that take no track stay still (RTL change 5f2910a).
* The tile's ``out_data`` register is clocked only to load a record and to
  clear it (RTL change d630e73).
* The tile's hold repair may use the delay cells HB3xp67 and HB4xp67, and the
  hold buffers that the routed tile shows to be spare at FF are removed before
  the final repair round. The ``out_data`` registers' branch of the tree is
  one buffer later, and registers that the tree leaves at the bottom of the
  insertion window get a delay on their leaf.
* The tile's floorplan takes the frozen outline, where it was sized from each
  build's synthesized area.
* The top splits a ``scan_en`` net that the design repair leaves with more than
  64 loads.
* ``make power-breakdown`` gives each level's power by group of cells, by net
  and by bus. ``runs/power-baseline.rst`` is the baseline of release 1.1, and
  ``runs/recovery-1.2.rst`` records every change that was tried, kept or not.

Figures
-------

Each figure is from the release run at e3aec27, against the release 1.1 run at
4091fca.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Target of this release
   * - power at the workload
     - 167.8 mW
     - 150.4 mW
     - at most 158 mW: met
   * - hold buffers per tile
     - 2,331
     - 974
     - at most 1,200: met
   * - tile placed cells
     - 23,804
     - 22,938
     - at most 22,800: missed
   * - tile setup at SS, hold at FF, sign-off
     - +39.1 ps, +6.3 ps
     - +50.9 ps, +8.4 ps
     - setup at least +15 ps
   * - top setup at SS, hold at FF, sign-off
     - +40.7 ps, +11.0 ps
     - +31.9 ps, +8.4 ps
     - setup at least +15 ps
   * - flat timing, ``func``: setup at SS, hold at FF
     - +25.8 ps, +6.6 ps
     - +23.2 ps, +7.4 ps
     - setup at least +15 ps
   * - flat timing, ``shift``: setup at SS, hold at FF
     - +189.9 ps, +6.6 ps
     - +293.5 ps, +7.4 ps
     -
   * - insertion, every register, SS
     - 505.0 to 541.1 ps
     - 494.6 to 536.2 ps
     - at most 590 ps, spread at most 100 ps
   * - insertion, every register, FF
     - 313.4 to 347.6 ps
     - 307.7 to 349.9 ps
     -
   * - static drop, top VDD / VSS
     - 1.32 % / 1.06 %
     - 0.90 % / 1.11 %
     - top 1.5 %
   * - static drop, tile VDD / VSS
     - 0.20 % / 0.19 %
     - 0.17 % / 0.17 %
     - tile 0.5 %
   * - SLVT share, tile placed / routed
     - 16.3 % / 20.0 %
     - 17.9 % / 24.5 %
     - at most 35 %
   * - decap, tile / top
     - 24.9 pF / 112.0 pF
     - 25.7 pF / 112.0 pF
     -
   * - global route overflow, tile / top
     - 499 / 985 tracks
     - 779 / 330 tracks
     - none (open)

The tile's placed-cell target is missed by 138 cells. Three changes aimed at
it: the early budgets from the built tree, the delay cells for hold repair and
the removal of spare hold buffers on the routed tile. The power recovery puts
672 cells at the tile's pin edge, 336 isolation gates and the 336 port buffers
that sign-off asks for in front of them, and that limits it.
``runs/recovery-1.2.rst`` gives every attempt with its figures.

The tile's global route overflow rose from 499 to 779 tracks: 290 of them lie
in the tile's lower left, where the isolation gates' wires leave the pin edge
for the port registers, beside the table words' clock leaves. Every such edge
keeps free physical tracks at the router's stop, and detailed routing is
clean. The top's fell from 985 to 330.

Contents
--------

The hand-off is that of release 1.1, from the new layouts. ``make handoff``
collects it into ``build/handoff``, with a SHA-256 checksum of every file:

.. list-table::
   :header-rows: 1

   * - View
     - ``txp_tile``
     - ``txp_top``
   * - layout
     - GDS
     - GDS, with the sixteen tiles merged
   * - abstract
     - LEF
     - LEF
   * - timing views
     - Liberty at SS, TT and FF
     - Liberty at SS, TT and FF
   * - netlist and parasitics
     - Verilog, SPEF
     - Verilog, SPEF
   * - constraints
     - SDC of ``func`` and ``shift``
     - SDC of ``func`` and ``shift``
   * - scan chains
     - STIL ``ScanStructures``, 4 chains
     - STIL ``ScanStructures``, 20 chains

The tile's port budgets changed, so a chip team that times the tile's views
against its own wiring finds the new early budgets in the tile's SDC. The
integration notes tell you how to connect, clock, feed and test the block.

Rebuilding
----------

Clone the repository and run ``make signoff`` (add ``SIGNOFF_ARGS=--record``
to renew ``runs/signoff.csv``). The build needs OpenROAD-flow-scripts with its
ASAP7 platform in ``$FLOW_HOME``, the kit in ``$PDK_ROOT``, Python 3, the
sign-off command ``signoff``, and the synthesis, layout, simulation and
equivalence tools that ``tools/README.rst`` lists with their versions. Runs
repeat exactly at the thread counts that the make files fix. Release 1.1 stays
buildable from its commit, 4091fca.

The release run
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - date
     - 2026-12-23
   * - commit
     - e3aec27, in a clean clone with an empty build folder and an empty
       home folder, with the lock check run
   * - command
     - ``make signoff SIGNOFF_ARGS=--record``
   * - wall time
     - 40 min 0 s (2,400 s), from 06:05 UTC
   * - ``txp_tile``
     - SIGNOFF PASS, 27 passed
   * - ``txp_top``
     - SIGNOFF PASS, 29 passed
   * - own checks
     - scan flush and STIL description of every chain, flat timing in both
       modes at SS and FF, clock insertion and skew at SS and FF with the
       offsets across the tile's edge, floorplan and scan targets, SLVT share
       of the placed and routed levels, decoupling report, power breakdown,
       hand-off view pins: all pass
   * - ``signoff run --release``
     - SIGNOFF PASS at both levels, run once more at the release commit in
       the same clone: ``txp_tile`` 28 passed, ``txp_top`` 30 passed, each
       with its figures held to ``runs/signoff.csv``

Two release runs before this one failed, at 9e6a09a (the tile's port buffers
and die area) and at 6411a36 (the top's static drop on VDD, 1.53 %). Each
fault was mended at its cause, and ``runs/release-1.2.rst`` records them.

The run's figures, with the specification's target of each, stand in the
README. The excerpts of both sign-off reports are in ``runs/``
(``txp_tile-signoff.txt`` and ``txp_top-signoff.txt``), and the run is
recorded in ``runs/release-1.2.rst``. Continuous integration (``bash
.ci/run`` on a clean clone, with an empty home folder) passed at e320955 in
17 min 22 s. The commits between the release commit and e320955 add the
extreme track bench (``make bench-extremes``), documents and records.

DRC
---

Sign-off's drc reads a drawn set of windows of about 10 um. After the release
run, further seeds were run on the release layouts, each in a run of its own.
Seeds 0 to 8 of the tile read all 66 of its windows. Seventeen seeds of the top
(0 to 11, 18, 24, 25, 28 and 50) read all 235 windows on the spine and 1,015
of its 1,269 windows. The 254 that were not read lie over the tile rows, where
the tiles' insides were read in full at the tile but the top's own shapes were
not. No run found a judged marker.
``runs/drc-windows.rst`` gives which seed read which window, and how the top's
later seeds were chosen.

What was not run
----------------

* ATPG and fault coverage. The scan chains are flushed, and the STIL files were
  read back by the project's own reader only, not by a test tool.
* The capture step of the scan sequence in the integration notes, which is
  derived from the constraints and not simulated.
* Antenna checks, since the kit has no antenna rules.
* A full LVS: the kit has no LVS deck, so sign-off traced the GDS's metal and
  vias to the cells' pins and extracted no device.
* A dynamic drop analysis, which no tool on this machine performs. The
  decoupling budget is a charge balance.
* The top's drop with one feed point a bump, which was run at release 1.1 only.
* DRC on 254 of the top's 1,269 windows, all over the tile rows. The tiles'
  insides there were read in full in the tile's own runs, but the top's shapes
  above and between the tiles in those windows were not read.
* The tile's power in the top's own workload: each tile counts with its own
  random-track run, so how busy each tile is at the top is not seen, and the
  saving of the ``in_data`` isolation in the tiles that take no track is not
  measured there.
* A complete proof of the tile's final netlist against the RTL: 334 of its
  14,267 compare points rest on 20,000 random cycles.

Open items
----------

* The tile's placed-cell target of 22,800 is missed at 22,938.
* Global route overflow against the router's derated capacity: tile 779, top
  330 tracks, one to three on single gcell edges that keep free physical
  tracks, with detailed routing clean. It stays in ``signoff/pending``.
* The tile holds 1.5 times its switched capacitance in decap, against a budget
  of ten times. Its two hottest squares on the pin edge hold none, since the
  port buffers and isolation gates fill the rows there.
* Mutant 31 of the top (tile 5's result flag 7 held at 0) survives sign-off's
  mutant check, since the top's workload raises no flag of result 7 in tile 5.
  The extreme track bench (``make bench-extremes``, added after the release
  commit at 9912975) catches it on the RTL by a record mismatch, but it probes
  the tiles' flag registers by hierarchy, so sign-off's mutant runs on the
  flattened netlist cannot use it.
* Control mutant 109 of the top (bit 27 of an event counter held at 0)
  survives sign-off's mutant check, since no bench run within its time reaches
  2^27 events. The project's counter bench catches it on the RTL.
* The top's IR figure (0.90 % on VDD, 1.11 % on VSS) assumes 16 um bumps on a
  50 um grid for each rail. Check it against the chip's bump map.
* The timing views leave out exceptions with ``-to`` or ``-through`` points,
  so the top's ``func`` view is tighter on ``scan_out`` than its SDC.
* ``scan_en`` is held by case analysis in both modes, so its own transitions
  are not timed. Switch it only with both clocks stopped.
