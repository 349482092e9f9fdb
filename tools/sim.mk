# Simulator runs of the reset and scan checks

PYTHON ?= python3
SIM = poppy sim --threads 2 --build-threads 2 --seed 1
CHECKS_BUILD = build/checks

.PHONY: fourstate fourstate-bad-input scanflush-tile scanflush-tile-bad-input

# Run a simulation with its output kept in $(1).log, and its exit status in $(1).status
sim_logged = { ( $(SIM) $(2); echo $$? > $(1).status ) 2>&1 | tee $(1).log; }

# Cell models

CELL_MODEL = $(CHECKS_BUILD)/cells/asap7_cells.v
CELL_MODEL_FILES = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# Copy the kit's R models under the L and SL names, which have no models of their own.
# The primitives inside are guarded by defines and compile once.
$(CELL_MODEL): $(CELL_MODEL_FILES)
	@mkdir -p $(@D)
	cat $^ > $@.part
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^ >> $@.part; done
	mv $@.part $@

# Four-state reset test
# The RTL instantiates kit cells (the clock gate), which come from the cell models as a library.

FOURSTATE_BUILD = $(CHECKS_BUILD)/fourstate

fourstate: $(CELL_MODEL)
	@mkdir -p $(FOURSTATE_BUILD)
	$(PYTHON) tests/fourstate/design_files.py designs/txp_tile.json $(FOURSTATE_BUILD)/txp_tile.f
	$(call sim_logged,$(FOURSTATE_BUILD)/txp_tile,-v $(CELL_MODEL) -f $(FOURSTATE_BUILD)/txp_tile.f tests/fourstate/txp_tile_fourstate_tb.sv --top txp_tile_fourstate_tb)
	test "$$(cat $(FOURSTATE_BUILD)/txp_tile.status)" = 0
	grep -q "fourstate: txp_tile PASS" $(FOURSTATE_BUILD)/txp_tile.log
	$(PYTHON) tests/fourstate/design_files.py designs/txp_top.json $(FOURSTATE_BUILD)/txp_top.f
	$(call sim_logged,$(FOURSTATE_BUILD)/txp_top,-v $(CELL_MODEL) -f $(FOURSTATE_BUILD)/txp_top.f tests/fourstate/txp_top_fourstate_tb.sv --top txp_top_fourstate_tb)
	test "$$(cat $(FOURSTATE_BUILD)/txp_top.status)" = 0
	grep -q "fourstate: txp_top PASS" $(FOURSTATE_BUILD)/txp_top.log

# Pass only when the tile bench fails on a valid register that has no reset
fourstate-bad-input:
	@mkdir -p $(FOURSTATE_BUILD)
	$(call sim_logged,$(FOURSTATE_BUILD)/unreset_valid,+define+FOURSTATE_TILE=unreset_valid_tile rtl/txp_pkg.sv tests/fourstate/unreset_valid_tile.sv tests/fourstate/txp_tile_fourstate_tb.sv --top txp_tile_fourstate_tb)
	test "$$(cat $(FOURSTATE_BUILD)/unreset_valid.status)" != 0
	grep -q "fourstate: cycle 0: out_valid is x" $(FOURSTATE_BUILD)/unreset_valid.log
	grep -q "fourstate: txp_tile FAIL" $(FOURSTATE_BUILD)/unreset_valid.log
	@echo "fourstate-bad-input: the unreset valid register was caught"

# Scan flush of the stitched tile netlist

SCAN_TILE_NETLIST ?= build/txp_tile/final/txp_tile.v
SCAN_BUILD = $(CHECKS_BUILD)/scan

# Trace the chains of netlist $(1), then shift through them in folder $(2)
scanflush_run = mkdir -p $(2) && \
  rm -f $(2)/flush.log $(2)/flush.status && \
  $(PYTHON) tests/scan/scan_chains.py --netlist $(1) --top txp_tile --chains 4 --cells $(CELL_MODEL) \
    --output $(2)/scan_chains.svh | tee $(2)/trace.log && \
  test -f $(2)/scan_chains.svh && \
  $(call sim_logged,$(2)/flush,-nospecify +incdir+$(2) $(CELL_MODEL) $(1) tests/scan/txp_tile_scanflush_tb.sv --top txp_tile_scanflush_tb) && \
  test "$$(cat $(2)/flush.status)" = 0 && \
  grep -q "scanflush: PASS" $(2)/flush.log

scanflush-tile: $(CELL_MODEL)
	$(call scanflush_run,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/tile)

# Pass only when the flush fails on a cut chain and on a flop whose scan enable is tied low
scanflush-tile-bad-input: $(CELL_MODEL)
	@mkdir -p $(SCAN_BUILD)/link $(SCAN_BUILD)/enable
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --fault link --output $(SCAN_BUILD)/link/txp_tile.v
	! ( $(call scanflush_run,$(SCAN_BUILD)/link/txp_tile.v,$(SCAN_BUILD)/link) )
	grep -q "scan: FAIL chain .* is tied to a constant" $(SCAN_BUILD)/link/trace.log
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --fault enable --output $(SCAN_BUILD)/enable/txp_tile.v
	! ( $(call scanflush_run,$(SCAN_BUILD)/enable/txp_tile.v,$(SCAN_BUILD)/enable) )
	grep -q "scanflush: FAIL" $(SCAN_BUILD)/enable/flush.log
	@echo "scanflush-tile-bad-input: the cut chain and the tied scan enable were caught"

# Both benches at 6, 8 and 10 multipliers
# Every run of each bench, as the design files list them. The simulator's exit
# status does not follow BENCH FAIL, so each log must end in BENCH PASS.

BENCH_BUILD = $(CHECKS_BUILD)/bench
BENCH_SETTINGS = 6 8 10

.PHONY: bench-multipliers

bench-multipliers:
	@mkdir -p $(BENCH_BUILD)
	@failed=0; \
	for multipliers in $(BENCH_SETTINGS); do \
	  for level in tile top; do \
	    $(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/txp_$$level.json'))['bench']['plusargs']))" | \
	    while read -r arguments; do \
	      log=$(BENCH_BUILD)/txp_$${level}_m$${multipliers}_$$(echo $$arguments | tr -c 'a-z0-9\n' '_').log; \
	      $(SIM) +define+TXP_MULTIPLIERS=$$multipliers -f tb/txp_$${level}_tb.f --top txp_$${level}_tb \
	        $$arguments +period_ns=0.943 > $$log 2>&1; \
	      if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then result=pass; else result=FAIL; fi; \
	      echo "bench: txp_$$level at $$multipliers multipliers, $$arguments: $$result"; \
	      [ $$result = pass ] || exit 1; \
	    done || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "bench: $$((6 - failed)) passed, $$failed failed"; \
	test $$failed = 0
