set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# functional mode: scan_mode low lets every clock mux pass the functional clock
set_case_analysis 0 [get_ports scan_mode]

# clk_link, divide by 2, defined on the buffer after its divider flop because the tree builder fails on a divider's own output
create_generated_clock -name clk_link -source [get_ports clk_core] -master_clock clk_core -divide_by 2 [get_pins u_clocks/u_link_buffer/Y]
set_clock_uncertainty -setup 60 [get_clocks clk_link]
set_clock_uncertainty -hold 10 [get_clocks clk_link]

# clk_cfg, divide by 4, on the buffer after its divider flop for the same reason
create_generated_clock -name clk_cfg -source [get_ports clk_core] -master_clock clk_core -divide_by 4 [get_pins u_clocks/u_cfg_buffer/Y]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# the tester holds scan_clk low in functional mode
set_case_analysis 0 [get_ports scan_clk]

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

# west, NoC request and error response
set outside [at_mean_arrival clk_core]
set noc_inputs [get_ports {noc_req_valid noc_req_hdr[*] noc_rsp_ready}]
set noc_outputs [get_ports {noc_req_ready noc_rsp_valid noc_rsp_data[*]}]
set_input_delay {*}$outside -max 650 $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max 650 $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# south, divider sync
set_input_delay {*}$outside -max 500 [get_ports div_sync]
set_input_delay {*}$outside -min 0 [get_ports div_sync]

# east and north, divider phase
set_output_delay {*}$outside -max 650 [get_ports {phase_link phase_cfg}]
set_output_delay {*}$outside -min 0 [get_ports {phase_link phase_cfg}]

# south, scan pins
# scan_en is held at 0, as in operation, so no scan enable or clock-gate test pin is timed at
# 1 GHz. The shift paths are timed and repaired in mode scan, in sessions of their own. scan_in
# and scan_out keep a budget on clk_core.
set_case_analysis 0 [get_ports scan_en]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# east, link headers and credit returns
set outside [at_mean_arrival clk_link]
set link_inputs [get_ports {lnk?_ready lnk?_crd_valid lnk?_crd[*]}]
set link_outputs [get_ports {lnk?_valid lnk?_hdr[*]}]
set_input_delay {*}$outside -max 800 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 900 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# north, register port
set outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$outside -max 2000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 2000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# south, resets
set resets [get_ports {rst_core_n rst_link_n rst_cfg_n}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside 0 $resets

# a reset input is asynchronous and lands only on two-flop synchronizers, so its wire is bounded to 400 ps from the pin
set_max_delay 400 -ignore_clock_latency -from $resets

# no clock launches a reset edge, so the synchronizer first stages have no hold check against it
set_false_path -hold -from $resets
