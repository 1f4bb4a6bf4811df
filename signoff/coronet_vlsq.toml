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
# quarters of the height, each rail on every other bump column and the rows
# swapped, so that a rail has a bump every 43.2 um along the strip. The
# centre column, where nine tenths of the top's own power is drawn, has a
# middle row as well. Each bump feeds the three straps of its rail under
# it at five points along each.
# Feed points below are written by scripts/bump_plan.py
# (16 um bumps over three M9 straps of their rail, five points along each)
sources.VDD = [
  ["M9", 14.09, 25.00], ["M9", 14.09, 29.00], ["M9", 14.09, 33.00], ["M9", 14.09, 37.00], ["M9", 14.09, 41.00],
  ["M9", 19.49, 25.00], ["M9", 19.49, 29.00], ["M9", 19.49, 33.00], ["M9", 19.49, 37.00], ["M9", 19.49, 41.00],
  ["M9", 51.89, 90.76], ["M9", 51.89, 94.76], ["M9", 51.89, 98.76], ["M9", 51.89, 102.76], ["M9", 51.89, 106.76],
  ["M9", 57.29, 90.76], ["M9", 57.29, 94.76], ["M9", 57.29, 98.76], ["M9", 57.29, 102.76], ["M9", 57.29, 106.76],
  ["M9", 62.69, 90.76], ["M9", 62.69, 94.76], ["M9", 62.69, 98.76], ["M9", 62.69, 102.76], ["M9", 62.69, 106.76],
  ["M9", 95.09, 25.00], ["M9", 95.09, 29.00], ["M9", 95.09, 33.00], ["M9", 95.09, 37.00], ["M9", 95.09, 41.00],
  ["M9", 100.49, 25.00], ["M9", 100.49, 29.00], ["M9", 100.49, 33.00], ["M9", 100.49, 37.00], ["M9", 100.49, 41.00],
  ["M9", 105.89, 25.00], ["M9", 105.89, 29.00], ["M9", 105.89, 33.00], ["M9", 105.89, 37.00], ["M9", 105.89, 41.00],
  ["M9", 138.29, 90.76], ["M9", 138.29, 94.76], ["M9", 138.29, 98.76], ["M9", 138.29, 102.76], ["M9", 138.29, 106.76],
  ["M9", 143.69, 90.76], ["M9", 143.69, 94.76], ["M9", 143.69, 98.76], ["M9", 143.69, 102.76], ["M9", 143.69, 106.76],
  ["M9", 149.09, 90.76], ["M9", 149.09, 94.76], ["M9", 149.09, 98.76], ["M9", 149.09, 102.76], ["M9", 149.09, 106.76],
  ["M9", 181.49, 25.00], ["M9", 181.49, 29.00], ["M9", 181.49, 33.00], ["M9", 181.49, 37.00], ["M9", 181.49, 41.00],
  ["M9", 186.89, 25.00], ["M9", 186.89, 29.00], ["M9", 186.89, 33.00], ["M9", 186.89, 37.00], ["M9", 186.89, 41.00],
  ["M9", 192.29, 25.00], ["M9", 192.29, 29.00], ["M9", 192.29, 33.00], ["M9", 192.29, 37.00], ["M9", 192.29, 41.00],
  ["M9", 224.69, 90.76], ["M9", 224.69, 94.76], ["M9", 224.69, 98.76], ["M9", 224.69, 102.76], ["M9", 224.69, 106.76],
  ["M9", 230.09, 90.76], ["M9", 230.09, 94.76], ["M9", 230.09, 98.76], ["M9", 230.09, 102.76], ["M9", 230.09, 106.76],
  ["M9", 235.49, 90.76], ["M9", 235.49, 94.76], ["M9", 235.49, 98.76], ["M9", 235.49, 102.76], ["M9", 235.49, 106.76],
  ["M9", 267.89, 25.00], ["M9", 267.89, 29.00], ["M9", 267.89, 33.00], ["M9", 267.89, 37.00], ["M9", 267.89, 41.00],
  ["M9", 273.29, 25.00], ["M9", 273.29, 29.00], ["M9", 273.29, 33.00], ["M9", 273.29, 37.00], ["M9", 273.29, 41.00],
  ["M9", 278.69, 25.00], ["M9", 278.69, 29.00], ["M9", 278.69, 33.00], ["M9", 278.69, 37.00], ["M9", 278.69, 41.00],
  ["M9", 311.09, 90.76], ["M9", 311.09, 94.76], ["M9", 311.09, 98.76], ["M9", 311.09, 102.76], ["M9", 311.09, 106.76],
  ["M9", 316.49, 90.76], ["M9", 316.49, 94.76], ["M9", 316.49, 98.76], ["M9", 316.49, 102.76], ["M9", 316.49, 106.76],
  ["M9", 321.89, 90.76], ["M9", 321.89, 94.76], ["M9", 321.89, 98.76], ["M9", 321.89, 102.76], ["M9", 321.89, 106.76],
  ["M9", 354.29, 25.00], ["M9", 354.29, 29.00], ["M9", 354.29, 33.00], ["M9", 354.29, 37.00], ["M9", 354.29, 41.00],
  ["M9", 359.69, 25.00], ["M9", 359.69, 29.00], ["M9", 359.69, 33.00], ["M9", 359.69, 37.00], ["M9", 359.69, 41.00],
  ["M9", 365.09, 25.00], ["M9", 365.09, 29.00], ["M9", 365.09, 33.00], ["M9", 365.09, 37.00], ["M9", 365.09, 41.00],
  ["M9", 397.49, 90.76], ["M9", 397.49, 94.76], ["M9", 397.49, 98.76], ["M9", 397.49, 102.76], ["M9", 397.49, 106.76],
  ["M9", 402.89, 90.76], ["M9", 402.89, 94.76], ["M9", 402.89, 98.76], ["M9", 402.89, 102.76], ["M9", 402.89, 106.76],
  ["M9", 408.29, 90.76], ["M9", 408.29, 94.76], ["M9", 408.29, 98.76], ["M9", 408.29, 102.76], ["M9", 408.29, 106.76],
  ["M9", 440.69, 25.00], ["M9", 440.69, 29.00], ["M9", 440.69, 33.00], ["M9", 440.69, 37.00], ["M9", 440.69, 41.00],
  ["M9", 446.09, 25.00], ["M9", 446.09, 29.00], ["M9", 446.09, 33.00], ["M9", 446.09, 37.00], ["M9", 446.09, 41.00],
  ["M9", 451.49, 25.00], ["M9", 451.49, 29.00], ["M9", 451.49, 33.00], ["M9", 451.49, 37.00], ["M9", 451.49, 41.00],
  ["M9", 483.89, 57.88], ["M9", 483.89, 61.88], ["M9", 483.89, 65.88], ["M9", 483.89, 69.88], ["M9", 483.89, 73.88],
  ["M9", 483.89, 90.76], ["M9", 483.89, 94.76], ["M9", 483.89, 98.76], ["M9", 483.89, 102.76], ["M9", 483.89, 106.76],
  ["M9", 489.29, 57.88], ["M9", 489.29, 61.88], ["M9", 489.29, 65.88], ["M9", 489.29, 69.88], ["M9", 489.29, 73.88],
  ["M9", 489.29, 90.76], ["M9", 489.29, 94.76], ["M9", 489.29, 98.76], ["M9", 489.29, 102.76], ["M9", 489.29, 106.76],
  ["M9", 494.69, 57.88], ["M9", 494.69, 61.88], ["M9", 494.69, 65.88], ["M9", 494.69, 69.88], ["M9", 494.69, 73.88],
  ["M9", 494.69, 90.76], ["M9", 494.69, 94.76], ["M9", 494.69, 98.76], ["M9", 494.69, 102.76], ["M9", 494.69, 106.76],
  ["M9", 505.49, 25.00], ["M9", 505.49, 29.00], ["M9", 505.49, 33.00], ["M9", 505.49, 37.00], ["M9", 505.49, 41.00],
  ["M9", 510.89, 25.00], ["M9", 510.89, 29.00], ["M9", 510.89, 33.00], ["M9", 510.89, 37.00], ["M9", 510.89, 41.00],
  ["M9", 516.29, 25.00], ["M9", 516.29, 29.00], ["M9", 516.29, 33.00], ["M9", 516.29, 37.00], ["M9", 516.29, 41.00],
  ["M9", 527.09, 25.00], ["M9", 527.09, 29.00], ["M9", 527.09, 33.00], ["M9", 527.09, 37.00], ["M9", 527.09, 41.00],
  ["M9", 532.49, 25.00], ["M9", 532.49, 29.00], ["M9", 532.49, 33.00], ["M9", 532.49, 37.00], ["M9", 532.49, 41.00],
  ["M9", 537.89, 25.00], ["M9", 537.89, 29.00], ["M9", 537.89, 33.00], ["M9", 537.89, 37.00], ["M9", 537.89, 41.00],
  ["M9", 548.69, 25.00], ["M9", 548.69, 29.00], ["M9", 548.69, 33.00], ["M9", 548.69, 37.00], ["M9", 548.69, 41.00],
  ["M9", 554.09, 25.00], ["M9", 554.09, 29.00], ["M9", 554.09, 33.00], ["M9", 554.09, 37.00], ["M9", 554.09, 41.00],
  ["M9", 559.49, 25.00], ["M9", 559.49, 29.00], ["M9", 559.49, 33.00], ["M9", 559.49, 37.00], ["M9", 559.49, 41.00],
  ["M9", 570.29, 57.88], ["M9", 570.29, 61.88], ["M9", 570.29, 65.88], ["M9", 570.29, 69.88], ["M9", 570.29, 73.88],
  ["M9", 570.29, 90.76], ["M9", 570.29, 94.76], ["M9", 570.29, 98.76], ["M9", 570.29, 102.76], ["M9", 570.29, 106.76],
  ["M9", 575.69, 57.88], ["M9", 575.69, 61.88], ["M9", 575.69, 65.88], ["M9", 575.69, 69.88], ["M9", 575.69, 73.88],
  ["M9", 575.69, 90.76], ["M9", 575.69, 94.76], ["M9", 575.69, 98.76], ["M9", 575.69, 102.76], ["M9", 575.69, 106.76],
  ["M9", 581.09, 57.88], ["M9", 581.09, 61.88], ["M9", 581.09, 65.88], ["M9", 581.09, 69.88], ["M9", 581.09, 73.88],
  ["M9", 581.09, 90.76], ["M9", 581.09, 94.76], ["M9", 581.09, 98.76], ["M9", 581.09, 102.76], ["M9", 581.09, 106.76],
  ["M9", 591.89, 25.00], ["M9", 591.89, 29.00], ["M9", 591.89, 33.00], ["M9", 591.89, 37.00], ["M9", 591.89, 41.00],
  ["M9", 597.29, 25.00], ["M9", 597.29, 29.00], ["M9", 597.29, 33.00], ["M9", 597.29, 37.00], ["M9", 597.29, 41.00],
  ["M9", 602.69, 25.00], ["M9", 602.69, 29.00], ["M9", 602.69, 33.00], ["M9", 602.69, 37.00], ["M9", 602.69, 41.00],
  ["M9", 613.49, 25.00], ["M9", 613.49, 29.00], ["M9", 613.49, 33.00], ["M9", 613.49, 37.00], ["M9", 613.49, 41.00],
  ["M9", 618.89, 25.00], ["M9", 618.89, 29.00], ["M9", 618.89, 33.00], ["M9", 618.89, 37.00], ["M9", 618.89, 41.00],
  ["M9", 624.29, 25.00], ["M9", 624.29, 29.00], ["M9", 624.29, 33.00], ["M9", 624.29, 37.00], ["M9", 624.29, 41.00],
  ["M9", 656.69, 90.76], ["M9", 656.69, 94.76], ["M9", 656.69, 98.76], ["M9", 656.69, 102.76], ["M9", 656.69, 106.76],
  ["M9", 662.09, 90.76], ["M9", 662.09, 94.76], ["M9", 662.09, 98.76], ["M9", 662.09, 102.76], ["M9", 662.09, 106.76],
  ["M9", 667.49, 90.76], ["M9", 667.49, 94.76], ["M9", 667.49, 98.76], ["M9", 667.49, 102.76], ["M9", 667.49, 106.76],
  ["M9", 699.89, 25.00], ["M9", 699.89, 29.00], ["M9", 699.89, 33.00], ["M9", 699.89, 37.00], ["M9", 699.89, 41.00],
  ["M9", 705.29, 25.00], ["M9", 705.29, 29.00], ["M9", 705.29, 33.00], ["M9", 705.29, 37.00], ["M9", 705.29, 41.00],
  ["M9", 710.69, 25.00], ["M9", 710.69, 29.00], ["M9", 710.69, 33.00], ["M9", 710.69, 37.00], ["M9", 710.69, 41.00],
  ["M9", 743.09, 90.76], ["M9", 743.09, 94.76], ["M9", 743.09, 98.76], ["M9", 743.09, 102.76], ["M9", 743.09, 106.76],
  ["M9", 748.49, 90.76], ["M9", 748.49, 94.76], ["M9", 748.49, 98.76], ["M9", 748.49, 102.76], ["M9", 748.49, 106.76],
  ["M9", 753.89, 90.76], ["M9", 753.89, 94.76], ["M9", 753.89, 98.76], ["M9", 753.89, 102.76], ["M9", 753.89, 106.76],
  ["M9", 786.29, 25.00], ["M9", 786.29, 29.00], ["M9", 786.29, 33.00], ["M9", 786.29, 37.00], ["M9", 786.29, 41.00],
  ["M9", 791.69, 25.00], ["M9", 791.69, 29.00], ["M9", 791.69, 33.00], ["M9", 791.69, 37.00], ["M9", 791.69, 41.00],
  ["M9", 797.09, 25.00], ["M9", 797.09, 29.00], ["M9", 797.09, 33.00], ["M9", 797.09, 37.00], ["M9", 797.09, 41.00],
  ["M9", 829.49, 90.76], ["M9", 829.49, 94.76], ["M9", 829.49, 98.76], ["M9", 829.49, 102.76], ["M9", 829.49, 106.76],
  ["M9", 834.89, 90.76], ["M9", 834.89, 94.76], ["M9", 834.89, 98.76], ["M9", 834.89, 102.76], ["M9", 834.89, 106.76],
  ["M9", 840.29, 90.76], ["M9", 840.29, 94.76], ["M9", 840.29, 98.76], ["M9", 840.29, 102.76], ["M9", 840.29, 106.76],
  ["M9", 872.69, 25.00], ["M9", 872.69, 29.00], ["M9", 872.69, 33.00], ["M9", 872.69, 37.00], ["M9", 872.69, 41.00],
  ["M9", 878.09, 25.00], ["M9", 878.09, 29.00], ["M9", 878.09, 33.00], ["M9", 878.09, 37.00], ["M9", 878.09, 41.00],
  ["M9", 883.49, 25.00], ["M9", 883.49, 29.00], ["M9", 883.49, 33.00], ["M9", 883.49, 37.00], ["M9", 883.49, 41.00],
  ["M9", 915.89, 90.76], ["M9", 915.89, 94.76], ["M9", 915.89, 98.76], ["M9", 915.89, 102.76], ["M9", 915.89, 106.76],
  ["M9", 921.29, 90.76], ["M9", 921.29, 94.76], ["M9", 921.29, 98.76], ["M9", 921.29, 102.76], ["M9", 921.29, 106.76],
  ["M9", 926.69, 90.76], ["M9", 926.69, 94.76], ["M9", 926.69, 98.76], ["M9", 926.69, 102.76], ["M9", 926.69, 106.76],
  ["M9", 959.09, 25.00], ["M9", 959.09, 29.00], ["M9", 959.09, 33.00], ["M9", 959.09, 37.00], ["M9", 959.09, 41.00],
  ["M9", 964.49, 25.00], ["M9", 964.49, 29.00], ["M9", 964.49, 33.00], ["M9", 964.49, 37.00], ["M9", 964.49, 41.00],
  ["M9", 969.89, 25.00], ["M9", 969.89, 29.00], ["M9", 969.89, 33.00], ["M9", 969.89, 37.00], ["M9", 969.89, 41.00],
  ["M9", 1002.29, 90.76], ["M9", 1002.29, 94.76], ["M9", 1002.29, 98.76], ["M9", 1002.29, 102.76], ["M9", 1002.29, 106.76],
  ["M9", 1007.69, 90.76], ["M9", 1007.69, 94.76], ["M9", 1007.69, 98.76], ["M9", 1007.69, 102.76], ["M9", 1007.69, 106.76],
  ["M9", 1013.09, 90.76], ["M9", 1013.09, 94.76], ["M9", 1013.09, 98.76], ["M9", 1013.09, 102.76], ["M9", 1013.09, 106.76],
  ["M9", 1045.49, 25.00], ["M9", 1045.49, 29.00], ["M9", 1045.49, 33.00], ["M9", 1045.49, 37.00], ["M9", 1045.49, 41.00],
  ["M9", 1050.89, 25.00], ["M9", 1050.89, 29.00], ["M9", 1050.89, 33.00], ["M9", 1050.89, 37.00], ["M9", 1050.89, 41.00],
  ["M9", 1056.29, 25.00], ["M9", 1056.29, 29.00], ["M9", 1056.29, 33.00], ["M9", 1056.29, 37.00], ["M9", 1056.29, 41.00],
]
sources.VSS = [
  ["M9", 11.39, 90.76], ["M9", 11.39, 94.76], ["M9", 11.39, 98.76], ["M9", 11.39, 102.76], ["M9", 11.39, 106.76],
  ["M9", 16.79, 90.76], ["M9", 16.79, 94.76], ["M9", 16.79, 98.76], ["M9", 16.79, 102.76], ["M9", 16.79, 106.76],
  ["M9", 49.19, 25.00], ["M9", 49.19, 29.00], ["M9", 49.19, 33.00], ["M9", 49.19, 37.00], ["M9", 49.19, 41.00],
  ["M9", 54.59, 25.00], ["M9", 54.59, 29.00], ["M9", 54.59, 33.00], ["M9", 54.59, 37.00], ["M9", 54.59, 41.00],
  ["M9", 59.99, 25.00], ["M9", 59.99, 29.00], ["M9", 59.99, 33.00], ["M9", 59.99, 37.00], ["M9", 59.99, 41.00],
  ["M9", 92.39, 90.76], ["M9", 92.39, 94.76], ["M9", 92.39, 98.76], ["M9", 92.39, 102.76], ["M9", 92.39, 106.76],
  ["M9", 97.79, 90.76], ["M9", 97.79, 94.76], ["M9", 97.79, 98.76], ["M9", 97.79, 102.76], ["M9", 97.79, 106.76],
  ["M9", 103.19, 90.76], ["M9", 103.19, 94.76], ["M9", 103.19, 98.76], ["M9", 103.19, 102.76], ["M9", 103.19, 106.76],
  ["M9", 135.59, 25.00], ["M9", 135.59, 29.00], ["M9", 135.59, 33.00], ["M9", 135.59, 37.00], ["M9", 135.59, 41.00],
  ["M9", 140.99, 25.00], ["M9", 140.99, 29.00], ["M9", 140.99, 33.00], ["M9", 140.99, 37.00], ["M9", 140.99, 41.00],
  ["M9", 146.39, 25.00], ["M9", 146.39, 29.00], ["M9", 146.39, 33.00], ["M9", 146.39, 37.00], ["M9", 146.39, 41.00],
  ["M9", 178.79, 90.76], ["M9", 178.79, 94.76], ["M9", 178.79, 98.76], ["M9", 178.79, 102.76], ["M9", 178.79, 106.76],
  ["M9", 184.19, 90.76], ["M9", 184.19, 94.76], ["M9", 184.19, 98.76], ["M9", 184.19, 102.76], ["M9", 184.19, 106.76],
  ["M9", 189.59, 90.76], ["M9", 189.59, 94.76], ["M9", 189.59, 98.76], ["M9", 189.59, 102.76], ["M9", 189.59, 106.76],
  ["M9", 221.99, 25.00], ["M9", 221.99, 29.00], ["M9", 221.99, 33.00], ["M9", 221.99, 37.00], ["M9", 221.99, 41.00],
  ["M9", 227.39, 25.00], ["M9", 227.39, 29.00], ["M9", 227.39, 33.00], ["M9", 227.39, 37.00], ["M9", 227.39, 41.00],
  ["M9", 232.79, 25.00], ["M9", 232.79, 29.00], ["M9", 232.79, 33.00], ["M9", 232.79, 37.00], ["M9", 232.79, 41.00],
  ["M9", 265.19, 90.76], ["M9", 265.19, 94.76], ["M9", 265.19, 98.76], ["M9", 265.19, 102.76], ["M9", 265.19, 106.76],
  ["M9", 270.59, 90.76], ["M9", 270.59, 94.76], ["M9", 270.59, 98.76], ["M9", 270.59, 102.76], ["M9", 270.59, 106.76],
  ["M9", 275.99, 90.76], ["M9", 275.99, 94.76], ["M9", 275.99, 98.76], ["M9", 275.99, 102.76], ["M9", 275.99, 106.76],
  ["M9", 308.39, 25.00], ["M9", 308.39, 29.00], ["M9", 308.39, 33.00], ["M9", 308.39, 37.00], ["M9", 308.39, 41.00],
  ["M9", 313.79, 25.00], ["M9", 313.79, 29.00], ["M9", 313.79, 33.00], ["M9", 313.79, 37.00], ["M9", 313.79, 41.00],
  ["M9", 319.19, 25.00], ["M9", 319.19, 29.00], ["M9", 319.19, 33.00], ["M9", 319.19, 37.00], ["M9", 319.19, 41.00],
  ["M9", 351.59, 90.76], ["M9", 351.59, 94.76], ["M9", 351.59, 98.76], ["M9", 351.59, 102.76], ["M9", 351.59, 106.76],
  ["M9", 356.99, 90.76], ["M9", 356.99, 94.76], ["M9", 356.99, 98.76], ["M9", 356.99, 102.76], ["M9", 356.99, 106.76],
  ["M9", 362.39, 90.76], ["M9", 362.39, 94.76], ["M9", 362.39, 98.76], ["M9", 362.39, 102.76], ["M9", 362.39, 106.76],
  ["M9", 394.79, 25.00], ["M9", 394.79, 29.00], ["M9", 394.79, 33.00], ["M9", 394.79, 37.00], ["M9", 394.79, 41.00],
  ["M9", 400.19, 25.00], ["M9", 400.19, 29.00], ["M9", 400.19, 33.00], ["M9", 400.19, 37.00], ["M9", 400.19, 41.00],
  ["M9", 405.59, 25.00], ["M9", 405.59, 29.00], ["M9", 405.59, 33.00], ["M9", 405.59, 37.00], ["M9", 405.59, 41.00],
  ["M9", 437.99, 90.76], ["M9", 437.99, 94.76], ["M9", 437.99, 98.76], ["M9", 437.99, 102.76], ["M9", 437.99, 106.76],
  ["M9", 443.39, 90.76], ["M9", 443.39, 94.76], ["M9", 443.39, 98.76], ["M9", 443.39, 102.76], ["M9", 443.39, 106.76],
  ["M9", 448.79, 90.76], ["M9", 448.79, 94.76], ["M9", 448.79, 98.76], ["M9", 448.79, 102.76], ["M9", 448.79, 106.76],
  ["M9", 481.19, 25.00], ["M9", 481.19, 29.00], ["M9", 481.19, 33.00], ["M9", 481.19, 37.00], ["M9", 481.19, 41.00],
  ["M9", 486.59, 25.00], ["M9", 486.59, 29.00], ["M9", 486.59, 33.00], ["M9", 486.59, 37.00], ["M9", 486.59, 41.00],
  ["M9", 491.99, 25.00], ["M9", 491.99, 29.00], ["M9", 491.99, 33.00], ["M9", 491.99, 37.00], ["M9", 491.99, 41.00],
  ["M9", 502.79, 90.76], ["M9", 502.79, 94.76], ["M9", 502.79, 98.76], ["M9", 502.79, 102.76], ["M9", 502.79, 106.76],
  ["M9", 508.19, 90.76], ["M9", 508.19, 94.76], ["M9", 508.19, 98.76], ["M9", 508.19, 102.76], ["M9", 508.19, 106.76],
  ["M9", 513.59, 90.76], ["M9", 513.59, 94.76], ["M9", 513.59, 98.76], ["M9", 513.59, 102.76], ["M9", 513.59, 106.76],
  ["M9", 524.39, 57.88], ["M9", 524.39, 61.88], ["M9", 524.39, 65.88], ["M9", 524.39, 69.88], ["M9", 524.39, 73.88],
  ["M9", 524.39, 90.76], ["M9", 524.39, 94.76], ["M9", 524.39, 98.76], ["M9", 524.39, 102.76], ["M9", 524.39, 106.76],
  ["M9", 529.79, 57.88], ["M9", 529.79, 61.88], ["M9", 529.79, 65.88], ["M9", 529.79, 69.88], ["M9", 529.79, 73.88],
  ["M9", 529.79, 90.76], ["M9", 529.79, 94.76], ["M9", 529.79, 98.76], ["M9", 529.79, 102.76], ["M9", 529.79, 106.76],
  ["M9", 535.19, 57.88], ["M9", 535.19, 61.88], ["M9", 535.19, 65.88], ["M9", 535.19, 69.88], ["M9", 535.19, 73.88],
  ["M9", 535.19, 90.76], ["M9", 535.19, 94.76], ["M9", 535.19, 98.76], ["M9", 535.19, 102.76], ["M9", 535.19, 106.76],
  ["M9", 545.99, 90.76], ["M9", 545.99, 94.76], ["M9", 545.99, 98.76], ["M9", 545.99, 102.76], ["M9", 545.99, 106.76],
  ["M9", 551.39, 90.76], ["M9", 551.39, 94.76], ["M9", 551.39, 98.76], ["M9", 551.39, 102.76], ["M9", 551.39, 106.76],
  ["M9", 556.79, 90.76], ["M9", 556.79, 94.76], ["M9", 556.79, 98.76], ["M9", 556.79, 102.76], ["M9", 556.79, 106.76],
  ["M9", 567.59, 25.00], ["M9", 567.59, 29.00], ["M9", 567.59, 33.00], ["M9", 567.59, 37.00], ["M9", 567.59, 41.00],
  ["M9", 572.99, 25.00], ["M9", 572.99, 29.00], ["M9", 572.99, 33.00], ["M9", 572.99, 37.00], ["M9", 572.99, 41.00],
  ["M9", 578.39, 25.00], ["M9", 578.39, 29.00], ["M9", 578.39, 33.00], ["M9", 578.39, 37.00], ["M9", 578.39, 41.00],
  ["M9", 589.19, 90.76], ["M9", 589.19, 94.76], ["M9", 589.19, 98.76], ["M9", 589.19, 102.76], ["M9", 589.19, 106.76],
  ["M9", 594.59, 90.76], ["M9", 594.59, 94.76], ["M9", 594.59, 98.76], ["M9", 594.59, 102.76], ["M9", 594.59, 106.76],
  ["M9", 599.99, 90.76], ["M9", 599.99, 94.76], ["M9", 599.99, 98.76], ["M9", 599.99, 102.76], ["M9", 599.99, 106.76],
  ["M9", 610.79, 57.88], ["M9", 610.79, 61.88], ["M9", 610.79, 65.88], ["M9", 610.79, 69.88], ["M9", 610.79, 73.88],
  ["M9", 610.79, 90.76], ["M9", 610.79, 94.76], ["M9", 610.79, 98.76], ["M9", 610.79, 102.76], ["M9", 610.79, 106.76],
  ["M9", 616.19, 57.88], ["M9", 616.19, 61.88], ["M9", 616.19, 65.88], ["M9", 616.19, 69.88], ["M9", 616.19, 73.88],
  ["M9", 616.19, 90.76], ["M9", 616.19, 94.76], ["M9", 616.19, 98.76], ["M9", 616.19, 102.76], ["M9", 616.19, 106.76],
  ["M9", 621.59, 57.88], ["M9", 621.59, 61.88], ["M9", 621.59, 65.88], ["M9", 621.59, 69.88], ["M9", 621.59, 73.88],
  ["M9", 621.59, 90.76], ["M9", 621.59, 94.76], ["M9", 621.59, 98.76], ["M9", 621.59, 102.76], ["M9", 621.59, 106.76],
  ["M9", 653.99, 25.00], ["M9", 653.99, 29.00], ["M9", 653.99, 33.00], ["M9", 653.99, 37.00], ["M9", 653.99, 41.00],
  ["M9", 659.39, 25.00], ["M9", 659.39, 29.00], ["M9", 659.39, 33.00], ["M9", 659.39, 37.00], ["M9", 659.39, 41.00],
  ["M9", 664.79, 25.00], ["M9", 664.79, 29.00], ["M9", 664.79, 33.00], ["M9", 664.79, 37.00], ["M9", 664.79, 41.00],
  ["M9", 697.19, 90.76], ["M9", 697.19, 94.76], ["M9", 697.19, 98.76], ["M9", 697.19, 102.76], ["M9", 697.19, 106.76],
  ["M9", 702.59, 90.76], ["M9", 702.59, 94.76], ["M9", 702.59, 98.76], ["M9", 702.59, 102.76], ["M9", 702.59, 106.76],
  ["M9", 707.99, 90.76], ["M9", 707.99, 94.76], ["M9", 707.99, 98.76], ["M9", 707.99, 102.76], ["M9", 707.99, 106.76],
  ["M9", 740.39, 25.00], ["M9", 740.39, 29.00], ["M9", 740.39, 33.00], ["M9", 740.39, 37.00], ["M9", 740.39, 41.00],
  ["M9", 745.79, 25.00], ["M9", 745.79, 29.00], ["M9", 745.79, 33.00], ["M9", 745.79, 37.00], ["M9", 745.79, 41.00],
  ["M9", 751.19, 25.00], ["M9", 751.19, 29.00], ["M9", 751.19, 33.00], ["M9", 751.19, 37.00], ["M9", 751.19, 41.00],
  ["M9", 783.59, 90.76], ["M9", 783.59, 94.76], ["M9", 783.59, 98.76], ["M9", 783.59, 102.76], ["M9", 783.59, 106.76],
  ["M9", 788.99, 90.76], ["M9", 788.99, 94.76], ["M9", 788.99, 98.76], ["M9", 788.99, 102.76], ["M9", 788.99, 106.76],
  ["M9", 794.39, 90.76], ["M9", 794.39, 94.76], ["M9", 794.39, 98.76], ["M9", 794.39, 102.76], ["M9", 794.39, 106.76],
  ["M9", 826.79, 25.00], ["M9", 826.79, 29.00], ["M9", 826.79, 33.00], ["M9", 826.79, 37.00], ["M9", 826.79, 41.00],
  ["M9", 832.19, 25.00], ["M9", 832.19, 29.00], ["M9", 832.19, 33.00], ["M9", 832.19, 37.00], ["M9", 832.19, 41.00],
  ["M9", 837.59, 25.00], ["M9", 837.59, 29.00], ["M9", 837.59, 33.00], ["M9", 837.59, 37.00], ["M9", 837.59, 41.00],
  ["M9", 869.99, 90.76], ["M9", 869.99, 94.76], ["M9", 869.99, 98.76], ["M9", 869.99, 102.76], ["M9", 869.99, 106.76],
  ["M9", 875.39, 90.76], ["M9", 875.39, 94.76], ["M9", 875.39, 98.76], ["M9", 875.39, 102.76], ["M9", 875.39, 106.76],
  ["M9", 880.79, 90.76], ["M9", 880.79, 94.76], ["M9", 880.79, 98.76], ["M9", 880.79, 102.76], ["M9", 880.79, 106.76],
  ["M9", 913.19, 25.00], ["M9", 913.19, 29.00], ["M9", 913.19, 33.00], ["M9", 913.19, 37.00], ["M9", 913.19, 41.00],
  ["M9", 918.59, 25.00], ["M9", 918.59, 29.00], ["M9", 918.59, 33.00], ["M9", 918.59, 37.00], ["M9", 918.59, 41.00],
  ["M9", 923.99, 25.00], ["M9", 923.99, 29.00], ["M9", 923.99, 33.00], ["M9", 923.99, 37.00], ["M9", 923.99, 41.00],
  ["M9", 956.39, 90.76], ["M9", 956.39, 94.76], ["M9", 956.39, 98.76], ["M9", 956.39, 102.76], ["M9", 956.39, 106.76],
  ["M9", 961.79, 90.76], ["M9", 961.79, 94.76], ["M9", 961.79, 98.76], ["M9", 961.79, 102.76], ["M9", 961.79, 106.76],
  ["M9", 967.19, 90.76], ["M9", 967.19, 94.76], ["M9", 967.19, 98.76], ["M9", 967.19, 102.76], ["M9", 967.19, 106.76],
  ["M9", 999.59, 25.00], ["M9", 999.59, 29.00], ["M9", 999.59, 33.00], ["M9", 999.59, 37.00], ["M9", 999.59, 41.00],
  ["M9", 1004.99, 25.00], ["M9", 1004.99, 29.00], ["M9", 1004.99, 33.00], ["M9", 1004.99, 37.00], ["M9", 1004.99, 41.00],
  ["M9", 1010.39, 25.00], ["M9", 1010.39, 29.00], ["M9", 1010.39, 33.00], ["M9", 1010.39, 37.00], ["M9", 1010.39, 41.00],
  ["M9", 1042.79, 90.76], ["M9", 1042.79, 94.76], ["M9", 1042.79, 98.76], ["M9", 1042.79, 102.76], ["M9", 1042.79, 106.76],
  ["M9", 1048.19, 90.76], ["M9", 1048.19, 94.76], ["M9", 1048.19, 98.76], ["M9", 1048.19, 102.76], ["M9", 1048.19, 106.76],
  ["M9", 1053.59, 90.76], ["M9", 1053.59, 94.76], ["M9", 1053.59, 98.76], ["M9", 1053.59, 102.76], ["M9", 1053.59, 106.76],
]
# End of the feed points written by scripts/bump_plan.py
