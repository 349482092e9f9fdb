# Mulhouse-TXP

Mulhouse-TXP is the track extrapolator and covariance-transport partition of a
trigger correlator ASIC. It takes tracks from the track finder on two
valid/ready streams of 336 bits, extrapolates each track to the calorimeter
face, transports its 5x5 covariance to that face as J C J^T + Q, and returns a
144-bit record per track, in input order after a fixed 28 cycles: face phi and
eta, the 2x2 covariance, the mask of the 32 correlator bins that its 3-sigma box
touches, the tag and a status word. It is built in ASAP7 at 943 ps as sixteen
placements of one hardened tile (`txp_tile`, 10 MAC rows of 18x18 multipliers)
under a top (`txp_top`) that deals the tracks, collects the records and runs
the register ring that loads the coefficient tables and reads the counters.

<img src="runs/txp_top.png" alt="txp_top layout" width="480"> <img src="runs/txp_tile.png" alt="txp_tile layout" width="120">

## Release 1.3

Release 1.3 adds spare cells to the base layers of both levels and makes the
first functional change in metal alone: a record whose status bit 2
(negative variance) is set touches no correlator bin, so its mask is zero and
its status bit 5 is set. The base keeps the locked RTL of 1.2. The change is
the patch [eco/negative_variance.patch](eco/negative_variance.patch), which
`make eco-tree` applies to a copy, and the routed base tile takes it with five
of its spare cells and 14 rerouted nets, no cell added, moved, resized or
removed ([runs/eco-1.3.rst](runs/eco-1.3.rst)). The notes are in
[doc/release-1.3.rst](doc/release-1.3.rst), the release run's record in
[runs/release-1.3.rst](runs/release-1.3.rst), and the spare plan in the
floorplan document's Spare cells section. The integration notes,
[doc/integration.rst](doc/integration.rst), describe the 1.3 hand-off: its
clock arrivals at SS, TT and FF (read on a rebuild at eada42c with
`make top-insertion`), power, measured results, spare cells, record change
and pending rows.

Release 1.3 is commit 17b0aef. At that commit one
`make signoff SIGNOFF_ARGS=--record`, in a clean clone with an empty build
folder and an empty home folder, rebuilt both levels of the base from the RTL
to GDS, made the change on the routed base tile, ran the sign-off command on
all four configurations and the project's own checks, and built the hand-off
of the changed levels. It started on 2026-12-24 at 03:45 UTC, ran for
1 h 54 min 10 s and exited 0. Then `signoff run --release` ran once on each
configuration in the same clone, one after the other:

| Configuration | `make signoff SIGNOFF_ARGS=--record` | `signoff run --release` |
|---|---|---|
| `signoff/txp_tile.toml`, base tile | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed (`record` 15 of 15 figures as recorded) |
| `signoff/txp_top.toml`, base top | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed (`record` 18 of 18) |
| `signoff/txp_tile_eco.toml`, changed tile | SIGNOFF PASS, 28 passed (frozen 7 of 7, goals 6 of 6) | SIGNOFF PASS, 29 passed (frozen 7 of 7, goals 6 of 6, `record` 15 of 15) |
| `signoff/txp_top_eco.toml`, changed top | SIGNOFF OPEN, 28 passed; open: frozen and goals, pending as `tool:` items | SIGNOFF FAIL, 29 passed; failed: frozen and goals, the same `tool:` items (a release run takes no pending item) |

The changed top is not signed off. Sign-off's frozen check stops with
"frozen.start is the final layout itself": the top over the changed tile keeps
every cell, place and wire of its own, so its DEF is the base top's byte for
byte, which is what the change must give, and the check refuses a start whose
content is the final layout's. A start from the base top's database cannot be
read either (the router writes database schema 0.139, sign-off reads up to
0.129). The goals of the change read the figures that the frozen check
measures, so they stay open with it. The three rows in `signoff/pending` say
so, with reasons that start with `tool:`. `make eco-top-unchanged` stands in:
it finds no cell and no net of the top changed against the base's DEF, and it
fails on the changed tile, whose wiring differs from its base. The check was
tried again in this release run, and twice more on 2026-12-24 with signoff
1.6d (`runs/txp_top_eco-frozen-retry.txt`), and gave the same refusal each time. Issue 18 asks for
SIGNOFF PASS on all four configurations, so it stays open on this item alone.

Two earlier release runs, at d463b77 and ed53f48, built the same layouts:
the final DEF files of all four levels are equal byte for byte, the GDS files
hold the same shapes (KLayout's layout comparison), and every other hand-off
file is equal byte for byte. The first stopped at a fault of the power
breakdown script, which ed53f48 mends; the second was stopped unfinished by the
end of a session ([runs/release-1.3.rst](runs/release-1.3.rst)).

<img src="runs/txp_top_spares.png" alt="txp_top placed cells, spares in red" width="480"> <img src="runs/txp_tile_spares.png" alt="txp_tile placed cells, spares in red" width="120">

| Figure | Release 1.2 (e3aec27) | 1.3 base | 1.3 changed |
|---|---|---|---|
| spare cells, tile / top | none | 357 in 21 clusters / 238 in 14 clusters (1.6% / 1.4%), tie cells included | 5 of the tile's used |
| tile placed cells, the design's own | 22,938 (target at most 22,800, missed) | 22,714 (met), 23,071 with spares | the same |
| hold buffers per tile | 974 | 737 | 737 |
| top placed cells, the design's own | 17,045 | 17,018, 17,256 with spares | the same |
| tile setup SS / hold FF | +50.9 / +8.4 ps | +54.6 / +7.0 ps | +54.6 / +7.0 ps |
| top setup SS / hold FF | +31.9 / +8.4 ps | +45.9 / +9.9 ps | +45.9 / +9.9 ps |
| flat `func` setup SS / hold FF | +23.2 / +7.4 ps | +33.1 / +7.5 ps | +33.1 / +7.5 ps |
| flat `shift` setup SS / hold FF | +293.5 / +7.4 ps | +161.9 / +7.5 ps | +161.1 / +7.5 ps |
| insertion, every register, SS | 494.6 to 536.2 ps | 503.9 to 544.4 ps | the same |
| power at the workload | 150.4 mW | 150.0 mW (tile 9.006 mW, of it 0.0004 mW in spares) | 150.0 mW (tile 9.006 mW) |
| power, each tile at its own activity in the top's workload (`make power-tiles`) | 46.4 mW | 46.1 mW | not run |
| static IR, top VDD / VSS | 0.90% / 1.11% | 0.88% / 1.02% | 0.88% / 1.02% |
| top mutants, all / control | 29 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 19 of 20 |
| global route overflow, tile / top | 779 / 330 | 680 / 1,623 (open; see the release notes) | no new global route |
| DRC windows read, tile / top spine | 66 of 66 / 235 of 235 | seed 0 only | tile 66 of 66 (seeds 0 to 6 and 8) / spine 235 of 235 (seeds 0 to 6, 8, 10, 11, 16, 18, 24 and 33); no judged marker ([runs/drc-windows.rst](runs/drc-windows.rst)) |
| change: nets rerouted, cells changed | | | 14, none |

Every 1.3 figure comes from the release run at 17b0aef: its four sign-offs and
the project's checks in the same `make signoff`. The changed tile's power by
group was read by hand with `scripts/power_breakdown.py` on that run's
sign-off table: 9.006 mW, of it 0.0005 mW in its 357 spares, 331 of them with
every output open. The drc draws beyond seed 0 ran on the build folder of the
run at d463b77, whose layouts are those of 17b0aef.

Continuous integration (`bash .ci/run` on a clean clone, with an empty home
folder) passed on a clean clone of 2175e2f, the first records commit after
17b0aef, in 19 min 51 s, and on a clean clone of 7ad37cd in 23 min 38 s, over
the 20-minute aim with the same checks; the commits after 17b0aef change only
records, documents, the Makefile's list of drc seeds and the TT session of the
insertion report, which CI does not run.

## Status against the specification, release 1.3

Every figure below comes from the release run at 17b0aef unless its row names
another run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| records bit-exact against the reference model | every record | 1,525 model cases and every bench run pass at 6, 8 and 10 multipliers; the patched model, benches and directed test pass at 6, 8 and 10 | `make test` and `make eco-test` in CI, 2175e2f |
| sustained throughput, tracks per 1,000 cycles | at least 2,000 at 10 multipliers (locked goal) | 2,000 | release run, top sign-off, workload run |
| latency, port to port | at most 40 cycles, constant | 28, spread 0 | release run, top sign-off, workload run |
| tile size | estimate about 30,000 cells, at most 60,000 | 19,323 synthesized (19,285 for the changed tile's patched RTL), 23,071 placed of which 357 spares | release run, tile sign-offs |
| top size (own cells) | estimate about 13,000, at most 26,000 | 9,896 synthesized, 17,256 placed of which 238 spares | release run, top sign-off |
| cells placed in all | estimate about 493,000 | 386,392 (16 x 23,071 + 17,256), 380,442 without spares; taps, fillers and decap cells not counted | release run, both sign-offs |
| tile outline | 2:1 at 58% starting utilization, die area at most 5,972 um2 | 54.641 x 109.282 um (5,971.3 um2), the frozen outline; 62.0% placed, 65.3% routed | release run, tile sign-off and floorplan check |
| top die, channels | two rows of eight tiles, die area at most 125,900 um2, channels at most 12 um | 467.208 x 269.46 um (125,893.9 um2), channels 3.679 um | release run, top sign-off and floorplan check |
| setup at SS, hold at FF, each level | not negative; at least +15 ps of setup | tile +54.6 ps, +7.0 ps; top +45.9 ps, +9.9 ps; the changed levels the same | release run, four sign-offs |
| flat timing, both levels | not negative; at least +15 ps of setup | func: setup +33.1 ps (SS), hold +7.5 ps (FF); shift: setup +161.9 ps (SS), hold +7.5 ps (FF); over the changed tile +33.1, +7.5, +161.1, +7.5 ps | release run, `make top-flat top-eco-flat` |
| insertion from the top's `clk` port to every register | at most 590 ps, spread at most 100 ps | SS 503.9 to 544.4 ps (spread 40.4 ps); FF 311.1 to 347.1 ps (spread 36.0 ps) | release run, `make top-insertion` |
| mean arrival of `clk` over every register | no limit; the port budgets count from it | SS 527.4 ps, TT 405.0 ps, FF 336.4 ps, base and changed; TT range 381.8 to 417.9 ps (spread 36.1 ps) | rebuild at eada42c, `make top-insertion top-eco-insertion` |
| clock offsets across the tile's edge | within what the tile's early budgets assume (88 and 69 ps at SS, 68 and 42 ps at FF) | inputs 72.1 ps, outputs 57.0 ps (SS); 55.9 ps, 28.6 ps (FF) | release run, `make top-insertion` |
| port skew at the port registers | at most 47.2 ps | top 19.6 ps, tile 15.6 ps | release run, both sign-offs |
| static IR drop, each rail | tile 0.5%, top 1.5%, 2% in all | tile VDD 0.14%, VSS 0.14%; top VDD 0.88%, VSS 1.02%; together 1.02% and 1.16% (top on the bump model of the floorplan document) | release run, both sign-offs |
| decoupling | no limit; the project's budget is ten times each level's switched capacitance | tile 25.5 pF each (10,564 LVT decap cells, 82.6% of its free sites, budget 195 pF not reachable in the outline); top 112.0 pF (25,921 RVT cells, 38.2%, budget 112 pF) | release run, both flows and `make decap-budget` |
| SLVT share | at most 35% of each level's cells | tile 17.6% placed, 24.4% routed; top 0% | release run, `make slvt-check slvt-final` |
| power at the workload | at most 158 mW | 150.0 mW (sixteen tiles 144.1 mW, top 5.9 mW), func mode at TT | release run, both sign-offs |
| hold buffers per tile | at most 1,200 | 737 | release run, `scripts/cell_breakdown.py` on the tile's final DEF |
| tile placed cells, the design's own | at most 22,800 | 22,714 (met); 23,071 with the 357 spares | release run, tile sign-off |
| spare cells | about 1 to 2% of each level's placed cells | tile 357 (1.6%), top 238 (1.4%) | release run, both flows |
| scripted registers off their slice | none, at every checkpoint | none: 1,120 of 1,120 on their slices at each checkpoint of the tile flow | release run, tile flow |
| scan flush through every chain, STIL description | all chains | tile 4 chains, top 20 chains pass and match their descriptions, base and changed | release run, `make scanflush-tile scanflush-top eco-scanflush` |
| four-state reset check | no control output unknown | tile and top pass | `make test` in CI, 2175e2f |
| global route overflow | none | tile 680, top 1,623 tracks over the derated capacity, none over the physical tracks at the router's stop; detailed routing clean (open, pending) | release run, both flows |
| DRC windows | every window without a judged marker | changed tile: all 66 windows read by seeds 0 to 6 and 8; changed top: all 235 spine windows and 994 of 1,269 in all, read by seeds 0 to 6, 8, 10, 11, 16, 18, 24 and 33; no judged marker | release run (seed 0) and `--only drc` runs on the same layouts, [runs/drc-windows.rst](runs/drc-windows.rst) |
| mutants and coverage | 26 of 30 and 14 of 20 caught; 90% of lines and branches | tile 30 of 30 and 20 of 20, top 30 of 30 and 19 of 20, at base and changed levels; lines and branches 100% | release run, four sign-offs |
| the change in metal alone | no cell added, moved, resized or removed; nets rerouted kept to what the change needs | changed tile: 0 cells added, removed, moved or resized, 14 nets rerouted, 5 spares used (sign-off's frozen check and goals); top: no cell and no net changed (`make eco-top-unchanged`; sign-off's check is open as a `tool:` item) | release run, changed tile sign-off and `make eco-record eco-top-unchanged` |
| hand-off views | GDS, LEF, per-corner Liberty, constraints | the changed levels: GDS, LEF (byte for byte the base's), Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, STIL scan chains, with checksums; LEF and Liberty pins agree with each netlist's ports (534 tile, 1,045 top port bits) | release run, `make handoff` with its view check |
| continuous integration on a clean clone | passes, aims at 20 minutes | passes in 23 min 38 s, over the 20-minute aim (19 min 51 s at 2175e2f with the same checks) | `bash .ci/run` on a clean clone of 7ad37cd with an empty home folder |
| sign-off of the four configurations | SIGNOFF PASS | base tile PASS, base top PASS, changed tile PASS, changed top OPEN (frozen and goals, `tool:` items); `--release` as in the table above | release run at 17b0aef |

## Release 1.2

Release 1.2 is commit e3aec27. At that commit one
`make signoff SIGNOFF_ARGS=--record`, in a clean clone with an empty build
folder and an empty home folder, rebuilt both levels from the RTL to GDS, ran
every check in 40 min 0 s and gave **SIGNOFF PASS txp_tile** (27 passed) and
**SIGNOFF PASS txp_top** (29 passed) against the locked limits. The
project's own checks in the same run pass, and the hand-off package was built
and its view pins checked. `signoff run --release` at the same commit gave
SIGNOFF PASS at both levels (tile 28 passed, top 30 passed), with every figure held to the record. The release notes are in [doc/release-1.2.rst](doc/release-1.2.rst),
the run's record in [runs/release-1.2.rst](runs/release-1.2.rst), every
recovery change that was tried, kept or not, in
[runs/recovery-1.2.rst](runs/recovery-1.2.rst), and the baseline it started
from in [runs/power-baseline.rst](runs/power-baseline.rst). The sign-off
excerpts are in [runs/txp_tile-signoff.txt](runs/txp_tile-signoff.txt) and
[runs/txp_top-signoff.txt](runs/txp_top-signoff.txt). The integration notes,
[doc/integration.rst](doc/integration.rst), tell the chip team how to connect,
clock, feed and test the block. Releases 1.1 (commit 4091fca) and 1.0 (commit
56a2b3b) are described in [doc/release-1.1.rst](doc/release-1.1.rst) and
[doc/release-1.0.rst](doc/release-1.0.rst).

Release 1.2 recovers power and area with the outlines, the locked limits and
the behaviour at the ports of 1.1. The tile's early port budgets now follow
from the built clock tree, `in_data` is held at zero behind the pins of the
tiles that do not take the track, the tile's record register is clock-gated,
and spare hold buffers are removed on the routed tile. The top has one more
VDD strap at its west edge.

| Figure | Release 1.1 (4091fca) | Release 1.2 (e3aec27) | Target |
|---|---|---|---|
| power at the workload | 167.8 mW | 150.4 mW (sixteen tiles 144.6 mW, top 5.8 mW) | at most 158 mW: met |
| hold buffers per tile | 2,331 | 974 | at most 1,200: met |
| tile placed cells | 23,804 | 22,938 | at most 22,800: missed by 138, see below |
| tile synthesized cells | 18,955 | 19,323 (the isolation gates and one clock gate) | |
| top placed cells, hold buffers | 17,048, 1,660 | 17,045, 1,607 | |
| cells placed in all | 397,912 | 384,053 | |
| tile early port budgets, in and out | -40 ps, -65 ps | -20 ps, -35 ps, from the built tree | |
| tile setup at SS, hold at FF (sign-off) | +39.1 ps, +6.3 ps | +50.9 ps, +8.4 ps | setup at least +15 ps |
| top setup at SS, hold at FF (sign-off) | +40.7 ps, +11.0 ps | +31.9 ps, +8.4 ps | setup at least +15 ps |
| flat timing, func: setup SS, hold FF | +25.8 ps, +6.6 ps | +23.2 ps, +7.4 ps | setup at least +15 ps |
| insertion, every register, SS and FF | 505.0 to 541.1 ps, 313.4 to 347.6 ps | 494.6 to 536.2 ps, 307.7 to 349.9 ps | at most 590 ps |
| insertion spread, SS and FF | 36.1 ps, 34.3 ps | 41.5 ps, 42.2 ps | at most 100 ps |
| static IR drop, top VDD / VSS | 1.32% / 1.06% | 0.90% / 1.11% | top 1.5% |
| static IR drop, tile VDD / VSS | 0.20% / 0.19% | 0.17% / 0.17% | tile 0.5% |
| global route overflow, tile / top | 499 / 985 tracks | 779 / 330 tracks | none (open, pending) |
| tile decap | 24.9 pF | 25.7 pF | |

The tile's placed-cell target is missed after three changes aimed at it (the
budgets, the delay cells for hold repair and the removal of spare hold
buffers). What limits it is the 672 cells that the power recovery puts at the
tile's pin edge, 336 isolation gates and the 336 port buffers that sign-off
asks for in front of them; the recovery record gives the attempts.

The status of release 1.2 against every target is the table of this README
at its records commit 96bc840; its notes are in
[doc/release-1.2.rst](doc/release-1.2.rst).

## Open items

- Issue 18 (release 1.3) stays open: the top over the changed tile is
  SIGNOFF OPEN, not PASS. Sign-off's frozen check refuses a start equal to the
  final layout, which that top must be, and the change's goals at the top read
  its figures. Both are `tool:` rows in `signoff/pending`;
  `make eco-top-unchanged` stands in. Tried again twice on 2026-12-24 with
  signoff 1.6d, the second time on a rebuild at 8c773f7: the same refusal
  (runs/release-1.3.rst).
- Global route overflow against the router's derated capacity: tile 680 and
  top 1,623 tracks at 1.3 (779 and 330 at 1.2, 499 and 985 at 1.1), one to
  three on single gcell edges that keep free physical tracks; detailed routing
  is clean. The fixed register columns where the buses cross limit it; the
  top's rise at 1.3 is spread along the whole spine, not at the spare
  clusters ([doc/release-1.3.rst](doc/release-1.3.rst)). The router stops at
  the first round with no edge short of physical tracks, so each figure moves
  with its placement. The attempts are recorded in
  [runs/global-route-overflow.rst](runs/global-route-overflow.rst) and
  [runs/top-route.rst](runs/top-route.rst); none removed it, so DR-9's test
  stays open and `signoff/pending` lists it.
- Sign-off's drc draws its windows. On the 1.3 changed levels, seeds 0 to 6
  and 8 read all 66 of the tile's windows, and seeds 0 to 6, 8, 10, 11, 16, 18, 24 and 33 read all 235 windows on the
  changed top's spine and 994 of its 1,269 windows; the 275 others, over the
  tile rows, were not read. No run found a
  judged marker. [runs/drc-windows.rst](runs/drc-windows.rst) gives the
  coverage.
- The tile's decap covers 1.5 times its switched capacitance, not the ten
  times of the budget, because its free sites cannot hold more. Its two
  hottest squares on the pin edge hold none, since the port buffers and
  isolation gates fill the rows there. No dynamic drop analysis was run: no
  tool on this machine performs one.
- Mutant 31 of the top (tile 5's result flag 7 held at 0) survived the
  sign-off of release 1.2. In the 1.3 runs the extreme track bench judged at
  the top's ports (`make bench-extremes-ports`), an extra bench of both top
  configurations, catches it.
- Control mutant 109 of the top (bit 27 of an event counter held at 0)
  survives sign-off's mutant check: no bench run within its time reaches 2^27
  events, and the counters have no load path. `make bench-counters`, which
  preloads the counters on the RTL, catches it, but sign-off's mutant runs
  cannot use that bench.
- The top's IR figure rests on the bump model in the floorplan document (16 um
  bumps on a 50 um grid for each rail). The run with one feed point a bump was
  made at release 1.1 only (1.70% and 1.54%, over the top's 1.5% share).
- Sign-off measures the tile's power on its own random-track workload.
  `make power-tiles` gives the estimate with each tile at its own activity in
  the top's workload: 46.1 mW for the 1.3 base against sign-off's 150.0 mW,
  and 165.5 mW for the sixteen tiles while the streams run
  ([scripts/power_tiles/README.rst](scripts/power_tiles/README.rst)).
- The timing views leave out exceptions with `-to` or `-through` points, so the
  top's `func` view is tighter on `scan_out` than its SDC.
- `scan_en` is held by case analysis in both modes, so its own transitions are
  not timed; the integration notes ask for it to change only with the clocks
  stopped.

## Using the repository

    make test       # model self-checks, vectors, both benches at 6, 8 and 10 multipliers, counter boundary bench, extreme track bench, four-state reset check, input isolation test
    make ci         # what continuous integration runs (bash .ci/run)
    make tile-final # the tile to GDS, with its LEF and SS, TT and FF Liberty views
    make top-final  # the top to GDS
    make handoff    # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and STIL scan chains of both levels in build/handoff
    make eco-tree   # the negative-variance patch applied to a copy in build/eco/tree
    make eco-test   # the patched tree's model, benches at 6, 8 and 10 multipliers and the directed bench, each with its bad input
    make signoff    # both levels rebuilt to GDS, the changed tile and the top over it, the sign-off command on all four and the project's own checks, then the hand-off of the changed levels with its pin check
                    # (SIGNOFF_ARGS=--record renews runs/signoff.csv)
    make drc-windows-tile drc-windows-top  # after make signoff: sign-off's drc with further seeds, and the windows that all seeds read
    make decap-cells    # the decap cells' capacitance and leakage by circuit simulation, into runs/decap-cells.csv
    make power-breakdown  # after make signoff (which runs it): each level's power by group of cells, by net and by bus, in build/power

The test command is `make test`. Everything is built under `build/`, which
starts empty. The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`)
with its ASAP7 platform, OpenROAD, Verilator, Python 3 and the sign-off command
`signoff`, which judges every level. The synthesis, layout, simulation and
equivalence tools, with their versions and the steps that each runs, are in
[tools/README.rst](tools/README.rst). `make pictures` needs ImageMagick, and `make decap-cells` needs ngspice with the kit's BSIM-CMG model for OSDI.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, floorplan and budgets, the flows, the model, the review table and the integration notes |
| `rtl/` | the RTL: `tile/`, `top/` and the wrappers in `common/` |
| `tb/` | the tile and top testbenches and their SystemVerilog reference model |
| `model/` | the Python reference model, its self-checks and the vector generator |
| `tests/` | vector sets (`cases/`) and the bad-input tests of the project's own checks |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout settings and scripts: floorplan, power grid, scan, slices, spare cells, clock tree, routing, repair rounds and the metal-only change |
| `eco/` | the negative-variance change as a patch, and the make steps that apply it to a copy |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, flat timing, clock insertion and the offsets across the tile's edge, hand-off view pins, DRC window coverage; the decap cell simulation, the decoupling report, the cell and power breakdowns |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
| `tools/` | what is specific to the synthesis, layout, simulation and equivalence tools |

The layout pictures in `runs/` are generated by `make pictures` from the
pictures that the flows draw.
