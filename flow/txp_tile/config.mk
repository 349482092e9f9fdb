# txp_tile settings

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_SCRIPTS = $(TILE_ROOT)/flow/scripts

# design
export PLATFORM = asap7
export DESIGN_NAME = txp_tile
export DESIGN_NICKNAME = txp_tile
export SYNTH_NETLIST_FILES = $(TILE_ROOT)/build/txp_tile/synth/txp_tile.v
export SDC_FILE = $(TILE_ROOT)/build/txp_tile/synth/txp_tile.sdc

# libraries, LVT first so that flops, clock buffers and fill are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The core takes the synthesized cells at 58% utilization, twice as tall as wide. Margins of 0.27 um at
# the sides and 0.54 um at the top and bottom keep the outer rails inside the die and the outline at 2:1.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 0.54 0.54 0.27 0.27
export POST_FLOORPLAN_TCL = $(TILE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(TILE_SCRIPTS)/tile_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
# The pins are placed after the first placement, so that the chains are stitched before the ports get buffers.
# Spread the cells evenly, since after the scan swap they fill about 65% of the core
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SCRIPTS)/slice_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 0 1 2 3
export PRE_IO_PLACEMENT_TCL = $(TILE_SCRIPTS)/tile_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_checks.tcl
export POST_RESIZE_TCL = $(TILE_SCRIPTS)/tile_resize_checks.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/slice_count.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_SCRIPTS)/slice_count.tcl
