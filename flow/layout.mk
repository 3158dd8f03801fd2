# FLOORPLAN
# DIE_AREA and CORE_AREA come from flow/floorplan.py on make's command line
# (flow/flow.mk). The post-floorplan hook places the macros and pins.
export POST_FLOORPLAN_TCL = $(MPR_ROOT)/flow/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MPR_ROOT)/flow/pdn.tcl

# Port buffers at their pins and the spare groups are placed on the cut
# rows, before the power grid and global placement.
export POST_TAPCELL_TCL = $(MPR_ROOT)/flow/fixed_cells.tcl

# Signals stay below M8 and M9, which carry the supply mesh. M1 holds the
# cell pins and rails, so routing starts on M2 as on the stock platform.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells have their global places,
# so that repair_design buffers the scan nets with the rest.
export POST_GLOBAL_PLACE_TCL = $(MPR_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(MPR_ROOT)/flow/post_place.tcl
