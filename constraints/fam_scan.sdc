set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan mode: scan_mode high lets scan_clk through all three clock muxes and bypasses the dividers
set_case_analysis 1 [get_ports scan_mode]

# the chip clock is stopped while the tester shifts
set_case_analysis 0 [get_ports clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macros have a typical view only, so they carry twice the derate of the cells, and their
# setup and hold checks grow by 10%. a check takes the early factor for hold, so both are 1.10.
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check 1.10 $macro_cells

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# south, chains and scan enable; scan_en is left free so that shift and capture are both timed
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional pins, which the tester drives and strobes on scan_clk during capture
set functional_inputs [get_ports {noc_req_valid noc_req_hdr[*] noc_rsp_ready lnk?_ready lnk?_crd_valid lnk?_crd[*]
  cfg_req cfg_we cfg_addr[*] cfg_wdata[*] div_sync}]
set functional_outputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*] lnk?_valid lnk?_hdr[*]
  cfg_ack cfg_err cfg_rdata[*] phase_link phase_cfg}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# south, resets
set resets [get_ports {rst_core_n rst_link_n rst_cfg_n}]
set_input_delay {*}$outside 0 $resets

# a reset input is asynchronous and lands only on two-flop synchronizers, so its wire is bounded to 400 ps from the pin
set_max_delay 400 -ignore_clock_latency -from $resets

# no clock launches a reset edge, so the synchronizer first stages have no hold check against it
set_false_path -hold -from $resets
