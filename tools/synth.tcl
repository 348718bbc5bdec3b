# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# slow corner, both threshold flavors, macros last
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# the platform's bars, plus every flop that has no scan twin: scan flops are
# swapped in after the floorplan and keep QN, so only QN flops may be mapped
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

set_thread_count 8

# queues and FIFOs in flops are larger than the default limit of 4096 bits
set_memory_limit 32768
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates are inferred beside those that the RTL instantiates. The
# enables of the loop stack and of the output buffer's message queue come from
# the cache read data (the loop's exit decision and the start of the staged
# descriptor), so those registers keep their multiplexers.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -except {*.u_loop_stack.* *.u_output_buffer.message_ids*}

read_rtl -top dtpack $sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/dtpack.v
