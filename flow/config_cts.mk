# clock tree settings, included by config.mk

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
# Leaf clusters of 12 registers within 30 um: with the default size, leaf nets ran to 150 um of
# M5 and M6 and were 35 ps slower once routed than the placement estimate (route-first).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -no_insertion_delay -buf_list BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# timing repair after the tree and at global route
# With every failing endpoint repaired, the tree stage of 66,000 cells with 1,436 failing endpoints
# gained 29 ps in 15 minutes and was on course for two hours, so only the worst 5% are taken.
export TNS_END_PERCENT = 5
