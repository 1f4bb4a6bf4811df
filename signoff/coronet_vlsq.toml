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

# Ring node and core: level handshakes, each signal leaving a register and
# entering a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.result_request", "u_mbist_ctrl.busy", "u_ring_node.control_toggle",
          "u_ring_node.control_acknowledge", "u_ring_node.result_acknowledge",
          "u_ring_node.u_store_error.request", "u_ring_node.u_store_error.acknowledge",
          "u_ring_node.u_bad_desc.request", "u_ring_node.u_bad_desc.acknowledge"]
reason = "request and acknowledge levels of the ring node's handshakes and the BIST busy flag, two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_ctrl.result_fail"]
to     = ["u_ring_node.fail"]
reason = "the fail flags are held from the result request to its acknowledge, and the ring side loads them only in the cycle the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_store_error.request_data"]
to     = ["u_ring_node.u_store_error.arrived_data"]
reason = "the error entry is held while the request is up, and the ring side loads it only in the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.control_start"]
to     = ["u_ring_node.bist_start"]
reason = "the start bit is written with the control toggle and held until the acknowledge, and the core samples it only while the synchronized toggle differs from the acknowledge"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
mode = "func"

# Bumps of 16 um on the M9 straps, in two rows at a quarter and three
# quarters of the height, each rail on every other strap pair and the rows
# swapped, so that a rail has a bump every 43.2 um along the strip. Each
# bump feeds its strap at five points across its width.
sources.VDD = [
  ["M9", 13.14, 25.00], ["M9", 13.14, 29.00], ["M9", 13.14, 33.00], ["M9", 13.14, 37.00], ["M9", 13.14, 41.00],
  ["M9", 56.34, 90.76], ["M9", 56.34, 94.76], ["M9", 56.34, 98.76], ["M9", 56.34, 102.76], ["M9", 56.34, 106.76],
  ["M9", 99.54, 25.00], ["M9", 99.54, 29.00], ["M9", 99.54, 33.00], ["M9", 99.54, 37.00], ["M9", 99.54, 41.00],
  ["M9", 142.74, 90.76], ["M9", 142.74, 94.76], ["M9", 142.74, 98.76], ["M9", 142.74, 102.76], ["M9", 142.74, 106.76],
  ["M9", 185.94, 25.00], ["M9", 185.94, 29.00], ["M9", 185.94, 33.00], ["M9", 185.94, 37.00], ["M9", 185.94, 41.00],
  ["M9", 229.14, 90.76], ["M9", 229.14, 94.76], ["M9", 229.14, 98.76], ["M9", 229.14, 102.76], ["M9", 229.14, 106.76],
  ["M9", 272.34, 25.00], ["M9", 272.34, 29.00], ["M9", 272.34, 33.00], ["M9", 272.34, 37.00], ["M9", 272.34, 41.00],
  ["M9", 315.54, 90.76], ["M9", 315.54, 94.76], ["M9", 315.54, 98.76], ["M9", 315.54, 102.76], ["M9", 315.54, 106.76],
  ["M9", 358.74, 25.00], ["M9", 358.74, 29.00], ["M9", 358.74, 33.00], ["M9", 358.74, 37.00], ["M9", 358.74, 41.00],
  ["M9", 401.94, 90.76], ["M9", 401.94, 94.76], ["M9", 401.94, 98.76], ["M9", 401.94, 102.76], ["M9", 401.94, 106.76],
  ["M9", 445.14, 25.00], ["M9", 445.14, 29.00], ["M9", 445.14, 33.00], ["M9", 445.14, 37.00], ["M9", 445.14, 41.00],
  ["M9", 488.34, 90.76], ["M9", 488.34, 94.76], ["M9", 488.34, 98.76], ["M9", 488.34, 102.76], ["M9", 488.34, 106.76],
  ["M9", 531.54, 25.00], ["M9", 531.54, 29.00], ["M9", 531.54, 33.00], ["M9", 531.54, 37.00], ["M9", 531.54, 41.00],
  ["M9", 574.74, 90.76], ["M9", 574.74, 94.76], ["M9", 574.74, 98.76], ["M9", 574.74, 102.76], ["M9", 574.74, 106.76],
  ["M9", 617.94, 25.00], ["M9", 617.94, 29.00], ["M9", 617.94, 33.00], ["M9", 617.94, 37.00], ["M9", 617.94, 41.00],
  ["M9", 661.14, 90.76], ["M9", 661.14, 94.76], ["M9", 661.14, 98.76], ["M9", 661.14, 102.76], ["M9", 661.14, 106.76],
  ["M9", 704.34, 25.00], ["M9", 704.34, 29.00], ["M9", 704.34, 33.00], ["M9", 704.34, 37.00], ["M9", 704.34, 41.00],
  ["M9", 747.54, 90.76], ["M9", 747.54, 94.76], ["M9", 747.54, 98.76], ["M9", 747.54, 102.76], ["M9", 747.54, 106.76],
  ["M9", 790.74, 25.00], ["M9", 790.74, 29.00], ["M9", 790.74, 33.00], ["M9", 790.74, 37.00], ["M9", 790.74, 41.00],
  ["M9", 833.94, 90.76], ["M9", 833.94, 94.76], ["M9", 833.94, 98.76], ["M9", 833.94, 102.76], ["M9", 833.94, 106.76],
  ["M9", 877.14, 25.00], ["M9", 877.14, 29.00], ["M9", 877.14, 33.00], ["M9", 877.14, 37.00], ["M9", 877.14, 41.00],
  ["M9", 920.34, 90.76], ["M9", 920.34, 94.76], ["M9", 920.34, 98.76], ["M9", 920.34, 102.76], ["M9", 920.34, 106.76],
  ["M9", 963.54, 25.00], ["M9", 963.54, 29.00], ["M9", 963.54, 33.00], ["M9", 963.54, 37.00], ["M9", 963.54, 41.00],
  ["M9", 1006.74, 90.76], ["M9", 1006.74, 94.76], ["M9", 1006.74, 98.76], ["M9", 1006.74, 102.76], ["M9", 1006.74, 106.76],
]
sources.VSS = [
  ["M9", 10.54, 90.76], ["M9", 10.54, 94.76], ["M9", 10.54, 98.76], ["M9", 10.54, 102.76], ["M9", 10.54, 106.76],
  ["M9", 53.74, 25.00], ["M9", 53.74, 29.00], ["M9", 53.74, 33.00], ["M9", 53.74, 37.00], ["M9", 53.74, 41.00],
  ["M9", 96.94, 90.76], ["M9", 96.94, 94.76], ["M9", 96.94, 98.76], ["M9", 96.94, 102.76], ["M9", 96.94, 106.76],
  ["M9", 140.14, 25.00], ["M9", 140.14, 29.00], ["M9", 140.14, 33.00], ["M9", 140.14, 37.00], ["M9", 140.14, 41.00],
  ["M9", 183.34, 90.76], ["M9", 183.34, 94.76], ["M9", 183.34, 98.76], ["M9", 183.34, 102.76], ["M9", 183.34, 106.76],
  ["M9", 226.54, 25.00], ["M9", 226.54, 29.00], ["M9", 226.54, 33.00], ["M9", 226.54, 37.00], ["M9", 226.54, 41.00],
  ["M9", 269.74, 90.76], ["M9", 269.74, 94.76], ["M9", 269.74, 98.76], ["M9", 269.74, 102.76], ["M9", 269.74, 106.76],
  ["M9", 312.94, 25.00], ["M9", 312.94, 29.00], ["M9", 312.94, 33.00], ["M9", 312.94, 37.00], ["M9", 312.94, 41.00],
  ["M9", 356.14, 90.76], ["M9", 356.14, 94.76], ["M9", 356.14, 98.76], ["M9", 356.14, 102.76], ["M9", 356.14, 106.76],
  ["M9", 399.34, 25.00], ["M9", 399.34, 29.00], ["M9", 399.34, 33.00], ["M9", 399.34, 37.00], ["M9", 399.34, 41.00],
  ["M9", 442.54, 90.76], ["M9", 442.54, 94.76], ["M9", 442.54, 98.76], ["M9", 442.54, 102.76], ["M9", 442.54, 106.76],
  ["M9", 485.74, 25.00], ["M9", 485.74, 29.00], ["M9", 485.74, 33.00], ["M9", 485.74, 37.00], ["M9", 485.74, 41.00],
  ["M9", 528.94, 90.76], ["M9", 528.94, 94.76], ["M9", 528.94, 98.76], ["M9", 528.94, 102.76], ["M9", 528.94, 106.76],
  ["M9", 572.14, 25.00], ["M9", 572.14, 29.00], ["M9", 572.14, 33.00], ["M9", 572.14, 37.00], ["M9", 572.14, 41.00],
  ["M9", 615.34, 90.76], ["M9", 615.34, 94.76], ["M9", 615.34, 98.76], ["M9", 615.34, 102.76], ["M9", 615.34, 106.76],
  ["M9", 658.54, 25.00], ["M9", 658.54, 29.00], ["M9", 658.54, 33.00], ["M9", 658.54, 37.00], ["M9", 658.54, 41.00],
  ["M9", 701.74, 90.76], ["M9", 701.74, 94.76], ["M9", 701.74, 98.76], ["M9", 701.74, 102.76], ["M9", 701.74, 106.76],
  ["M9", 744.94, 25.00], ["M9", 744.94, 29.00], ["M9", 744.94, 33.00], ["M9", 744.94, 37.00], ["M9", 744.94, 41.00],
  ["M9", 788.14, 90.76], ["M9", 788.14, 94.76], ["M9", 788.14, 98.76], ["M9", 788.14, 102.76], ["M9", 788.14, 106.76],
  ["M9", 831.34, 25.00], ["M9", 831.34, 29.00], ["M9", 831.34, 33.00], ["M9", 831.34, 37.00], ["M9", 831.34, 41.00],
  ["M9", 874.54, 90.76], ["M9", 874.54, 94.76], ["M9", 874.54, 98.76], ["M9", 874.54, 102.76], ["M9", 874.54, 106.76],
  ["M9", 917.74, 25.00], ["M9", 917.74, 29.00], ["M9", 917.74, 33.00], ["M9", 917.74, 37.00], ["M9", 917.74, 41.00],
  ["M9", 960.94, 90.76], ["M9", 960.94, 94.76], ["M9", 960.94, 98.76], ["M9", 960.94, 102.76], ["M9", 960.94, 106.76],
  ["M9", 1004.14, 25.00], ["M9", 1004.14, 29.00], ["M9", 1004.14, 33.00], ["M9", 1004.14, 37.00], ["M9", 1004.14, 41.00],
]
