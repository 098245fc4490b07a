# Bossage-FDE sign-off configuration
include = "signoff/fde.limits.toml"
design = "design.json"
patience = 4

# The layout that a run reads: CI gives the placed database (-D layout=3_place)
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/fde/base/1_2_yosys.v"
odb = "build/flow/results/asap7/fde/base/$layout.odb"
gds = "build/flow/results/asap7/fde/base/6_final.gds"

# Functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's own models (the kit ships none with these pins)
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["regs.apb.request", "regs.host.acknowledge", "regs.host.phase_toggle", "regs.host.status", "regs.host.update_toggle", "output_stage.saturation_toggle", "tap_multiply.saturation_toggle"]
reason = "request and acknowledge of the four-phase handshake, the status levels and the event toggles, the saturation toggles among them"

[[crossing]]
scheme = "qualified"
from = ["regs.apb.job_config", "regs.apb.job_op", "regs.apb.job_address", "regs.apb.job_write_data", "regs.apb.send_*"]
reason = "held from before the request rises until the acknowledge falls, and loaded only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["regs.host.response_data", "regs.host.response_error"]
reason = "held while the acknowledge is high, and read only on the synchronized acknowledge"

# Power from the sustained training part of the workload run
[power]
mode = "func"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Ports that the locked limits leave out of mode func
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports in mode func, with the shift budgets
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 10.0
