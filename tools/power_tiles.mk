# Tile power at the top's workload

include tools/sim.mk

.DEFAULT_GOAL := power-tiles
.DELETE_ON_ERROR:
.PHONY: power-tiles power-tiles-reproduce power-tiles-record power-tiles-workload power-tiles-streaming \
  power-tiles-bad-input power-tiles-clean

POWER_BUILD = build/power_tiles
POWER_SCRIPTS = scripts/power_tiles
POWER_TILES = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
POWER_STA = sta -no_splash -exit
POWER_PERIOD = +period_ns=0.943

# Routed tile and sign-off runs, by default those of this checkout's build folder.
# POWER_LAYOUT=/path/to/build reads another release's.
POWER_LAYOUT ?= build
POWER_SIGNOFF ?= $(POWER_LAYOUT)/signoff
POWER_TILE_NETLIST ?= $(POWER_LAYOUT)/txp_tile/final/txp_tile.v
POWER_TILE_SPEF ?= $(POWER_LAYOUT)/txp_tile/results/asap7/txp_tile/base/6_final.spef

# Start every register at zero, as sign-off's activity runs do, rather than unknown: the RTL of
# the top's run with the simulator's zero start, the tile netlist in two states from zero.
POWER_RTL_START = --x-initial 0
POWER_NETLIST_START = --two-state=0 --two-state-module txp_tile

# Streaming window of the workload run, in cycles counted from 1: the first track reaches tiles 0
# and 8 in cycle 4790, and the last records leave tiles 7 and 15 in cycle 5831, 25 cycles after
# their last tracks.
POWER_STREAM_FIRST ?= 4790
POWER_STREAM_LAST ?= 5831

# The benches' clock toggles every 472 ps in simulation, as in sign-off's runs, so a cycle of
# +period_ns=0.943 takes 944 ps of simulated time.
POWER_CYCLE_PS = 944

# Cell models, made by the recipe of sim.mk in this folder
POWER_CELLS = $(POWER_BUILD)/cells/asap7_cells.v

$(POWER_CELLS): $(CELL_MODEL_FILES)
	$(MAKE) --no-print-directory -f tools/sim.mk CHECKS_BUILD=$(POWER_BUILD) $@

# Power of netlist activity $(1), scope $(2), into folder $(3)
power_tile_sta = mkdir -p $(3) && \
  TILE_NETLIST=$(POWER_TILE_NETLIST) TILE_SPEF=$(POWER_TILE_SPEF) TILE_SAIF=$(1) TILE_SAIF_SCOPE=$(2) \
  POWER_OUT=$(3) $(POWER_STA) $(POWER_SCRIPTS)/tile_power.tcl 2>&1 | grep -v "^Warning 1212" > $(3)/sta.log; \
  tail -n 1 $(3)/sta.log | grep -qx "tile_power: PASS"

# Reproduction: the tile bench's random run, sign-off's own workload of the tile, on the netlist

POWER_REPRODUCE = $(POWER_BUILD)/reproduce

$(POWER_REPRODUCE)/random.saif: $(POWER_CELLS) $(POWER_TILE_NETLIST)
	@mkdir -p $(@D)
	@echo "power-tiles: tile bench, random run, on $(POWER_TILE_NETLIST)"
	$(SIM) $(POWER_NETLIST_START) -nospecify -v $(POWER_CELLS) rtl/txp_pkg.sv tb/txp_ref_pkg.sv \
	  $(POWER_TILE_NETLIST) tb/txp_tile_tb.sv --top txp_tile_tb +test=random +seed=1 $(POWER_PERIOD) \
	  --activity $@.part --activity-scope txp_tile_tb.dut > $(@D)/random.log 2>&1; true
	@if [ "$$(tail -n 1 $(@D)/random.log)" = "BENCH PASS" ]; then mv $@.part $@; \
	else tail -5 $(@D)/random.log; echo "power-tiles: random run FAIL"; exit 1; fi

$(POWER_REPRODUCE)/power.json: $(POWER_REPRODUCE)/random.saif $(POWER_SCRIPTS)/tile_power.tcl $(POWER_TILE_SPEF)
	@echo "power-tiles: power of the random run"
	$(call power_tile_sta,$<,txp_tile_tb/dut,$(@D))

power-tiles-reproduce: $(POWER_REPRODUCE)/power.json
	@grep "tile_power\|^Total" $(POWER_REPRODUCE)/sta.log

# Record every tile's ports in the top bench's workload run on the RTL

POWER_RECORD = $(POWER_BUILD)/record

$(POWER_RECORD)/workload.log: $(POWER_SCRIPTS)/tile_port_recorder.sv
	@mkdir -p $(@D)
	rm -f $(@D)/tile_*.txt
	@echo "power-tiles: top bench, workload run, recording the tiles' ports"
	$(SIM) $(POWER_RTL_START) -f tb/txp_top_tb.f $< --top txp_top_tb +test=workload $(POWER_PERIOD) \
	  +record_dir=$(@D) > $@.part 2>&1; true
	@if grep -qx "BENCH PASS" $@.part && [ "$$(ls $(@D)/tile_*.txt | wc -l)" = 16 ]; then mv $@.part $@; \
	else tail -5 $@.part; echo "power-tiles: workload run FAIL"; exit 1; fi

power-tiles-record: $(POWER_RECORD)/workload.log

# Replay a tile's record on the netlist into activity file $@, with further options $(2)
power_tile_replay = mkdir -p $(@D) && \
  { $(SIM) $(POWER_NETLIST_START) -nospecify -v $(POWER_CELLS) $(POWER_TILE_NETLIST) $(POWER_SCRIPTS)/tile_replay_tb.sv \
      --top tile_replay_tb +record=$(POWER_RECORD)/tile_$(1).txt $(POWER_PERIOD) \
      --activity $@.part --activity-scope tile_replay_tb.dut $(2) > $(@D)/replay.log 2>&1; true; } && \
  if grep -q "^replay: PASS" $(@D)/replay.log; then mv $@.part $@; echo "power-tiles: tile $(1) replayed"; \
  else tail -5 $(@D)/replay.log; echo "power-tiles: replay of tile $(1) FAIL"; exit 1; fi

POWER_SAIFS = $(foreach run,workload streaming,$(foreach tile,$(POWER_TILES),$(POWER_BUILD)/$(run)/tile_$(tile)/activity.saif))
.SECONDARY: $(POWER_SAIFS)

POWER_REPLAY_INPUTS = $(POWER_RECORD)/workload.log $(POWER_CELLS) $(POWER_TILE_NETLIST) $(POWER_SCRIPTS)/tile_replay_tb.sv
POWER_STA_INPUTS = $(POWER_SCRIPTS)/tile_power.tcl $(POWER_TILE_SPEF)

# Whole workload run
$(POWER_BUILD)/workload/tile_%/activity.saif: $(POWER_REPLAY_INPUTS)
	@$(call power_tile_replay,$*,)

$(POWER_BUILD)/workload/tile_%/power.json: $(POWER_BUILD)/workload/tile_%/activity.saif $(POWER_STA_INPUTS)
	@$(call power_tile_sta,$<,tile_replay_tb/dut,$(@D)) && echo "power-tiles: tile $* power done"

# Streaming window alone
$(POWER_BUILD)/streaming/tile_%/activity.saif: $(POWER_REPLAY_INPUTS)
	@$(call power_tile_replay,$*,--activity-from $$(( ($(POWER_STREAM_FIRST) - 1) * $(POWER_CYCLE_PS) )) \
	  +stop_cycle=$(POWER_STREAM_LAST))

$(POWER_BUILD)/streaming/tile_%/power.json: $(POWER_BUILD)/streaming/tile_%/activity.saif $(POWER_STA_INPUTS)
	@$(call power_tile_sta,$<,tile_replay_tb/dut,$(@D)) && echo "power-tiles: tile $* streaming power done"

power-tiles-workload: $(foreach tile,$(POWER_TILES),$(POWER_BUILD)/workload/tile_$(tile)/power.json)
power-tiles-streaming: $(foreach tile,$(POWER_TILES),$(POWER_BUILD)/streaming/tile_$(tile)/power.json)

# Block figure: the sixteen tiles and the top's own cells from its sign-off run
power-tiles: power-tiles-reproduce power-tiles-workload power-tiles-streaming
	$(PYTHON) $(POWER_SCRIPTS)/block_power.py --signoff $(POWER_SIGNOFF) --reproduction $(POWER_REPRODUCE) \
	  --workload $(POWER_BUILD)/workload --streaming $(POWER_BUILD)/streaming --output $(POWER_BUILD)/summary.txt

# Pass only when the replay fails on a record with one flipped tag bit of a track that tile 0
# takes, the power fails on an activity file with every other net left out, and the summary
# fails on a reproduction made from the workload's activity
POWER_BAD = $(POWER_BUILD)/bad_input

power-tiles-bad-input: $(POWER_RECORD)/workload.log $(POWER_CELLS) $(POWER_BUILD)/workload/tile_0/power.json
	@mkdir -p $(POWER_BAD)
	line=$$(grep -n -m 1 '^11' $(POWER_RECORD)/tile_0.txt | cut -d: -f1) && \
	  sed -E "$${line}s/^11(.)/11\1#/; $${line}s/0#/1/; $${line}s/1#/0/" $(POWER_RECORD)/tile_0.txt \
	  > $(POWER_BAD)/tile_0.txt
	! cmp -s $(POWER_RECORD)/tile_0.txt $(POWER_BAD)/tile_0.txt
	$(SIM) $(POWER_NETLIST_START) -nospecify -v $(POWER_CELLS) $(POWER_TILE_NETLIST) $(POWER_SCRIPTS)/tile_replay_tb.sv \
	  --top tile_replay_tb +record=$(POWER_BAD)/tile_0.txt $(POWER_PERIOD) > $(POWER_BAD)/replay.log 2>&1; true
	grep -q "^replay: cycle [0-9]* out_data\[[0-9]*\] is [01], the record has [01]" $(POWER_BAD)/replay.log
	grep -q "^replay: FAIL" $(POWER_BAD)/replay.log
	awk '!/^\(_[0-9]+_ / || (count++ % 2)' $(POWER_BUILD)/workload/tile_0/activity.saif > $(POWER_BAD)/half.saif
	! ( $(call power_tile_sta,$(POWER_BAD)/half.saif,tile_replay_tb/dut,$(POWER_BAD)/half) )
	grep -q "^tile_power: FAIL, only [0-9.]*% of the pins annotated" $(POWER_BAD)/half/sta.log
	! $(PYTHON) $(POWER_SCRIPTS)/block_power.py --signoff $(POWER_SIGNOFF) \
	  --reproduction $(POWER_BUILD)/workload/tile_0 --workload $(POWER_BUILD)/workload \
	  --output $(POWER_BAD)/summary.txt > $(POWER_BAD)/summary.log
	grep -q "^block_power: reproduction .*: FAIL" $(POWER_BAD)/summary.log
	@echo "power-tiles-bad-input: the flipped tag bit, the half-annotated tile and the wrong reproduction were caught"

power-tiles-clean:
	rm -rf $(POWER_BUILD)
