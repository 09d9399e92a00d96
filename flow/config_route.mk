# routing, ECO and final settings, included by config.mk

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# final
export FINAL_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
