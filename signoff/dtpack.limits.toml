# datatype pack engine, flat block, one level
kind = "block"
kit = "asap7"

# ceiling: twice the planned 82,000 placed cells
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM taken at 3 mW at full activity
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 3.0

# core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, 550 MHz, same source as clk
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# south edge, host DMA unit
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# north edge, packetizer
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# west edge, descriptors, completions and core reset
[[timing.port]]
name = ["desc_*", "cpl_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# west edge, AXI4-Lite on axil_clk
[[timing.port]]
name = ["s_axil_*", "axil_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in functional mode, drivers and loads everywhere
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one block per cycle per engine, 8-byte elements
[[goal]]
figure = "pack_bytes_per_engine_cycle"
value = "bench_pack_bytes_per_cycle / bench_engines"
min = 7.92

# one 16-byte block per cycle per engine, host latency at the contract
[[goal]]
figure = "pack16_bytes_per_engine_cycle"
value = "bench_pack16_bytes_per_cycle / bench_engines"
min = 15.84

# the same with host latencies spread over the contract, responses in order
[[goal]]
figure = "pack16_spread_bytes_per_engine_cycle"
value = "bench_pack16_spread_bytes_per_cycle / bench_engines"
min = 15.84

# outline fixed at RTL freeze: die 594.810 x 135.540 um at 56% utilization,
# never grown
[[goal]]
figure = "die_area_um2"
max = 80620.6
