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

## Release 1.0

Release 1.0 is commit 56a2b3b (tag `v1.0`). At that commit one
`make signoff SIGNOFF_ARGS=--record`, in a clean clone with an empty build
folder, rebuilt both levels from the RTL to GDS, ran every check in 52 min 18 s and gave
**SIGNOFF PASS txp_tile** (27 passed) and **SIGNOFF PASS txp_top**
(29 passed) against the locked limits. The project's own checks in the
same run pass, and the hand-off package was built and its view pins checked.
The global route overflow stays open in `signoff/pending` (see below). The
release notes are in [doc/release-1.0.rst](doc/release-1.0.rst), the run's
record in [runs/release-1.0.rst](runs/release-1.0.rst), and the sign-off
excerpts in [runs/txp_tile-signoff.txt](runs/txp_tile-signoff.txt) and
[runs/txp_top-signoff.txt](runs/txp_top-signoff.txt). The integration notes,
[doc/integration.rst](doc/integration.rst), tell the chip team how to connect,
clock, feed and test the block.

Every figure below comes from that run at 56a2b3b unless its row names another
run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| records bit-exact against the reference model | every record | 1,525 model cases and every bench run pass at 6, 8 and 10 multipliers | `make test` in CI, 56a2b3b |
| sustained throughput, tracks per 1,000 cycles | at least 2,000 at 10 multipliers (locked goal) | 2,000 | release run, top sign-off, workload run |
| latency, port to port | at most 40 cycles, constant | 28, spread 0 | release run, top sign-off, workload run |
| tile size | estimate about 30,000 cells, at most 60,000 | 18,955 synthesized, 23,804 placed | release run, tile sign-off |
| top size (own cells) | estimate about 13,000, at most 26,000 | 9,886 synthesized, 16,981 placed | release run, top sign-off |
| cells placed in all | estimate about 493,000 | 397,845 (16 x 23,804 + 16,981), taps and fillers not counted; the specification gives the reason | release run, both sign-offs |
| tile outline | 2:1 at 58% starting utilization, die area at most 5,972 um2 | 54.641 x 109.282 um (5,971.3 um2); 58% at the floorplan with scan flops, 60.7% placed, 66.3% routed | release run, tile sign-off and floorplan check |
| top die, channels | two rows of eight tiles, die area at most 125,900 um2, channels at most 12 um | 467.208 x 269.46 um (125,893.9 um2), channels 3.679 um | release run, top sign-off and floorplan check |
| setup at SS, hold at FF, each level | not negative | tile +39.1 ps, +6.3 ps; top +50.5 ps, +8.6 ps | release run, both sign-offs |
| flat timing, both levels | not negative | func: setup +25.8 ps (SS), hold +6.6 ps (FF); shift: setup +187.2 ps (SS), hold +6.6 ps (FF) | release run, `make top-flat` |
| insertion from the top's `clk` port to every register | at most 590 ps, spread at most 100 ps | SS 503.0 to 538.5 ps (spread 35.6 ps); FF 312.6 to 346.1 ps (spread 33.5 ps) | release run, `make top-insertion` |
| port skew at the port registers | at most 47.2 ps | 20.7 ps (SS), 13.0 ps (FF) | release run, top sign-off |
| static IR drop, each rail | tile 0.5%, top 1.5%, 2% in all | tile VDD 0.22%, VSS 0.19%; top VDD 1.01%, VSS 1.06%; together 1.23% and 1.25% (top on the bump model of the floorplan document) | release run, both sign-offs |
| SLVT share | at most 35% of each level's cells | tile 16.3% placed, 20.0% routed; top 0% | release run, `make slvt-check slvt-final` |
| power at the workload | no limit | 167.7 mW (sixteen tiles 161.9 mW, top 5.8 mW), func mode at TT | release run, top sign-off |
| scripted registers off their slice | none, at every checkpoint | none at all 11 checkpoints | release run, tile flow |
| scan flush through every chain, STIL description | all chains | tile 4 chains, top 20 chains pass and match their descriptions | release run, `make scanflush-tile scanflush-top` |
| four-state reset check | no control output unknown | tile and top pass | `make test` in CI, 56a2b3b |
| global route overflow | none | tile 499, top 386 tracks over the derated capacity, none over the physical tracks; detailed routing clean (open, pending) | release run, both flows |
| mutants and coverage | 26 of 30 and 14 of 20 caught; 90% of lines and branches | tile 30 of 30 and 20 of 20, top 30 of 30 and 19 of 20; lines and branches 100% at both levels | release run, both sign-offs |
| hand-off views | GDS, LEF, per-corner Liberty, constraints | both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, STIL scan chains, with checksums; LEF and Liberty pins agree with each netlist's ports | release run, `make handoff` with its view check |
| continuous integration on a clean clone | passes, aims at 20 minutes | passes in 17 min 56 s | `bash .ci/run`, 56a2b3b |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | release run |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | release run |

## Open items

- Global route overflow against the router's derated capacity: tile 499 and
  top 386 tracks, one to three on single gcell edges that keep free physical
  tracks; detailed routing is clean. The fixed register columns where the buses
  cross (the tile's product columns and the top's mid-row registers) limit it.
  Nine attempts are recorded in
  [runs/global-route-overflow.rst](runs/global-route-overflow.rst) and
  [runs/top-route.rst](runs/top-route.rst); none removed it, so DR-9's test
  stays open and `signoff/pending` lists it.
- Control mutant 105 of the top (bit 27 of an event counter held at 0)
  survives sign-off's mutant check: no bench run within its time reaches 2^27
  events, and the counters have no load path. `make bench-counters`, which
  preloads the counters on the RTL, catches it, but sign-off's mutant runs
  cannot use that bench.
- The top's IR figure rests on the bump model in the floorplan document (16 um
  bumps on a 50 um grid for each rail). With one feed point a bump the top
  reads 1.70% (VDD) and 1.56% (VSS), over its 1.5% share, and 1.92% and 1.76%
  with the tile's drop, within 2% per rail (ir-only run at cfe0acf).
- The timing views leave out exceptions with `-to` or `-through` points, so the
  top's `func` view is tighter on `scan_out` than its SDC.
- `scan_en` is held by case analysis in both modes, so its own transitions are
  not timed; the integration notes ask for it to change only with the clocks
  stopped.
- `signoff run --release` was not run, since its bars allow nothing open.

## Using the repository

    make test       # model self-checks, vectors, both benches at 6, 8 and 10 multipliers, counter boundary bench, four-state reset check
    make ci         # what continuous integration runs (bash .ci/run)
    make tile-final # the tile to GDS, with its LEF and SS, TT and FF Liberty views
    make top-final  # the top to GDS
    make handoff    # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and STIL scan chains of both levels in build/handoff
    make signoff    # both levels rebuilt to GDS, then the sign-off command and the project's own checks, then the hand-off with its pin check
                    # (SIGNOFF_ARGS=--record renews runs/signoff.csv)

The test command is `make test`. Everything is built under `build/`, which
starts empty. The flow needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`)
with its ASAP7 platform, OpenROAD, Verilator, Python 3 and the sign-off command
`signoff`, which judges every level. The synthesis, layout, simulation and
equivalence tools, with their versions and the steps that each runs, are in
[tools/README.rst](tools/README.rst). `make pictures` needs ImageMagick.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface specification, floorplan and budgets, the flows, the model, the review table and the integration notes |
| `rtl/` | the RTL: `tile/`, `top/` and the wrappers in `common/` |
| `tb/` | the tile and top testbenches and their SystemVerilog reference model |
| `model/` | the Python reference model, its self-checks and the vector generator |
| `tests/` | vector sets (`cases/`) and the bad-input tests of the project's own checks |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | layout settings and scripts: floorplan, power grid, scan, slices, clock tree, routing, ECO |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, flat timing, clock insertion, hand-off view pins |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |
| `tools/` | what is specific to the synthesis, layout, simulation and equivalence tools |

The layout pictures in `runs/` are generated by `make pictures` from the
pictures that the flows draw.
