include = "signoff/tl1_quadrant.limits.toml"
design = "designs/tl1_quadrant.json"

[files]
synth = "build/tl1_quadrant/synth/tl1_quadrant.v"
def = "build/tl1_quadrant/final/tl1_quadrant.def"
gds = "build/tl1_quadrant/final/tl1_quadrant.gds"

# Outside delays of the partition contract: 350 ps on the inputs that feed logic, 650 ps on every other port.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "req_mask"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "req_lane"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "req_wait"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.650]

[[mode]]
name = "func"
sdc = ["constraints/tl1_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_quadrant.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# The bench tests this partition where it stands in the top, beside the other partition's SRAMs.
[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and both chains are put in during layout, and the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# AREA
# The partition's own cells, under release 1.1 (3,191.66 um2) once its hold buffers are put in at
# their causes.
[[goal]]
figure = "cell_area_um2"
max = 3150.0
