add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The chip feeds the block only at its pads on M9, up to 25 um apart along a
# rail (integration notes, "Power"), so every row's current runs sideways to
# a pad strap. The grid gives that current wide metal of its own:
#  - M1 and M2 rails, joined by a via stack at every crossing with an M7
#    strap of their net; the stack keeps M3 to M6 at their least width;
#  - M7 straps every 2.7 um, the nets alternating, so that a rail is never
#    more than 2.7 um from a stack of its net, also at a row's end beside an
#    SRAM (one stack every 5.4 um per net left 27 mV at such ends);
#  - M8 straps 1.6 um wide every 2.7 um, the nets alternating, which carry
#    the current across the rows; no signal routes on M8, and since the
#    rails stop at M7, a wide M8 strap covers no stack of the other net;
#  - M9 straps 1.6 um wide every 5.4 um, which hold the chip's pads.
# pdngen centres each strap on its offset and starts a pattern with the
# ground net. The M7 straps stand on one grid of 2.7 um from the core's
# edge, which the SRAM grids below keep, so that a strap that runs into an
# SRAM meets the SRAM's strap of the same net.
set m7_centre 4.77
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.16 -spacing [expr {2.7 - 0.16}] -pitch 5.4 -offset $m7_centre
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {2.7 - 1.6}] -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.05
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.114 0.114} -max_columns 2 \
  -min_width_layers {M3 M4 M5 M6}
# V7 cuts 45 nm apart at least, and V8 as the flow's GDS check wants
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps reach the M4 supply pins and join M6 straps, which join
# M7 straps of the SRAM's own, and those join the core's M8 straps, which
# run on across the SRAMs. The M7 straps are 0.288 um wide on the core's
# 2.7 um grid of M7 straps; the SRAM's current enters there (at 0.16 um the
# SRAMs were the worst points of the drop). The narrow M6 straps stay under
# the deck's 640 nm limit on M6 width and take little of M6, the only layer
# on which signals cross an SRAM column. An M6 strap that ran on past the
# SRAM would meet the rails' stacks beside it, so each is centred on a rail
# of its own net. Stacked SRAMs stand 0.54 um apart, so the grid reaches
# only 0.2 um past their north and south edges, clear of the neighbour's
# pins.
set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set core_y [expr {[[$block getCoreArea] yMin] / 1000.0}]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_x [expr {[[$inst getBBox] xMin] / 1000.0}]
  set sram_y [expr {[[$inst getBBox] yMin] / 1000.0}]
  set sram_width [expr {[[$inst getBBox] getDX] / 1000.0}]
  # The signal pins stand on one vertical edge. The M5 straps keep 1.2 um
  # from it, centre to edge, on both orientations: at 0.4 um, as the west
  # edge of a mirrored SRAM had them, the strap, its M4 vias and its M6
  # crossings took the pin escapes' first tracks, and the router's last
  # shorts sat over that strip of engine 1's landing SRAM, under the
  # crossing buses.
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter] / 1000.0}]
      incr pins
    }
  }
  if {$pins == 0} {
    error "pdn: SRAM [$inst getName] has no signal pins"
  }
  set pins_west [expr {$pin_x / $pins < $sram_x + $sram_width / 2}]
  set m5_clearance 1.2
  if {$pins_west} {
    set m5_offset $m5_clearance
  } else {
    set m5_offset [expr {fmod($sram_width - $m5_clearance, 1.44)}]
  }
  puts [format "pdn: %s pins on the %s edge, M5 straps from %.3f um" [$inst getName] \
    [expr {$pins_west ? "west" : "east"}] $m5_offset]
  # the first M6 strap is VSS, centred 5.4 um above a VSS rail, and at
  # least 1 um inside the SRAM
  set m6_offset [expr {fmod($core_y + 5.4 - $sram_y - 1.0 + 1000 * 10.8, 10.8) + 1.0}]
  # the first M7 strap inside the SRAM, and its net on the core's grid
  set m7_offset [expr {fmod($core_x + $m7_centre - $sram_x + 1000 * 5.4, 5.4)}]
  set m7_first GROUND
  if {$m7_offset >= 2.7} {
    set m7_offset [expr {$m7_offset - 2.7}]
    set m7_first POWER
  }
  # the grid reads an instance name as a pattern, in which a backslash
  # escapes; the database's names hold escaped brackets
  set pattern [string map [list "\\\[" "\\\\\\\[" "\\\]" "\\\\\\\]"] [$inst getName]]
  define_pdn_grid -name sram_$index -voltage_domains CORE -macro -instances [list "^$pattern\$"] \
    -halo {0 0.2 0 0.2}
  add_pdn_stripe -grid sram_$index -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset $m5_offset
  add_pdn_stripe -grid sram_$index -layer M6 -width 0.16 -spacing [expr {19 * 0.27 - 0.16}] -pitch 10.8 \
    -offset $m6_offset
  add_pdn_stripe -grid sram_$index -layer M7 -width 0.288 -spacing [expr {2.7 - 0.288}] -pitch 5.4 \
    -offset $m7_offset -starts_with $m7_first
  add_pdn_connect -grid sram_$index -layers {M4 M5}
  add_pdn_connect -grid sram_$index -layers {M5 M6}
  add_pdn_connect -grid sram_$index -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid sram_$index -layers {M7 M8} -cut_pitch {0.078 0.078}
  incr index
}
