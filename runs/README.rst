Runs
====

One line for each run that reached a stage worth recording. Slacks are at
the slow corner (SS) unless marked, hold at the fast corner (FF), in ps.
Overflow is the global router's, in tracks. Area is the placed standard-cell
area in um2 (the top's own cells, tiles as macros). Each run that decided
something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - synthesis-multipliers
     - tile
     - a6f65b6
     - synthesis at 6 to 10 multipliers
     - -44 (ideal clocks)
     -
     -
     -
     -
     - 3,053 at 10
   * - tile-place-first
     - tile
     - 826accc
     - global and detailed placement
     - +7.5
     - 0
     - -42.7 (before repair)
     - not run
     - not run
     - 3,546
   * - top-place
     - top
     - bd7bcb4
     - global placement, global route estimate
     - +69 (placement), +17 (global route)
     - 0
     - +4.8
     - 2,983
     - not run
     - 2,153
   * - top-place-links
     - top
     - adf0b35
     - global placement, global route estimate
     - -103.5 (global route, scan_in into tile 7)
     - not recorded
     - not recorded
     - 655
     - not run
     - not recorded
   * - tile-route-first
     - tile
     - ac73a04
     - GDS, whole sign-off (FAIL on the bench's reset run)
     - +24.0 (sign-off)
     - 0
     - +8.2
     - 697 (derated capacity only)
     - 0
     - 3,866
   * - tile-route
     - tile
     - 79b0234
     - GDS, whole sign-off (all checks pass but record)
     - +39.1 (sign-off), +25.8 (flow)
     - 0
     - +6.3 (sign-off), +6.6 (flow)
     - 499 (derated capacity only)
     - 0
     - 3,836
   * - top-route
     - top
     - e67008b
     - GDS, whole sign-off (all checks pass but record)
     - +54.7 (sign-off), +46.9 (flow)
     - 0
     - +9.6 (sign-off)
     - 480 (derated capacity only)
     - 0
     - 2,227
   * - top-midrow-trials
     - top
     - d326afc
     - global route, two mid-row column placements
     - -40.6 and -43.7 (global-route estimate, unrepaired)
     - -1,050 and -1,248
     - +4.6 and +11.3 (estimate)
     - 675 and 447 (derated capacity only)
     - not run
     - 2,275 and 2,285 (design area less the tiles; 2,284 for the kept placement)
   * - signoff-rebuild
     - tile and top
     - ccc1f96
     - both levels rebuilt from an empty build folder to GDS, ``make signoff`` (SIGNOFF PASS at both levels)
     - tile +39.1, top +54.7 (sign-off)
     - 0
     - tile +6.3, top +9.6 (sign-off)
     - tile 499, top 480 (derated capacity only)
     - 0
     - tile 3,836, top 2,227
   * - top-ring-node-rebuild
     - top
     - 32a8ff5
     - GDS after the ring node's RTL change (71ae74f), whole sign-off with ``--record`` (SIGNOFF PASS)
     - +50.5 (sign-off), +40.9 (flow)
     - 0
     - +8.6 (sign-off), +9.5 (flow)
     - 386 (derated capacity only)
     - 0
     - 2,206
   * - tile-overflow-trials
     - tile
     - 12ee253
     - global route with repair, slice columns 8 and 12 sites apart, partial blockages of 50% and 30% over the register columns
     - +16.0, +14.2, +11.9, +16.5 (flow)
     - 0
     - +9.9, +9.7, +9.5, +9.7 (flow)
     - 602, 503, 556, 735 against 499 kept (derated capacity only)
     - not run
     - not recorded
   * - top-layer-trials
     - top
     - 32a8ff5
     - global route alone on the clock-tree database, broadcast buses and all tile data nets held to M4 to M7
     - not timed
     -
     -
     - 433 and 429 against 279 for the same router run with the planned layers
     - not run
     - 2,206
   * - release-1.0
     - tile and top
     - 56a2b3b
     - both levels rebuilt from an empty build folder to GDS, ``make signoff`` with ``--record`` (SIGNOFF PASS at both levels, own checks pass)
     - tile +39.1, top +50.5 (sign-off)
     - 0
     - tile +6.3, top +8.6 (sign-off)
     - tile 499, top 386 (derated capacity only)
     - 0
     - tile 3,836, top 2,206
   * - decap-trial
     - tile and top
     - 9f5a6f9 (worktree)
     - GDS with decap cells after global routing, plain fillers after detailed routing
     - tile +25.8, top +30.3 (flow)
     - 0
     - tile +6.6, top +10.9 (flow)
     - tile 499, top 985 (derated capacity only)
     - 0
     - tile 3,836, top 2,225
   * - release-1.1
     - tile and top
     - 4091fca
     - both levels rebuilt from an empty build folder to GDS, ``make signoff`` with ``--record`` (SIGNOFF PASS at both levels, own checks pass)
     - tile +39.1, top +40.7 (sign-off)
     - 0
     - tile +6.3, top +11.0 (sign-off)
     - tile 499, top 985 (derated capacity only)
     - 0
     - tile 3,836, top 2,225
   * - recovery-1.2
     - tile, and top where marked
     - working trees from 1b802d4 to 6411a36
     - tile from synthesis to the routed and extracted tile for each change, sign-off's power run on some (see the record)
     - tile +15.5 to +44.3 (check per corner)
     - 0
     - tile +6.7 to +11.5 (check per corner)
     - read on the kept layout only (779)
     - not run
     - tile 3,756 to 3,803
   * - release-1.2
     - tile and top
     - e3aec27
     - both levels rebuilt from an empty build folder to GDS, ``make signoff`` with ``--record`` (SIGNOFF PASS at both levels, own checks pass)
     - tile +50.9, top +31.9 (sign-off)
     - 0
     - tile +8.4, top +8.4 (sign-off)
     - tile 779, top 330 (derated capacity only)
     - 0
     - tile 3,758, top 2,234
   * - base-1.3
     - tile and top
     - 418af79, working build
     - both levels rebuilt with spare cells to GDS; sign-off of each (SIGNOFF PASS), flat timing, insertion, scan flush, floorplan and SLVT checks, ``make power-tiles``
     - tile +54.6, top +45.9 (sign-off); flat +33.1
     - 0
     - tile +7.0, top +9.9 (sign-off); flat +7.5
     - tile 574 as first noted (not traced to a log; the release runs give 680), top 1,623 (derated capacity only)
     - 0
     - tile 3,774, top 2,258
   * - eco-1.3
     - changed tile, and the top over it
     - 418af79, working build
     - the metal-only change on the routed base tile, its sign-off and the top's over it, flat timing and insertion, scan flush
     - tile +54.6 (sign-off); flat +33.1
     - 0
     - tile +7.0 (sign-off); flat +7.5
     - no new global route
     - 0
     - tile 3,774
   * - release-1.3-first
     - tile and top, base and changed
     - d463b77
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone: the four sign-offs (tile PASS, top PASS, changed tile PASS, changed top OPEN on frozen and goals), then stopped at ``make power-breakdown`` on the spare cells' open outputs (``release-1.3.rst``)
     - tile +54.6, top +45.9 (sign-off)
     - 0
     - tile +7.0, top +9.9 (sign-off)
     - tile 680, top 1,623 (derated capacity only)
     - 0
     - tile 3,774, top 2,258
   * - release-1.3-second
     - tile and top, base and changed
     - ed53f48
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, not ended at the session's stop: tile PASS, top PASS, changed tile PASS, changed top running; ``--release`` of the tile PASS and of the top PASS (``release-1.3.rst``)
     - tile +54.6, top +45.9 (sign-off); flat +33.1
     - 0
     - tile +7.0, top +9.9 (sign-off); flat +7.5
     - tile 680, top 1,623 (derated capacity only)
     - 0
     - tile 3,774, top 2,258
   * - release-1.3
     - tile and top, base and changed
     - 17b0aef
     - the release run: ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, 6,850 s, exit 0: tile PASS 27, top PASS 29, changed tile PASS 28, changed top OPEN 28 (frozen and goals, ``tool:`` items), every own check and the hand-off; then ``--release`` on each: tile PASS 28, top PASS 30, changed tile PASS 29, changed top FAIL 29 (frozen and goals) (``release-1.3.rst``)
     - tile +54.6, top +45.9 (sign-off); flat +33.1
     - 0
     - tile +7.0, top +9.9 (sign-off); flat +7.5
     - tile 680, top 1,623 (derated capacity only)
     - 0
     - tile 3,774, top 2,258
   * - arrivals-1.3
     - tile and top, base and changed
     - eada42c (layouts built at 8c773f7, whose design, flow and constraints are 17b0aef's)
     - rebuild to GDS for the clock arrivals of the integration notes: ``make top-insertion top-eco-insertion handoff``, scan flush, sign-off's clocks, power and frozen checks by ``--only`` (``release-1.3.rst``); every insertion figure of the release run reproduced
     -
     -
     -
     -
     -
     -
   * - drc-1.3
     - changed tile and changed top
     - d463b77 (layouts equal to ed53f48's and 17b0aef's)
     - sign-off's drc with further seeds (``drc-windows.rst``, Release 1.3)
     -
     -
     -
     -
     - 0 judged markers
     -
