kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west, NoC request and error response
[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# east, link headers and credit returns
[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.9]

# north, register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# south, divider sync
[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.5]

# one request per core cycle, from the workload run
[[goal]]
figure = "bench_throughput_milli"
min = 1000

# ingress pin to link pin without contention, in core cycles
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline of the frozen design at the starting utilization of 53%: die 151.20 x 187.92 um,
# core 146.88 x 183.60 um inside a 2.16 um margin
[[goal]]
figure = "die_area_um2"
max = 28414
