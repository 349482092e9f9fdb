# Top level stages: synthesis, layout, final views and the flat checks

TOP_BUILD := $(CURDIR)/build/txp_top
TOP_CONFIG := $(CURDIR)/flow/txp_top/config.mk
TOP_SCRIPTS := $(CURDIR)/flow/scripts
# A trial on a copy of the results can run as another variant, named on make's command line
TOP_VARIANT ?= base
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/txp_top/$(TOP_VARIANT)
TOP_LOGS := $(TOP_WORK)/logs/asap7/txp_top/$(TOP_VARIANT)
TOP_REPORTS := $(TOP_WORK)/reports/asap7/txp_top/$(TOP_VARIANT)
TOP_NETLIST := $(TOP_BUILD)/synth/txp_top.v
TOP_PLACED := $(TOP_BUILD)/place/txp_top.def
TOP_FINAL := $(TOP_BUILD)/final
TOP_SDC := $(CURDIR)/constraints/txp_top_func.sdc
TOP_SHIFT_SDC := $(CURDIR)/constraints/txp_top_shift.sdc
TOP_THREADS := 6

# Tile views and results. They are the tile flow's own targets, so no rule here
# names them as prerequisites: a stage is dropped by its time stamp instead. Only
# synthesis waits for them (order-only), so that a fresh build routes the tile first.
TOP_TILE_VIEWS ?= $(CURDIR)/build/txp_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/txp_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_VIEWS)/txp_tile_ss.lib
TOP_TILE_LIB_TT ?= $(TOP_TILE_VIEWS)/txp_tile_tt.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_VIEWS)/txp_tile_ff.lib
TOP_TILE_GDS ?= $(CURDIR)/build/txp_tile/final/txp_tile.gds
TOP_TILE_NETLIST ?= $(CURDIR)/build/txp_tile/final/txp_tile.v
TOP_TILE_SPEF ?= $(CURDIR)/build/txp_tile/results/asap7/txp_tile/base/6_final.spef

# Slow-corner cells, RVT and LVT
TOP_CELL_LIBS := $(foreach vt,RVT LVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# DFFHQx4 has no scan twin, and scan and gate cells come from the RTL or later
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL := $(CURDIR)/rtl/txp_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(wildcard $(CURDIR)/rtl/top/*.sv)

# The flow's own synthesis step is skipped: its netlist and constraints are
# put in place by the rule below and passed to make as old files. laypnr's
# own settings come in before the floorplan and stay in the database.
TOP_FLOW_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) \
  OPENROAD_EXE=$(shell command -v laypnr) DONT_USE_CELLS="$(TOP_DONT_USE)" \
  PRE_FLOORPLAN_TCL=$(CURDIR)/tools/top_settings.tcl TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_LIB_SS=$(TOP_TILE_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_LIB_FF) TOP_TILE_GDS=$(TOP_TILE_GDS)
TOP_FLOW = $(MAKE) $(TOP_FLOW_ARGS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_OPENROAD = QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OPENROAD_EXE=$(shell command -v openroad)

# Cell libraries of all three Vt at one corner, for the flat checks, asked of the flow once
top_flow_value = $(patsubst $(1):%,%,$(shell $(MAKE) -s $(TOP_FLOW_ARGS) ASAP7_USE_VT='LVT RVT SLVT' print-$(1)))
TOP_FLAT_SS_LIBS = $(eval TOP_FLAT_SS_LIBS := $(call top_flow_value,WC_NLDM_LIB_FILES))$(TOP_FLAT_SS_LIBS)
TOP_FLAT_FF_LIBS = $(eval TOP_FLAT_FF_LIBS := $(call top_flow_value,BC_NLDM_LIB_FILES))$(TOP_FLAT_FF_LIBS)
TOP_FLAT_TT_LIBS = $(eval TOP_FLAT_TT_LIBS := $(call top_flow_value,TC_NLDM_LIB_FILES))$(TOP_FLAT_TT_LIBS)

# Stages and the scripts, settings and views that each reads.
# A stage's database goes once one of them is newer, and the flow then starts again from that stage.
top_comma := ,
TOP_STAGE_INPUTS = \
  1_synth:$(TOP_CONFIG),$(TOP_SDC),$(TOP_TILE_LEF),$(TOP_TILE_LIB_SS),$(TOP_TILE_LIB_FF) \
  2_1_floorplan:$(TOP_SCRIPTS)/scan_swap.tcl,$(TOP_SCRIPTS)/top_rc.tcl,$(CURDIR)/tools/top_settings.tcl \
  2_2_floorplan_macro:$(TOP_SCRIPTS)/top_floorplan.tcl \
  2_4_floorplan_pdn:$(TOP_SCRIPTS)/top_pdn.tcl \
  3_1_place_gp_skip_io:$(TOP_SCRIPTS)/top_registers.tcl,$(TOP_SCRIPTS)/top_scan.tcl,$(TOP_SCRIPTS)/scan_stitch.tcl \
  3_2_place_iop:$(TOP_SCRIPTS)/top_pins.tcl \
  3_3_place_gp:$(TOP_SCRIPTS)/top_clock_plan.tcl,$(TOP_SCRIPTS)/top_fastroute.tcl,$(TOP_SCRIPTS)/spare_cells.tcl \
  3_4_place_resized:$(TOP_SCRIPTS)/top_place_repair.tcl \
  4_1_cts:$(TOP_SCRIPTS)/top_clock_tree.tcl,$(TOP_SCRIPTS)/top_cts.tcl,$(TOP_SCRIPTS)/top_clock.tcl \
  5_1_grt:$(TOP_SCRIPTS)/top_route_global.tcl,$(TOP_SCRIPTS)/decap_place.tcl \
  5_2_route:$(TOP_SCRIPTS)/top_route_detail.tcl \
  6_1_fill:$(TOP_SCRIPTS)/top_final_report.tcl,$(TOP_SCRIPTS)/top_clock.tcl
top_stage_files = $(sort $(foreach entry,$(TOP_STAGE_INPUTS),$(subst $(top_comma), ,$(word 2,$(subst :, ,$(entry))))))

define top_drop_stale
	@for entry in $(TOP_STAGE_INPUTS); do \
	  db=$(TOP_RESULTS)/$${entry%%:*}.odb; \
	  for input in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -e $$db ] && [ $$input -nt $$db ]; then echo "top: $$input is newer, $$db goes"; rm -f $$db; fi; \
	  done; \
	done
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-picture top-views handoff-sdc \
  top-flat top-insertion top-flat-bad-input top-insertion-bad-input top-clean

# Synthesis
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) | $(TOP_TILE_LIB_SS)
	@mkdir -p $(@D)
	set -o pipefail; gatesyn --top txp_top $(addprefix --lib ,$(TOP_CELL_LIBS) $(TOP_TILE_LIB_SS)) \
	  --sdc $(TOP_SDC) --sdc-dir /opt/signoff --threads $(TOP_THREADS) \
	  $(addprefix --dont-use ,$(TOP_DONT_USE)) --same-polarity --registers keep --keep txp_return_link \
	  --stat $(@D)/stat.txt -o $@.tmp $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	mv $@.tmp $@

# Hand the netlist to the flow, and drop every stage built from an older one.
# The flow's constraints leave scan_en free, so that repairs see the shift paths.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	printf 'set scan_en_free 1\nsource %s\n' $(TOP_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

# Floorplan and placement
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(top_drop_stale)
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(top_drop_stale)
	$(TOP_FLOW) place
	@mkdir -p $(dir $(TOP_PLACED))
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report \
	  TOP_PLACE_DIR=$(dir $(TOP_PLACED))
	$(TOP_OPENROAD) RUN_SCRIPT=$(TOP_SCRIPTS)/top_picture.tcl RUN_LOG_NAME_STEM=3_7_place_picture \
	  TOP_PLACE_DIR=$(dir $(TOP_PLACED))

# Clock tree and the timing repair behind it
top-cts: $(TOP_RESULTS)/1_2_yosys.v
	$(top_drop_stale)
	$(TOP_FLOW) cts
	@grep -hE "^top_(clock|cts):" $(TOP_LOGS)/4_1_cts.log

# Global routing with its repair, then detailed routing and filler cells
top-grt: $(TOP_RESULTS)/1_2_yosys.v
	$(top_drop_stale)
	$(TOP_FLOW) grt
	@grep -hE "^(top_route|decap):|GRT-9010|GRT-9011" $(TOP_LOGS)/5_1_grt.log

top-route: $(TOP_RESULTS)/1_2_yosys.v
	$(top_drop_stale)
	$(TOP_FLOW) route
	@grep -hE "^top_route:" $(TOP_LOGS)/5_2_route.log

# Timing repair on the routed top where the extracted wires miss setup or the hold margin.
# Each corner is checked in a session of its own, as sign-off times it, and a repair round is checked again.
top_eco_corner = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco_check.tcl RUN_LOG_NAME_STEM=5_4_top_eco_check_$(1) \
	  ECO_CORNER=$(1) ECO_LIBRARIES='$(2)' ECO_ENDS=$(TOP_RESULTS)/5_route_$(1).ends > /dev/null \
	  && grep -h "^top_eco:" $(TOP_LOGS)/5_4_top_eco_check_$(1).log
top_eco_check = $(call top_eco_corner,ss,$(TOP_FLAT_SS_LIBS) $(TOP_TILE_LIB_SS)) \
	  && $(call top_eco_corner,ff,$(TOP_FLAT_FF_LIBS) $(TOP_TILE_LIB_FF))
top_eco_ends = cat $(TOP_RESULTS)/5_route_ss.ends $(TOP_RESULTS)/5_route_ff.ends \
	  | awk '{ends += $$1; if ($$2 > extra) extra = $$2} END {print ends + 0, extra + 0}'

define top_eco
	@$(top_eco_check)
	@set -- $$($(top_eco_ends)); \
	if [ "$$1" != 0 ]; then \
	  echo "top: $$1 ends to repair, hold aimed $$2 ps further"; \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=5_4_top_eco ECO_HOLD_EXTRA=$$2 > /dev/null \
	    || { tail -20 $(TOP_LOGS)/5_4_top_eco.log; exit 1; }; \
	  grep -h "^top_eco:" $(TOP_LOGS)/5_4_top_eco.log; \
	  $(top_eco_check) || exit 1; \
	  set -- $$($(top_eco_ends)); \
	  if [ "$$1" != 0 ]; then echo "top: the repair round left $$1 ends to repair"; exit 1; fi; \
	fi
endef

top-eco: $(TOP_RESULTS)/1_2_yosys.v
	$(top_drop_stale)
	$(TOP_FLOW) route
	$(top_eco)

# Final database, DEF, netlist, parasitics and GDS with the tiles merged, then a picture
TOP_FINAL_FILES := $(TOP_FINAL)/txp_top.def $(TOP_FINAL)/txp_top.gds $(TOP_FINAL)/txp_top.v $(TOP_FINAL)/txp_top.spef

top-final: $(TOP_FINAL_FILES) $(TOP_FINAL)/txp_top.png

$(TOP_FINAL_FILES) &: $(TOP_RESULTS)/1_2_yosys.v $(filter-out $(TOP_TILE_VIEWS)/%,$(top_stage_files)) \
  $(TOP_SCRIPTS)/top_eco_check.tcl $(TOP_SCRIPTS)/top_eco.tcl
	$(top_drop_stale)
	$(TOP_FLOW) route
	$(top_eco)
	$(TOP_FLOW) finish
	@grep -hE "^top_final:" $(TOP_LOGS)/6_report.log
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/txp_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/txp_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/txp_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/txp_top.spef

top-picture: $(TOP_FINAL)/txp_top.png

# laypnr draws no pictures, so openroad draws this one from the DEF
$(TOP_FINAL)/txp_top.png: $(TOP_FINAL)/txp_top.def $(TOP_SCRIPTS)/top_final_picture.tcl
	$(TOP_OPENROAD) RUN_SCRIPT=$(TOP_SCRIPTS)/top_final_picture.tcl RUN_LOG_NAME_STEM=6_9_top_picture \
	  PICTURE_DEF=$< PICTURE_FILE=$@ > /dev/null
	@ls $@

# Abstract and timing views of the routed top for chip integration, in the
# functional mode, each corner in a session of its own with the tile's view of
# that corner
TOP_VIEW_DIR := $(TOP_BUILD)/views
TOP_VIEWS := $(TOP_VIEW_DIR)/txp_top.lef $(TOP_VIEW_DIR)/txp_top_ss.lib $(TOP_VIEW_DIR)/txp_top_tt.lib \
  $(TOP_VIEW_DIR)/txp_top_ff.lib
top_view = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_views.tcl RUN_LOG_NAME_STEM=6_8_top_views_$(1) \
	  VIEW_DIR=$(TOP_VIEW_DIR) VIEW_NAME=$(1) VIEW_LIBRARIES='$(2)' VIEW_SDC=$(TOP_SDC) $(3) > /dev/null \
	  || { tail -20 $(TOP_LOGS)/6_8_top_views_$(1).log; exit 1; }

top-views: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(TOP_FINAL)/txp_top.def $(TOP_SCRIPTS)/top_views.tcl $(TOP_SDC)
	@mkdir -p $(TOP_VIEW_DIR)
	$(call top_view,ss,$(TOP_FLAT_SS_LIBS) $(TOP_TILE_LIB_SS),VIEW_LEF=1)
	$(call top_view,tt,$(TOP_FLAT_TT_LIBS) $(TOP_TILE_LIB_TT))
	$(call top_view,ff,$(TOP_FLAT_FF_LIBS) $(TOP_TILE_LIB_FF))
	@grep -h "^top_views:" $(TOP_LOGS)/6_8_top_views_*.log

# Constraints of each level and mode for hand-off, written out from the routed
# database at the SS corner, so that the port budgets name their reference
# register instead of calling the helper procedure
HANDOFF_SDC_DIR := $(CURDIR)/build/handoff_sdc
HANDOFF_SDCS := $(foreach level,txp_tile txp_top,$(foreach mode,func shift,$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))
handoff_sdc_tile = $(TILE_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_10_handoff_sdc_$(1) \
	  HANDOFF_LIBRARIES='$(TILE_SLOW_LIBS)' HANDOFF_ODB=$(TILE_ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(TILE_ECO_RESULTS)/6_final.spef \
	  HANDOFF_MODE_SDC=$(CURDIR)/constraints/txp_tile_$(1).sdc HANDOFF_SDC=$(HANDOFF_SDC_DIR)/txp_tile_$(1).sdc > /dev/null \
	  || { tail -20 $(TILE_LOGS)/6_10_handoff_sdc_$(1).log; exit 1; }
handoff_sdc_top = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_10_handoff_sdc_$(1) \
	  HANDOFF_LIBRARIES='$(TOP_FLAT_SS_LIBS) $(TOP_TILE_LIB_SS)' HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef HANDOFF_MODE_SDC=$(CURDIR)/constraints/txp_top_$(1).sdc \
	  HANDOFF_SDC=$(HANDOFF_SDC_DIR)/txp_top_$(1).sdc > /dev/null \
	  || { tail -20 $(TOP_LOGS)/6_10_handoff_sdc_$(1).log; exit 1; }

handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_SDCS) &: $(TILE_ECO_FINAL_FILES) $(TOP_FINAL_FILES) $(TOP_SCRIPTS)/handoff_sdc.tcl $(wildcard $(CURDIR)/constraints/*.sdc)
	@mkdir -p $(HANDOFF_SDC_DIR)
	$(call handoff_sdc_tile,func)
	$(call handoff_sdc_tile,shift)
	$(call handoff_sdc_top,func)
	$(call handoff_sdc_top,shift)
	@grep -h "^handoff_sdc:" $(TILE_LOGS)/6_10_handoff_sdc_*.log $(TOP_LOGS)/6_10_handoff_sdc_*.log

# Flat checks across both levels: each tile copy gets the tile's parasitics by its path.
# Each corner and mode is timed in a session of its own.
TOP_FLAT := $(TOP_BUILD)/flat
TOP_FLAT_INPUTS := $(TOP_FINAL)/txp_top.v $(TOP_FINAL)/txp_top.spef
TOP_FLAT_SPEF ?= $(TOP_FINAL)/txp_top.spef
TOP_FLAT_TILE_SPEF ?= $(TOP_TILE_SPEF)
top_flat_session = FLAT_LIBRARIES='$(2)' FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(TOP_FINAL)/txp_top.v \
  FLAT_TILE_NETLIST=$(TOP_TILE_NETLIST) FLAT_TOP_SPEF=$(TOP_FLAT_SPEF) FLAT_TILE_SPEF=$(TOP_FLAT_TILE_SPEF)
top_flat_run = $(call top_flat_session,$(1),$(2)) FLAT_MODE=$(3) FLAT_SDC=$(4) FLAT_REPORT=$(TOP_FLAT)/timing_$(3)_$(1).rpt \
  laypnr -threads $(TOP_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl > $(TOP_FLAT)/timing_$(3)_$(1).log 2>&1 \
  && grep -h "^flat_timing:" $(TOP_FLAT)/timing_$(3)_$(1).log \
  || { grep -hE "^flat_timing:|ERROR|Error" $(TOP_FLAT)/timing_$(3)_$(1).log; exit 1; }

top-flat: $(TOP_FLAT_INPUTS)
	@mkdir -p $(TOP_FLAT)
	@$(call top_flat_run,ss,$(TOP_FLAT_SS_LIBS),func,$(TOP_SDC))
	@$(call top_flat_run,ff,$(TOP_FLAT_FF_LIBS),func,$(TOP_SDC))
	@$(call top_flat_run,ss,$(TOP_FLAT_SS_LIBS),shift,$(TOP_SHIFT_SDC))
	@$(call top_flat_run,ff,$(TOP_FLAT_FF_LIBS),shift,$(TOP_SHIFT_SDC))

# Insertion from the clk port to every register of both levels, against the specification's limits,
# and at the SS corner against the windows of tile pins, tile registers behind them and every register
TOP_INSERTION_LIMIT ?= 590
TOP_SPREAD_LIMIT ?= 100
TOP_INSERTION_WINDOWS := 280 320 200 240 490 580
# Clock offsets across the tile's edge that its early port budgets allow, inputs then outputs, ps
TOP_OFFSET_LIMITS_SS ?= 88 69
TOP_OFFSET_LIMITS_FF ?= 68 42
# The budgets give no limits at TT, whose session reads the arrivals alone
TOP_OFFSET_LIMITS_TT ?= none
top_insertion_run = $(call top_flat_session,$(1),$(2)) FLAT_SDC=$(TOP_SDC) \
  INSERTION_LIMIT=$(TOP_INSERTION_LIMIT) SPREAD_LIMIT=$(TOP_SPREAD_LIMIT) $(3) \
  laypnr -threads $(TOP_THREADS) -exit $(CURDIR)/scripts/clock_insertion.tcl > $(TOP_FLAT)/insertion_$(1).log 2>&1 \
  && grep -h "^clock_insertion:" $(TOP_FLAT)/insertion_$(1).log \
  || { grep -hE "^clock_insertion:|ERROR|Error" $(TOP_FLAT)/insertion_$(1).log; exit 1; }

top-insertion: $(TOP_FLAT_INPUTS)
	@mkdir -p $(TOP_FLAT)
	@$(call top_insertion_run,ss,$(TOP_FLAT_SS_LIBS),INSERTION_WINDOWS='$(TOP_INSERTION_WINDOWS)' OFFSET_LIMITS='$(TOP_OFFSET_LIMITS_SS)')
	@$(call top_insertion_run,ff,$(TOP_FLAT_FF_LIBS),OFFSET_LIMITS='$(TOP_OFFSET_LIMITS_FF)')
	@$(call top_insertion_run,tt,$(TOP_FLAT_TT_LIBS),OFFSET_LIMITS=$(TOP_OFFSET_LIMITS_TT))

# Each flat check must fail on a bad input: a limit below the measured spread, and a tile SPEF that is missing
top-insertion-bad-input: $(TOP_FLAT_INPUTS)
	@if $(MAKE) --no-print-directory top-insertion TOP_SPREAD_LIMIT=10; then \
	  echo "top-insertion-bad-input: a spread limit of 10 ps passed"; exit 1; fi
	@echo "top-insertion-bad-input: the spread limit of 10 ps failed, as it must"
	@if $(MAKE) --no-print-directory top-insertion TOP_OFFSET_LIMITS_SS='10 10' TOP_OFFSET_LIMITS_FF='10 10'; then \
	  echo "top-insertion-bad-input: offset limits of 10 ps passed"; exit 1; fi
	@echo "top-insertion-bad-input: the offset limits of 10 ps failed, as they must"
	@if ( $(call top_insertion_run,ff,$(TOP_FLAT_FF_LIBS),OFFSET_LIMITS=none) ); then \
	  echo "top-insertion-bad-input: FF with its offsets unheld passed"; exit 1; fi
	@echo "top-insertion-bad-input: FF with its offsets unheld failed, as it must"
	@if ( $(call top_insertion_run,tt,$(TOP_FLAT_TT_LIBS),OFFSET_LIMITS=none SPREAD_LIMIT=10) ); then \
	  echo "top-insertion-bad-input: TT with a spread limit of 10 ps passed"; exit 1; fi
	@echo "top-insertion-bad-input: TT with a spread limit of 10 ps failed, as it must"

top-flat-bad-input: $(TOP_FLAT_INPUTS)
	@if $(MAKE) --no-print-directory top-flat TOP_FLAT_TILE_SPEF=$(TOP_FLAT)/missing.spef; then \
	  echo "top-flat-bad-input: timing without the tile's parasitics passed"; exit 1; fi
	@echo "top-flat-bad-input: the missing tile SPEF failed, as it must"

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_WORK) $(dir $(TOP_PLACED)) $(TOP_FINAL) $(TOP_FLAT) $(TOP_VIEW_DIR) $(HANDOFF_SDC_DIR)

# The top over the changed tile: its own layout stays as it is and its DEF is copied, so that the
# frozen check compares it with the base's, the tiles' cells come from the changed tile's GDS in a new merge, and its views and the flat checks read the changed tile's views,
# netlist and parasitics
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/txp_top/eco
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/txp_top/eco
TOP_ECO_FINAL := $(TOP_BUILD)/eco_final
TOP_ECO_VIEW_DIR := $(TOP_BUILD)/eco_views
TOP_ECO_VIEWS := $(TOP_ECO_VIEW_DIR)/txp_top.lef $(TOP_ECO_VIEW_DIR)/txp_top_ss.lib $(TOP_ECO_VIEW_DIR)/txp_top_tt.lib \
  $(TOP_ECO_VIEW_DIR)/txp_top_ff.lib
TOP_ECO_TILE_SETTINGS = TOP_TILE_LEF=$(TILE_ECO_VIEW_DIR)/txp_tile.lef TOP_TILE_GDS=$(TILE_ECO_FINAL)/txp_tile.gds \
  TOP_TILE_LIB_SS=$(TILE_ECO_VIEW_DIR)/txp_tile_ss.lib TOP_TILE_LIB_TT=$(TILE_ECO_VIEW_DIR)/txp_tile_tt.lib \
  TOP_TILE_LIB_FF=$(TILE_ECO_VIEW_DIR)/txp_tile_ff.lib
TOP_ECO_FLOW = $(MAKE) $(TOP_FLOW_ARGS) FLOW_VARIANT=eco $(TOP_ECO_TILE_SETTINGS)

.PHONY: top-eco-final top-eco-views top-eco-flat top-eco-insertion

top-eco-final: $(TOP_ECO_FINAL)/txp_top.gds $(TOP_ECO_FINAL)/txp_top.png

$(TOP_ECO_FINAL)/txp_top.gds: $(TOP_FINAL_FILES) $(TILE_ECO_FINAL)/txp_tile.gds $(TILE_ECO_VIEW_DIR)/txp_tile.lef
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) $(TOP_ECO_FINAL)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/
	$(TOP_ECO_FLOW) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_FINAL)/txp_top.def

$(TOP_ECO_FINAL)/txp_top.png: $(TOP_ECO_FINAL)/txp_top.gds $(TOP_SCRIPTS)/top_final_picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ECO_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(TOP_SCRIPTS)/top_final_picture.tcl RUN_LOG_NAME_STEM=6_9_top_picture \
	  PICTURE_DEF=$(TOP_FINAL)/txp_top.def PICTURE_FILE=$@ > /dev/null
	@ls $@

top-eco-views: $(TOP_ECO_VIEWS)

top_eco_view = $(TOP_ECO_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_views.tcl RUN_LOG_NAME_STEM=6_8_top_views_$(1) \
	  VIEW_DIR=$(TOP_ECO_VIEW_DIR) VIEW_NAME=$(1) VIEW_LIBRARIES='$(2)' VIEW_SDC=$(TOP_SDC) $(3) > /dev/null \
	  || { tail -20 $(TOP_ECO_LOGS)/6_8_top_views_$(1).log; exit 1; }

$(TOP_ECO_VIEWS) &: $(TOP_ECO_FINAL)/txp_top.gds $(TOP_SCRIPTS)/top_views.tcl $(TOP_SDC) $(TILE_ECO_VIEWS)
	@mkdir -p $(TOP_ECO_VIEW_DIR)
	$(call top_eco_view,ss,$(TOP_FLAT_SS_LIBS) $(TILE_ECO_VIEW_DIR)/txp_tile_ss.lib,VIEW_LEF=1)
	$(call top_eco_view,tt,$(TOP_FLAT_TT_LIBS) $(TILE_ECO_VIEW_DIR)/txp_tile_tt.lib)
	$(call top_eco_view,ff,$(TOP_FLAT_FF_LIBS) $(TILE_ECO_VIEW_DIR)/txp_tile_ff.lib)
	@grep -h "^top_views:" $(TOP_ECO_LOGS)/6_8_top_views_*.log

# Flat timing and insertion over the changed tile's netlist and parasitics
TOP_ECO_FLAT_SETTINGS = TOP_TILE_NETLIST=$(TILE_ECO_FINAL)/txp_tile.v TOP_FLAT_TILE_SPEF=$(TILE_ECO_FINAL)/txp_tile.spef \
  TOP_FLAT=$(TOP_BUILD)/eco_flat
top-eco-flat: $(TILE_ECO_FINAL_FILES)
	$(MAKE) --no-print-directory top-flat $(TOP_ECO_FLAT_SETTINGS)

top-eco-insertion: $(TILE_ECO_FINAL_FILES)
	$(MAKE) --no-print-directory top-insertion $(TOP_ECO_FLAT_SETTINGS)
