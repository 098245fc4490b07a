# Bossage-FDE sign-off configuration
include = "signoff/fde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/fde/base/1_synth.v"
odb = "build/flow/results/asap7/fde/base/6_final.odb"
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
from = ["u_regs.*"]
reason = "request, acknowledge, status levels and event toggles of the APB handshake"

[power]
mode = "func"
