include = "signoff/fam.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fam/orfs/results/asap7/fam/base/1_2_yosys.v"
odb = "build/fam/orfs/results/asap7/fam/base/6_final.odb"
gds = "build/fam/orfs/results/asap7/fam/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Each flop's SI and SE, the sixteen chains from scan_in to scan_out and the buffers at scan_out are added in the layout. With scan_en and scan_mode low, the scan muxes pass D, the clock gates follow their enables and every tree runs from clk_core."

# reset inputs, each sampled by a two-flop synchronizer in every domain that uses it
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clocks.u_core_sync.first"]
reason = "rst_core_n is asynchronous to clk_core. Its level is sampled by u_core_sync, and only the synchronized level resets the core registers."

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_clocks.u_link_core_sync.first", "u_clocks.u_link_sync.first"]
reason = "rst_link_n is asynchronous to every clock. Its level is sampled by u_link_sync on clk_link and by u_link_core_sync on clk_core, and only the synchronized levels act."

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clocks.u_cfg_core_sync.first", "u_clocks.u_cfg_sync.first"]
reason = "rst_cfg_n is asynchronous to every clock. Its level is sampled by u_cfg_sync on clk_cfg and by u_cfg_core_sync on clk_core, and only the synchronized levels act."

[[mode]]
name = "func"
sdc = ["constraints/fam_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/fam_scan.sdc"]

# budgets that the block sets itself: divider phase and scan pins in mode func, every pin in mode scan
[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# a neighbouring block's output buffer drives every input, and every output sees about 30 um of wire and a flop
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6
