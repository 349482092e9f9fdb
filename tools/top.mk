# Top level stages: synthesis, floorplan and placement

TOP_BUILD := $(CURDIR)/build/txp_top
TOP_CONFIG := $(CURDIR)/flow/txp_top/config.mk
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/txp_top/base
TOP_NETLIST := $(TOP_BUILD)/synth/txp_top.v
TOP_PLACED := $(TOP_BUILD)/place/txp_top.def
TOP_SDC := $(CURDIR)/constraints/txp_top_func.sdc
TOP_THREADS := 4

# Tile views
TOP_TILE_VIEWS ?= $(CURDIR)/build/txp_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/txp_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_VIEWS)/txp_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_VIEWS)/txp_tile_ff.lib

# Slow-corner cells, RVT and LVT
TOP_CELL_LIBS := $(foreach vt,RVT LVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# DFFHQx4 has no scan twin, and scan and gate cells come from the RTL or later
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_RTL := $(CURDIR)/rtl/txp_pkg.sv $(wildcard $(CURDIR)/rtl/common/*.sv) $(wildcard $(CURDIR)/rtl/top/*.sv)
TOP_LAYOUT_SCRIPTS := $(addprefix $(CURDIR)/flow/scripts/, top_floorplan.tcl top_pins.tcl top_pdn.tcl \
  top_fastroute.tcl top_registers.tcl top_clock_plan.tcl top_place_repair.tcl scan_swap.tcl)
TOP_FLOW_INPUTS := $(TOP_CONFIG) $(TOP_SDC) $(TOP_LAYOUT_SCRIPTS) $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)

# The flow's own synthesis step is skipped: its netlist and constraints are
# put in place by the rule below and passed to make as old files.
TOP_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_LIB_SS=$(TOP_TILE_LIB_SS) TOP_TILE_LIB_FF=$(TOP_TILE_LIB_FF) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-clean

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB_SS)
	@mkdir -p $(@D)
	set -o pipefail; gatesyn --top txp_top $(addprefix --lib ,$(TOP_CELL_LIBS) $(TOP_TILE_LIB_SS)) \
	  --sdc $(TOP_SDC) --sdc-dir /opt/signoff --threads $(TOP_THREADS) \
	  $(addprefix --dont-use ,$(TOP_DONT_USE)) --same-polarity --registers keep --keep txp_return_link \
	  --stat $(@D)/stat.txt -o $@.tmp $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	mv $@.tmp $@

# Hand the netlist to the flow, and drop every stage built from an older one
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

# Rebuild from the floorplan when a setting, script or tile view changes
$(TOP_WORK)/inputs.stamp: $(TOP_FLOW_INPUTS)
	@mkdir -p $(@D)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	touch $@

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/inputs.stamp
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/inputs.stamp
	$(TOP_FLOW) place
	@mkdir -p $(dir $(TOP_PLACED))
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report \
	  TOP_PLACE_DIR=$(dir $(TOP_PLACED))
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_picture.tcl RUN_LOG_NAME_STEM=3_7_place_picture \
	  TOP_PLACE_DIR=$(dir $(TOP_PLACED))

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_WORK) $(dir $(TOP_PLACED))
