# Mulhouse-TXP top

export PLATFORM = asap7
export DESIGN_NAME = txp_top
export DESIGN_NICKNAME = txp_top

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

# Netlist and constraints
export SDC_FILE = $(TOP_ROOT)/constraints/txp_top_func.sdc
export SYNTH_NETLIST_FILES = $(TOP_ROOT)/build/txp_top/synth/txp_top.v

# Tile views
export TOP_TILE_LEF ?= $(TOP_ROOT)/build/txp_tile/views/txp_tile.lef
export TOP_TILE_LIB_SS ?= $(TOP_ROOT)/build/txp_tile/views/txp_tile_ss.lib
export TOP_TILE_LIB_FF ?= $(TOP_ROOT)/build/txp_tile/views/txp_tile_ff.lib
export ADDITIONAL_LEFS = $(TOP_TILE_LEF)
export TOP_TILE_GDS ?= $(TOP_ROOT)/build/txp_tile/final/txp_tile.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
# Insertion delay of the tile's own clock tree that its timing views hold, in
# ps at the SS corner: the mean that the routed tile's final report measured
# from its clk pin to its registers. The clock plan takes it off the tile pins
# before the tree, and the tree aims the top's registers at the tile pins'
# arrival plus this delay.
TOP_TILE_REPORT ?= $(TOP_ROOT)/build/txp_tile/logs/asap7/txp_tile/base/6_report.log
export TOP_TILE_VIEW_INSERTION ?= $(shell awk '/^tile_final: slow insertion/ {value = $$9} END {print value}' \
  $(TOP_TILE_REPORT) 2>/dev/null)
$(if $(TOP_TILE_VIEW_INSERTION),,$(error no clock insertion of the routed tile in $(TOP_TILE_REPORT)))
export ADDITIONAL_LIBS = $(TOP_TILE_LIB_SS)

# Libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_LIB_FF)

# Floorplan
# Two rows of eight tiles face a spine of 168 rows. Columns step by a
# multiple of 0.432 um, the common pitch of the sites and of the M3 and M5
# tracks, so that every tile pin lands on a track of the top.
export TOP_SPINE_HEIGHT = 45.36
export TOP_CHANNEL_MIN = 3.6
export TOP_MARGIN_X = 2.16
export TOP_MARGIN_Y = 2.70
TOP_TILE_SIZE := $(shell awk '$$1 == "MACRO" && $$2 == "txp_tile" {inside = 1} inside && $$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_TILE_LEF) 2>/dev/null)
$(if $(TOP_TILE_SIZE),,$(error no outline of txp_tile in $(TOP_TILE_LEF)))
TOP_GEOMETRY := $(shell echo $(TOP_TILE_SIZE) | awk -v channel=$(TOP_CHANNEL_MIN) -v spine=$(TOP_SPINE_HEIGHT) \
  -v margin_x=$(TOP_MARGIN_X) -v margin_y=$(TOP_MARGIN_Y) \
  'function up(value, step) { return step * int(value / step + 0.999999) } \
   { pitch = up($$1 + channel, 0.432); height = up($$2, 0.27); \
     printf "%.3f %.3f %.3f %.3f", pitch, margin_y + height, \
       up(2 * margin_x + 7 * pitch + $$1, 0.054), 2 * margin_y + 2 * height + spine }')
export TOP_COLUMN_PITCH = $(word 1,$(TOP_GEOMETRY))
export TOP_SPINE_BOTTOM = $(word 2,$(TOP_GEOMETRY))
export DIE_AREA = 0 0 $(word 3,$(TOP_GEOMETRY)) $(word 4,$(TOP_GEOMETRY))
export CORE_AREA = $(DIE_AREA)
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_rc.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The spine takes the tiles' own LVT tap cell, so that the wells of both
# levels are tied by one kind of tap in the merged layout.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# Pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_pins.tcl

# Power grid
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_SCRIPTS)/top_fastroute.tcl

# Placement
# The pipeline registers are fixed before the first placement, and the top's
# own chains are stitched by location after it. Chains 16 to 18 take the core
# clock's registers and chain 19 the ring clock's.
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_clock_plan.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_registers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan.tcl
export SCAN_CHAINS = 16:clk 17:clk 18:clk 19:ring_clk
# Spare cell clusters (um), placed after global placement: two rows of four along the spine, and
# pairs beside the dealer's port registers, the collector's output registers and the ring node at
# the middle (floorplan document, spare cells)
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/spare_cells.tcl
export SPARE_VT = R
export SPARE_CLUSTERS = 58.40 123.39 175.20 123.39 292.00 123.39 408.80 123.39 \
  58.40 146.07 175.20 146.07 292.00 146.07 408.80 146.07 \
  20.00 123.39 20.00 146.07 447.00 123.39 447.00 146.07 213.60 134.73 253.60 134.73
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export PLACE_DENSITY = 0.30
export TNS_END_PERCENT = 100

# Clock tree
# The trunk, the H-tree to the tile columns and the roots of the register
# branches are built by script. The tree builder then grows the register trees
# below the branch roots and the ring clock's tree, and the branches are
# delayed onto the tile registers' arrival. Windows are in ps from the clk
# port at the SS corner. The tile pins aim 10 ps past the late end of their
# window on the tree's estimated wires: the routed trunk and H-tree run about
# 20 ps faster, which lands them 10 ps inside it, and the routed check
# confirms it.
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_clock_tree.tcl
export TOP_TILE_PIN_WINDOW = 280 320
export TOP_TILE_PIN_AIM = 330
export TOP_REGISTER_WINDOW = 490 580
export TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TOP_CLOCK_TRUNK_CELL = INVx13_ASAP7_75t_L
export TOP_CLOCK_ROOT_CELL = INVx13_ASAP7_75t_L
export TOP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
# A buffer that takes half the loads of a scan_en net that the design repair left with more than 64
export TOP_SCAN_EN_SPLIT_CELL = BUFx6f_ASAP7_75t_R
# The track inputs' budgets leave no early margin, and the clock's derate over
# the long insertion asks about 55 ps of hold at the FF corner. The registers
# that capture them are clocked this much earlier at the SS corner, which the
# inputs' setup margin of over 400 ps pays for.
export TOP_INPUT_ADVANCE = 45

# The port budgets count from the registers' mean arrival, so the constraints
# are read again once the tree stands, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_cts.tcl

# Timing repair, ps
# Repairs aim 5 ps past hold, and the checks of the routed top ask 2 ps of
# the extracted wires, since sign-off extracts them afresh.
export HOLD_SLACK_MARGIN = 5
export TOP_HOLD_MARGIN = 2

# Routing
# The clock's long wires stay on M5 and above, where M6 carries the trunk and
# the H-tree along the spine. Timing is repaired after the tree and again on
# the extracted wires of the routed top, not on the global routes, whose
# estimate reads the clock about 20 ps late and the repair's hold buffers then
# go on paths that the extracted wires do not need them on.
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_route_detail.tcl

# Decap and fill
# Decap cells go into the free sites after global routing, so that the
# detailed router sees their M1 shapes. Each cell's capacitance (fF, TT) is
# taken from the decap cell table in runs/. The budget (pF) is ten times the
# switched capacitance of the top's own cells at the workload, and never more
# than a share of the free area, so that room stays for the repair after
# routing.
export DECAP_CELLS = DECAPx10_ASAP7_75t_R 5.359 DECAPx6_ASAP7_75t_R 3.248 DECAPx4_ASAP7_75t_R 2.191 \
  DECAPx2_ASAP7_75t_R 1.134 DECAPx1_ASAP7_75t_R 0.560
export DECAP_BUDGET_PF = 112
export DECAP_SHARE = 0.75

# Fill what is left with plain fillers after routing. The filler placer takes
# a filler of each gap's neighbouring Vt, so both are named. The platform
# would append the decap cells of every further Vt to FILL_CELLS, so the list
# is held here.
override export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# Final
export POST_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_report.tcl
