include = "signoff/nra.limits.toml"
design = "design.json"
# The timing audits of a mode take about an hour at this size; the default
# time-out stopped the third
patience = 6

# The routed top before (base) or after (eco) its timing ECO
[vars]
variant = "eco"

[files]
synth = "build/nra/synth/nra.v"
def = "build/nra/results/asap7/nra/$variant/6_final.def"
gds = "build/nra/results/asap7/nra/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nra_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nra_capture.sdc"]

# In shift and capture the tester drives and samples the stream ports at the
# tck rate, and the clock mux cuts clk, so they share the test ports' budget.
[[timing.port]]
name = ["s_axis_*", "m_axis_*", "clk"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# In normal operation the scan ports are timed on the core clock with a tenth
# of its period outside; their tck budgets apply in shift and capture.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories of the top, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["models/sram_fault_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

# Memories inside the lane
[[macro]]
name = "fakeram7_64x256"
model = ["models/sram_fault_pkg.sv", "models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/sram_fault_pkg.sv", "models/fakeram_256x64.sv"]

# The lane, hardened once and placed four times; its views come from make lane-views
[[macro]]
name = "nra_lane"
lef = "build/nra/lane/nra_lane.lef"
gds = "build/nra_lane/results/asap7/nra_lane/eco/6_final.gds"
lib = { slow = "build/nra/lane/nra_lane_slow.lib", typical = "build/nra/lane/nra_lane_typical.lib", fast = "build/nra/lane/nra_lane_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_in[39]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]", "scan_out[38]", "scan_out[39]"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into its eight chains after the first placement"

# Inputs that the block reads nowhere
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "beats are framed by their kind and count in tuser and tkeep, so the ingress ignores tlast, as the interface specification states"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_bit*"]
reason = "the TAP's BIST start bit enters a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done*"]
reason = "BIST done enters a two-flop synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.lane_fail_seen*", "u_desc.u_collar.bist_fail*", "u_queue0.u_collar.bist_fail*", "u_queue1.u_collar.bist_fail*", "u_queue2.u_collar.bist_fail*", "u_queue3.u_collar.bist_fail*"]
reason = "the fail bits are held from done until the next start or core reset, and the TAP captures them only while the synchronized done is 1"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the port and reaches only the reset and BIST start synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode holds the core out of reset during scan, so rst_n reaches only the synchronizers, whose outputs are bypassed"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP controller, instruction and BIST start bit at once, and trst_n is released with tms high or tck stopped, so the controller stays in Test-Logic-Reset whatever the timing of the release"

# IR drop: VDD and VSS bumps on a 50 um grid in alternating columns, from
# x = 22.3 and y = 17.1 on the 694.656 x 434.16 um outline, 14 columns of 9.
# Each bump feeds its M9 strap at its centre and 8 um either side, within its
# 16 um landing.
[power]
sources.VDD = [
  ["M9", 22.3, 9.1], ["M9", 22.3, 17.1], ["M9", 22.3, 25.1],
  ["M9", 22.3, 59.1], ["M9", 22.3, 67.1], ["M9", 22.3, 75.1],
  ["M9", 22.3, 109.1], ["M9", 22.3, 117.1], ["M9", 22.3, 125.1],
  ["M9", 22.3, 159.1], ["M9", 22.3, 167.1], ["M9", 22.3, 175.1],
  ["M9", 22.3, 209.1], ["M9", 22.3, 217.1], ["M9", 22.3, 225.1],
  ["M9", 22.3, 259.1], ["M9", 22.3, 267.1], ["M9", 22.3, 275.1],
  ["M9", 22.3, 309.1], ["M9", 22.3, 317.1], ["M9", 22.3, 325.1],
  ["M9", 22.3, 359.1], ["M9", 22.3, 367.1], ["M9", 22.3, 375.1],
  ["M9", 22.3, 409.1], ["M9", 22.3, 417.1], ["M9", 22.3, 425.1],
  ["M9", 122.3, 9.1], ["M9", 122.3, 17.1], ["M9", 122.3, 25.1],
  ["M9", 122.3, 59.1], ["M9", 122.3, 67.1], ["M9", 122.3, 75.1],
  ["M9", 122.3, 109.1], ["M9", 122.3, 117.1], ["M9", 122.3, 125.1],
  ["M9", 122.3, 159.1], ["M9", 122.3, 167.1], ["M9", 122.3, 175.1],
  ["M9", 122.3, 209.1], ["M9", 122.3, 217.1], ["M9", 122.3, 225.1],
  ["M9", 122.3, 259.1], ["M9", 122.3, 267.1], ["M9", 122.3, 275.1],
  ["M9", 122.3, 309.1], ["M9", 122.3, 317.1], ["M9", 122.3, 325.1],
  ["M9", 122.3, 359.1], ["M9", 122.3, 367.1], ["M9", 122.3, 375.1],
  ["M9", 122.3, 409.1], ["M9", 122.3, 417.1], ["M9", 122.3, 425.1],
  ["M9", 222.3, 9.1], ["M9", 222.3, 17.1], ["M9", 222.3, 25.1],
  ["M9", 222.3, 59.1], ["M9", 222.3, 67.1], ["M9", 222.3, 75.1],
  ["M9", 222.3, 109.1], ["M9", 222.3, 117.1], ["M9", 222.3, 125.1],
  ["M9", 222.3, 159.1], ["M9", 222.3, 167.1], ["M9", 222.3, 175.1],
  ["M9", 222.3, 209.1], ["M9", 222.3, 217.1], ["M9", 222.3, 225.1],
  ["M9", 222.3, 259.1], ["M9", 222.3, 267.1], ["M9", 222.3, 275.1],
  ["M9", 222.3, 309.1], ["M9", 222.3, 317.1], ["M9", 222.3, 325.1],
  ["M9", 222.3, 359.1], ["M9", 222.3, 367.1], ["M9", 222.3, 375.1],
  ["M9", 222.3, 409.1], ["M9", 222.3, 417.1], ["M9", 222.3, 425.1],
  ["M9", 322.3, 9.1], ["M9", 322.3, 17.1], ["M9", 322.3, 25.1],
  ["M9", 322.3, 59.1], ["M9", 322.3, 67.1], ["M9", 322.3, 75.1],
  ["M9", 322.3, 109.1], ["M9", 322.3, 117.1], ["M9", 322.3, 125.1],
  ["M9", 322.3, 159.1], ["M9", 322.3, 167.1], ["M9", 322.3, 175.1],
  ["M9", 322.3, 209.1], ["M9", 322.3, 217.1], ["M9", 322.3, 225.1],
  ["M9", 322.3, 259.1], ["M9", 322.3, 267.1], ["M9", 322.3, 275.1],
  ["M9", 322.3, 309.1], ["M9", 322.3, 317.1], ["M9", 322.3, 325.1],
  ["M9", 322.3, 359.1], ["M9", 322.3, 367.1], ["M9", 322.3, 375.1],
  ["M9", 322.3, 409.1], ["M9", 322.3, 417.1], ["M9", 322.3, 425.1],
  ["M9", 422.3, 9.1], ["M9", 422.3, 17.1], ["M9", 422.3, 25.1],
  ["M9", 422.3, 59.1], ["M9", 422.3, 67.1], ["M9", 422.3, 75.1],
  ["M9", 422.3, 109.1], ["M9", 422.3, 117.1], ["M9", 422.3, 125.1],
  ["M9", 422.3, 159.1], ["M9", 422.3, 167.1], ["M9", 422.3, 175.1],
  ["M9", 422.3, 209.1], ["M9", 422.3, 217.1], ["M9", 422.3, 225.1],
  ["M9", 422.3, 259.1], ["M9", 422.3, 267.1], ["M9", 422.3, 275.1],
  ["M9", 422.3, 309.1], ["M9", 422.3, 317.1], ["M9", 422.3, 325.1],
  ["M9", 422.3, 359.1], ["M9", 422.3, 367.1], ["M9", 422.3, 375.1],
  ["M9", 422.3, 409.1], ["M9", 422.3, 417.1], ["M9", 422.3, 425.1],
  ["M9", 522.3, 9.1], ["M9", 522.3, 17.1], ["M9", 522.3, 25.1],
  ["M9", 522.3, 59.1], ["M9", 522.3, 67.1], ["M9", 522.3, 75.1],
  ["M9", 522.3, 109.1], ["M9", 522.3, 117.1], ["M9", 522.3, 125.1],
  ["M9", 522.3, 159.1], ["M9", 522.3, 167.1], ["M9", 522.3, 175.1],
  ["M9", 522.3, 209.1], ["M9", 522.3, 217.1], ["M9", 522.3, 225.1],
  ["M9", 522.3, 259.1], ["M9", 522.3, 267.1], ["M9", 522.3, 275.1],
  ["M9", 522.3, 309.1], ["M9", 522.3, 317.1], ["M9", 522.3, 325.1],
  ["M9", 522.3, 359.1], ["M9", 522.3, 367.1], ["M9", 522.3, 375.1],
  ["M9", 522.3, 409.1], ["M9", 522.3, 417.1], ["M9", 522.3, 425.1],
  ["M9", 622.3, 9.1], ["M9", 622.3, 17.1], ["M9", 622.3, 25.1],
  ["M9", 622.3, 59.1], ["M9", 622.3, 67.1], ["M9", 622.3, 75.1],
  ["M9", 622.3, 109.1], ["M9", 622.3, 117.1], ["M9", 622.3, 125.1],
  ["M9", 622.3, 159.1], ["M9", 622.3, 167.1], ["M9", 622.3, 175.1],
  ["M9", 622.3, 209.1], ["M9", 622.3, 217.1], ["M9", 622.3, 225.1],
  ["M9", 622.3, 259.1], ["M9", 622.3, 267.1], ["M9", 622.3, 275.1],
  ["M9", 622.3, 309.1], ["M9", 622.3, 317.1], ["M9", 622.3, 325.1],
  ["M9", 622.3, 359.1], ["M9", 622.3, 367.1], ["M9", 622.3, 375.1],
  ["M9", 622.3, 409.1], ["M9", 622.3, 417.1], ["M9", 622.3, 425.1],
]
sources.VSS = [
  ["M9", 72.3, 9.1], ["M9", 72.3, 17.1], ["M9", 72.3, 25.1],
  ["M9", 72.3, 59.1], ["M9", 72.3, 67.1], ["M9", 72.3, 75.1],
  ["M9", 72.3, 109.1], ["M9", 72.3, 117.1], ["M9", 72.3, 125.1],
  ["M9", 72.3, 159.1], ["M9", 72.3, 167.1], ["M9", 72.3, 175.1],
  ["M9", 72.3, 209.1], ["M9", 72.3, 217.1], ["M9", 72.3, 225.1],
  ["M9", 72.3, 259.1], ["M9", 72.3, 267.1], ["M9", 72.3, 275.1],
  ["M9", 72.3, 309.1], ["M9", 72.3, 317.1], ["M9", 72.3, 325.1],
  ["M9", 72.3, 359.1], ["M9", 72.3, 367.1], ["M9", 72.3, 375.1],
  ["M9", 72.3, 409.1], ["M9", 72.3, 417.1], ["M9", 72.3, 425.1],
  ["M9", 172.3, 9.1], ["M9", 172.3, 17.1], ["M9", 172.3, 25.1],
  ["M9", 172.3, 59.1], ["M9", 172.3, 67.1], ["M9", 172.3, 75.1],
  ["M9", 172.3, 109.1], ["M9", 172.3, 117.1], ["M9", 172.3, 125.1],
  ["M9", 172.3, 159.1], ["M9", 172.3, 167.1], ["M9", 172.3, 175.1],
  ["M9", 172.3, 209.1], ["M9", 172.3, 217.1], ["M9", 172.3, 225.1],
  ["M9", 172.3, 259.1], ["M9", 172.3, 267.1], ["M9", 172.3, 275.1],
  ["M9", 172.3, 309.1], ["M9", 172.3, 317.1], ["M9", 172.3, 325.1],
  ["M9", 172.3, 359.1], ["M9", 172.3, 367.1], ["M9", 172.3, 375.1],
  ["M9", 172.3, 409.1], ["M9", 172.3, 417.1], ["M9", 172.3, 425.1],
  ["M9", 272.3, 9.1], ["M9", 272.3, 17.1], ["M9", 272.3, 25.1],
  ["M9", 272.3, 59.1], ["M9", 272.3, 67.1], ["M9", 272.3, 75.1],
  ["M9", 272.3, 109.1], ["M9", 272.3, 117.1], ["M9", 272.3, 125.1],
  ["M9", 272.3, 159.1], ["M9", 272.3, 167.1], ["M9", 272.3, 175.1],
  ["M9", 272.3, 209.1], ["M9", 272.3, 217.1], ["M9", 272.3, 225.1],
  ["M9", 272.3, 259.1], ["M9", 272.3, 267.1], ["M9", 272.3, 275.1],
  ["M9", 272.3, 309.1], ["M9", 272.3, 317.1], ["M9", 272.3, 325.1],
  ["M9", 272.3, 359.1], ["M9", 272.3, 367.1], ["M9", 272.3, 375.1],
  ["M9", 272.3, 409.1], ["M9", 272.3, 417.1], ["M9", 272.3, 425.1],
  ["M9", 372.3, 9.1], ["M9", 372.3, 17.1], ["M9", 372.3, 25.1],
  ["M9", 372.3, 59.1], ["M9", 372.3, 67.1], ["M9", 372.3, 75.1],
  ["M9", 372.3, 109.1], ["M9", 372.3, 117.1], ["M9", 372.3, 125.1],
  ["M9", 372.3, 159.1], ["M9", 372.3, 167.1], ["M9", 372.3, 175.1],
  ["M9", 372.3, 209.1], ["M9", 372.3, 217.1], ["M9", 372.3, 225.1],
  ["M9", 372.3, 259.1], ["M9", 372.3, 267.1], ["M9", 372.3, 275.1],
  ["M9", 372.3, 309.1], ["M9", 372.3, 317.1], ["M9", 372.3, 325.1],
  ["M9", 372.3, 359.1], ["M9", 372.3, 367.1], ["M9", 372.3, 375.1],
  ["M9", 372.3, 409.1], ["M9", 372.3, 417.1], ["M9", 372.3, 425.1],
  ["M9", 472.3, 9.1], ["M9", 472.3, 17.1], ["M9", 472.3, 25.1],
  ["M9", 472.3, 59.1], ["M9", 472.3, 67.1], ["M9", 472.3, 75.1],
  ["M9", 472.3, 109.1], ["M9", 472.3, 117.1], ["M9", 472.3, 125.1],
  ["M9", 472.3, 159.1], ["M9", 472.3, 167.1], ["M9", 472.3, 175.1],
  ["M9", 472.3, 209.1], ["M9", 472.3, 217.1], ["M9", 472.3, 225.1],
  ["M9", 472.3, 259.1], ["M9", 472.3, 267.1], ["M9", 472.3, 275.1],
  ["M9", 472.3, 309.1], ["M9", 472.3, 317.1], ["M9", 472.3, 325.1],
  ["M9", 472.3, 359.1], ["M9", 472.3, 367.1], ["M9", 472.3, 375.1],
  ["M9", 472.3, 409.1], ["M9", 472.3, 417.1], ["M9", 472.3, 425.1],
  ["M9", 572.3, 9.1], ["M9", 572.3, 17.1], ["M9", 572.3, 25.1],
  ["M9", 572.3, 59.1], ["M9", 572.3, 67.1], ["M9", 572.3, 75.1],
  ["M9", 572.3, 109.1], ["M9", 572.3, 117.1], ["M9", 572.3, 125.1],
  ["M9", 572.3, 159.1], ["M9", 572.3, 167.1], ["M9", 572.3, 175.1],
  ["M9", 572.3, 209.1], ["M9", 572.3, 217.1], ["M9", 572.3, 225.1],
  ["M9", 572.3, 259.1], ["M9", 572.3, 267.1], ["M9", 572.3, 275.1],
  ["M9", 572.3, 309.1], ["M9", 572.3, 317.1], ["M9", 572.3, 325.1],
  ["M9", 572.3, 359.1], ["M9", 572.3, 367.1], ["M9", 572.3, 375.1],
  ["M9", 572.3, 409.1], ["M9", 572.3, 417.1], ["M9", 572.3, 425.1],
  ["M9", 672.3, 9.1], ["M9", 672.3, 17.1], ["M9", 672.3, 25.1],
  ["M9", 672.3, 59.1], ["M9", 672.3, 67.1], ["M9", 672.3, 75.1],
  ["M9", 672.3, 109.1], ["M9", 672.3, 117.1], ["M9", 672.3, 125.1],
  ["M9", 672.3, 159.1], ["M9", 672.3, 167.1], ["M9", 672.3, 175.1],
  ["M9", 672.3, 209.1], ["M9", 672.3, 217.1], ["M9", 672.3, 225.1],
  ["M9", 672.3, 259.1], ["M9", 672.3, 267.1], ["M9", 672.3, 275.1],
  ["M9", 672.3, 309.1], ["M9", 672.3, 317.1], ["M9", 672.3, 325.1],
  ["M9", 672.3, 359.1], ["M9", 672.3, 367.1], ["M9", 672.3, 375.1],
  ["M9", 672.3, 409.1], ["M9", 672.3, 417.1], ["M9", 672.3, 425.1],
]
