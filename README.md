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

The RTL is frozen at commit 5fd629f. Both levels were rebuilt to GDS, and
the sign-off command gives SIGNOFF PASS for each: the tile at commit 79b0234
and the top, with its sixteen tile placements, at commit 55d16b4, both with
`--record`. Both levels were rebuilt from an empty build folder at commit
ccc1f96, to the same layouts and slacks, and gave SIGNOFF PASS again. One RTL
change followed the freeze, on a report (the ring node's stage arrays, commit
71ae74f, listed in the specification); the tile was signed off again
unchanged (SIGNOFF PASS txp_tile, 27 passed, at 71ae74f) and the rebuilt top
with `--record` (SIGNOFF PASS txp_top, 29 passed, at 32a8ff5)
([runs/txp_tile-signoff.txt](runs/txp_tile-signoff.txt),
[runs/txp_top-signoff.txt](runs/txp_top-signoff.txt)). The project's own
checks pass too, except that global routing leaves tracks over the router's
derated capacity, which `signoff/pending` lists. The table gives each target
of the specification against what was measured, with the run and the commit
that the figure comes from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| records bit-exact against the reference model | every record | 1,525 model cases and every random run pass at 6, 8 and 10 multipliers | `make test`, 71ae74f |
| sustained throughput, tracks per 1,000 cycles | at least 1,600; 2,000 at 10 multipliers | 2,000 | top sign-off, workload run, 32a8ff5 |
| latency, port to port | at most 40 cycles, constant | 28, spread 0 | top sign-off, workload run, 32a8ff5 |
| tile size | about 30,000 cells planned, at most 60,000 | 18,955 synthesized, 23,796 routed | tile sign-off, 79b0234 |
| top size (own cells) | about 13,000 planned, at most 26,000 | 9,886 synthesized, 16,981 routed | top sign-off, 32a8ff5 |
| tile outline | 2:1 at 58% starting utilization | 54.64 x 109.28 um, 58% with scan flops | tile-route, 79b0234 |
| top die, channels | two rows of eight tiles, channels at most 12 um | 467.2 x 269.5 um, channels 3.68 um | top sign-off, 32a8ff5 |
| setup at SS, hold at FF | not negative | tile +39.1 ps, +6.3 ps; top +50.5 ps, +8.6 ps | tile sign-off 79b0234 and 71ae74f, top sign-off 32a8ff5 |
| flat timing, both levels, func and shift at SS and FF | not negative | func: setup +25.8 ps (SS), hold +6.6 ps (FF); shift: setup +187.2 ps (SS), hold +6.6 ps (FF) | `make top-flat`, 32a8ff5 |
| insertion from the top's `clk` port to every register | at most 590 ps, spread at most 100 ps | SS 503.0 to 538.5 ps (35.6 ps); FF 312.6 to 346.1 ps (33.5 ps) | `make top-insertion`, 32a8ff5 |
| SLVT share | at most 35% of each level's cells | tile 20.0%, top 0% | tile-route 79b0234, top final report 32a8ff5 |
| static IR drop | 0.5% tile, 1.5% top | tile 0.22%, top 1.06% | `make signoff` 71ae74f, top sign-off 32a8ff5 |
| scripted registers off their slice | none, at every checkpoint | none | tile-route, 79b0234 |
| scan flush through every chain | all chains | tile 4 chains, top 20 chains pass | `make scanflush-tile` ccc1f96, `make scanflush-top` 32a8ff5 |
| four-state reset check | no control output unknown | tile and top pass | `make fourstate`, 71ae74f |
| global route overflow | none | tile 499, top 386 tracks over the derated capacity, none over the physical tracks; detailed routing clean | tile-route 79b0234, top-route 32a8ff5 |
| hand-off views | GDS, LEF, per-corner Liberty of the tile, constraints | both levels: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode; the LEF and Liberty pins agree with each netlist's ports (534 tile, 1,045 top port bits) | `make handoff` with its view check, 32a8ff5 |
| continuous integration on a clean clone | passes, aims at 20 minutes | passes in 17 min 23 s | `bash .ci/run`, 01a3c41 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile sign-off 79b0234; `make signoff` ccc1f96 and 71ae74f |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | top sign-off with `--record`, 32a8ff5 |

## Using the repository

    make test       # model self-checks, vectors, both benches at 6, 8 and 10 multipliers, four-state reset check
    make ci         # what continuous integration runs (bash .ci/run)
    make tile-final # the tile to GDS, with its LEF and SS, TT and FF Liberty views
    make top-final  # the top to GDS
    make handoff    # GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in build/handoff
    make signoff    # both levels rebuilt to GDS, then the sign-off command and the project's own checks, then the hand-off views with their pin check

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
