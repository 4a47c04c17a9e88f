include = "signoff/nra.limits.toml"
design = "design.json"
# The timing audits of a mode take about an hour at this size; the default
# time-out stopped the third
patience = 6

# The routed top before (base) or after its timing ECO (final)
[vars]
variant = "final"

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
reason = "the TAP's BIST start bit, updated on the falling edge of tck in Update-DR, enters a two-flop synchronizer on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done*"]
reason = "BIST done enters a two-flop synchronizer on tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.lane_fail_seen*", "collar_fail_stage*"]
reason = "the lanes' fail bits, loaded only from a start until the cycle after done, and the top collars' fail bits in their stage registers, cleared only by the next start, are held from done until the next start whatever the core reset does, and the TAP captures them only while the synchronized done is 1"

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
reason = "IEEE 1149.1 resets the TAP controller, instruction and BIST start bit at once, and trst_n is released with tms high or tck stopped, so the controller stays in Test-Logic-Reset, where the instruction and the start bit take their reset values again on every falling edge, whatever the timing of the release"

# IR drop: VDD and VSS bumps in turn on a 50 um grid, both rails in every
# column, over the M9 straps that the grid script lays over the block.
# Columns at x = 22.3 + 50i um, rows at y = 16.6 + 50j um; the bump
# at column i and row j is VSS where i + j is even. Each bump feeds the
# straps of its rail that lie under its 16 um pad, at its centre and 6 um
# either side.
# Written by scripts/bump_sources.py.
[power]
sources.VDD = [
  ["M9", 18.16, 60.6], ["M9", 18.16, 66.6], ["M9", 18.16, 72.6], ["M9", 24.16, 60.6], ["M9", 24.16, 66.6], ["M9", 24.16, 72.6],
  ["M9", 18.16, 160.6], ["M9", 18.16, 166.6], ["M9", 18.16, 172.6], ["M9", 24.16, 160.6], ["M9", 24.16, 166.6], ["M9", 24.16, 172.6],
  ["M9", 18.16, 260.6], ["M9", 18.16, 266.6], ["M9", 18.16, 272.6], ["M9", 24.16, 260.6], ["M9", 24.16, 266.6], ["M9", 24.16, 272.6],
  ["M9", 18.16, 360.6], ["M9", 18.16, 366.6], ["M9", 18.16, 372.6], ["M9", 24.16, 360.6], ["M9", 24.16, 366.6], ["M9", 24.16, 372.6],
  ["M9", 66.16, 10.6], ["M9", 66.16, 16.6], ["M9", 66.16, 22.6], ["M9", 72.16, 10.6], ["M9", 72.16, 16.6], ["M9", 72.16, 22.6], ["M9", 78.16, 10.6], ["M9", 78.16, 16.6], ["M9", 78.16, 22.6],
  ["M9", 66.16, 110.6], ["M9", 66.16, 116.6], ["M9", 66.16, 122.6], ["M9", 72.16, 110.6], ["M9", 72.16, 116.6], ["M9", 72.16, 122.6], ["M9", 78.16, 110.6], ["M9", 78.16, 116.6], ["M9", 78.16, 122.6],
  ["M9", 66.16, 210.6], ["M9", 66.16, 216.6], ["M9", 66.16, 222.6], ["M9", 72.16, 210.6], ["M9", 72.16, 216.6], ["M9", 72.16, 222.6], ["M9", 78.16, 210.6], ["M9", 78.16, 216.6], ["M9", 78.16, 222.6],
  ["M9", 66.16, 310.6], ["M9", 66.16, 316.6], ["M9", 66.16, 322.6], ["M9", 72.16, 310.6], ["M9", 72.16, 316.6], ["M9", 72.16, 322.6], ["M9", 78.16, 310.6], ["M9", 78.16, 316.6], ["M9", 78.16, 322.6],
  ["M9", 66.16, 410.6], ["M9", 66.16, 416.6], ["M9", 66.16, 422.6], ["M9", 72.16, 410.6], ["M9", 72.16, 416.6], ["M9", 72.16, 422.6], ["M9", 78.16, 410.6], ["M9", 78.16, 416.6], ["M9", 78.16, 422.6],
  ["M9", 120.16, 60.6], ["M9", 120.16, 66.6], ["M9", 120.16, 72.6], ["M9", 126.16, 60.6], ["M9", 126.16, 66.6], ["M9", 126.16, 72.6],
  ["M9", 120.16, 160.6], ["M9", 120.16, 166.6], ["M9", 120.16, 172.6], ["M9", 126.16, 160.6], ["M9", 126.16, 166.6], ["M9", 126.16, 172.6],
  ["M9", 120.16, 260.6], ["M9", 120.16, 266.6], ["M9", 120.16, 272.6], ["M9", 126.16, 260.6], ["M9", 126.16, 266.6], ["M9", 126.16, 272.6],
  ["M9", 120.16, 360.6], ["M9", 120.16, 366.6], ["M9", 120.16, 372.6], ["M9", 126.16, 360.6], ["M9", 126.16, 366.6], ["M9", 126.16, 372.6],
  ["M9", 168.16, 10.6], ["M9", 168.16, 16.6], ["M9", 168.16, 22.6], ["M9", 174.16, 10.6], ["M9", 174.16, 16.6], ["M9", 174.16, 22.6],
  ["M9", 168.16, 110.6], ["M9", 168.16, 116.6], ["M9", 168.16, 122.6], ["M9", 174.16, 110.6], ["M9", 174.16, 116.6], ["M9", 174.16, 122.6],
  ["M9", 168.16, 210.6], ["M9", 168.16, 216.6], ["M9", 168.16, 222.6], ["M9", 174.16, 210.6], ["M9", 174.16, 216.6], ["M9", 174.16, 222.6],
  ["M9", 168.16, 310.6], ["M9", 168.16, 316.6], ["M9", 168.16, 322.6], ["M9", 174.16, 310.6], ["M9", 174.16, 316.6], ["M9", 174.16, 322.6],
  ["M9", 168.16, 410.6], ["M9", 168.16, 416.6], ["M9", 168.16, 422.6], ["M9", 174.16, 410.6], ["M9", 174.16, 416.6], ["M9", 174.16, 422.6],
  ["M9", 216.16, 60.6], ["M9", 216.16, 66.6], ["M9", 216.16, 72.6], ["M9", 222.16, 60.6], ["M9", 222.16, 66.6], ["M9", 222.16, 72.6], ["M9", 228.16, 60.6], ["M9", 228.16, 66.6], ["M9", 228.16, 72.6],
  ["M9", 216.16, 160.6], ["M9", 216.16, 166.6], ["M9", 216.16, 172.6], ["M9", 222.16, 160.6], ["M9", 222.16, 166.6], ["M9", 222.16, 172.6], ["M9", 228.16, 160.6], ["M9", 228.16, 166.6], ["M9", 228.16, 172.6],
  ["M9", 216.16, 260.6], ["M9", 216.16, 266.6], ["M9", 216.16, 272.6], ["M9", 222.16, 260.6], ["M9", 222.16, 266.6], ["M9", 222.16, 272.6], ["M9", 228.16, 260.6], ["M9", 228.16, 266.6], ["M9", 228.16, 272.6],
  ["M9", 216.16, 360.6], ["M9", 216.16, 366.6], ["M9", 216.16, 372.6], ["M9", 222.16, 360.6], ["M9", 222.16, 366.6], ["M9", 222.16, 372.6], ["M9", 228.16, 360.6], ["M9", 228.16, 366.6], ["M9", 228.16, 372.6],
  ["M9", 270.16, 10.6], ["M9", 270.16, 16.6], ["M9", 270.16, 22.6], ["M9", 276.16, 10.6], ["M9", 276.16, 16.6], ["M9", 276.16, 22.6],
  ["M9", 270.16, 110.6], ["M9", 270.16, 116.6], ["M9", 270.16, 122.6], ["M9", 276.16, 110.6], ["M9", 276.16, 116.6], ["M9", 276.16, 122.6],
  ["M9", 270.16, 210.6], ["M9", 270.16, 216.6], ["M9", 270.16, 222.6], ["M9", 276.16, 210.6], ["M9", 276.16, 216.6], ["M9", 276.16, 222.6],
  ["M9", 270.16, 310.6], ["M9", 270.16, 316.6], ["M9", 270.16, 322.6], ["M9", 276.16, 310.6], ["M9", 276.16, 316.6], ["M9", 276.16, 322.6],
  ["M9", 270.16, 410.6], ["M9", 270.16, 416.6], ["M9", 270.16, 422.6], ["M9", 276.16, 410.6], ["M9", 276.16, 416.6], ["M9", 276.16, 422.6],
  ["M9", 318.16, 60.6], ["M9", 318.16, 66.6], ["M9", 318.16, 72.6], ["M9", 324.16, 60.6], ["M9", 324.16, 66.6], ["M9", 324.16, 72.6],
  ["M9", 318.16, 160.6], ["M9", 318.16, 166.6], ["M9", 318.16, 172.6], ["M9", 324.16, 160.6], ["M9", 324.16, 166.6], ["M9", 324.16, 172.6],
  ["M9", 318.16, 260.6], ["M9", 318.16, 266.6], ["M9", 318.16, 272.6], ["M9", 324.16, 260.6], ["M9", 324.16, 266.6], ["M9", 324.16, 272.6],
  ["M9", 318.16, 360.6], ["M9", 318.16, 366.6], ["M9", 318.16, 372.6], ["M9", 324.16, 360.6], ["M9", 324.16, 366.6], ["M9", 324.16, 372.6],
  ["M9", 366.16, 10.6], ["M9", 366.16, 16.6], ["M9", 366.16, 22.6], ["M9", 372.16, 10.6], ["M9", 372.16, 16.6], ["M9", 372.16, 22.6], ["M9", 378.16, 10.6], ["M9", 378.16, 16.6], ["M9", 378.16, 22.6],
  ["M9", 366.16, 110.6], ["M9", 366.16, 116.6], ["M9", 366.16, 122.6], ["M9", 372.16, 110.6], ["M9", 372.16, 116.6], ["M9", 372.16, 122.6], ["M9", 378.16, 110.6], ["M9", 378.16, 116.6], ["M9", 378.16, 122.6],
  ["M9", 366.16, 210.6], ["M9", 366.16, 216.6], ["M9", 366.16, 222.6], ["M9", 372.16, 210.6], ["M9", 372.16, 216.6], ["M9", 372.16, 222.6], ["M9", 378.16, 210.6], ["M9", 378.16, 216.6], ["M9", 378.16, 222.6],
  ["M9", 366.16, 310.6], ["M9", 366.16, 316.6], ["M9", 366.16, 322.6], ["M9", 372.16, 310.6], ["M9", 372.16, 316.6], ["M9", 372.16, 322.6], ["M9", 378.16, 310.6], ["M9", 378.16, 316.6], ["M9", 378.16, 322.6],
  ["M9", 366.16, 410.6], ["M9", 366.16, 416.6], ["M9", 366.16, 422.6], ["M9", 372.16, 410.6], ["M9", 372.16, 416.6], ["M9", 372.16, 422.6], ["M9", 378.16, 410.6], ["M9", 378.16, 416.6], ["M9", 378.16, 422.6],
  ["M9", 420.16, 60.6], ["M9", 420.16, 66.6], ["M9", 420.16, 72.6], ["M9", 426.16, 60.6], ["M9", 426.16, 66.6], ["M9", 426.16, 72.6],
  ["M9", 420.16, 160.6], ["M9", 420.16, 166.6], ["M9", 420.16, 172.6], ["M9", 426.16, 160.6], ["M9", 426.16, 166.6], ["M9", 426.16, 172.6],
  ["M9", 420.16, 260.6], ["M9", 420.16, 266.6], ["M9", 420.16, 272.6], ["M9", 426.16, 260.6], ["M9", 426.16, 266.6], ["M9", 426.16, 272.6],
  ["M9", 420.16, 360.6], ["M9", 420.16, 366.6], ["M9", 420.16, 372.6], ["M9", 426.16, 360.6], ["M9", 426.16, 366.6], ["M9", 426.16, 372.6],
  ["M9", 468.16, 10.6], ["M9", 468.16, 16.6], ["M9", 468.16, 22.6], ["M9", 474.16, 10.6], ["M9", 474.16, 16.6], ["M9", 474.16, 22.6],
  ["M9", 468.16, 110.6], ["M9", 468.16, 116.6], ["M9", 468.16, 122.6], ["M9", 474.16, 110.6], ["M9", 474.16, 116.6], ["M9", 474.16, 122.6],
  ["M9", 468.16, 210.6], ["M9", 468.16, 216.6], ["M9", 468.16, 222.6], ["M9", 474.16, 210.6], ["M9", 474.16, 216.6], ["M9", 474.16, 222.6],
  ["M9", 468.16, 310.6], ["M9", 468.16, 316.6], ["M9", 468.16, 322.6], ["M9", 474.16, 310.6], ["M9", 474.16, 316.6], ["M9", 474.16, 322.6],
  ["M9", 468.16, 410.6], ["M9", 468.16, 416.6], ["M9", 468.16, 422.6], ["M9", 474.16, 410.6], ["M9", 474.16, 416.6], ["M9", 474.16, 422.6],
  ["M9", 516.16, 60.6], ["M9", 516.16, 66.6], ["M9", 516.16, 72.6], ["M9", 522.16, 60.6], ["M9", 522.16, 66.6], ["M9", 522.16, 72.6], ["M9", 528.16, 60.6], ["M9", 528.16, 66.6], ["M9", 528.16, 72.6],
  ["M9", 516.16, 160.6], ["M9", 516.16, 166.6], ["M9", 516.16, 172.6], ["M9", 522.16, 160.6], ["M9", 522.16, 166.6], ["M9", 522.16, 172.6], ["M9", 528.16, 160.6], ["M9", 528.16, 166.6], ["M9", 528.16, 172.6],
  ["M9", 516.16, 260.6], ["M9", 516.16, 266.6], ["M9", 516.16, 272.6], ["M9", 522.16, 260.6], ["M9", 522.16, 266.6], ["M9", 522.16, 272.6], ["M9", 528.16, 260.6], ["M9", 528.16, 266.6], ["M9", 528.16, 272.6],
  ["M9", 516.16, 360.6], ["M9", 516.16, 366.6], ["M9", 516.16, 372.6], ["M9", 522.16, 360.6], ["M9", 522.16, 366.6], ["M9", 522.16, 372.6], ["M9", 528.16, 360.6], ["M9", 528.16, 366.6], ["M9", 528.16, 372.6],
  ["M9", 570.16, 10.6], ["M9", 570.16, 16.6], ["M9", 570.16, 22.6], ["M9", 576.16, 10.6], ["M9", 576.16, 16.6], ["M9", 576.16, 22.6],
  ["M9", 570.16, 110.6], ["M9", 570.16, 116.6], ["M9", 570.16, 122.6], ["M9", 576.16, 110.6], ["M9", 576.16, 116.6], ["M9", 576.16, 122.6],
  ["M9", 570.16, 210.6], ["M9", 570.16, 216.6], ["M9", 570.16, 222.6], ["M9", 576.16, 210.6], ["M9", 576.16, 216.6], ["M9", 576.16, 222.6],
  ["M9", 570.16, 310.6], ["M9", 570.16, 316.6], ["M9", 570.16, 322.6], ["M9", 576.16, 310.6], ["M9", 576.16, 316.6], ["M9", 576.16, 322.6],
  ["M9", 570.16, 410.6], ["M9", 570.16, 416.6], ["M9", 570.16, 422.6], ["M9", 576.16, 410.6], ["M9", 576.16, 416.6], ["M9", 576.16, 422.6],
  ["M9", 618.16, 60.6], ["M9", 618.16, 66.6], ["M9", 618.16, 72.6], ["M9", 624.16, 60.6], ["M9", 624.16, 66.6], ["M9", 624.16, 72.6],
  ["M9", 618.16, 160.6], ["M9", 618.16, 166.6], ["M9", 618.16, 172.6], ["M9", 624.16, 160.6], ["M9", 624.16, 166.6], ["M9", 624.16, 172.6],
  ["M9", 618.16, 260.6], ["M9", 618.16, 266.6], ["M9", 618.16, 272.6], ["M9", 624.16, 260.6], ["M9", 624.16, 266.6], ["M9", 624.16, 272.6],
  ["M9", 618.16, 360.6], ["M9", 618.16, 366.6], ["M9", 618.16, 372.6], ["M9", 624.16, 360.6], ["M9", 624.16, 366.6], ["M9", 624.16, 372.6],
  ["M9", 666.16, 10.6], ["M9", 666.16, 16.6], ["M9", 666.16, 22.6], ["M9", 672.16, 10.6], ["M9", 672.16, 16.6], ["M9", 672.16, 22.6], ["M9", 678.16, 10.6], ["M9", 678.16, 16.6], ["M9", 678.16, 22.6],
  ["M9", 666.16, 110.6], ["M9", 666.16, 116.6], ["M9", 666.16, 122.6], ["M9", 672.16, 110.6], ["M9", 672.16, 116.6], ["M9", 672.16, 122.6], ["M9", 678.16, 110.6], ["M9", 678.16, 116.6], ["M9", 678.16, 122.6],
  ["M9", 666.16, 210.6], ["M9", 666.16, 216.6], ["M9", 666.16, 222.6], ["M9", 672.16, 210.6], ["M9", 672.16, 216.6], ["M9", 672.16, 222.6], ["M9", 678.16, 210.6], ["M9", 678.16, 216.6], ["M9", 678.16, 222.6],
  ["M9", 666.16, 310.6], ["M9", 666.16, 316.6], ["M9", 666.16, 322.6], ["M9", 672.16, 310.6], ["M9", 672.16, 316.6], ["M9", 672.16, 322.6], ["M9", 678.16, 310.6], ["M9", 678.16, 316.6], ["M9", 678.16, 322.6],
  ["M9", 666.16, 410.6], ["M9", 666.16, 416.6], ["M9", 666.16, 422.6], ["M9", 672.16, 410.6], ["M9", 672.16, 416.6], ["M9", 672.16, 422.6], ["M9", 678.16, 410.6], ["M9", 678.16, 416.6], ["M9", 678.16, 422.6],
]
sources.VSS = [
  ["M9", 21.16, 10.6], ["M9", 21.16, 16.6], ["M9", 21.16, 22.6], ["M9", 27.16, 10.6], ["M9", 27.16, 16.6], ["M9", 27.16, 22.6],
  ["M9", 21.16, 110.6], ["M9", 21.16, 116.6], ["M9", 21.16, 122.6], ["M9", 27.16, 110.6], ["M9", 27.16, 116.6], ["M9", 27.16, 122.6],
  ["M9", 21.16, 210.6], ["M9", 21.16, 216.6], ["M9", 21.16, 222.6], ["M9", 27.16, 210.6], ["M9", 27.16, 216.6], ["M9", 27.16, 222.6],
  ["M9", 21.16, 310.6], ["M9", 21.16, 316.6], ["M9", 21.16, 322.6], ["M9", 27.16, 310.6], ["M9", 27.16, 316.6], ["M9", 27.16, 322.6],
  ["M9", 21.16, 410.6], ["M9", 21.16, 416.6], ["M9", 21.16, 422.6], ["M9", 27.16, 410.6], ["M9", 27.16, 416.6], ["M9", 27.16, 422.6],
  ["M9", 69.16, 60.6], ["M9", 69.16, 66.6], ["M9", 69.16, 72.6], ["M9", 75.16, 60.6], ["M9", 75.16, 66.6], ["M9", 75.16, 72.6],
  ["M9", 69.16, 160.6], ["M9", 69.16, 166.6], ["M9", 69.16, 172.6], ["M9", 75.16, 160.6], ["M9", 75.16, 166.6], ["M9", 75.16, 172.6],
  ["M9", 69.16, 260.6], ["M9", 69.16, 266.6], ["M9", 69.16, 272.6], ["M9", 75.16, 260.6], ["M9", 75.16, 266.6], ["M9", 75.16, 272.6],
  ["M9", 69.16, 360.6], ["M9", 69.16, 366.6], ["M9", 69.16, 372.6], ["M9", 75.16, 360.6], ["M9", 75.16, 366.6], ["M9", 75.16, 372.6],
  ["M9", 117.16, 10.6], ["M9", 117.16, 16.6], ["M9", 117.16, 22.6], ["M9", 123.16, 10.6], ["M9", 123.16, 16.6], ["M9", 123.16, 22.6], ["M9", 129.16, 10.6], ["M9", 129.16, 16.6], ["M9", 129.16, 22.6],
  ["M9", 117.16, 110.6], ["M9", 117.16, 116.6], ["M9", 117.16, 122.6], ["M9", 123.16, 110.6], ["M9", 123.16, 116.6], ["M9", 123.16, 122.6], ["M9", 129.16, 110.6], ["M9", 129.16, 116.6], ["M9", 129.16, 122.6],
  ["M9", 117.16, 210.6], ["M9", 117.16, 216.6], ["M9", 117.16, 222.6], ["M9", 123.16, 210.6], ["M9", 123.16, 216.6], ["M9", 123.16, 222.6], ["M9", 129.16, 210.6], ["M9", 129.16, 216.6], ["M9", 129.16, 222.6],
  ["M9", 117.16, 310.6], ["M9", 117.16, 316.6], ["M9", 117.16, 322.6], ["M9", 123.16, 310.6], ["M9", 123.16, 316.6], ["M9", 123.16, 322.6], ["M9", 129.16, 310.6], ["M9", 129.16, 316.6], ["M9", 129.16, 322.6],
  ["M9", 117.16, 410.6], ["M9", 117.16, 416.6], ["M9", 117.16, 422.6], ["M9", 123.16, 410.6], ["M9", 123.16, 416.6], ["M9", 123.16, 422.6], ["M9", 129.16, 410.6], ["M9", 129.16, 416.6], ["M9", 129.16, 422.6],
  ["M9", 171.16, 60.6], ["M9", 171.16, 66.6], ["M9", 171.16, 72.6], ["M9", 177.16, 60.6], ["M9", 177.16, 66.6], ["M9", 177.16, 72.6],
  ["M9", 171.16, 160.6], ["M9", 171.16, 166.6], ["M9", 171.16, 172.6], ["M9", 177.16, 160.6], ["M9", 177.16, 166.6], ["M9", 177.16, 172.6],
  ["M9", 171.16, 260.6], ["M9", 171.16, 266.6], ["M9", 171.16, 272.6], ["M9", 177.16, 260.6], ["M9", 177.16, 266.6], ["M9", 177.16, 272.6],
  ["M9", 171.16, 360.6], ["M9", 171.16, 366.6], ["M9", 171.16, 372.6], ["M9", 177.16, 360.6], ["M9", 177.16, 366.6], ["M9", 177.16, 372.6],
  ["M9", 219.16, 10.6], ["M9", 219.16, 16.6], ["M9", 219.16, 22.6], ["M9", 225.16, 10.6], ["M9", 225.16, 16.6], ["M9", 225.16, 22.6],
  ["M9", 219.16, 110.6], ["M9", 219.16, 116.6], ["M9", 219.16, 122.6], ["M9", 225.16, 110.6], ["M9", 225.16, 116.6], ["M9", 225.16, 122.6],
  ["M9", 219.16, 210.6], ["M9", 219.16, 216.6], ["M9", 219.16, 222.6], ["M9", 225.16, 210.6], ["M9", 225.16, 216.6], ["M9", 225.16, 222.6],
  ["M9", 219.16, 310.6], ["M9", 219.16, 316.6], ["M9", 219.16, 322.6], ["M9", 225.16, 310.6], ["M9", 225.16, 316.6], ["M9", 225.16, 322.6],
  ["M9", 219.16, 410.6], ["M9", 219.16, 416.6], ["M9", 219.16, 422.6], ["M9", 225.16, 410.6], ["M9", 225.16, 416.6], ["M9", 225.16, 422.6],
  ["M9", 267.16, 60.6], ["M9", 267.16, 66.6], ["M9", 267.16, 72.6], ["M9", 273.16, 60.6], ["M9", 273.16, 66.6], ["M9", 273.16, 72.6], ["M9", 279.16, 60.6], ["M9", 279.16, 66.6], ["M9", 279.16, 72.6],
  ["M9", 267.16, 160.6], ["M9", 267.16, 166.6], ["M9", 267.16, 172.6], ["M9", 273.16, 160.6], ["M9", 273.16, 166.6], ["M9", 273.16, 172.6], ["M9", 279.16, 160.6], ["M9", 279.16, 166.6], ["M9", 279.16, 172.6],
  ["M9", 267.16, 260.6], ["M9", 267.16, 266.6], ["M9", 267.16, 272.6], ["M9", 273.16, 260.6], ["M9", 273.16, 266.6], ["M9", 273.16, 272.6], ["M9", 279.16, 260.6], ["M9", 279.16, 266.6], ["M9", 279.16, 272.6],
  ["M9", 267.16, 360.6], ["M9", 267.16, 366.6], ["M9", 267.16, 372.6], ["M9", 273.16, 360.6], ["M9", 273.16, 366.6], ["M9", 273.16, 372.6], ["M9", 279.16, 360.6], ["M9", 279.16, 366.6], ["M9", 279.16, 372.6],
  ["M9", 321.16, 10.6], ["M9", 321.16, 16.6], ["M9", 321.16, 22.6], ["M9", 327.16, 10.6], ["M9", 327.16, 16.6], ["M9", 327.16, 22.6],
  ["M9", 321.16, 110.6], ["M9", 321.16, 116.6], ["M9", 321.16, 122.6], ["M9", 327.16, 110.6], ["M9", 327.16, 116.6], ["M9", 327.16, 122.6],
  ["M9", 321.16, 210.6], ["M9", 321.16, 216.6], ["M9", 321.16, 222.6], ["M9", 327.16, 210.6], ["M9", 327.16, 216.6], ["M9", 327.16, 222.6],
  ["M9", 321.16, 310.6], ["M9", 321.16, 316.6], ["M9", 321.16, 322.6], ["M9", 327.16, 310.6], ["M9", 327.16, 316.6], ["M9", 327.16, 322.6],
  ["M9", 321.16, 410.6], ["M9", 321.16, 416.6], ["M9", 321.16, 422.6], ["M9", 327.16, 410.6], ["M9", 327.16, 416.6], ["M9", 327.16, 422.6],
  ["M9", 369.16, 60.6], ["M9", 369.16, 66.6], ["M9", 369.16, 72.6], ["M9", 375.16, 60.6], ["M9", 375.16, 66.6], ["M9", 375.16, 72.6],
  ["M9", 369.16, 160.6], ["M9", 369.16, 166.6], ["M9", 369.16, 172.6], ["M9", 375.16, 160.6], ["M9", 375.16, 166.6], ["M9", 375.16, 172.6],
  ["M9", 369.16, 260.6], ["M9", 369.16, 266.6], ["M9", 369.16, 272.6], ["M9", 375.16, 260.6], ["M9", 375.16, 266.6], ["M9", 375.16, 272.6],
  ["M9", 369.16, 360.6], ["M9", 369.16, 366.6], ["M9", 369.16, 372.6], ["M9", 375.16, 360.6], ["M9", 375.16, 366.6], ["M9", 375.16, 372.6],
  ["M9", 417.16, 10.6], ["M9", 417.16, 16.6], ["M9", 417.16, 22.6], ["M9", 423.16, 10.6], ["M9", 423.16, 16.6], ["M9", 423.16, 22.6], ["M9", 429.16, 10.6], ["M9", 429.16, 16.6], ["M9", 429.16, 22.6],
  ["M9", 417.16, 110.6], ["M9", 417.16, 116.6], ["M9", 417.16, 122.6], ["M9", 423.16, 110.6], ["M9", 423.16, 116.6], ["M9", 423.16, 122.6], ["M9", 429.16, 110.6], ["M9", 429.16, 116.6], ["M9", 429.16, 122.6],
  ["M9", 417.16, 210.6], ["M9", 417.16, 216.6], ["M9", 417.16, 222.6], ["M9", 423.16, 210.6], ["M9", 423.16, 216.6], ["M9", 423.16, 222.6], ["M9", 429.16, 210.6], ["M9", 429.16, 216.6], ["M9", 429.16, 222.6],
  ["M9", 417.16, 310.6], ["M9", 417.16, 316.6], ["M9", 417.16, 322.6], ["M9", 423.16, 310.6], ["M9", 423.16, 316.6], ["M9", 423.16, 322.6], ["M9", 429.16, 310.6], ["M9", 429.16, 316.6], ["M9", 429.16, 322.6],
  ["M9", 417.16, 410.6], ["M9", 417.16, 416.6], ["M9", 417.16, 422.6], ["M9", 423.16, 410.6], ["M9", 423.16, 416.6], ["M9", 423.16, 422.6], ["M9", 429.16, 410.6], ["M9", 429.16, 416.6], ["M9", 429.16, 422.6],
  ["M9", 471.16, 60.6], ["M9", 471.16, 66.6], ["M9", 471.16, 72.6], ["M9", 477.16, 60.6], ["M9", 477.16, 66.6], ["M9", 477.16, 72.6],
  ["M9", 471.16, 160.6], ["M9", 471.16, 166.6], ["M9", 471.16, 172.6], ["M9", 477.16, 160.6], ["M9", 477.16, 166.6], ["M9", 477.16, 172.6],
  ["M9", 471.16, 260.6], ["M9", 471.16, 266.6], ["M9", 471.16, 272.6], ["M9", 477.16, 260.6], ["M9", 477.16, 266.6], ["M9", 477.16, 272.6],
  ["M9", 471.16, 360.6], ["M9", 471.16, 366.6], ["M9", 471.16, 372.6], ["M9", 477.16, 360.6], ["M9", 477.16, 366.6], ["M9", 477.16, 372.6],
  ["M9", 519.16, 10.6], ["M9", 519.16, 16.6], ["M9", 519.16, 22.6], ["M9", 525.16, 10.6], ["M9", 525.16, 16.6], ["M9", 525.16, 22.6],
  ["M9", 519.16, 110.6], ["M9", 519.16, 116.6], ["M9", 519.16, 122.6], ["M9", 525.16, 110.6], ["M9", 525.16, 116.6], ["M9", 525.16, 122.6],
  ["M9", 519.16, 210.6], ["M9", 519.16, 216.6], ["M9", 519.16, 222.6], ["M9", 525.16, 210.6], ["M9", 525.16, 216.6], ["M9", 525.16, 222.6],
  ["M9", 519.16, 310.6], ["M9", 519.16, 316.6], ["M9", 519.16, 322.6], ["M9", 525.16, 310.6], ["M9", 525.16, 316.6], ["M9", 525.16, 322.6],
  ["M9", 519.16, 410.6], ["M9", 519.16, 416.6], ["M9", 519.16, 422.6], ["M9", 525.16, 410.6], ["M9", 525.16, 416.6], ["M9", 525.16, 422.6],
  ["M9", 567.16, 60.6], ["M9", 567.16, 66.6], ["M9", 567.16, 72.6], ["M9", 573.16, 60.6], ["M9", 573.16, 66.6], ["M9", 573.16, 72.6], ["M9", 579.16, 60.6], ["M9", 579.16, 66.6], ["M9", 579.16, 72.6],
  ["M9", 567.16, 160.6], ["M9", 567.16, 166.6], ["M9", 567.16, 172.6], ["M9", 573.16, 160.6], ["M9", 573.16, 166.6], ["M9", 573.16, 172.6], ["M9", 579.16, 160.6], ["M9", 579.16, 166.6], ["M9", 579.16, 172.6],
  ["M9", 567.16, 260.6], ["M9", 567.16, 266.6], ["M9", 567.16, 272.6], ["M9", 573.16, 260.6], ["M9", 573.16, 266.6], ["M9", 573.16, 272.6], ["M9", 579.16, 260.6], ["M9", 579.16, 266.6], ["M9", 579.16, 272.6],
  ["M9", 567.16, 360.6], ["M9", 567.16, 366.6], ["M9", 567.16, 372.6], ["M9", 573.16, 360.6], ["M9", 573.16, 366.6], ["M9", 573.16, 372.6], ["M9", 579.16, 360.6], ["M9", 579.16, 366.6], ["M9", 579.16, 372.6],
  ["M9", 621.16, 10.6], ["M9", 621.16, 16.6], ["M9", 621.16, 22.6], ["M9", 627.16, 10.6], ["M9", 627.16, 16.6], ["M9", 627.16, 22.6],
  ["M9", 621.16, 110.6], ["M9", 621.16, 116.6], ["M9", 621.16, 122.6], ["M9", 627.16, 110.6], ["M9", 627.16, 116.6], ["M9", 627.16, 122.6],
  ["M9", 621.16, 210.6], ["M9", 621.16, 216.6], ["M9", 621.16, 222.6], ["M9", 627.16, 210.6], ["M9", 627.16, 216.6], ["M9", 627.16, 222.6],
  ["M9", 621.16, 310.6], ["M9", 621.16, 316.6], ["M9", 621.16, 322.6], ["M9", 627.16, 310.6], ["M9", 627.16, 316.6], ["M9", 627.16, 322.6],
  ["M9", 621.16, 410.6], ["M9", 621.16, 416.6], ["M9", 621.16, 422.6], ["M9", 627.16, 410.6], ["M9", 627.16, 416.6], ["M9", 627.16, 422.6],
  ["M9", 669.16, 60.6], ["M9", 669.16, 66.6], ["M9", 669.16, 72.6], ["M9", 675.16, 60.6], ["M9", 675.16, 66.6], ["M9", 675.16, 72.6],
  ["M9", 669.16, 160.6], ["M9", 669.16, 166.6], ["M9", 669.16, 172.6], ["M9", 675.16, 160.6], ["M9", 675.16, 166.6], ["M9", 675.16, 172.6],
  ["M9", 669.16, 260.6], ["M9", 669.16, 266.6], ["M9", 669.16, 272.6], ["M9", 675.16, 260.6], ["M9", 675.16, 266.6], ["M9", 675.16, 272.6],
  ["M9", 669.16, 360.6], ["M9", 669.16, 366.6], ["M9", 669.16, 372.6], ["M9", 675.16, 360.6], ["M9", 675.16, 366.6], ["M9", 675.16, 372.6],
]
