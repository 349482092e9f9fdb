# Simulator runs of the reset and scan checks

PYTHON ?= python3
SIM = poppy sim --threads 2 --build-threads 2 --seed 1
CHECKS_BUILD = build/checks

.PHONY: fourstate fourstate-bad-input scanflush-tile scanflush-tile-bad-input scanflush-description-bad-input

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
SCAN_TILE_DEF ?= build/txp_tile/final/txp_tile.def
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_TILE_DESCRIPTION ?= $(SCAN_BUILD)/txp_tile.stil
SCAN_TILE_CHAINS = --top txp_tile --chains 4 --clocks clk:0-3

# Compare scan description $(1) with the chains traced into folder $(2)
scan_description_check = rm -f $(2)/description.log && \
  $(PYTHON) tests/scan/check_description.py --description $(1) --order $(2)/scan_order.json \
    --header $(2)/scan_chains.svh | tee $(2)/description.log && \
  grep -q "description: PASS" $(2)/description.log

# Trace the chains of netlist $(1), check description $(3) against them, then shift through them in folder $(2)
scanflush_run = mkdir -p $(2) && \
  rm -f $(2)/flush.log $(2)/flush.status && \
  $(PYTHON) tests/scan/scan_chains.py --netlist $(1) $(SCAN_TILE_CHAINS) --cells $(CELL_MODEL) \
    --output $(2)/scan_chains.svh --order $(2)/scan_order.json | tee $(2)/trace.log && \
  test -f $(2)/scan_chains.svh && \
  $(call scan_description_check,$(3),$(2)) && \
  $(call sim_logged,$(2)/flush,-nospecify +incdir+$(2) $(CELL_MODEL) $(1) tests/scan/txp_tile_scanflush_tb.sv --top txp_tile_scanflush_tb) && \
  test "$$(cat $(2)/flush.status)" = 0 && \
  grep -q "scanflush: PASS" $(2)/flush.log

scanflush-tile: $(CELL_MODEL) $(SCAN_TILE_DESCRIPTION)
	$(call scanflush_run,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/tile,$(SCAN_TILE_DESCRIPTION))

# Pass only when the flush fails on a cut chain and on a flop whose scan enable is tied low
scanflush-tile-bad-input: $(CELL_MODEL) $(SCAN_TILE_DESCRIPTION)
	@mkdir -p $(SCAN_BUILD)/link $(SCAN_BUILD)/enable
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --fault link --output $(SCAN_BUILD)/link/txp_tile.v
	! ( $(call scanflush_run,$(SCAN_BUILD)/link/txp_tile.v,$(SCAN_BUILD)/link,$(SCAN_TILE_DESCRIPTION)) )
	grep -q "scan: FAIL chain .* is tied to a constant" $(SCAN_BUILD)/link/trace.log
	$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_TILE_NETLIST) --fault enable --output $(SCAN_BUILD)/enable/txp_tile.v
	! ( $(call scanflush_run,$(SCAN_BUILD)/enable/txp_tile.v,$(SCAN_BUILD)/enable,$(SCAN_TILE_DESCRIPTION)) )
	grep -q "scanflush: FAIL" $(SCAN_BUILD)/enable/flush.log
	@echo "scanflush-tile-bad-input: the cut chain and the tied scan enable were caught"

# Pass only when the tile flush fails on a description with a chain one cell
# short and on one with two cells of a chain swapped, and when the description
# is refused for a routed DEF whose scan_in[1] net reaches no cell
scanflush-description-bad-input: $(CELL_MODEL) $(SCAN_TILE_DESCRIPTION)
	@mkdir -p $(SCAN_BUILD)/short $(SCAN_BUILD)/swap $(SCAN_BUILD)/cut_net
	$(PYTHON) tests/scan/break_description.py --description $(SCAN_TILE_DESCRIPTION) --fault short --chain 2 \
	  --output $(SCAN_BUILD)/short/txp_tile.stil
	! ( $(call scanflush_run,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/short,$(SCAN_BUILD)/short/txp_tile.stil) )
	grep -q "description: FAIL chain2: ScanLength [0-9]*, the flush traced [0-9]* flip-flops" $(SCAN_BUILD)/short/description.log
	grep -q "description: FAIL, 1 of 4 chains" $(SCAN_BUILD)/short/description.log
	$(PYTHON) tests/scan/break_description.py --description $(SCAN_TILE_DESCRIPTION) --fault swap --chain 2 \
	  --output $(SCAN_BUILD)/swap/txp_tile.stil
	! ( $(call scanflush_run,$(SCAN_TILE_NETLIST),$(SCAN_BUILD)/swap,$(SCAN_BUILD)/swap/txp_tile.stil) )
	grep -q "description: FAIL chain2: 2 cells out of order" $(SCAN_BUILD)/swap/description.log
	grep -q "description: FAIL, 1 of 4 chains" $(SCAN_BUILD)/swap/description.log
	sed -E 's/^( *- scan_in\[1\] \( PIN scan_in\[1\] \)) [^+]*\+/\1 +/' $(SCAN_TILE_DEF) > $(SCAN_BUILD)/cut_net/txp_tile.def
	! $(SCAN_DESCRIBE) --netlist $(SCAN_TILE_NETLIST) --def $(SCAN_BUILD)/cut_net/txp_tile.def $(SCAN_TILE_CHAINS) \
	  --output $(SCAN_BUILD)/cut_net/txp_tile.stil > $(SCAN_BUILD)/cut_net/describe.log
	grep "scan_description: FAIL" $(SCAN_BUILD)/cut_net/describe.log
	grep -q "scan_description: FAIL chain 1: PIN scan_in\[1\] and .* are not on one net" $(SCAN_BUILD)/cut_net/describe.log
	test ! -e $(SCAN_BUILD)/cut_net/txp_tile.stil
	@echo "scanflush-description-bad-input: the chain one cell short, the swapped cells and the cut net were caught"

# Scan flush of the stitched top netlist, with all sixteen tiles at gate level
# Tile c is the c-th tile instance in name order, so g_row[r].g_tile[i] is tile 8r + i.

SCAN_TOP_NETLIST ?= build/txp_top/final/txp_top.v
SCAN_TOP_DEF ?= build/txp_top/final/txp_top.def
SCAN_TOP_BUILD = $(SCAN_BUILD)/top
SCAN_TOP_BAD = $(SCAN_BUILD)/top_bad
SCAN_TOP_DESCRIPTION ?= $(SCAN_BUILD)/txp_top.stil
SCAN_TOP_CHAINS = --top txp_top --chains 20 --clocks clk:0-18 ring_clk:19
SCAN_TOP_RULES = $(SCAN_TOP_CHAINS) --first-stage first_stage --macro-order

.PHONY: scanflush-top scanflush-top-bad-input

# Copy both netlists into folder $(1) first, because a layout run may rewrite
# them while the check runs and the trace and the simulation must see one version.
scanflush_top_copy = mkdir -p $(1) && rm -f $(1)/*.log $(1)/*.status $(1)/scan_chains.svh && \
  cp $(SCAN_TOP_NETLIST) $(1)/txp_top.v && cp $(SCAN_TILE_NETLIST) $(1)/txp_tile.v && \
  echo "scanflush-top: copied $(SCAN_TOP_NETLIST) and $(SCAN_TILE_NETLIST) to $(1)"

# Trace the chains of top netlist $(1) and the tile netlist in $(2) into folder $(3)
scanflush_top_trace = mkdir -p $(3) && rm -f $(3)/scan_chains.svh && \
  $(PYTHON) tests/scan/scan_chains.py --netlist $(1) $(2)/txp_tile.v $(SCAN_TOP_RULES) --cells $(CELL_MODEL) \
    --output $(3)/scan_chains.svh --order $(3)/scan_order.json | tee $(3)/trace.log && \
  test -f $(3)/scan_chains.svh

# Shift through top netlist $(1) and the tile netlist in $(2), along the chains traced in $(2), with log $(3).log
scanflush_top_flush = rm -f $(3).log $(3).status && \
  $(call sim_logged,$(3),-nospecify +incdir+$(2) $(CELL_MODEL) $(1) $(2)/txp_tile.v \
    tests/scan/txp_top_scanflush_tb.sv --top txp_top_scanflush_tb) && \
  test "$$(cat $(3).status)" = 0 && \
  grep -q "scanflush: PASS" $(3).log

scanflush-top: $(CELL_MODEL) $(SCAN_TOP_DESCRIPTION)
	@if $(call scanflush_top_copy,$(SCAN_TOP_BUILD)) && \
	  $(call scanflush_top_trace,$(SCAN_TOP_BUILD)/txp_top.v,$(SCAN_TOP_BUILD),$(SCAN_TOP_BUILD)) && \
	  $(call scan_description_check,$(SCAN_TOP_DESCRIPTION),$(SCAN_TOP_BUILD)) && \
	  $(call scanflush_top_flush,$(SCAN_TOP_BUILD)/txp_top.v,$(SCAN_TOP_BUILD),$(SCAN_TOP_BUILD)/flush); then \
	  echo "scanflush-top: PASS, 20 chains traced, described and flushed"; \
	else \
	  echo "scanflush-top: FAIL, see $(SCAN_TOP_BUILD)/trace.log, description.log and flush.log"; exit 1; \
	fi

# Break the copied top into folder $(1) with break_chain.py options $(2), and require the trace to fail
scanflush_top_fault = mkdir -p $(SCAN_TOP_BAD)/$(1) && \
  $(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_TOP_BAD)/txp_top.v $(SCAN_TOP_BAD)/txp_tile.v $(2) \
    --output $(SCAN_TOP_BAD)/$(1)/txp_top.v && \
  ! ( $(call scanflush_top_trace,$(SCAN_TOP_BAD)/$(1)/txp_top.v,$(SCAN_TOP_BAD),$(SCAN_TOP_BAD)/$(1)) )

# Require the flush of the broken top in folder $(1), along the intact top's chains, to fail
scanflush_top_fault_flush = ! ( $(call scanflush_top_flush,$(SCAN_TOP_BAD)/$(1)/txp_top.v,$(SCAN_TOP_BAD),$(SCAN_TOP_BAD)/$(1)/flush) ) && \
  grep -q "scanflush: FAIL" $(SCAN_TOP_BAD)/$(1)/flush.log

# Pass only when the top's trace fails on a cut link in the top, a cut link inside
# tile 13 alone, a flop swapped onto the other clock, and a first stage moved to
# a chain end, and the flush itself fails on the first three
scanflush-top-bad-input: $(CELL_MODEL)
	$(call scanflush_top_copy,$(SCAN_TOP_BAD))
	$(call scanflush_top_trace,$(SCAN_TOP_BAD)/txp_top.v,$(SCAN_TOP_BAD),$(SCAN_TOP_BAD))
	$(call scanflush_top_fault,link,--fault link)
	grep -q "scan: FAIL chain 1[6-9] is tied to a constant" $(SCAN_TOP_BAD)/link/trace.log
	$(call scanflush_top_fault_flush,link)
	grep -q "scanflush: FAIL, 1 of 20 chains" $(SCAN_TOP_BAD)/link/flush.log
	$(call scanflush_top_fault,tile_link,--fault macro-link --instance 'g_row[1].g_tile[5].u_tile')
	grep -q "scan: FAIL txp_tile_broken chain [0-3] is tied to a constant" $(SCAN_TOP_BAD)/tile_link/trace.log
	grep -q "scan: FAIL chain 13 passes through g_row\[1\].g_tile\[5\].u_tile" $(SCAN_TOP_BAD)/tile_link/trace.log
	$(call scanflush_top_fault_flush,tile_link)
	grep -q "scanflush: chain 13 edge" $(SCAN_TOP_BAD)/tile_link/flush.log
	grep -q "scanflush: FAIL, 1 of 20 chains" $(SCAN_TOP_BAD)/tile_link/flush.log
	$(call scanflush_top_fault,clock,--fault clock --top txp_top --cells $(CELL_MODEL))
	grep -q "scan: FAIL chain 1[6-8] mixes clocks: clk, ring_clk" $(SCAN_TOP_BAD)/clock/trace.log
	grep -q "scan: FAIL chain 19 mixes clocks: clk, ring_clk" $(SCAN_TOP_BAD)/clock/trace.log
	$(call scanflush_top_fault_flush,clock)
	grep -q "scanflush: FAIL, 2 of 20 chains" $(SCAN_TOP_BAD)/clock/flush.log
	$(call scanflush_top_fault,first_stage,--fault first-stage --top txp_top --cells $(CELL_MODEL))
	grep -q "scan: FAIL chain .* ends on the synchronizer first stage" $(SCAN_TOP_BAD)/first_stage/trace.log
	@echo "scanflush-top-bad-input: PASS, the cut links in the top and in tile 13, the mixed clocks and the first stage at a chain end were caught"

# Scan chain descriptions of the routed levels, for the test tools

SCAN_DESCRIPTIONS = $(SCAN_BUILD)/txp_tile.stil $(SCAN_BUILD)/txp_top.stil
SCAN_DESCRIBE = $(PYTHON) scripts/scan_description.py --cells $(CELL_MODEL)

$(SCAN_BUILD)/txp_tile.stil: $(SCAN_TILE_NETLIST) $(SCAN_TILE_DEF) scripts/scan_description.py \
  tests/scan/scan_chains.py $(CELL_MODEL)
	@mkdir -p $(@D)
	$(SCAN_DESCRIBE) --netlist $(SCAN_TILE_NETLIST) --def $(SCAN_TILE_DEF) $(SCAN_TILE_CHAINS) --output $@

$(SCAN_BUILD)/txp_top.stil: $(SCAN_TOP_NETLIST) $(SCAN_TOP_DEF) $(SCAN_TILE_NETLIST) $(SCAN_TILE_DEF) \
  scripts/scan_description.py tests/scan/scan_chains.py $(CELL_MODEL)
	@mkdir -p $(@D)
	$(SCAN_DESCRIBE) --netlist $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --def $(SCAN_TOP_DEF) $(SCAN_TILE_DEF) \
	  $(SCAN_TOP_CHAINS) --output $@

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

# Counter boundary bench, on the RTL only, since it preloads the counters by a hierarchical force
.PHONY: bench-counters

bench-counters:
	@mkdir -p $(BENCH_BUILD)
	$(SIM) -f tb/txp_top_tb.f tb/txp_top_counter_tb.sv --top txp_top_counter_tb +seed=1 +period_ns=0.943 \
	  > $(BENCH_BUILD)/txp_top_counters.log 2>&1; true
	@if [ "$$(tail -n 1 $(BENCH_BUILD)/txp_top_counters.log)" = "BENCH PASS" ]; then \
	  echo "bench: counter boundaries pass"; else tail -5 $(BENCH_BUILD)/txp_top_counters.log; \
	  echo "bench: counter boundaries FAIL"; exit 1; fi

# Extreme track bench, on the RTL only, since it probes the tiles' flag registers by hierarchy and its bad
# input forces the M04 flag of tile 5 low. EXTREMES_OPTIONS takes further options, such as
# +define+TXP_MULTIPLIERS=6.
EXTREMES_OPTIONS ?=
EXTREMES_RUN = $(EXTREMES_OPTIONS) $(filter-out tb/txp_top_tb.sv,$(shell cat tb/txp_top_tb.f)) \
  tests/extremes/txp_top_extremes_tb.sv --top txp_top_extremes_tb +seed=1 +period_ns=0.943
EXTREMES_LOG = $(BENCH_BUILD)/txp_top_extremes
EXTREMES_BAD_LOG = $(BENCH_BUILD)/txp_top_extremes_bad_flag

.PHONY: bench-extremes bench-extremes-bad-input

bench-extremes:
	@mkdir -p $(BENCH_BUILD)
	$(call sim_logged,$(EXTREMES_LOG),$(EXTREMES_RUN))
	@if [ "$$(cat $(EXTREMES_LOG).status)" = 0 ] && [ "$$(tail -n 1 $(EXTREMES_LOG).log)" = "BENCH PASS" ]; then \
	  echo "bench: extreme tracks pass"; else echo "bench: extreme tracks FAIL"; exit 1; fi

# Pass only when the bench fails on a record of tile 5 with the M04 flag held low
bench-extremes-bad-input:
	@mkdir -p $(BENCH_BUILD)
	$(call sim_logged,$(EXTREMES_BAD_LOG),+define+EXTREMES_BAD_FLAG $(EXTREMES_RUN))
	test "$$(cat $(EXTREMES_BAD_LOG).status)" != 0
	grep -q "extremes target row [01] core cycle [0-9]*: rec0 of the track transferred at [0-9]* to tile 5$$" \
	  $(EXTREMES_BAD_LOG).log
	grep -q "^BENCH FAIL" $(EXTREMES_BAD_LOG).log
	@echo "bench-extremes-bad-input: the M04 flag of tile 5 held low was caught by a record mismatch"

# Input isolation of the tile's input stage: the bus behind the pins holds still outside the slot

ISOLATION_BUILD = $(CHECKS_BUILD)/isolation
ISOLATION_RTL = rtl/common/txp_clock_gate.sv rtl/tile/txp_tile_input.sv
ISOLATION_TB = tests/isolation/txp_tile_input_isolation_tb.sv

.PHONY: isolation isolation-bad-input

isolation: $(CELL_MODEL)
	@mkdir -p $(ISOLATION_BUILD)
	$(call sim_logged,$(ISOLATION_BUILD)/isolation,-v $(CELL_MODEL) $(ISOLATION_RTL) $(ISOLATION_TB) --top txp_tile_input_isolation_tb)
	test "$$(cat $(ISOLATION_BUILD)/isolation.status)" = 0
	grep -q "isolation: PASS" $(ISOLATION_BUILD)/isolation.log

# Pass only when the test fails on an input stage whose bus follows the pins
isolation-bad-input: $(CELL_MODEL)
	@mkdir -p $(ISOLATION_BUILD)
	sed 's/assign port_in = in_data & {336{window_next}};/assign port_in = in_data;/' rtl/tile/txp_tile_input.sv \
	  > $(ISOLATION_BUILD)/txp_tile_input_unisolated.sv
	! cmp -s rtl/tile/txp_tile_input.sv $(ISOLATION_BUILD)/txp_tile_input_unisolated.sv
	$(call sim_logged,$(ISOLATION_BUILD)/unisolated,-v $(CELL_MODEL) rtl/common/txp_clock_gate.sv \
	  $(ISOLATION_BUILD)/txp_tile_input_unisolated.sv $(ISOLATION_TB) --top txp_tile_input_isolation_tb)
	test "$$(cat $(ISOLATION_BUILD)/unisolated.status)" != 0
	grep -q "isolation: FAIL" $(ISOLATION_BUILD)/unisolated.log
	@echo "isolation-bad-input: the input stage without isolation was caught"
