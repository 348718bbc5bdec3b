add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M9 straps and a via stack at every crossing of a rail and a strap of
# its net; the stack keeps M3 to M8 at their least width, so that it takes
# few signal tracks, and the deck wants V6 and V8 sparser than pdngen's
# default pitch
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2 \
  -min_width_layers {M3 M4 M5 M6 M7 M8}

# SRAMs: M5 straps reach the M4 supply pins, and M8 straps over the SRAMs
# complete the mesh with M9. M8 stays off the rows, because a strap there
# sits on a rail and leaves that rail without its stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.4
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch {0.114 0.114}
