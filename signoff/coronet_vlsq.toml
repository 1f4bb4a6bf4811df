# =============================================================================
# coronet_vlsq.toml : sign-off of the assembled block
# =============================================================================

include = "signoff/coronet_vlsq.limits.toml"
design  = "design.json"

[files]
synth = "build/coronet_vlsq/synth/synth.v"
def   = "build/coronet_vlsq/layout/final.def"
gds   = "build/coronet_vlsq/layout/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/coronet_vlsq/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/coronet_vlsq/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/coronet_vlsq/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/coronet_vlsq/capture.sdc"]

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
# Macros and the hardened slice
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "vlsq_slice"
lef  = "build/vlsq_slice/abstract/vlsq_slice.lef"
gds  = "build/vlsq_slice/layout/final.gds"
lib  = { slow = "build/vlsq_slice/abstract/vlsq_slice_slow.lib", typical = "build/vlsq_slice/abstract/vlsq_slice_typical.lib", fast = "build/vlsq_slice/abstract/vlsq_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "plain flops are swapped for scan flops after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "outside resets, asserted asynchronously and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives both resets on clk"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
mode = "func"
