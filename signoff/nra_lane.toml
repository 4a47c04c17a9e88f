include = "signoff/nra_lane.limits.toml"
design = "designs/nra_lane.json"
# The timing audits of a mode take about an hour at this size; the default
# time-out stopped the third
patience = 6

# The lane after its routing ECO (eco), or a copy of it with the top's supply
# metal above it (eco_topmetal, from scripts/lane_top_metal.py) to see what
# that metal costs the lane's timing
[vars]
layout = "eco"

[files]
synth = "build/nra_lane/synth/nra_lane.v"
def = "build/nra_lane/results/asap7/nra_lane/$layout/6_final.def"
gds = "build/nra_lane/results/asap7/nra_lane/$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nra_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nra_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nra_lane_capture.sdc"]

# Every port is registered inside the lane and gets 55% of the period outside it.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/sram_fault_pkg.sv", "models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/sram_fault_pkg.sv", "models/fakeram_256x64.sv"]

# The top's memories, which the bench around the lane simulates
[[macro]]
name = "fakeram7_128x64"
model = ["models/sram_fault_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/sram_fault_pkg.sv", "models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"
