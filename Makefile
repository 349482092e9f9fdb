# Mulhouse-TXP build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
OPENROAD_CHECK = openroad -exit -no_splash -no_init -threads 2

# tool-specific stages: synthesis, layout, simulation and equivalence
include tools/flow.mk
include tools/top.mk
include tools/sim.mk

# the negative-variance change, as a patch applied to a copy
include eco/eco.mk
include tools/eco_sim.mk
include tools/eco_test.mk
include tools/extremes_ports.mk

.PHONY: help model vectors test ci signoff-ci early floorplan-check slvt-check slvt-final check-tests \
  signoff signoff-tile signoff-top

help:
	@echo "make test        model self-checks, vectors, benches at 6, 8 and 10 multipliers, extreme track bench, four-state reset check, input isolation"
	@echo "make ci          what continuous integration runs"
	@echo "make tile-final  the tile to GDS and its views"
	@echo "make top-final   the top to GDS"
	@echo "make handoff     the hand-off views of both levels in build/handoff"
	@echo "make signoff     both levels rebuilt to GDS, sign-off of each, the project's own checks and the hand-off views"

# Reference model and the vector sets that it generates
model:
	$(PYTHON) model/test_txp_model.py

vectors:
	$(PYTHON) model/gen_vectors.py --check

test: model vectors bench-multipliers bench-counters bench-extremes bench-extremes-ports fourstate isolation

# Sign-off checks that need only the sources; coverage since the RTL freeze
signoff-ci:
	signoff lock
	signoff run signoff/txp_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_txp_tile
	signoff run signoff/txp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_txp_top

# Constraints and taps before routing
early: tile-place top-place
	signoff run signoff/txp_tile.toml --early build/txp_tile/place/txp_tile.def --out build/signoff/early_txp_tile
	signoff run signoff/txp_top.toml --early build/txp_top/place/txp_top.def --out build/signoff/early_txp_top

# Floorplan and scan targets of the placed levels
floorplan-check: tile-place top-place
	FLOORPLAN_LEVEL=tile FLOORPLAN_DEF=build/txp_tile/place/txp_tile.def $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=top FLOORPLAN_DEF=build/txp_top/place/txp_top.def $(OPENROAD_CHECK) scripts/check_floorplan.tcl

slvt-check: tile-place top-place
	$(PYTHON) scripts/slvt_share.py build/txp_tile/place/txp_tile.def
	$(PYTHON) scripts/slvt_share.py build/txp_top/place/txp_top.def

# The scan flush and the tile's scan description read the tile's final netlist
scanflush-tile scanflush-tile-bad-input scanflush-description-bad-input: tile-final
$(SCAN_BUILD)/txp_tile.stil: | tile-final

# Each of the project's own checks fails on a bad input
check-tests: tile-place top-place tile-final
	sh tests/floorplan/bad_floorplan.sh tile build/txp_tile/place/txp_tile.def
	sh tests/floorplan/bad_floorplan.sh top build/txp_top/place/txp_top.def
	sh tests/floorplan/bad_scan.sh tile build/txp_tile/place/txp_tile.def
	sh tests/floorplan/bad_scan.sh top build/txp_top/place/txp_top.def
	sh tests/slvt/bad_share.sh build/txp_tile/place/txp_tile.def
	sh tests/drc/bad_windows.sh
	sh tests/power/bad_table.sh
	$(MAKE) --no-print-directory fourstate-bad-input isolation-bad-input bench-extremes-bad-input \
	  bench-extremes-ports-bad-input tile-slice-test \
	  scanflush-tile-bad-input scanflush-description-bad-input

# The negative-variance change: the patched tree's model, benches and directed test, each bench with
# its bad input, and the sign-off checks of the changed levels that need only the sources
.PHONY: eco-test eco-signoff-ci eco-record eco-scanflush eco-top-unchanged spare-pictures
eco-test: eco-model eco-bench eco-bench-bad-input eco-directed eco-directed-bad-input

eco-signoff-ci: eco-tree
	signoff run signoff/txp_tile_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_txp_tile_eco
	signoff run signoff/txp_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci_txp_top_eco

ci: test signoff-ci tile-ci tile-equiv early floorplan-check slvt-check scanflush-tile check-tests eco-test eco-signoff-ci

# Full rebuild and sign-off of both levels, the tile first.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff-tile: tile-final
	signoff run signoff/txp_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/txp_tile $(SIGNOFF_ARGS)

signoff-top: signoff-tile top-final
	signoff run signoff/txp_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/txp_top $(SIGNOFF_ARGS)

# SLVT share of the routed levels
slvt-final: tile-final top-final
	$(PYTHON) scripts/slvt_share.py build/txp_tile/final/txp_tile.def
	$(PYTHON) scripts/slvt_share.py build/txp_top/final/txp_top.def

# The changed levels: the tile changed in metal on the routed base, and the base top over it
signoff-tile-eco: signoff-tile eco-tree tile-eco-synth tile-eco-final
	signoff run signoff/txp_tile_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/txp_tile_eco $(SIGNOFF_ARGS)

signoff-top-eco: signoff-top signoff-tile-eco top-eco-final top-eco-views
	signoff run signoff/txp_top_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/txp_top_eco $(SIGNOFF_ARGS)

# What the change took and touched, from the base's and the changed tile's routed DEFs
eco-record: tile-eco-final
	@mkdir -p build/eco
	$(PYTHON) scripts/eco_record.py --base build/txp_tile/final/txp_tile.def --changed build/txp_tile/eco_final/txp_tile.def \
	  | tee build/eco/record.txt

# The top over the changed tile must keep every cell and wire of its own. Sign-off's frozen check
# refuses a start equal to the final layout, so this stands in for it (signoff/pending), and must
# fail on the changed tile, whose wiring differs from its base.
eco-top-unchanged: top-eco-final
	$(PYTHON) scripts/eco_record.py --unchanged --base build/txp_top/final/txp_top.def --changed build/txp_top/eco_final/txp_top.def \
	  | tee build/eco/top_record.txt
	! $(PYTHON) scripts/eco_record.py --unchanged --base build/txp_tile/final/txp_tile.def \
	  --changed build/txp_tile/eco_final/txp_tile.def > build/eco/unchanged_bad_input.txt
	grep -q "^eco_record: FAIL, 14 cells and nets differ" build/eco/unchanged_bad_input.txt
	@echo "eco-top-unchanged: the changed tile was caught as changed, as it must"

# Scan flush through the changed tile alone and under the top
ECO_SCAN = SCAN_TILE_NETLIST=build/txp_tile/eco_final/txp_tile.v SCAN_TILE_DEF=build/txp_tile/eco_final/txp_tile.def \
  SCAN_BUILD=build/checks/eco_scan
eco-scanflush: tile-eco-final top-final
	$(MAKE) --no-print-directory scanflush-tile scanflush-top $(ECO_SCAN)

# The block's power with each tile at its own activity in the top's workload, beside sign-off's figure
.PHONY: power-tiles
power-tiles: signoff-top
	$(MAKE) --no-print-directory -f tools/power_tiles.mk -j 8 power-tiles

# Placed cells of each level with the spare cells marked
spare-pictures: tile-final top-final
	$(PYTHON) scripts/spare_picture.py --def build/txp_tile/final/txp_tile.def --lef $(DECAP_LEFS) --width 300 \
	  --output runs/txp_tile_spares.png
	$(PYTHON) scripts/spare_picture.py --def build/txp_top/final/txp_top.def --lef $(DECAP_LEFS) build/txp_tile/views/txp_tile.lef \
	  --width 1200 --output runs/txp_top_spares.png

signoff: signoff-top signoff-top-eco scanflush-tile scanflush-top top-flat top-insertion floorplan-check slvt-check \
  slvt-final decap-budget power-breakdown power-tiles eco-record eco-top-unchanged eco-scanflush top-eco-flat top-eco-insertion handoff

# Capacitance and leakage of the kit's decap cells by circuit simulation, into the table that the
# levels' decap settings quote
.PHONY: decap-cells decap-budget power-breakdown drc-windows-tile drc-windows-top
decap-cells:
	$(PYTHON) scripts/decap_cells.py --decks build/decap_cells --csv runs/decap-cells.csv

# Where each level draws its current at the workload and where its decap sits, from the power
# figures of the sign-off runs
DECAP_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
signoff_power = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(1))
decap-budget: signoff-top
	mkdir -p build/decap
	$(PYTHON) scripts/decap_budget.py --def build/txp_tile/final/txp_tile.def --lef $(DECAP_LEFS) \
	  --power build/signoff/txp_tile/power/instances.tsv --decap-table runs/decap-cells.csv \
	  --level-power-mw $(call signoff_power,build/signoff/txp_tile/report.json) --out build/decap/txp_tile.txt
	$(PYTHON) scripts/decap_budget.py --def build/txp_top/final/txp_top.def \
	  --lef $(DECAP_LEFS) build/txp_tile/views/txp_tile.lef \
	  --power build/signoff/txp_top/power/instances.tsv --decap-table runs/decap-cells.csv \
	  --level-power-mw $(call signoff_power,build/signoff/txp_top/report.json) --out build/decap/txp_top.txt

# Where each level's power goes at the workload, by group of cells, by net and by bus, from the
# per-instance tables of the sign-off runs (runs/power-baseline.rst)
power-breakdown: signoff-top
	mkdir -p build/power
	$(PYTHON) scripts/power_breakdown.py --level txp_tile --table build/signoff/txp_tile/power/instances.tsv \
	  --netlist build/txp_tile/final/txp_tile.v --port in_data --output build/power/txp_tile.txt
	$(PYTHON) scripts/power_breakdown.py --level txp_top --table build/signoff/txp_top/power/instances.tsv \
	  --netlist build/txp_top/final/txp_top.v --macro txp_tile --output build/power/txp_top.txt

# Further draws of sign-off's drc windows after a whole sign-off run (seed 0), each in a run of its
# own, and the windows that the draws read together. From release 1.3 they read the changed levels,
# whose layouts are the hand-off's. The tile's seeds read all of its windows, and the top's read
# every window on the spine but not every window over the tiles (runs/drc-windows.rst).
DRC_TILE_CONFIG ?= txp_tile_eco
DRC_TOP_CONFIG ?= txp_top_eco
DRC_SEEDS_TILE ?= 1 2 3 4 5 6 8
DRC_SEEDS_TOP ?= 1 2 3 4 5 6 8 10 11 16 18 24 33
drc_def = build/$(1)/$(if $(findstring _eco,$(2)),eco_final,final)/$(1).def
drc_windows = $(PYTHON) scripts/drc_windows.py --def $(call drc_def,$(1),$(2)) --json build/signoff/drc_$(2).json \
	  0=build/signoff/$(2) $(foreach seed,$(3),$(seed)=build/signoff/drc_$(2)_$(seed))
drc-windows-tile:
	for seed in $(DRC_SEEDS_TILE); do \
	  signoff run signoff/$(DRC_TILE_CONFIG).toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out build/signoff/drc_$(DRC_TILE_CONFIG)_$$seed || exit 1; \
	done
	$(call drc_windows,txp_tile,$(DRC_TILE_CONFIG),$(DRC_SEEDS_TILE))

drc-windows-top:
	for seed in $(DRC_SEEDS_TOP); do \
	  signoff run signoff/$(DRC_TOP_CONFIG).toml --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	    --out build/signoff/drc_$(DRC_TOP_CONFIG)_$$seed || exit 1; \
	done
	$(call drc_windows,txp_top,$(DRC_TOP_CONFIG),$(DRC_SEEDS_TOP)) || test $$? = 2

# Hand-off views of both levels for chip integration, from the changed tile and
# the top over it: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of
# each mode and the scan chains in STIL, with their checksums. The scan
# descriptions are made once both levels are final.
HANDOFF := build/handoff
ECO_SCAN_DESCRIPTIONS = build/checks/eco_scan/txp_tile.stil build/checks/eco_scan/txp_top.stil
.PHONY: handoff
handoff: tile-eco-final top-eco-final top-eco-views handoff-sdc
	$(MAKE) --no-print-directory $(ECO_SCAN_DESCRIPTIONS) $(ECO_SCAN)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/txp_tile $(HANDOFF)/txp_top
	cp $(TILE_ECO_FINAL)/txp_tile.gds $(TILE_ECO_FINAL)/txp_tile.v $(TILE_ECO_FINAL)/txp_tile.spef $(HANDOFF)/txp_tile/
	cp $(addprefix $(TILE_ECO_VIEW_DIR)/,txp_tile.lef txp_tile_ss.lib txp_tile_tt.lib txp_tile_ff.lib) $(HANDOFF)/txp_tile/
	cp $(HANDOFF_SDC_DIR)/txp_tile_func.sdc $(HANDOFF_SDC_DIR)/txp_tile_shift.sdc $(HANDOFF)/txp_tile/
	cp build/checks/eco_scan/txp_tile.stil $(HANDOFF)/txp_tile/
	cp $(TOP_ECO_FINAL)/txp_top.gds $(TOP_FINAL)/txp_top.v $(TOP_FINAL)/txp_top.spef $(HANDOFF)/txp_top/
	cp $(addprefix $(TOP_ECO_VIEW_DIR)/,txp_top.lef txp_top_ss.lib txp_top_tt.lib txp_top_ff.lib) $(HANDOFF)/txp_top/
	cp $(HANDOFF_SDC_DIR)/txp_top_func.sdc $(HANDOFF_SDC_DIR)/txp_top_shift.sdc $(HANDOFF)/txp_top/
	cp build/checks/eco_scan/txp_top.stil $(HANDOFF)/txp_top/
	cd $(HANDOFF) && sha256sum txp_tile/* txp_top/* > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS
	$(MAKE) --no-print-directory views-check

# The pins of each level's LEF and Liberty views against its netlist's ports,
# then the check's own test on a view with a pin taken out and one turned round
.PHONY: views-check
views-check:
	for level in txp_tile txp_top; do \
	  $(PYTHON) scripts/check_views.py --top $$level --netlist $(HANDOFF)/$$level/$$level.v \
	    --lef $(HANDOFF)/$$level/$$level.lef $(foreach corner,ss tt ff,--lib $(HANDOFF)/$$level/$${level}_$(corner).lib) \
	    || exit 1; \
	done
	sh tests/views/bad_views.sh txp_top $(HANDOFF)/txp_top

# Small layout pictures for the README and the run records (ImageMagick, Debian package imagemagick)
.PHONY: pictures
pictures:
	convert build/txp_tile/final/txp_tile.png -resize 180x -colors 64 runs/txp_tile.png
	convert $(firstword $(wildcard build/txp_top/final/txp_top.png) build/txp_top/place/txp_top.png) \
	  -resize 480x -colors 64 runs/txp_top.png
