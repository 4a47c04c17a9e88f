include = "signoff/nra.limits.toml"
design = "design.json"
# The timing audits of a mode take about an hour at this size; the default
# time-out stopped the third
patience = 6

# The routed top before (base) or after its first (eco) or second (eco2) timing ECO
[vars]
variant = "eco2"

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
from = ["u_bist.lane_fail_seen*", "collar_fail_stage*"]
reason = "the fail bits, and the top collars' fail bits in their stage registers by the TAP, are held from done until the next start or core reset, and the TAP captures them only while the synchronized done is 1"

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

# IR drop: VDD and VSS bumps on a 50 um grid in alternating columns, over the
# M9 straps that the grid puts under them: VSS columns at x = 21.5 + 100k and
# VDD columns at x = 71.5 + 100k um, each with nine bumps from y = 16.6 um,
# 50 um apart. Each bump feeds its strap at its centre and 8 um either side,
# within its 16 um landing; every point lies on both rails' straps' length.
[power]
sources.VDD = [
  ["M9", 71.5, 8.6], ["M9", 71.5, 16.6], ["M9", 71.5, 24.6],
  ["M9", 71.5, 58.6], ["M9", 71.5, 66.6], ["M9", 71.5, 74.6],
  ["M9", 71.5, 108.6], ["M9", 71.5, 116.6], ["M9", 71.5, 124.6],
  ["M9", 71.5, 158.6], ["M9", 71.5, 166.6], ["M9", 71.5, 174.6],
  ["M9", 71.5, 208.6], ["M9", 71.5, 216.6], ["M9", 71.5, 224.6],
  ["M9", 71.5, 258.6], ["M9", 71.5, 266.6], ["M9", 71.5, 274.6],
  ["M9", 71.5, 308.6], ["M9", 71.5, 316.6], ["M9", 71.5, 324.6],
  ["M9", 71.5, 358.6], ["M9", 71.5, 366.6], ["M9", 71.5, 374.6],
  ["M9", 71.5, 408.6], ["M9", 71.5, 416.6], ["M9", 71.5, 424.6],
  ["M9", 171.5, 8.6], ["M9", 171.5, 16.6], ["M9", 171.5, 24.6],
  ["M9", 171.5, 58.6], ["M9", 171.5, 66.6], ["M9", 171.5, 74.6],
  ["M9", 171.5, 108.6], ["M9", 171.5, 116.6], ["M9", 171.5, 124.6],
  ["M9", 171.5, 158.6], ["M9", 171.5, 166.6], ["M9", 171.5, 174.6],
  ["M9", 171.5, 208.6], ["M9", 171.5, 216.6], ["M9", 171.5, 224.6],
  ["M9", 171.5, 258.6], ["M9", 171.5, 266.6], ["M9", 171.5, 274.6],
  ["M9", 171.5, 308.6], ["M9", 171.5, 316.6], ["M9", 171.5, 324.6],
  ["M9", 171.5, 358.6], ["M9", 171.5, 366.6], ["M9", 171.5, 374.6],
  ["M9", 171.5, 408.6], ["M9", 171.5, 416.6], ["M9", 171.5, 424.6],
  ["M9", 271.5, 8.6], ["M9", 271.5, 16.6], ["M9", 271.5, 24.6],
  ["M9", 271.5, 58.6], ["M9", 271.5, 66.6], ["M9", 271.5, 74.6],
  ["M9", 271.5, 108.6], ["M9", 271.5, 116.6], ["M9", 271.5, 124.6],
  ["M9", 271.5, 158.6], ["M9", 271.5, 166.6], ["M9", 271.5, 174.6],
  ["M9", 271.5, 208.6], ["M9", 271.5, 216.6], ["M9", 271.5, 224.6],
  ["M9", 271.5, 258.6], ["M9", 271.5, 266.6], ["M9", 271.5, 274.6],
  ["M9", 271.5, 308.6], ["M9", 271.5, 316.6], ["M9", 271.5, 324.6],
  ["M9", 271.5, 358.6], ["M9", 271.5, 366.6], ["M9", 271.5, 374.6],
  ["M9", 271.5, 408.6], ["M9", 271.5, 416.6], ["M9", 271.5, 424.6],
  ["M9", 371.5, 8.6], ["M9", 371.5, 16.6], ["M9", 371.5, 24.6],
  ["M9", 371.5, 58.6], ["M9", 371.5, 66.6], ["M9", 371.5, 74.6],
  ["M9", 371.5, 108.6], ["M9", 371.5, 116.6], ["M9", 371.5, 124.6],
  ["M9", 371.5, 158.6], ["M9", 371.5, 166.6], ["M9", 371.5, 174.6],
  ["M9", 371.5, 208.6], ["M9", 371.5, 216.6], ["M9", 371.5, 224.6],
  ["M9", 371.5, 258.6], ["M9", 371.5, 266.6], ["M9", 371.5, 274.6],
  ["M9", 371.5, 308.6], ["M9", 371.5, 316.6], ["M9", 371.5, 324.6],
  ["M9", 371.5, 358.6], ["M9", 371.5, 366.6], ["M9", 371.5, 374.6],
  ["M9", 371.5, 408.6], ["M9", 371.5, 416.6], ["M9", 371.5, 424.6],
  ["M9", 471.5, 8.6], ["M9", 471.5, 16.6], ["M9", 471.5, 24.6],
  ["M9", 471.5, 58.6], ["M9", 471.5, 66.6], ["M9", 471.5, 74.6],
  ["M9", 471.5, 108.6], ["M9", 471.5, 116.6], ["M9", 471.5, 124.6],
  ["M9", 471.5, 158.6], ["M9", 471.5, 166.6], ["M9", 471.5, 174.6],
  ["M9", 471.5, 208.6], ["M9", 471.5, 216.6], ["M9", 471.5, 224.6],
  ["M9", 471.5, 258.6], ["M9", 471.5, 266.6], ["M9", 471.5, 274.6],
  ["M9", 471.5, 308.6], ["M9", 471.5, 316.6], ["M9", 471.5, 324.6],
  ["M9", 471.5, 358.6], ["M9", 471.5, 366.6], ["M9", 471.5, 374.6],
  ["M9", 471.5, 408.6], ["M9", 471.5, 416.6], ["M9", 471.5, 424.6],
  ["M9", 571.5, 8.6], ["M9", 571.5, 16.6], ["M9", 571.5, 24.6],
  ["M9", 571.5, 58.6], ["M9", 571.5, 66.6], ["M9", 571.5, 74.6],
  ["M9", 571.5, 108.6], ["M9", 571.5, 116.6], ["M9", 571.5, 124.6],
  ["M9", 571.5, 158.6], ["M9", 571.5, 166.6], ["M9", 571.5, 174.6],
  ["M9", 571.5, 208.6], ["M9", 571.5, 216.6], ["M9", 571.5, 224.6],
  ["M9", 571.5, 258.6], ["M9", 571.5, 266.6], ["M9", 571.5, 274.6],
  ["M9", 571.5, 308.6], ["M9", 571.5, 316.6], ["M9", 571.5, 324.6],
  ["M9", 571.5, 358.6], ["M9", 571.5, 366.6], ["M9", 571.5, 374.6],
  ["M9", 571.5, 408.6], ["M9", 571.5, 416.6], ["M9", 571.5, 424.6],
  ["M9", 671.5, 8.6], ["M9", 671.5, 16.6], ["M9", 671.5, 24.6],
  ["M9", 671.5, 58.6], ["M9", 671.5, 66.6], ["M9", 671.5, 74.6],
  ["M9", 671.5, 108.6], ["M9", 671.5, 116.6], ["M9", 671.5, 124.6],
  ["M9", 671.5, 158.6], ["M9", 671.5, 166.6], ["M9", 671.5, 174.6],
  ["M9", 671.5, 208.6], ["M9", 671.5, 216.6], ["M9", 671.5, 224.6],
  ["M9", 671.5, 258.6], ["M9", 671.5, 266.6], ["M9", 671.5, 274.6],
  ["M9", 671.5, 308.6], ["M9", 671.5, 316.6], ["M9", 671.5, 324.6],
  ["M9", 671.5, 358.6], ["M9", 671.5, 366.6], ["M9", 671.5, 374.6],
  ["M9", 671.5, 408.6], ["M9", 671.5, 416.6], ["M9", 671.5, 424.6],
]
sources.VSS = [
  ["M9", 21.5, 8.6], ["M9", 21.5, 16.6], ["M9", 21.5, 24.6],
  ["M9", 21.5, 58.6], ["M9", 21.5, 66.6], ["M9", 21.5, 74.6],
  ["M9", 21.5, 108.6], ["M9", 21.5, 116.6], ["M9", 21.5, 124.6],
  ["M9", 21.5, 158.6], ["M9", 21.5, 166.6], ["M9", 21.5, 174.6],
  ["M9", 21.5, 208.6], ["M9", 21.5, 216.6], ["M9", 21.5, 224.6],
  ["M9", 21.5, 258.6], ["M9", 21.5, 266.6], ["M9", 21.5, 274.6],
  ["M9", 21.5, 308.6], ["M9", 21.5, 316.6], ["M9", 21.5, 324.6],
  ["M9", 21.5, 358.6], ["M9", 21.5, 366.6], ["M9", 21.5, 374.6],
  ["M9", 21.5, 408.6], ["M9", 21.5, 416.6], ["M9", 21.5, 424.6],
  ["M9", 121.5, 8.6], ["M9", 121.5, 16.6], ["M9", 121.5, 24.6],
  ["M9", 121.5, 58.6], ["M9", 121.5, 66.6], ["M9", 121.5, 74.6],
  ["M9", 121.5, 108.6], ["M9", 121.5, 116.6], ["M9", 121.5, 124.6],
  ["M9", 121.5, 158.6], ["M9", 121.5, 166.6], ["M9", 121.5, 174.6],
  ["M9", 121.5, 208.6], ["M9", 121.5, 216.6], ["M9", 121.5, 224.6],
  ["M9", 121.5, 258.6], ["M9", 121.5, 266.6], ["M9", 121.5, 274.6],
  ["M9", 121.5, 308.6], ["M9", 121.5, 316.6], ["M9", 121.5, 324.6],
  ["M9", 121.5, 358.6], ["M9", 121.5, 366.6], ["M9", 121.5, 374.6],
  ["M9", 121.5, 408.6], ["M9", 121.5, 416.6], ["M9", 121.5, 424.6],
  ["M9", 221.5, 8.6], ["M9", 221.5, 16.6], ["M9", 221.5, 24.6],
  ["M9", 221.5, 58.6], ["M9", 221.5, 66.6], ["M9", 221.5, 74.6],
  ["M9", 221.5, 108.6], ["M9", 221.5, 116.6], ["M9", 221.5, 124.6],
  ["M9", 221.5, 158.6], ["M9", 221.5, 166.6], ["M9", 221.5, 174.6],
  ["M9", 221.5, 208.6], ["M9", 221.5, 216.6], ["M9", 221.5, 224.6],
  ["M9", 221.5, 258.6], ["M9", 221.5, 266.6], ["M9", 221.5, 274.6],
  ["M9", 221.5, 308.6], ["M9", 221.5, 316.6], ["M9", 221.5, 324.6],
  ["M9", 221.5, 358.6], ["M9", 221.5, 366.6], ["M9", 221.5, 374.6],
  ["M9", 221.5, 408.6], ["M9", 221.5, 416.6], ["M9", 221.5, 424.6],
  ["M9", 321.5, 8.6], ["M9", 321.5, 16.6], ["M9", 321.5, 24.6],
  ["M9", 321.5, 58.6], ["M9", 321.5, 66.6], ["M9", 321.5, 74.6],
  ["M9", 321.5, 108.6], ["M9", 321.5, 116.6], ["M9", 321.5, 124.6],
  ["M9", 321.5, 158.6], ["M9", 321.5, 166.6], ["M9", 321.5, 174.6],
  ["M9", 321.5, 208.6], ["M9", 321.5, 216.6], ["M9", 321.5, 224.6],
  ["M9", 321.5, 258.6], ["M9", 321.5, 266.6], ["M9", 321.5, 274.6],
  ["M9", 321.5, 308.6], ["M9", 321.5, 316.6], ["M9", 321.5, 324.6],
  ["M9", 321.5, 358.6], ["M9", 321.5, 366.6], ["M9", 321.5, 374.6],
  ["M9", 321.5, 408.6], ["M9", 321.5, 416.6], ["M9", 321.5, 424.6],
  ["M9", 421.5, 8.6], ["M9", 421.5, 16.6], ["M9", 421.5, 24.6],
  ["M9", 421.5, 58.6], ["M9", 421.5, 66.6], ["M9", 421.5, 74.6],
  ["M9", 421.5, 108.6], ["M9", 421.5, 116.6], ["M9", 421.5, 124.6],
  ["M9", 421.5, 158.6], ["M9", 421.5, 166.6], ["M9", 421.5, 174.6],
  ["M9", 421.5, 208.6], ["M9", 421.5, 216.6], ["M9", 421.5, 224.6],
  ["M9", 421.5, 258.6], ["M9", 421.5, 266.6], ["M9", 421.5, 274.6],
  ["M9", 421.5, 308.6], ["M9", 421.5, 316.6], ["M9", 421.5, 324.6],
  ["M9", 421.5, 358.6], ["M9", 421.5, 366.6], ["M9", 421.5, 374.6],
  ["M9", 421.5, 408.6], ["M9", 421.5, 416.6], ["M9", 421.5, 424.6],
  ["M9", 521.5, 8.6], ["M9", 521.5, 16.6], ["M9", 521.5, 24.6],
  ["M9", 521.5, 58.6], ["M9", 521.5, 66.6], ["M9", 521.5, 74.6],
  ["M9", 521.5, 108.6], ["M9", 521.5, 116.6], ["M9", 521.5, 124.6],
  ["M9", 521.5, 158.6], ["M9", 521.5, 166.6], ["M9", 521.5, 174.6],
  ["M9", 521.5, 208.6], ["M9", 521.5, 216.6], ["M9", 521.5, 224.6],
  ["M9", 521.5, 258.6], ["M9", 521.5, 266.6], ["M9", 521.5, 274.6],
  ["M9", 521.5, 308.6], ["M9", 521.5, 316.6], ["M9", 521.5, 324.6],
  ["M9", 521.5, 358.6], ["M9", 521.5, 366.6], ["M9", 521.5, 374.6],
  ["M9", 521.5, 408.6], ["M9", 521.5, 416.6], ["M9", 521.5, 424.6],
  ["M9", 621.5, 8.6], ["M9", 621.5, 16.6], ["M9", 621.5, 24.6],
  ["M9", 621.5, 58.6], ["M9", 621.5, 66.6], ["M9", 621.5, 74.6],
  ["M9", 621.5, 108.6], ["M9", 621.5, 116.6], ["M9", 621.5, 124.6],
  ["M9", 621.5, 158.6], ["M9", 621.5, 166.6], ["M9", 621.5, 174.6],
  ["M9", 621.5, 208.6], ["M9", 621.5, 216.6], ["M9", 621.5, 224.6],
  ["M9", 621.5, 258.6], ["M9", 621.5, 266.6], ["M9", 621.5, 274.6],
  ["M9", 621.5, 308.6], ["M9", 621.5, 316.6], ["M9", 621.5, 324.6],
  ["M9", 621.5, 358.6], ["M9", 621.5, 366.6], ["M9", 621.5, 374.6],
  ["M9", 621.5, 408.6], ["M9", 621.5, 416.6], ["M9", 621.5, 424.6],
]
