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
# The outline is frozen at 54.641 x 109.282 um, twice as tall as wide: the core that took the frozen
# RTL's synthesized cells at 58% utilization once every register was a scan flop. Later RTL changes
# fill it further and leave it in place. The core keeps margins of 0.27 um at the sides and 0.54 um at
# the bottom, so that the outer rails stay inside the die.
TILE_START_UTILIZATION = 58
export DIE_AREA = 0 0 54.641 109.282
export CORE_AREA = 0.27 0.54 54.371 108.742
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
export PRE_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_port_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_SCRIPTS)/tile_global_place.tcl
export TILE_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
# Spare cell clusters (um), placed after global placement: one in each cell of a 3 x 5 grid over the
# core, and four in each of the two south-east grid cells, where the ellipse units, the bin unit and
# the output register end the pipeline (floorplan document, spare cells)
export SPARE_VT = L
export SPARE_CLUSTERS = 9.29 11.36 27.32 11.36 40.85 5.95 49.86 5.95 40.85 16.77 49.86 16.77 \
  9.29 33.00 27.32 33.00 40.85 27.59 49.86 27.59 40.85 38.41 49.86 38.41 \
  9.29 54.64 27.32 54.64 45.35 54.64 9.29 76.28 27.32 76.28 45.35 76.28 9.29 97.92 27.32 97.92 45.35 97.92
export POST_RESIZE_TCL = $(TILE_SCRIPTS)/tile_resize_checks.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/slice_count.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_SCRIPTS)/slice_count.tcl

# clock tree
# The tree is built of SLVT buffers, and buffers at the root then delay it into the insertion window
# (ps, from the clk pin to the registers at the slow corner) that the top's tree is balanced to.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export TILE_CLOCK_WINDOW = 200 240
export TILE_CLOCK_ROOT_CELL = BUFx2_ASAP7_75t_L
# The cell that drives the clk pin in the top, a tap of its H-tree, for reading the insertion
export TILE_CLOCK_PIN_DRIVER = INVx13_ASAP7_75t_L
# Clock gates of registers that only drive output ports, whose branches the tree step delays
export TILE_LATE_CLOCK_GATES = u_output.u_out_gate.u_icg
export LAYER_PARASITICS_FILE = $(TILE_SCRIPTS)/tile_rc.tcl

# The port budgets count from the registers' mean clock arrival, so the constraints are read again
# once the tree stands, and timing is repaired after that
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_SCRIPTS)/tile_cts.tcl

# timing repair, ps
# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top, so 5 ps are kept in hand at every
# corner as sign-off times it. With both corners in one session the port budgets can refer to a register
# on the port registers' own branch, whose common path then earns up to 5 ps that sign-off's sessions of
# one corner each do not give, so the repairs aim 5 ps further.
export TILE_HOLD_MARGIN = 5
# The delay cell that the repair round after routing puts in front of a few hold ends short of the margin
export TILE_HOLD_DELAY_CELL = HB3xp67_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Setup at SS must keep 15 ps at sign-off and in flat timing, which reads the tile's paths as the routed
# check does. The repairs aim 5 ps further, and the routed check repairs what falls short of 15 ps.
export TILE_SETUP_MARGIN = 15
export SETUP_SLACK_MARGIN = 20

# routing
# The global router may end with a few gcell edges over their physical tracks at the MAC register
# columns. Detailed routing clears them, and the routed check reads the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(TILE_SCRIPTS)/tile_route_detail.tcl

# decap and fill
# Decap cells go into the free sites after global routing, so that the detailed router sees their
# M1 shapes. Each cell's capacitance (fF, TT) is taken from the decap cell table in runs/. The budget
# (pF) is ten times the tile's switched capacitance at the workload, which its free sites cannot hold,
# so the cells stop at a share of the free area and the rest stays open for the repair after routing.
export DECAP_CELLS = DECAPx10_ASAP7_75t_L 5.42 DECAPx6_ASAP7_75t_L 3.284 DECAPx4_ASAP7_75t_L 2.215 \
  DECAPx2_ASAP7_75t_L 1.146 DECAPx1_ASAP7_75t_L 0.566
export DECAP_BUDGET_PF = 195
export DECAP_SHARE = 0.75

# Fill what is left with plain fillers after routing. The filler placer takes a filler of each gap's
# neighbouring Vt, so all three are named. The platform would append the decap cells of every further
# Vt to FILL_CELLS, so the list is held here.
override export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# final
export POST_FINAL_REPORT_TCL = $(TILE_SCRIPTS)/tile_final_report.tcl
