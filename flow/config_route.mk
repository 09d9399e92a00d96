# routing, ECO and final settings, included by config.mk

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl

# margins of the repairs at global route (route.tcl, hold.tcl): setup and hold in ps, slew and
# capacitance in percent below their limits. The closure layout missed setup by 62 ps, hold by
# 3.6 ps and the slew limit by 10% against figures that had met at global route
# (runs/closure.rst); the fitted layer capacitance (layer_rc.tcl) takes most of that up.
export GRT_SETUP_MARGIN = 15
export GRT_HOLD_MARGIN = 10
export GRT_SLEW_MARGIN = 10
export GRT_CAP_MARGIN = 10

# final
export FINAL_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
