include = "signoff/dtpack.limits.toml"
design = "design.json"
patience = 3

# clk and axil_clk come from one source, with axil_clk rising at every second clk edge
related_clocks = [["axil_clk", "clk"]]

[files]
synth = "build/syn/dtpack.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; functional mode holds scan_en low"

[power]
workload = "test=workload"

# the project's floorplan check, seen to fail on a landing SRAM turned away from its channel
[[fault]]
name = "turned_landing_sram"
build = "python3 tests/faults/turn_macro.py build/flow/placed.def"
command = "make run-check-floorplan"
needs = ["build/flow/placed.def", "build/flow/reports/asap7/dtpack/base/scan_chains.txt"]
says = "mirrored towards its channel"

# the project's floorplan check, seen to fail on an outline too short for the engine columns
[[fault]]
name = "short_outline"
build = "python3 tests/faults/short_outline.py build/flow/placed.def"
command = "make run-check-floorplan"
needs = ["build/flow/placed.def", "build/flow/reports/asap7/dtpack/base/scan_chains.txt"]
says = "core height"

[[allow]]
what = "constant_output"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "requests are 64-byte line addresses, so address bits 5:0 are always zero"
