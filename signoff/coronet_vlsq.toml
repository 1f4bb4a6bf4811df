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
scheme = "other"
from   = ["scan_in"]
modes  = ["func", "mbist"]
reason = "scan_en is held at 0 in the mission modes, so the scan inputs reach only the unselected leg of each scan flop's input mux; their setup is bounded at the shift period and a gate-level run toggles them in every cycle"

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
from   = ["u_mbist_ctrl.result_fail", "u_mbist_ctrl.result_aborted"]
to     = ["u_ring_node.fail", "u_ring_node.status_refused"]
reason = "the fail flags and the abort flag are written with the rising result request and held until its acknowledge, also through a core reset, which clears neither; the ring side loads them only in the cycle the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.control_executed"]
to     = ["u_ring_node.status_busy", "u_ring_node.status_done", "u_ring_node.status_refused", "u_ring_node.status_lost"]
reason = "the flag is written with the control acknowledge toggle and held until the next toggle, and the ring side reads it only in the cycle the synchronized acknowledge changes"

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
# quarters of the height, each rail on every other bump column and the rows
# swapped, so that a rail has a bump every 43.2 um along the strip. The
# centre column, where nine tenths of the top's own power is drawn, has a
# middle row as well. Each bump feeds the three straps of its rail under
# it at five points along each.
# Feed points below are written by scripts/bump_plan.py
# (16 um bumps over three M9 straps of their rail, five points along each)
sources.VDD = [
  ["M9", 35.69, 25.00], ["M9", 35.69, 29.00], ["M9", 35.69, 33.00], ["M9", 35.69, 37.00], ["M9", 35.69, 41.00],
  ["M9", 41.09, 25.00], ["M9", 41.09, 29.00], ["M9", 41.09, 33.00], ["M9", 41.09, 37.00], ["M9", 41.09, 41.00],
  ["M9", 46.49, 25.00], ["M9", 46.49, 29.00], ["M9", 46.49, 33.00], ["M9", 46.49, 37.00], ["M9", 46.49, 41.00],
  ["M9", 78.89, 90.76], ["M9", 78.89, 94.76], ["M9", 78.89, 98.76], ["M9", 78.89, 102.76], ["M9", 78.89, 106.76],
  ["M9", 84.29, 90.76], ["M9", 84.29, 94.76], ["M9", 84.29, 98.76], ["M9", 84.29, 102.76], ["M9", 84.29, 106.76],
  ["M9", 89.69, 90.76], ["M9", 89.69, 94.76], ["M9", 89.69, 98.76], ["M9", 89.69, 102.76], ["M9", 89.69, 106.76],
  ["M9", 122.09, 25.00], ["M9", 122.09, 29.00], ["M9", 122.09, 33.00], ["M9", 122.09, 37.00], ["M9", 122.09, 41.00],
  ["M9", 127.49, 25.00], ["M9", 127.49, 29.00], ["M9", 127.49, 33.00], ["M9", 127.49, 37.00], ["M9", 127.49, 41.00],
  ["M9", 132.89, 25.00], ["M9", 132.89, 29.00], ["M9", 132.89, 33.00], ["M9", 132.89, 37.00], ["M9", 132.89, 41.00],
  ["M9", 165.29, 90.76], ["M9", 165.29, 94.76], ["M9", 165.29, 98.76], ["M9", 165.29, 102.76], ["M9", 165.29, 106.76],
  ["M9", 170.69, 90.76], ["M9", 170.69, 94.76], ["M9", 170.69, 98.76], ["M9", 170.69, 102.76], ["M9", 170.69, 106.76],
  ["M9", 176.09, 90.76], ["M9", 176.09, 94.76], ["M9", 176.09, 98.76], ["M9", 176.09, 102.76], ["M9", 176.09, 106.76],
  ["M9", 208.49, 25.00], ["M9", 208.49, 29.00], ["M9", 208.49, 33.00], ["M9", 208.49, 37.00], ["M9", 208.49, 41.00],
  ["M9", 213.89, 25.00], ["M9", 213.89, 29.00], ["M9", 213.89, 33.00], ["M9", 213.89, 37.00], ["M9", 213.89, 41.00],
  ["M9", 219.29, 25.00], ["M9", 219.29, 29.00], ["M9", 219.29, 33.00], ["M9", 219.29, 37.00], ["M9", 219.29, 41.00],
  ["M9", 251.69, 90.76], ["M9", 251.69, 94.76], ["M9", 251.69, 98.76], ["M9", 251.69, 102.76], ["M9", 251.69, 106.76],
  ["M9", 257.09, 90.76], ["M9", 257.09, 94.76], ["M9", 257.09, 98.76], ["M9", 257.09, 102.76], ["M9", 257.09, 106.76],
  ["M9", 262.49, 90.76], ["M9", 262.49, 94.76], ["M9", 262.49, 98.76], ["M9", 262.49, 102.76], ["M9", 262.49, 106.76],
  ["M9", 294.89, 25.00], ["M9", 294.89, 29.00], ["M9", 294.89, 33.00], ["M9", 294.89, 37.00], ["M9", 294.89, 41.00],
  ["M9", 300.29, 25.00], ["M9", 300.29, 29.00], ["M9", 300.29, 33.00], ["M9", 300.29, 37.00], ["M9", 300.29, 41.00],
  ["M9", 305.69, 25.00], ["M9", 305.69, 29.00], ["M9", 305.69, 33.00], ["M9", 305.69, 37.00], ["M9", 305.69, 41.00],
  ["M9", 338.09, 90.76], ["M9", 338.09, 94.76], ["M9", 338.09, 98.76], ["M9", 338.09, 102.76], ["M9", 338.09, 106.76],
  ["M9", 343.49, 90.76], ["M9", 343.49, 94.76], ["M9", 343.49, 98.76], ["M9", 343.49, 102.76], ["M9", 343.49, 106.76],
  ["M9", 348.89, 90.76], ["M9", 348.89, 94.76], ["M9", 348.89, 98.76], ["M9", 348.89, 102.76], ["M9", 348.89, 106.76],
  ["M9", 381.29, 25.00], ["M9", 381.29, 29.00], ["M9", 381.29, 33.00], ["M9", 381.29, 37.00], ["M9", 381.29, 41.00],
  ["M9", 386.69, 25.00], ["M9", 386.69, 29.00], ["M9", 386.69, 33.00], ["M9", 386.69, 37.00], ["M9", 386.69, 41.00],
  ["M9", 392.09, 25.00], ["M9", 392.09, 29.00], ["M9", 392.09, 33.00], ["M9", 392.09, 37.00], ["M9", 392.09, 41.00],
  ["M9", 424.49, 90.76], ["M9", 424.49, 94.76], ["M9", 424.49, 98.76], ["M9", 424.49, 102.76], ["M9", 424.49, 106.76],
  ["M9", 429.89, 90.76], ["M9", 429.89, 94.76], ["M9", 429.89, 98.76], ["M9", 429.89, 102.76], ["M9", 429.89, 106.76],
  ["M9", 435.29, 90.76], ["M9", 435.29, 94.76], ["M9", 435.29, 98.76], ["M9", 435.29, 102.76], ["M9", 435.29, 106.76],
  ["M9", 467.69, 25.00], ["M9", 467.69, 29.00], ["M9", 467.69, 33.00], ["M9", 467.69, 37.00], ["M9", 467.69, 41.00],
  ["M9", 473.09, 25.00], ["M9", 473.09, 29.00], ["M9", 473.09, 33.00], ["M9", 473.09, 37.00], ["M9", 473.09, 41.00],
  ["M9", 478.49, 25.00], ["M9", 478.49, 29.00], ["M9", 478.49, 33.00], ["M9", 478.49, 37.00], ["M9", 478.49, 41.00],
  ["M9", 489.29, 25.00], ["M9", 489.29, 29.00], ["M9", 489.29, 33.00], ["M9", 489.29, 37.00], ["M9", 489.29, 41.00],
  ["M9", 494.69, 25.00], ["M9", 494.69, 29.00], ["M9", 494.69, 33.00], ["M9", 494.69, 37.00], ["M9", 494.69, 41.00],
  ["M9", 500.09, 25.00], ["M9", 500.09, 29.00], ["M9", 500.09, 33.00], ["M9", 500.09, 37.00], ["M9", 500.09, 41.00],
  ["M9", 510.89, 57.88], ["M9", 510.89, 61.88], ["M9", 510.89, 65.88], ["M9", 510.89, 69.88], ["M9", 510.89, 73.88],
  ["M9", 510.89, 90.76], ["M9", 510.89, 94.76], ["M9", 510.89, 98.76], ["M9", 510.89, 102.76], ["M9", 510.89, 106.76],
  ["M9", 516.29, 57.88], ["M9", 516.29, 61.88], ["M9", 516.29, 65.88], ["M9", 516.29, 69.88], ["M9", 516.29, 73.88],
  ["M9", 516.29, 90.76], ["M9", 516.29, 94.76], ["M9", 516.29, 98.76], ["M9", 516.29, 102.76], ["M9", 516.29, 106.76],
  ["M9", 521.69, 57.88], ["M9", 521.69, 61.88], ["M9", 521.69, 65.88], ["M9", 521.69, 69.88], ["M9", 521.69, 73.88],
  ["M9", 521.69, 90.76], ["M9", 521.69, 94.76], ["M9", 521.69, 98.76], ["M9", 521.69, 102.76], ["M9", 521.69, 106.76],
  ["M9", 532.49, 25.00], ["M9", 532.49, 29.00], ["M9", 532.49, 33.00], ["M9", 532.49, 37.00], ["M9", 532.49, 41.00],
  ["M9", 537.89, 25.00], ["M9", 537.89, 29.00], ["M9", 537.89, 33.00], ["M9", 537.89, 37.00], ["M9", 537.89, 41.00],
  ["M9", 543.29, 25.00], ["M9", 543.29, 29.00], ["M9", 543.29, 33.00], ["M9", 543.29, 37.00], ["M9", 543.29, 41.00],
  ["M9", 554.09, 25.00], ["M9", 554.09, 29.00], ["M9", 554.09, 33.00], ["M9", 554.09, 37.00], ["M9", 554.09, 41.00],
  ["M9", 559.49, 25.00], ["M9", 559.49, 29.00], ["M9", 559.49, 33.00], ["M9", 559.49, 37.00], ["M9", 559.49, 41.00],
  ["M9", 564.89, 25.00], ["M9", 564.89, 29.00], ["M9", 564.89, 33.00], ["M9", 564.89, 37.00], ["M9", 564.89, 41.00],
  ["M9", 575.69, 25.00], ["M9", 575.69, 29.00], ["M9", 575.69, 33.00], ["M9", 575.69, 37.00], ["M9", 575.69, 41.00],
  ["M9", 581.09, 25.00], ["M9", 581.09, 29.00], ["M9", 581.09, 33.00], ["M9", 581.09, 37.00], ["M9", 581.09, 41.00],
  ["M9", 586.49, 25.00], ["M9", 586.49, 29.00], ["M9", 586.49, 33.00], ["M9", 586.49, 37.00], ["M9", 586.49, 41.00],
  ["M9", 597.29, 57.88], ["M9", 597.29, 61.88], ["M9", 597.29, 65.88], ["M9", 597.29, 69.88], ["M9", 597.29, 73.88],
  ["M9", 597.29, 90.76], ["M9", 597.29, 94.76], ["M9", 597.29, 98.76], ["M9", 597.29, 102.76], ["M9", 597.29, 106.76],
  ["M9", 602.69, 57.88], ["M9", 602.69, 61.88], ["M9", 602.69, 65.88], ["M9", 602.69, 69.88], ["M9", 602.69, 73.88],
  ["M9", 602.69, 90.76], ["M9", 602.69, 94.76], ["M9", 602.69, 98.76], ["M9", 602.69, 102.76], ["M9", 602.69, 106.76],
  ["M9", 608.09, 57.88], ["M9", 608.09, 61.88], ["M9", 608.09, 65.88], ["M9", 608.09, 69.88], ["M9", 608.09, 73.88],
  ["M9", 608.09, 90.76], ["M9", 608.09, 94.76], ["M9", 608.09, 98.76], ["M9", 608.09, 102.76], ["M9", 608.09, 106.76],
  ["M9", 640.49, 25.00], ["M9", 640.49, 29.00], ["M9", 640.49, 33.00], ["M9", 640.49, 37.00], ["M9", 640.49, 41.00],
  ["M9", 645.89, 25.00], ["M9", 645.89, 29.00], ["M9", 645.89, 33.00], ["M9", 645.89, 37.00], ["M9", 645.89, 41.00],
  ["M9", 651.29, 25.00], ["M9", 651.29, 29.00], ["M9", 651.29, 33.00], ["M9", 651.29, 37.00], ["M9", 651.29, 41.00],
  ["M9", 683.69, 90.76], ["M9", 683.69, 94.76], ["M9", 683.69, 98.76], ["M9", 683.69, 102.76], ["M9", 683.69, 106.76],
  ["M9", 689.09, 90.76], ["M9", 689.09, 94.76], ["M9", 689.09, 98.76], ["M9", 689.09, 102.76], ["M9", 689.09, 106.76],
  ["M9", 694.49, 90.76], ["M9", 694.49, 94.76], ["M9", 694.49, 98.76], ["M9", 694.49, 102.76], ["M9", 694.49, 106.76],
  ["M9", 726.89, 25.00], ["M9", 726.89, 29.00], ["M9", 726.89, 33.00], ["M9", 726.89, 37.00], ["M9", 726.89, 41.00],
  ["M9", 732.29, 25.00], ["M9", 732.29, 29.00], ["M9", 732.29, 33.00], ["M9", 732.29, 37.00], ["M9", 732.29, 41.00],
  ["M9", 737.69, 25.00], ["M9", 737.69, 29.00], ["M9", 737.69, 33.00], ["M9", 737.69, 37.00], ["M9", 737.69, 41.00],
  ["M9", 770.09, 90.76], ["M9", 770.09, 94.76], ["M9", 770.09, 98.76], ["M9", 770.09, 102.76], ["M9", 770.09, 106.76],
  ["M9", 775.49, 90.76], ["M9", 775.49, 94.76], ["M9", 775.49, 98.76], ["M9", 775.49, 102.76], ["M9", 775.49, 106.76],
  ["M9", 780.89, 90.76], ["M9", 780.89, 94.76], ["M9", 780.89, 98.76], ["M9", 780.89, 102.76], ["M9", 780.89, 106.76],
  ["M9", 813.29, 25.00], ["M9", 813.29, 29.00], ["M9", 813.29, 33.00], ["M9", 813.29, 37.00], ["M9", 813.29, 41.00],
  ["M9", 818.69, 25.00], ["M9", 818.69, 29.00], ["M9", 818.69, 33.00], ["M9", 818.69, 37.00], ["M9", 818.69, 41.00],
  ["M9", 824.09, 25.00], ["M9", 824.09, 29.00], ["M9", 824.09, 33.00], ["M9", 824.09, 37.00], ["M9", 824.09, 41.00],
  ["M9", 856.49, 90.76], ["M9", 856.49, 94.76], ["M9", 856.49, 98.76], ["M9", 856.49, 102.76], ["M9", 856.49, 106.76],
  ["M9", 861.89, 90.76], ["M9", 861.89, 94.76], ["M9", 861.89, 98.76], ["M9", 861.89, 102.76], ["M9", 861.89, 106.76],
  ["M9", 867.29, 90.76], ["M9", 867.29, 94.76], ["M9", 867.29, 98.76], ["M9", 867.29, 102.76], ["M9", 867.29, 106.76],
  ["M9", 899.69, 25.00], ["M9", 899.69, 29.00], ["M9", 899.69, 33.00], ["M9", 899.69, 37.00], ["M9", 899.69, 41.00],
  ["M9", 905.09, 25.00], ["M9", 905.09, 29.00], ["M9", 905.09, 33.00], ["M9", 905.09, 37.00], ["M9", 905.09, 41.00],
  ["M9", 910.49, 25.00], ["M9", 910.49, 29.00], ["M9", 910.49, 33.00], ["M9", 910.49, 37.00], ["M9", 910.49, 41.00],
  ["M9", 942.89, 90.76], ["M9", 942.89, 94.76], ["M9", 942.89, 98.76], ["M9", 942.89, 102.76], ["M9", 942.89, 106.76],
  ["M9", 948.29, 90.76], ["M9", 948.29, 94.76], ["M9", 948.29, 98.76], ["M9", 948.29, 102.76], ["M9", 948.29, 106.76],
  ["M9", 953.69, 90.76], ["M9", 953.69, 94.76], ["M9", 953.69, 98.76], ["M9", 953.69, 102.76], ["M9", 953.69, 106.76],
  ["M9", 986.09, 25.00], ["M9", 986.09, 29.00], ["M9", 986.09, 33.00], ["M9", 986.09, 37.00], ["M9", 986.09, 41.00],
  ["M9", 991.49, 25.00], ["M9", 991.49, 29.00], ["M9", 991.49, 33.00], ["M9", 991.49, 37.00], ["M9", 991.49, 41.00],
  ["M9", 996.89, 25.00], ["M9", 996.89, 29.00], ["M9", 996.89, 33.00], ["M9", 996.89, 37.00], ["M9", 996.89, 41.00],
  ["M9", 1029.29, 90.76], ["M9", 1029.29, 94.76], ["M9", 1029.29, 98.76], ["M9", 1029.29, 102.76], ["M9", 1029.29, 106.76],
  ["M9", 1034.69, 90.76], ["M9", 1034.69, 94.76], ["M9", 1034.69, 98.76], ["M9", 1034.69, 102.76], ["M9", 1034.69, 106.76],
  ["M9", 1040.09, 90.76], ["M9", 1040.09, 94.76], ["M9", 1040.09, 98.76], ["M9", 1040.09, 102.76], ["M9", 1040.09, 106.76],
]
sources.VSS = [
  ["M9", 32.99, 90.76], ["M9", 32.99, 94.76], ["M9", 32.99, 98.76], ["M9", 32.99, 102.76], ["M9", 32.99, 106.76],
  ["M9", 38.39, 90.76], ["M9", 38.39, 94.76], ["M9", 38.39, 98.76], ["M9", 38.39, 102.76], ["M9", 38.39, 106.76],
  ["M9", 43.79, 90.76], ["M9", 43.79, 94.76], ["M9", 43.79, 98.76], ["M9", 43.79, 102.76], ["M9", 43.79, 106.76],
  ["M9", 76.19, 25.00], ["M9", 76.19, 29.00], ["M9", 76.19, 33.00], ["M9", 76.19, 37.00], ["M9", 76.19, 41.00],
  ["M9", 81.59, 25.00], ["M9", 81.59, 29.00], ["M9", 81.59, 33.00], ["M9", 81.59, 37.00], ["M9", 81.59, 41.00],
  ["M9", 86.99, 25.00], ["M9", 86.99, 29.00], ["M9", 86.99, 33.00], ["M9", 86.99, 37.00], ["M9", 86.99, 41.00],
  ["M9", 119.39, 90.76], ["M9", 119.39, 94.76], ["M9", 119.39, 98.76], ["M9", 119.39, 102.76], ["M9", 119.39, 106.76],
  ["M9", 124.79, 90.76], ["M9", 124.79, 94.76], ["M9", 124.79, 98.76], ["M9", 124.79, 102.76], ["M9", 124.79, 106.76],
  ["M9", 130.19, 90.76], ["M9", 130.19, 94.76], ["M9", 130.19, 98.76], ["M9", 130.19, 102.76], ["M9", 130.19, 106.76],
  ["M9", 162.59, 25.00], ["M9", 162.59, 29.00], ["M9", 162.59, 33.00], ["M9", 162.59, 37.00], ["M9", 162.59, 41.00],
  ["M9", 167.99, 25.00], ["M9", 167.99, 29.00], ["M9", 167.99, 33.00], ["M9", 167.99, 37.00], ["M9", 167.99, 41.00],
  ["M9", 173.39, 25.00], ["M9", 173.39, 29.00], ["M9", 173.39, 33.00], ["M9", 173.39, 37.00], ["M9", 173.39, 41.00],
  ["M9", 205.79, 90.76], ["M9", 205.79, 94.76], ["M9", 205.79, 98.76], ["M9", 205.79, 102.76], ["M9", 205.79, 106.76],
  ["M9", 211.19, 90.76], ["M9", 211.19, 94.76], ["M9", 211.19, 98.76], ["M9", 211.19, 102.76], ["M9", 211.19, 106.76],
  ["M9", 216.59, 90.76], ["M9", 216.59, 94.76], ["M9", 216.59, 98.76], ["M9", 216.59, 102.76], ["M9", 216.59, 106.76],
  ["M9", 248.99, 25.00], ["M9", 248.99, 29.00], ["M9", 248.99, 33.00], ["M9", 248.99, 37.00], ["M9", 248.99, 41.00],
  ["M9", 254.39, 25.00], ["M9", 254.39, 29.00], ["M9", 254.39, 33.00], ["M9", 254.39, 37.00], ["M9", 254.39, 41.00],
  ["M9", 259.79, 25.00], ["M9", 259.79, 29.00], ["M9", 259.79, 33.00], ["M9", 259.79, 37.00], ["M9", 259.79, 41.00],
  ["M9", 292.19, 90.76], ["M9", 292.19, 94.76], ["M9", 292.19, 98.76], ["M9", 292.19, 102.76], ["M9", 292.19, 106.76],
  ["M9", 297.59, 90.76], ["M9", 297.59, 94.76], ["M9", 297.59, 98.76], ["M9", 297.59, 102.76], ["M9", 297.59, 106.76],
  ["M9", 302.99, 90.76], ["M9", 302.99, 94.76], ["M9", 302.99, 98.76], ["M9", 302.99, 102.76], ["M9", 302.99, 106.76],
  ["M9", 335.39, 25.00], ["M9", 335.39, 29.00], ["M9", 335.39, 33.00], ["M9", 335.39, 37.00], ["M9", 335.39, 41.00],
  ["M9", 340.79, 25.00], ["M9", 340.79, 29.00], ["M9", 340.79, 33.00], ["M9", 340.79, 37.00], ["M9", 340.79, 41.00],
  ["M9", 346.19, 25.00], ["M9", 346.19, 29.00], ["M9", 346.19, 33.00], ["M9", 346.19, 37.00], ["M9", 346.19, 41.00],
  ["M9", 378.59, 90.76], ["M9", 378.59, 94.76], ["M9", 378.59, 98.76], ["M9", 378.59, 102.76], ["M9", 378.59, 106.76],
  ["M9", 383.99, 90.76], ["M9", 383.99, 94.76], ["M9", 383.99, 98.76], ["M9", 383.99, 102.76], ["M9", 383.99, 106.76],
  ["M9", 389.39, 90.76], ["M9", 389.39, 94.76], ["M9", 389.39, 98.76], ["M9", 389.39, 102.76], ["M9", 389.39, 106.76],
  ["M9", 421.79, 25.00], ["M9", 421.79, 29.00], ["M9", 421.79, 33.00], ["M9", 421.79, 37.00], ["M9", 421.79, 41.00],
  ["M9", 427.19, 25.00], ["M9", 427.19, 29.00], ["M9", 427.19, 33.00], ["M9", 427.19, 37.00], ["M9", 427.19, 41.00],
  ["M9", 432.59, 25.00], ["M9", 432.59, 29.00], ["M9", 432.59, 33.00], ["M9", 432.59, 37.00], ["M9", 432.59, 41.00],
  ["M9", 464.99, 57.88], ["M9", 464.99, 61.88], ["M9", 464.99, 65.88], ["M9", 464.99, 69.88], ["M9", 464.99, 73.88],
  ["M9", 464.99, 90.76], ["M9", 464.99, 94.76], ["M9", 464.99, 98.76], ["M9", 464.99, 102.76], ["M9", 464.99, 106.76],
  ["M9", 470.39, 57.88], ["M9", 470.39, 61.88], ["M9", 470.39, 65.88], ["M9", 470.39, 69.88], ["M9", 470.39, 73.88],
  ["M9", 470.39, 90.76], ["M9", 470.39, 94.76], ["M9", 470.39, 98.76], ["M9", 470.39, 102.76], ["M9", 470.39, 106.76],
  ["M9", 475.79, 57.88], ["M9", 475.79, 61.88], ["M9", 475.79, 65.88], ["M9", 475.79, 69.88], ["M9", 475.79, 73.88],
  ["M9", 475.79, 90.76], ["M9", 475.79, 94.76], ["M9", 475.79, 98.76], ["M9", 475.79, 102.76], ["M9", 475.79, 106.76],
  ["M9", 486.59, 90.76], ["M9", 486.59, 94.76], ["M9", 486.59, 98.76], ["M9", 486.59, 102.76], ["M9", 486.59, 106.76],
  ["M9", 491.99, 90.76], ["M9", 491.99, 94.76], ["M9", 491.99, 98.76], ["M9", 491.99, 102.76], ["M9", 491.99, 106.76],
  ["M9", 497.39, 90.76], ["M9", 497.39, 94.76], ["M9", 497.39, 98.76], ["M9", 497.39, 102.76], ["M9", 497.39, 106.76],
  ["M9", 508.19, 25.00], ["M9", 508.19, 29.00], ["M9", 508.19, 33.00], ["M9", 508.19, 37.00], ["M9", 508.19, 41.00],
  ["M9", 513.59, 25.00], ["M9", 513.59, 29.00], ["M9", 513.59, 33.00], ["M9", 513.59, 37.00], ["M9", 513.59, 41.00],
  ["M9", 518.99, 25.00], ["M9", 518.99, 29.00], ["M9", 518.99, 33.00], ["M9", 518.99, 37.00], ["M9", 518.99, 41.00],
  ["M9", 529.79, 90.76], ["M9", 529.79, 94.76], ["M9", 529.79, 98.76], ["M9", 529.79, 102.76], ["M9", 529.79, 106.76],
  ["M9", 535.19, 90.76], ["M9", 535.19, 94.76], ["M9", 535.19, 98.76], ["M9", 535.19, 102.76], ["M9", 535.19, 106.76],
  ["M9", 540.59, 90.76], ["M9", 540.59, 94.76], ["M9", 540.59, 98.76], ["M9", 540.59, 102.76], ["M9", 540.59, 106.76],
  ["M9", 551.39, 57.88], ["M9", 551.39, 61.88], ["M9", 551.39, 65.88], ["M9", 551.39, 69.88], ["M9", 551.39, 73.88],
  ["M9", 551.39, 90.76], ["M9", 551.39, 94.76], ["M9", 551.39, 98.76], ["M9", 551.39, 102.76], ["M9", 551.39, 106.76],
  ["M9", 556.79, 57.88], ["M9", 556.79, 61.88], ["M9", 556.79, 65.88], ["M9", 556.79, 69.88], ["M9", 556.79, 73.88],
  ["M9", 556.79, 90.76], ["M9", 556.79, 94.76], ["M9", 556.79, 98.76], ["M9", 556.79, 102.76], ["M9", 556.79, 106.76],
  ["M9", 562.19, 57.88], ["M9", 562.19, 61.88], ["M9", 562.19, 65.88], ["M9", 562.19, 69.88], ["M9", 562.19, 73.88],
  ["M9", 562.19, 90.76], ["M9", 562.19, 94.76], ["M9", 562.19, 98.76], ["M9", 562.19, 102.76], ["M9", 562.19, 106.76],
  ["M9", 572.99, 90.76], ["M9", 572.99, 94.76], ["M9", 572.99, 98.76], ["M9", 572.99, 102.76], ["M9", 572.99, 106.76],
  ["M9", 578.39, 90.76], ["M9", 578.39, 94.76], ["M9", 578.39, 98.76], ["M9", 578.39, 102.76], ["M9", 578.39, 106.76],
  ["M9", 583.79, 90.76], ["M9", 583.79, 94.76], ["M9", 583.79, 98.76], ["M9", 583.79, 102.76], ["M9", 583.79, 106.76],
  ["M9", 594.59, 25.00], ["M9", 594.59, 29.00], ["M9", 594.59, 33.00], ["M9", 594.59, 37.00], ["M9", 594.59, 41.00],
  ["M9", 599.99, 25.00], ["M9", 599.99, 29.00], ["M9", 599.99, 33.00], ["M9", 599.99, 37.00], ["M9", 599.99, 41.00],
  ["M9", 605.39, 25.00], ["M9", 605.39, 29.00], ["M9", 605.39, 33.00], ["M9", 605.39, 37.00], ["M9", 605.39, 41.00],
  ["M9", 637.79, 90.76], ["M9", 637.79, 94.76], ["M9", 637.79, 98.76], ["M9", 637.79, 102.76], ["M9", 637.79, 106.76],
  ["M9", 643.19, 90.76], ["M9", 643.19, 94.76], ["M9", 643.19, 98.76], ["M9", 643.19, 102.76], ["M9", 643.19, 106.76],
  ["M9", 648.59, 90.76], ["M9", 648.59, 94.76], ["M9", 648.59, 98.76], ["M9", 648.59, 102.76], ["M9", 648.59, 106.76],
  ["M9", 680.99, 25.00], ["M9", 680.99, 29.00], ["M9", 680.99, 33.00], ["M9", 680.99, 37.00], ["M9", 680.99, 41.00],
  ["M9", 686.39, 25.00], ["M9", 686.39, 29.00], ["M9", 686.39, 33.00], ["M9", 686.39, 37.00], ["M9", 686.39, 41.00],
  ["M9", 691.79, 25.00], ["M9", 691.79, 29.00], ["M9", 691.79, 33.00], ["M9", 691.79, 37.00], ["M9", 691.79, 41.00],
  ["M9", 724.19, 90.76], ["M9", 724.19, 94.76], ["M9", 724.19, 98.76], ["M9", 724.19, 102.76], ["M9", 724.19, 106.76],
  ["M9", 729.59, 90.76], ["M9", 729.59, 94.76], ["M9", 729.59, 98.76], ["M9", 729.59, 102.76], ["M9", 729.59, 106.76],
  ["M9", 734.99, 90.76], ["M9", 734.99, 94.76], ["M9", 734.99, 98.76], ["M9", 734.99, 102.76], ["M9", 734.99, 106.76],
  ["M9", 767.39, 25.00], ["M9", 767.39, 29.00], ["M9", 767.39, 33.00], ["M9", 767.39, 37.00], ["M9", 767.39, 41.00],
  ["M9", 772.79, 25.00], ["M9", 772.79, 29.00], ["M9", 772.79, 33.00], ["M9", 772.79, 37.00], ["M9", 772.79, 41.00],
  ["M9", 778.19, 25.00], ["M9", 778.19, 29.00], ["M9", 778.19, 33.00], ["M9", 778.19, 37.00], ["M9", 778.19, 41.00],
  ["M9", 810.59, 90.76], ["M9", 810.59, 94.76], ["M9", 810.59, 98.76], ["M9", 810.59, 102.76], ["M9", 810.59, 106.76],
  ["M9", 815.99, 90.76], ["M9", 815.99, 94.76], ["M9", 815.99, 98.76], ["M9", 815.99, 102.76], ["M9", 815.99, 106.76],
  ["M9", 821.39, 90.76], ["M9", 821.39, 94.76], ["M9", 821.39, 98.76], ["M9", 821.39, 102.76], ["M9", 821.39, 106.76],
  ["M9", 853.79, 25.00], ["M9", 853.79, 29.00], ["M9", 853.79, 33.00], ["M9", 853.79, 37.00], ["M9", 853.79, 41.00],
  ["M9", 859.19, 25.00], ["M9", 859.19, 29.00], ["M9", 859.19, 33.00], ["M9", 859.19, 37.00], ["M9", 859.19, 41.00],
  ["M9", 864.59, 25.00], ["M9", 864.59, 29.00], ["M9", 864.59, 33.00], ["M9", 864.59, 37.00], ["M9", 864.59, 41.00],
  ["M9", 896.99, 90.76], ["M9", 896.99, 94.76], ["M9", 896.99, 98.76], ["M9", 896.99, 102.76], ["M9", 896.99, 106.76],
  ["M9", 902.39, 90.76], ["M9", 902.39, 94.76], ["M9", 902.39, 98.76], ["M9", 902.39, 102.76], ["M9", 902.39, 106.76],
  ["M9", 907.79, 90.76], ["M9", 907.79, 94.76], ["M9", 907.79, 98.76], ["M9", 907.79, 102.76], ["M9", 907.79, 106.76],
  ["M9", 940.19, 25.00], ["M9", 940.19, 29.00], ["M9", 940.19, 33.00], ["M9", 940.19, 37.00], ["M9", 940.19, 41.00],
  ["M9", 945.59, 25.00], ["M9", 945.59, 29.00], ["M9", 945.59, 33.00], ["M9", 945.59, 37.00], ["M9", 945.59, 41.00],
  ["M9", 950.99, 25.00], ["M9", 950.99, 29.00], ["M9", 950.99, 33.00], ["M9", 950.99, 37.00], ["M9", 950.99, 41.00],
  ["M9", 983.39, 90.76], ["M9", 983.39, 94.76], ["M9", 983.39, 98.76], ["M9", 983.39, 102.76], ["M9", 983.39, 106.76],
  ["M9", 988.79, 90.76], ["M9", 988.79, 94.76], ["M9", 988.79, 98.76], ["M9", 988.79, 102.76], ["M9", 988.79, 106.76],
  ["M9", 994.19, 90.76], ["M9", 994.19, 94.76], ["M9", 994.19, 98.76], ["M9", 994.19, 102.76], ["M9", 994.19, 106.76],
  ["M9", 1026.59, 25.00], ["M9", 1026.59, 29.00], ["M9", 1026.59, 33.00], ["M9", 1026.59, 37.00], ["M9", 1026.59, 41.00],
  ["M9", 1031.99, 25.00], ["M9", 1031.99, 29.00], ["M9", 1031.99, 33.00], ["M9", 1031.99, 37.00], ["M9", 1031.99, 41.00],
  ["M9", 1037.39, 25.00], ["M9", 1037.39, 29.00], ["M9", 1037.39, 33.00], ["M9", 1037.39, 37.00], ["M9", 1037.39, 41.00],
]
# End of the feed points written by scripts/bump_plan.py
