source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 909 [get_ports clk]
# axil_clk shares the source of clk and rises with every second clk edge, so
# the two are timed as related clocks and each crossing gets one clk period
create_clock -name axil_clk -period 1818 -waveform {0 909} [get_ports axil_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the crossing has no synchronizer, and the block tolerates up to 30 ps
# between the clk and axil_clk pins either way, which comes on top of the
# common uncertainty in both directions
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 57
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 38
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 57
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 38

# scan shift is off in functional mode, which keeps scan data out of the
# functional paths
set_case_analysis 0 [get_ports scan_en]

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

# clk, south edge, host DMA unit
set outside [at_mean_arrival clk]
set inputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*] host_rsp_tag[*]}]
set outputs [get_ports {host_req_valid host_req_addr[*] host_req_tag[*] host_rsp_ready}]
set_input_delay {*}$outside -max 410 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 410 $outputs
set_output_delay {*}$outside -min 0 $outputs

# clk, north edge, packetizer
set inputs [get_ports {m_axis_tready}]
set outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tid[*] m_axis_tuser[*]}]
set_input_delay {*}$outside -max 360 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 360 $outputs
set_output_delay {*}$outside -min 0 $outputs

# clk, west edge, descriptors, completions and core reset
set inputs [get_ports {desc_valid desc_data[*] cpl_ready rst_n}]
set outputs [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# clk, scan ports
set inputs [get_ports {scan_en scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 500 $outputs
set_output_delay {*}$outside -min 0 $outputs

# axil_clk, west edge, AXI4-Lite and its reset
set outside [at_mean_arrival axil_clk]
set inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready axil_rst_n}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay {*}$outside -max 900 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 900 $outputs
set_output_delay {*}$outside -min 0 $outputs
