# Tile flow

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_BUILD := $(TILE_ROOT)/build/txp_tile
TILE_SYNTH := $(TILE_BUILD)/synth
# A trial on a copy of the results can run as another variant, named on make's command line
TILE_VARIANT ?= base
TILE_RESULTS := $(TILE_BUILD)/results/asap7/txp_tile/$(TILE_VARIANT)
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
# The weak xp cells stay barred, but for the delay cells HB3xp67 and HB4xp67, which give hold repair
# 26 and 34 ps at FF in one cell, where BUFx2 and BUFx4 give 13 and 18 ps. HB1xp67 and HB2xp67 stay
# barred: the repair took them for their area, one per 12 to 18 ps, and setup repair as small buffers.
TILE_DONT_USE := *x1p*_ASAP7* $(foreach family,A2O1A1 AOI FILLER HA HB1 HB2 INV MAJI NAND NOR O2A1O1I OAI XNOR2 XOR2,$(family)*xp*_ASAP7*) \
  SDF* ICG* *DFFHQx4*
TILE_ORFS_ARGS = --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_BUILD) FLOW_VARIANT=$(TILE_VARIANT) \
	OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TILE_THREADS) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_ORFS = $(MAKE) $(TILE_ORFS_ARGS) CTS_ARGS='$(TILE_CTS_ARGS)' -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

# The corners' libraries as ORFS lists them, asked for once
tile_orfs_value = $(patsubst $(1):%,%,$(shell $(MAKE) -s $(TILE_ORFS_ARGS) print-$(1)))
TILE_SLOW_LIBS = $(eval TILE_SLOW_LIBS := $(call tile_orfs_value,SLOW_LIB_FILES))$(TILE_SLOW_LIBS)
TILE_FAST_LIBS = $(eval TILE_FAST_LIBS := $(call tile_orfs_value,FAST_LIB_FILES))$(TILE_FAST_LIBS)
TILE_TYPICAL_LIBS = $(eval TILE_TYPICAL_LIBS := $(call tile_orfs_value,TC_NLDM_LIB_FILES))$(TILE_TYPICAL_LIBS)
TILE_CTS_BUFFERS = $(eval TILE_CTS_BUFFERS := $(call tile_orfs_value,CTS_BUF_LIST))$(TILE_CTS_BUFFERS)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Without a slew bound at the
# registers it aims at 37.5 ps, and a few leaves of the table's write gates reached 61 ps at TT once routed,
# over sign-off's 60 ps. CTS_ARGS replaces the flow's own arguments, so the buffer list of config.mk is
# repeated here.
TILE_CTS_ARGS = -max_skew 20 -max_sink_slew 40 -buf_list {$(strip $(TILE_CTS_BUFFERS))}

tile_empty :=
tile_space := $(tile_empty) $(tile_empty)
tile_bare_comma := ,
tile_comma := ,$(tile_space)

# Stages and the scripts and settings that each reads.
# A stage's database goes once one of them is newer, and ORFS then starts again from that stage.
TILE_STAGE_INPUTS = \
	2_1_floorplan:$(TILE_CONFIG),$(TILE_SCRIPTS)/scan_swap.tcl,$(TILE_SCRIPTS)/tile_rc.tcl \
	2_4_floorplan_pdn:$(TILE_SCRIPTS)/tile_pdn.tcl \
	3_1_place_gp_skip_io:$(TILE_SCRIPTS)/slice_place.tcl,$(TILE_SCRIPTS)/scan_stitch.tcl \
	3_2_place_iop:$(TILE_SCRIPTS)/tile_floorplan.tcl \
	3_3_place_gp:$(TILE_SCRIPTS)/tile_port_nets.tcl,$(TILE_SCRIPTS)/tile_global_place.tcl,$(TILE_SCRIPTS)/tile_checks.tcl,$(TILE_SCRIPTS)/spare_cells.tcl \
	3_4_place_resized:$(TILE_SCRIPTS)/tile_resize_checks.tcl,$(TILE_SCRIPTS)/slice_count.tcl \
	3_5_place_dp:$(TILE_SCRIPTS)/slice_count.tcl

# The clock tree's arguments stand in this file, so it is an input of that stage too
TILE_ROUTE_STAGE_INPUTS = \
	4_1_cts:$(TILE_SCRIPTS)/tile_cts.tcl,$(TILE_SCRIPTS)/tile_clock.tcl,$(TILE_SCRIPTS)/slice_count.tcl,$(TILE_ROOT)/tools/flow.mk \
	5_1_grt:$(TILE_SCRIPTS)/tile_route_global.tcl,$(TILE_SCRIPTS)/decap_place.tcl \
	5_2_route:$(TILE_SCRIPTS)/tile_route_detail.tcl \
	6_1_fill:$(TILE_SCRIPTS)/tile_final_report.tcl,$(TILE_SCRIPTS)/tile_clock.tcl
tile_stage_files = $(sort $(foreach entry,$(1),$(subst $(tile_bare_comma), ,$(word 2,$(subst :, ,$(entry))))))
TILE_FLOW_INPUTS = $(call tile_stage_files,$(TILE_STAGE_INPUTS))
TILE_ROUTE_INPUTS = $(call tile_stage_files,$(TILE_ROUTE_STAGE_INPUTS))

define tile_drop_stale
	@for entry in $(TILE_STAGE_INPUTS) $(TILE_ROUTE_STAGE_INPUTS); do \
	  db=$(TILE_RESULTS)/$${entry%%:*}.odb; \
	  for input in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -e $$db ] && [ $$input -nt $$db ]; then echo "tile: $$input is newer, $$db goes"; rm -f $$db; fi; \
	  done; \
	done
endef

TILE_PLACED := $(TILE_BUILD)/place/txp_tile.def
TILE_FINAL := $(TILE_BUILD)/final
TILE_FINAL_FILES := $(TILE_FINAL)/txp_tile.def $(TILE_FINAL)/txp_tile.gds $(TILE_FINAL)/txp_tile.v
TILE_VIEWS := $(TILE_BUILD)/views/txp_tile.lef $(TILE_BUILD)/views/txp_tile_ss.lib \
  $(TILE_BUILD)/views/txp_tile_tt.lib $(TILE_BUILD)/views/txp_tile_ff.lib
TILE_LOGS := $(TILE_BUILD)/logs/asap7/txp_tile/$(TILE_VARIANT)

.PHONY: tile-synth tile-floorplan tile-place tile-ci tile-ir tile-views tile-equiv tile-slice-test tile-clean \
  tile-cts tile-grt tile-route tile-final tile-picture tile-eco

# Synthesis
tile-synth: $(TILE_SYNTH)/txp_tile.v

# The operators are built as in the synthesis of release 1.1, whose choices file is kept here, so that
# a small change of the RTL leaves the MAC rows' logic as it was
TILE_SYNTH_LIKE ?= $(TILE_ROOT)/tools/txp_tile_choices.txt
$(TILE_SYNTH)/txp_tile.v: $(TILE_RTL) $(TILE_SDC) $(TILE_ROOT)/tools/synth.tcl $(TILE_SYNTH_LIKE)
	@mkdir -p $(TILE_SYNTH)
	@echo "tile: synthesis, log in $(TILE_SYNTH)/synth.log"
	SYNTH_LIBS='$(TILE_SLOW_LIBS)' SYNTH_RTL='$(TILE_RTL)' SYNTH_LIKE='$(TILE_SYNTH_LIKE)' gatesyn $(TILE_ROOT)/tools/synth.tcl \
	  $(TILE_SYNTH) $(TILE_ROOT)/constraints/txp_tile_func.sdc $(TILE_PLATFORM) $(TILE_THREADS) \
	  > $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|synth:" $(TILE_SYNTH)/synth.log
	sed -n 's/.*\[FLOW-040\] [0-9]* cells, \([0-9]*\) of them registers, area \([0-9.]*\);.*/registers \1\narea \2/p' \
	  $(TILE_SYNTH)/synth.log > $(TILE_SYNTH)/size.txt
	test "$$(wc -l < $(TILE_SYNTH)/size.txt)" = 2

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

# Clock tree and the timing repair behind it
tile-cts: $(TILE_RESULTS)/1_2_yosys.v
	$(tile_drop_stale)
	$(TILE_ORFS) cts
	@grep -hE "^(tile_cts|slice_count):" $(TILE_LOGS)/4_1_cts.log

# Global routing with its repair, then detailed routing and filler cells
tile-grt: $(TILE_RESULTS)/1_2_yosys.v
	$(tile_drop_stale)
	$(TILE_ORFS) grt
	@grep -hE "^(tile_route|slice_count|decap):|GRT-9010|GRT-9011" $(TILE_LOGS)/5_1_grt.log

tile-route: $(TILE_RESULTS)/1_2_yosys.v
	$(tile_drop_stale)
	$(TILE_ORFS) route
	@grep -hE "^tile_route:" $(TILE_LOGS)/5_2_route.log

# Timing repair on the routed tile where the extracted wires miss setup or the hold margin, or where
# the check at FF finds spare hold buffers. Each corner is checked in a session of its own, as
# sign-off times it, and a repair round is checked again without looking for spare buffers.
TILE_TRIM_LIST = $(TILE_RESULTS)/5_route_trim.txt
tile_eco_corner = $(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_eco_check.tcl RUN_LOG_NAME_STEM=5_4_tile_eco_check_$(1) \
	  ECO_CORNER=$(1) ECO_LIBRARIES='$(2)' ECO_ENDS=$(TILE_RESULTS)/5_route_$(1).ends ECO_TRIM_LIST='$(3)' > /dev/null \
	  && grep -h "^tile_eco:" $(TILE_LOGS)/5_4_tile_eco_check_$(1).log
tile_eco_check = $(call tile_eco_corner,ss,$(TILE_SLOW_LIBS)) && $(call tile_eco_corner,tt,$(TILE_TYPICAL_LIBS)) \
	  && $(call tile_eco_corner,ff,$(TILE_FAST_LIBS),$(1))
tile_eco_ends = cat $(TILE_RESULTS)/5_route_ss.ends $(TILE_RESULTS)/5_route_tt.ends $(TILE_RESULTS)/5_route_ff.ends \
	  | awk '{ends += $$1; if ($$2 > extra) extra = $$2} END {print ends + 0, extra + 0}'

tile_eco_round = $(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_eco.tcl RUN_LOG_NAME_STEM=5_4_tile_eco_$(1) \
	    ECO_HOLD_EXTRA=$(2) ECO_REPAIR=$(3) ECO_TRIM_LIST='$(4)' > /dev/null \
	    || { tail -20 $(TILE_LOGS)/5_4_tile_eco_$(1).log; exit 1; }; \
	  grep -hE "^(tile_eco|slice_count):" $(TILE_LOGS)/5_4_tile_eco_$(1).log

# The first round removes the spare hold buffers and repairs only where ends miss; a second round
# repairs what the first one left
define tile_eco
	@rm -f $(TILE_TRIM_LIST)
	@$(call tile_eco_check,$(TILE_TRIM_LIST))
	@set -- $$($(tile_eco_ends)) $$(grep -c . $(TILE_TRIM_LIST)); \
	if [ "$$1" != 0 ] || [ "$$3" != 0 ]; then \
	  echo "tile: $$1 ends to repair, hold aimed $$2 ps further, $$3 spare hold buffers"; \
	  $(call tile_eco_round,1,$$2,$$([ "$$1" != 0 ] && echo 1 || echo 0),$(TILE_TRIM_LIST)); \
	  $(call tile_eco_check,) || exit 1; \
	  set -- $$($(tile_eco_ends)); \
	  if [ "$$1" != 0 ]; then \
	    echo "tile: $$1 ends to repair after the first round, hold aimed $$2 ps further"; \
	    $(call tile_eco_round,2,$$2,1,); \
	    $(call tile_eco_check,) || exit 1; \
	    set -- $$($(tile_eco_ends)); \
	    if [ "$$1" != 0 ]; then echo "tile: the repair rounds left $$1 ends to repair"; exit 1; fi; \
	  fi; \
	fi
endef

tile-eco: $(TILE_RESULTS)/1_2_yosys.v
	$(tile_drop_stale)
	$(TILE_ORFS) route
	$(tile_eco)

# Final database, DEF, netlist and GDS, then the views for the top and a picture
tile-final: $(TILE_FINAL_FILES) $(TILE_VIEWS) $(TILE_FINAL)/txp_tile.png

$(TILE_FINAL_FILES) &: $(TILE_RESULTS)/1_2_yosys.v $(TILE_FLOW_INPUTS) $(TILE_ROUTE_INPUTS) \
  $(TILE_SCRIPTS)/tile_eco_check.tcl $(TILE_SCRIPTS)/tile_eco.tcl
	$(tile_drop_stale)
	$(TILE_ORFS) route
	$(tile_eco)
	$(TILE_ORFS) finish
	@grep -hE "^(tile_final|slice_count):" $(TILE_LOGS)/6_report.log
	@mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/txp_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_FINAL)/txp_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/txp_tile.v

tile-picture: $(TILE_FINAL)/txp_tile.png

# laypnr draws no pictures, so openroad draws this one from the DEF
$(TILE_FINAL)/txp_tile.png: $(TILE_FINAL)/txp_tile.def $(TILE_SCRIPTS)/tile_final_picture.tcl
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(TILE_SCRIPTS)/tile_final_picture.tcl RUN_LOG_NAME_STEM=6_9_tile_picture \
	  PICTURE_DEF=$(TILE_FINAL)/txp_tile.def PICTURE_FILE=$@ > /dev/null
	@ls $@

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

# Abstract and timing views of the routed tile for the top, each corner in a session of its own
tile-views: $(TILE_VIEWS)

tile_view = $(TILE_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=6_8_tile_views_$(1) \
	  VIEW_DIR=$(TILE_BUILD)/views VIEW_NAME=$(1) VIEW_LIBRARIES='$(2)' $(3) > /dev/null \
	  || { tail -20 $(TILE_LOGS)/6_8_tile_views_$(1).log; exit 1; }

$(TILE_VIEWS) &: $(TILE_FINAL)/txp_tile.def $(TILE_SCRIPTS)/tile_views.tcl
	@mkdir -p $(TILE_BUILD)/views
	$(call tile_view,ss,$(TILE_SLOW_LIBS),VIEW_LEF=1)
	$(call tile_view,tt,$(TILE_TYPICAL_LIBS))
	$(call tile_view,ff,$(TILE_FAST_LIBS))
	@grep -h "^tile_views:" $(TILE_LOGS)/6_8_tile_views_*.log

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
	  $(TILE_BUILD)/views $(TILE_BUILD)/eqcheck $(TILE_BUILD)/place $(TILE_BUILD)/ir $(TILE_FINAL)

# Metal-only change on the routed tile: the patched RTL's synthesis for the equivalence check, the
# change made with spare cells on a copy of the final database, then the final report, GDS, views
# and picture of that variant
TILE_ECO_RESULTS := $(TILE_BUILD)/results/asap7/txp_tile/eco
TILE_ECO_LOGS := $(TILE_BUILD)/logs/asap7/txp_tile/eco
TILE_ECO_SYNTH := $(TILE_BUILD)/eco_synth
TILE_ECO_FINAL := $(TILE_BUILD)/eco_final
TILE_ECO_VIEW_DIR := $(TILE_BUILD)/eco_views
TILE_ECO_FINAL_FILES := $(TILE_ECO_FINAL)/txp_tile.def $(TILE_ECO_FINAL)/txp_tile.gds $(TILE_ECO_FINAL)/txp_tile.v \
  $(TILE_ECO_FINAL)/txp_tile.spef
TILE_ECO_VIEWS := $(TILE_ECO_VIEW_DIR)/txp_tile.lef $(TILE_ECO_VIEW_DIR)/txp_tile_ss.lib \
  $(TILE_ECO_VIEW_DIR)/txp_tile_tt.lib $(TILE_ECO_VIEW_DIR)/txp_tile_ff.lib
TILE_ECO_ORFS = $(MAKE) $(TILE_ORFS_ARGS) FLOW_VARIANT=eco CTS_ARGS='$(TILE_CTS_ARGS)'
# The tree's RTL, read once the patch has been applied
TILE_ECO_RTL = $(addprefix $(TILE_ROOT)/,$(ECO_TREE)/rtl/txp_pkg.sv $(wildcard $(ECO_TREE)/rtl/tile/*_pkg.sv) \
  $(ECO_TREE)/rtl/common/txp_clock_gate.sv $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO_TREE)/rtl/tile/*.sv))))

.PHONY: tile-eco-synth tile-eco-final tile-eco-views

tile-eco-synth: $(TILE_ECO_SYNTH)/txp_tile.v

$(TILE_ECO_SYNTH)/txp_tile.v: $(ECO_STAMP) $(TILE_SDC) $(TILE_ROOT)/tools/synth.tcl $(TILE_SYNTH_LIKE)
	@mkdir -p $(TILE_ECO_SYNTH)
	@echo "tile: synthesis of the patched RTL, log in $(TILE_ECO_SYNTH)/synth.log"
	SYNTH_LIBS='$(TILE_SLOW_LIBS)' SYNTH_RTL='$(TILE_ECO_RTL)' SYNTH_LIKE='$(TILE_SYNTH_LIKE)' gatesyn $(TILE_ROOT)/tools/synth.tcl \
	  $(TILE_ECO_SYNTH) $(TILE_ROOT)/constraints/txp_tile_func.sdc $(TILE_PLATFORM) $(TILE_THREADS) \
	  > $(TILE_ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_ECO_SYNTH)/synth.log; exit 1; }
	@grep -E "FLOW-040|synth:" $(TILE_ECO_SYNTH)/synth.log

tile-eco-final: $(TILE_ECO_FINAL_FILES) $(TILE_ECO_VIEWS) $(TILE_ECO_FINAL)/txp_tile.png

$(TILE_ECO_FINAL_FILES) &: $(TILE_FINAL_FILES) $(TILE_SCRIPTS)/tile_eco_change.tcl $(TILE_SCRIPTS)/tile_final_report.tcl
	rm -rf $(TILE_ECO_RESULTS) $(TILE_ECO_LOGS) $(TILE_ECO_FINAL)
	mkdir -p $(TILE_ECO_RESULTS) $(TILE_ECO_FINAL)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/5_eco_start.odb
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_ECO_RESULTS)/5_eco_start.sdc
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_eco_change.tcl RUN_LOG_NAME_STEM=6_0_eco_change > /dev/null \
	  || { tail -20 $(TILE_ECO_LOGS)/6_0_eco_change.log; exit 1; }
	@grep -h "^tile_eco_change:" $(TILE_ECO_LOGS)/6_0_eco_change.log
	cp $(TILE_ECO_RESULTS)/5_eco_start.sdc $(TILE_ECO_RESULTS)/6_1_fill.sdc
	cp $(TILE_ECO_RESULTS)/5_eco_start.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_ORFS) do-6_report do-gds
	@grep -hE "^(tile_final|slice_count):" $(TILE_ECO_LOGS)/6_report.log
	cp $(TILE_ECO_RESULTS)/6_final.def $(TILE_ECO_FINAL)/txp_tile.def
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_FINAL)/txp_tile.gds
	cp $(TILE_ECO_RESULTS)/6_final.v $(TILE_ECO_FINAL)/txp_tile.v
	cp $(TILE_ECO_RESULTS)/6_final.spef $(TILE_ECO_FINAL)/txp_tile.spef

$(TILE_ECO_FINAL)/txp_tile.png: $(TILE_ECO_FINAL)/txp_tile.def $(TILE_SCRIPTS)/tile_final_picture.tcl
	QT_QPA_PLATFORM=offscreen $(TILE_ECO_ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(TILE_SCRIPTS)/tile_final_picture.tcl RUN_LOG_NAME_STEM=6_9_tile_picture \
	  PICTURE_DEF=$(TILE_ECO_FINAL)/txp_tile.def PICTURE_FILE=$@ > /dev/null
	@ls $@

tile-eco-views: $(TILE_ECO_VIEWS)

tile_eco_view = $(TILE_ECO_ORFS) run RUN_SCRIPT=$(TILE_SCRIPTS)/tile_views.tcl RUN_LOG_NAME_STEM=6_8_tile_views_$(1) \
	  VIEW_DIR=$(TILE_ECO_VIEW_DIR) VIEW_NAME=$(1) VIEW_LIBRARIES='$(2)' $(3) > /dev/null \
	  || { tail -20 $(TILE_ECO_LOGS)/6_8_tile_views_$(1).log; exit 1; }

$(TILE_ECO_VIEWS) &: $(TILE_ECO_FINAL)/txp_tile.def $(TILE_SCRIPTS)/tile_views.tcl
	@mkdir -p $(TILE_ECO_VIEW_DIR)
	$(call tile_eco_view,ss,$(TILE_SLOW_LIBS),VIEW_LEF=1)
	$(call tile_eco_view,tt,$(TILE_TYPICAL_LIBS))
	$(call tile_eco_view,ff,$(TILE_FAST_LIBS))
	@grep -h "^tile_views:" $(TILE_ECO_LOGS)/6_8_tile_views_*.log
