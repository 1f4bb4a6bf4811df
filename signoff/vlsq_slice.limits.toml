# Coronet-VLSQ lane slice (vlsq_slice): the specification's limits

kind = "block"
kit  = "asap7"

# Planned size: a ceiling of twice the slice estimate of 67,000 cells
cells = 134000

[limits]
ir_drop_pct = 1.0          # the slice's share of the 2.5% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# SRAM power estimates
[power]
macro_mw.fakeregfile_128x64 = 5.0
macro_mw.fakeram_256x128    = 4.0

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

# Any other clock
[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: the core at 62% utilization of the routed cells and macros
[[goal]]
figure = "die_area_um2"
max    = 24100
