include = "signoff/rdo_lane.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rdo_lane.v"
def = "build/flow/final/rdo_lane.def"
gds = "build/flow/final/rdo_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdo_lane.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rdo_lane.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdo_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Clocks, resets and scan_en have no budget of their own; the chip drives them like every other pin
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn", "scan_en"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports carry nothing in func and mbist; in shift the SDC gives them a tenth of the 5 ns period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.07]
output_ns = [0.0, 0.07]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift the functional ports keep the budgets that func gives them
[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "md_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps plain flops for scan flops after the floorplan and stitches the chains after global placement"
