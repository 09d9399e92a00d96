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
# The worst paths start at clk_link registers, which arrive about 50 ps after the core registers,
# and cross the credit-return logic into the core. Repair after the tree took the worst slack from
# -137 to -113 ps in its first 100 moves and to -106 ps in the next 140, which took 20 minutes, and
# was still going. Only the worst 5% of failing endpoints are taken, and each repair stops after
# 200 moves.
export TNS_END_PERCENT = 5
export REPAIR_MAX_ITERATIONS = 200

# hold repair after the tree and at global route, one corner and one mode a session
# The margin covers the change of parasitics up to the routed layout.
export HOLD_MARGIN = 5
