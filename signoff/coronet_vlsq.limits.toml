# Coronet-VLSQ assembled block (coronet_vlsq): the specification's limits

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: a ceiling of twice its estimate of 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 1.5          # the top's share of the 2.5% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimate
[power]
macro_mw.fakeregfile_64x64 = 5.0

# Core clock: functional and MBIST at 1.188 GHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 0.84175
uncertainty_ns = [0.008, 0.025]

# Core clock: scan shift at 200 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# Ring clock, asynchronous to the core clock
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Any other clock
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.025]

# Drive and load at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register-file and dispatch ports
[[timing.port]]
name      = ["disp_*", "vrf_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]

# TCM crossbar ports
[[timing.port]]
name      = ["tcm*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Register ring
[[timing.port]]
name      = ["ring_in*", "ring_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name       = ["*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Throughput and forwarding latency from the workload run
[[goal]]
figure = "bench_access_rate"
min    = 1.0

[[goal]]
figure = "bench_load_rate"
min    = 1.0

[[goal]]
figure = "bench_gather_rate"
min    = 1.0

[[goal]]
figure = "bench_forward_latency_cycles"
max    = 8

# Outline at RTL freeze: the strip that holds four slices at 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 147000
