source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# this mode covers scan shift alone, so every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# the SRAMs have a typical view only, so their arcs and checks take 10%
set srams [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams
set_timing_derate -cell_check -late 1.10 $srams

# clk, functional ports
set outside [at_mean_arrival clk]
set inputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_tag[*] m_axis_tready
  desc_valid desc_data[*] cpl_ready rst_n scan_en}]
set outputs [get_ports {host_req_valid host_req_addr[*] host_req_tag[*] host_rsp_ready
  m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid[*] m_axis_tuser[*]
  desc_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# axil_clk, AXI4-Lite ports
set outside [at_mean_arrival axil_clk]
set inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready axil_rst_n}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# both clocks, scan chains
# a chain holds the flops of one clock, chosen when the chains are stitched,
# so each scan port is timed against both shift clocks
foreach clock {clk axil_clk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 -add_delay [get_ports {scan_in[*]}]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_in[*]}]
  set_output_delay {*}$outside -max 4000 -add_delay [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 -add_delay [get_ports {scan_out[*]}]
}
