add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, an M8 and M9 mesh at 10.8 um, and a via stack at every crossing of a
# rail and an M9 strap of its net; the stack keeps M3 to M8 at their least
# width, so that it takes few signal tracks
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M8 straps over the rows run midway between two rails and are narrow
# enough to clear the stacks of both. A strap that covers a rail takes the
# place of that rail's stack, of either net, and the rail is cut off from M9.
# Rails repeat every 0.27 um from VSS at the core's lower edge, so a strap
# centre lies 0.135 um off a rail pitch, and VSS straps stand an odd number of
# rail pitches (19 x 0.27 um) above the VDD straps.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing [expr {19 * 0.27 - 0.12}] -pitch 10.8 \
  -offset [expr {0.135 + 10 * 0.27}]
# Where an M9 strap crosses the edge of an SRAM grid beside a pair channel,
# the stacks of the rails and the SRAM grid's M8 take V8 cuts that touch.
# An offset of 4.05 um leaves 32 such cuts to the router's check, against 44
# at 2.7 um.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.05
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2 \
  -min_width_layers {M3 M4 M5 M6 M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps reach the M4 supply pins and join M6 straps, which stack
# up to every M9 strap that crosses them. The grid keeps off M8, where wide
# straps beside the core's met its stacks in short and narrow V8 cuts, and
# its narrow M6 straps stay under the deck's 640 nm limit on M6 width. An M6
# strap that runs on past the SRAM meets the rails' stacks beside it, so each
# strap is centred on a rail of its own net, midway between two of the core's
# M8 straps, which flow/pdn_check.tcl carries across the SRAMs. Stacked SRAMs
# stand 0.54 um apart, so the grid reaches only 0.2 um past their north and
# south edges, clear of the neighbour's pins.
set block [ord::get_db_block]
set core_y [expr {[[$block getCoreArea] yMin] / 1000.0}]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_y [expr {[[$inst getBBox] yMin] / 1000.0}]
  # the first strap is VSS, centred 5.4 um above a VSS rail that the M8 VSS
  # strap clears by 2.565 um, and at least 1 um inside the SRAM
  set offset [expr {fmod($core_y + 5.4 - $sram_y - 1.0 + 1000 * 10.8, 10.8) + 1.0}]
  # the grid reads an instance name as a pattern, in which a backslash
  # escapes; the database's names hold escaped brackets
  set pattern [string map [list "\\\[" "\\\\\\\[" "\\\]" "\\\\\\\]"] [$inst getName]]
  define_pdn_grid -name sram_$index -voltage_domains CORE -macro -instances [list $pattern] -halo {0 0.2 0 0.2}
  add_pdn_stripe -grid sram_$index -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.4
  add_pdn_stripe -grid sram_$index -layer M6 -width 0.16 -spacing [expr {19 * 0.27 - 0.16}] -pitch 10.8 \
    -offset $offset
  add_pdn_connect -grid sram_$index -layers {M4 M5}
  add_pdn_connect -grid sram_$index -layers {M5 M6}
  add_pdn_connect -grid sram_$index -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 2 \
    -min_width_layers {M7 M8}
  incr index
}
