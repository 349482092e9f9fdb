# Tile flow

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_BUILD := $(TILE_ROOT)/build/txp_tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_RESULTS := $(TILE_BUILD)/results/asap7/txp_tile/base
TILE_CONFIG := $(TILE_ROOT)/flow/txp_tile/config.mk
TILE_SCRIPTS := $(TILE_ROOT)/flow/scripts
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_THREADS := 4

# The tile's RTL, packages first. A stand-in can be named by TILE_RTL on make's command line.
TILE_RTL ?= $(TILE_ROOT)/rtl/txp_pkg.sv $(wildcard $(TILE_ROOT)/rtl/tile/*_pkg.sv) $(TILE_ROOT)/rtl/common/txp_clock_gate.sv \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(TILE_ROOT)/rtl/tile/*.sv)))
TILE_SDC := $(TILE_ROOT)/constraints/txp_tile_func.sdc $(TILE_ROOT)/constraints/txp_tile_common.sdc

# ORFS on laypnr. The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# Synthesis puts its netlist straight into the results folder, and -o keeps ORFS from running its own.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4*
TILE_ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=base \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS = $(MAKE) $(TILE_ORFS_ARGS) -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# The corners' libraries as ORFS lists them, asked for once
tile_orfs_value = $(patsubst $(1):%,%,$(shell $(MAKE) -s $(TILE_ORFS_ARGS) print-$(1)))
TILE_SLOW_LIBS = $(eval TILE_SLOW_LIBS := $(call tile_orfs_value,SLOW_LIB_FILES))$(TILE_SLOW_LIBS)
TILE_FAST_LIBS = $(eval TILE_FAST_LIBS := $(call tile_orfs_value,FAST_LIB_FILES))$(TILE_FAST_LIBS)
tile_empty :=
tile_space := $(tile_empty) $(tile_empty)
tile_bare_comma := ,
tile_comma := ,$(tile_space)

# Stages and the scripts and settings that each reads.
# A stage's database goes once one of them is newer, and ORFS then starts again from that stage.
TILE_STAGE_INPUTS = \
	2_1_floorplan:$(TILE_CONFIG),$(TILE_SCRIPTS)/scan_swap.tcl \
	2_4_floorplan_pdn:$(TILE_SCRIPTS)/tile_pdn.tcl \
	3_1_place_gp_skip_io:$(TILE_SCRIPTS)/slice_place.tcl,$(TILE_SCRIPTS)/scan_stitch.tcl \
	3_2_place_iop:$(TILE_SCRIPTS)/tile_floorplan.tcl \
	3_3_place_gp:$(TILE_SCRIPTS)/tile_checks.tcl \
	3_4_place_resized:$(TILE_SCRIPTS)/tile_resize_checks.tcl,$(TILE_SCRIPTS)/slice_count.tcl \
	3_5_place_dp:$(TILE_SCRIPTS)/slice_count.tcl
TILE_FLOW_INPUTS = $(sort $(foreach entry,$(TILE_STAGE_INPUTS),$(subst $(tile_bare_comma), ,$(word 2,$(subst :, ,$(entry))))))

define tile_drop_stale
	@for entry in $(TILE_STAGE_INPUTS); do \
	  db=$(TILE_RESULTS)/$${entry%%:*}.odb; \
	  for input in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -e $$db ] && [ $$input -nt $$db ]; then echo "tile: $$input is newer, $$db goes"; rm -f $$db; fi; \
	  done; \
	done
endef

TILE_PLACED := $(TILE_BUILD)/place/txp_tile.def
TILE_VIEWS := $(TILE_BUILD)/views/txp_tile.lef $(TILE_BUILD)/views/txp_tile_ss.lib $(TILE_BUILD)/views/txp_tile_ff.lib

.PHONY: tile-synth tile-floorplan tile-place tile-ci tile-ir tile-views tile-equiv tile-slice-test tile-clean

# Synthesis
tile-synth: $(TILE_SYNTH)/txp_tile.v

$(TILE_SYNTH)/txp_tile.v: $(TILE_RTL) $(TILE_SDC) $(TILE_ROOT)/tools/synth.tcl
	@mkdir -p $(TILE_SYNTH)
	@echo "tile: synthesis, log in $(TILE_SYNTH)/synth.log"
	SYNTH_LIBS='$(TILE_SLOW_LIBS)' SYNTH_RTL='$(TILE_RTL)' gatesyn $(TILE_ROOT)/tools/synth.tcl \
	  $(TILE_SYNTH) $(TILE_ROOT)/constraints/txp_tile_func.sdc $(TILE_PLATFORM) $(TILE_THREADS) \
	  > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|synth:" $(TILE_SYNTH)/synth.log

# A new netlist starts the layout again from its first stage
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_SYNTH)/txp_tile.v
	@mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/txp_tile.v $@
	cp $(TILE_SYNTH)/txp_tile.sdc $(TILE_RESULTS)/1_2_yosys.sdc
	rm -f $(TILE_RESULTS)/1_synth.odb

# Floorplan and placement
tile-floorplan: $(TILE_RESULTS)/1_2_yosys.v
	$(tile_drop_stale)
	$(TILE_ORFS) floorplan

tile-place: $(TILE_PLACED)

$(TILE_PLACED): $(TILE_RESULTS)/1_2_yosys.v $(TILE_FLOW_INPUTS) $(TILE_SCRIPTS)/tile_place_report.tcl
	$(tile_drop_stale)
	$(TILE_ORFS) place
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_place_report.tcl RUN_LOG_NAME_STEM=3_7_tile_report \
	  TILE_PLACE_DIR=$(TILE_BUILD)/place > $(TILE_BUILD)/place_report.log 2>&1 || { tail -20 $(TILE_BUILD)/place_report.log; exit 1; }
	@grep "tile_report:" $(TILE_BUILD)/place_report.log | tee $(TILE_BUILD)/place/report.txt

# Continuous integration runs the flow through global placement, where the constraint and supply checks stop a faulty stage
tile-ci: $(TILE_RESULTS)/1_2_yosys.v
	$(tile_drop_stale)
	$(TILE_ORFS) 3_3_place_gp

# Static IR drop estimate on the placed tile
tile-ir: $(TILE_PLACED)
	@mkdir -p $(TILE_BUILD)/ir
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_ir.tcl RUN_LOG_NAME_STEM=3_9_tile_ir IR_DIR=$(TILE_BUILD)/ir \
	  > $(TILE_BUILD)/ir/ir.log 2>&1 || { tail -20 $(TILE_BUILD)/ir/ir.log; exit 1; }
	@grep "tile_ir:" $(TILE_BUILD)/ir/ir.log

# Abstract and timing views for the top, each corner in a session of its own
tile-views: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(TILE_PLACED) $(TILE_SCRIPTS)/tile_views.tcl
	@mkdir -p $(TILE_BUILD)/views
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=3_8_tile_views_ss \
	  VIEW_DIR=$(TILE_BUILD)/views VIEW_CORNER=slow VIEW_LEF=1 > /dev/null
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=3_8_tile_views_ff \
	  VIEW_DIR=$(TILE_BUILD)/views VIEW_CORNER=fast > /dev/null
	@ls $(TILE_VIEWS)

# Equivalence of the netlist at global placement with the RTL, scan outputs taken off and scan_en held at 0.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder, inputs one below.
# Where the reference holds x (findings x, undriven, full_case, parallel_case), an x of the RTL may take any value.
tile-equiv: tile-ci
	rm -rf $(TILE_BUILD)/eqcheck
	mkdir -p $(TILE_BUILD)/eqcheck/in
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_netlist.tcl RUN_LOG_NAME_STEM=3_9_tile_netlist \
	  NETLIST_FILE=$(TILE_BUILD)/eqcheck/in/net.v > /dev/null
	gatesyn ref --top txp_tile $(addprefix --lib ,$(TILE_SLOW_LIBS)) --remove-port scan_out \
	  --findings $(TILE_BUILD)/eqcheck/in/ref.found -o $(TILE_BUILD)/eqcheck/in/ref.v $(TILE_RTL)
	cp -r $(TILE_SYNTH)/stages $(TILE_BUILD)/eqcheck/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'txp_tile'"; \
	  echo "verilog_design2_top: 'txp_tile'"; \
	  echo "liberty_files: [$(subst $(tile_space),$(tile_comma),$(strip $(TILE_SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(TILE_BUILD)/eqcheck/in/ref.found && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TILE_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(TILE_BUILD)/eqcheck/job.yaml
	cd $$(readlink -f $(TILE_BUILD)/eqcheck) && eqcheck --config job.yaml

# The slice count must fail once a scripted register leaves its slice
tile-slice-test: $(TILE_PLACED)
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/tests/tile_slice_count.tcl RUN_LOG_NAME_STEM=3_9_tile_slice_test \
	  SLICE_COUNT=$(TILE_SCRIPTS)/slice_count.tcl

tile-clean:
	rm -rf $(TILE_BUILD)/synth $(TILE_BUILD)/results $(TILE_BUILD)/logs $(TILE_BUILD)/reports $(TILE_BUILD)/objects \
	  $(TILE_BUILD)/views $(TILE_BUILD)/eqcheck $(TILE_BUILD)/place $(TILE_BUILD)/ir
