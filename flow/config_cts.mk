# clock tree settings, included by config.mk

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -buf_list BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
