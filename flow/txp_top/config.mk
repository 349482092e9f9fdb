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
# Insertion delay of the tile's own clock tree that its timing views hold, in
# ps: 0 for views of the placed tile, the tile's measured insertion for views
# of the routed tile. The pre-tree clock plan takes it off the tile pins.
export TOP_TILE_VIEW_INSERTION ?= 0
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
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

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
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_clock_plan.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_registers.tcl
export POST_RESIZE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export PLACE_DENSITY = 0.30
export TNS_END_PERCENT = 100
