# =============================================================================
# vlsq_slice_eco.toml : sign-off of the slice under the ECO's top
# =============================================================================

include = "signoff/vlsq_slice.limits.toml"
design  = "designs/vlsq_slice_eco.json"

# The slice's layout is unchanged by the ECO. Its bench is the changed top's,
# which moves the figures that rest on the bench.

[files]
synth = "build/vlsq_slice/synth/synth.v"
def   = "build/vlsq_slice/layout/final.def"
gds   = "build/vlsq_slice/layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vlsq_slice/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vlsq_slice/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlsq_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/vlsq_slice/capture.sdc"]

# -----------------------------------------------------------------------------
# Scan capture clock
# -----------------------------------------------------------------------------

# Capture runs clk at the shift rate of 200 MHz, as the tester does
[[timing.clock]]
name           = ["clk"]
modes          = ["capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.025]

# -----------------------------------------------------------------------------
# Port budgets, derived in the slice port budgets document (section 4)
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["ctl_*", "scan_en", "test_mode", "scan_in*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.580]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["sts_*", "scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["vrf_st_data*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.580]

[[timing.port]]
name      = ["vrf_ld_data*", "vrf_ld_be*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.430]

[[timing.port]]
name      = ["vrf_ld_err"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = ["vrf_ld_ready"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = ["tcm_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 3.700]
output_ns = [0.0, 3.650]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The descriptor table's macro is not in the slice, but the top's bench,
# which tests the slice where it stands, needs its model
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "plain flops are swapped for scan flops after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
mode = "func"
