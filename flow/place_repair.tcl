# repair_design fixes only slew, capacitance and length, and the stock flow leaves setup to the
# tree stage, so the small drivers of long credit-stage nets are sized here, with ideal clocks.
# Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
