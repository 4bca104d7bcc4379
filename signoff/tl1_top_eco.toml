include = ["signoff/tl1_top.limits.toml", "signoff/tl1_top.sources.toml"]
design = "designs/tl1_top.json"
name = "tl1_top-eco"

[files]
synth = "build/tl1_top/synth/tl1_top.v"
def = "build/tl1_top_eco/final/tl1_top.def"
gds = "build/tl1_top_eco/final/tl1_top.gds"

# FLOOR PLAN REVISION
# Quad in moves from the west edge to the north edge, and the outside takes 500 ps of quad in and
# 550 ps of texels out, against the base revision's 400 and 450.
[[timing.port]]
name = "quad_in_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "texel_out_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The revision is made on the routed base layout. Its logic, clock tree, outline and the pins of
# every other port stay as they are.
[frozen]
start = "build/tl1_top/final/tl1_top.def"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["quad_in_*"]
reason = "the quad-in pins move to the north edge, which is the revision itself"

# Budgets for the ports that the specification leaves open: the chains in both modes, the clock and reset pins, and
# every functional port in shift mode, where it keeps its functional budget.
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["quad_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["texel_out_*", "fill_*", "line_req_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tl1_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["model/sram/fakeram7_64x28.sv"]

[[macro]]
name = "tl1_quadrant"
lef = "build/tl1_quadrant/views/tl1_quadrant.lef"
gds = "build/tl1_quadrant/views/tl1_quadrant.gds"
lib = { slow = "build/tl1_quadrant/views/tl1_quadrant_slow.lib", typical = "build/tl1_quadrant/views/tl1_quadrant_typical.lib", fast = "build/tl1_quadrant/views/tl1_quadrant_fast.lib" }

[[macro]]
name = "tl1_addr_tag"
lef = "build/tl1_addr_tag/views/tl1_addr_tag.lef"
gds = "build/tl1_addr_tag/views/tl1_addr_tag.gds"
lib = { slow = "build/tl1_addr_tag/views/tl1_addr_tag_slow.lib", typical = "build/tl1_addr_tag/views/tl1_addr_tag_typical.lib", fast = "build/tl1_addr_tag/views/tl1_addr_tag_fast.lib" }

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.gate_en*", "u_apb.command_request*", "u_apb.read_request*", "u_apb.stale_seen*"]
reason = "CTRL.GATE_EN, the two request levels of the APB handshakes, each held until its acknowledge returns, and the acknowledge of the stale fill reports"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_select*"]
reason = "set before the read request rises and held until its acknowledge returns; the core reads it on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.ack_q*", "u_counters.ack_q*", "u_core_control.init_status_q*", "u_core_control.inv_status_q*",
        "u_core_control.stale_event_q*", "u_core_control.idle_q*"]
reason = "the acknowledges of both handshakes, the STATUS bits, which may lag the core by four pclk cycles, and the stale fill report toggle, which changes again only after its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_counters.data_q*"]
reason = "the counter word is loaded before the read acknowledge rises and holds until the request falls"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each synchronized in every domain that it resets or reports to"

# In shift mode every flop loads from its chain, so neither reset reaches a flop and there is no
# crossing to list.

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]",
         "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
         "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
         "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, so the two low address bits select nothing, and CTRL and STATUS take write data bits 0 to 2 alone, as the register map states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and all fourteen chains are put in during layout, and the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# COVERAGE
[[coverage.exclude]]
module = "tl1_counters"
text = ["read_select < 4'(COUNTERS)"]
reason = "the APB side loads read_select only from the nine counter addresses, as 0 to 8, so the select is always below COUNTERS and the zero arm is never taken"

# AREA
# The top's own cells, at least 10% under release 1.0.1 (5,253.1 um2).
[[goal]]
figure = "cell_area_um2"
max = 4730.0
