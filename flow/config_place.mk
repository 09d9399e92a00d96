# floorplan and placement settings, included by config.mk

# floorplan
# The outline is that of the frozen design at 53% utilization, fixed so that later RTL changes do
# not move it. The core sits 2.16 um inside the die on every side.
export DIE_AREA = 0 0 151.20 187.92
export CORE_AREA = 2.16 2.16 149.04 185.76
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
# chains are stitched in placement order; the hook also connects the supplies
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
