source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set plan [column_plan]

# port names of a bus, lowest bit first
proc bus {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set port [$term getName]
    if {[string match "${name}\\\[*\\\]" $port]} {
      scan [string range $port [string length $name] end] {[%d]} bit
      lappend bits [list $bit $port]
    }
  }
  if {[llength $bits] == 0} {
    error "pins: no port $name\[*\]"
  }
  return [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
}

# first track of a layer at or after a coordinate, along the edge
proc track {layer position} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set target [expr {round($position * [$block getDbUnitsPerMicron])}]
  foreach coordinate $coordinates {
    if {$coordinate >= $target} {
      return [microns $coordinate]
    }
  }
  error "pins: no $layer track at $position um"
}

# pins in order along one edge, centred on a point, every so many tracks
proc place_row {names layer edge centre pitch} {
  set die_uy [microns [[[ord::get_db_block] getDieArea] yMax]]
  set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set position [track $layer [expr {$first + $index * $pitch}]]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_uy] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

lassign [dict get $plan spine_x] spine_lx spine_ux
set spine_centre [expr {($spine_lx + $spine_ux) / 2}]
set core_ly [microns [$core yMin]]
set core_height [microns [$core dy]]

# south: host DMA unit under the spine, response bits west to east as the
# landing pairs hold them, clk in the middle
set south [concat host_req_valid host_req_ready [bus host_req_tag] [bus host_req_addr] \
  [lrange [bus host_rsp_data] 0 255] clk [lrange [bus host_rsp_data] 256 511] \
  [bus host_rsp_tag] host_rsp_valid host_rsp_ready]
set pitch [expr {3 * 0.048}]
set offset [expr {([llength $south] - 1) / 2.0 - [lsearch -exact $south clk]}]
place_row $south M5 south [expr {$spine_centre + $offset * $pitch}] $pitch

# north: packetizer over the spine, each byte beside its keep bit
set north [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tid] [bus m_axis_tuser]]
set data [bus m_axis_tdata]
set keep [bus m_axis_tkeep]
for {set byte 0} {$byte < 64} {incr byte} {
  lappend north [lindex $keep $byte] {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
place_row $north M7 north $spine_centre [expr {2 * 0.064}]

# west: AXI4-Lite at the top, then descriptors, completions, resets and scan enable
set west [concat axil_clk axil_rst_n \
  s_axil_awvalid s_axil_awready [bus s_axil_awaddr] s_axil_wvalid s_axil_wready [bus s_axil_wdata] [bus s_axil_wstrb] \
  s_axil_bvalid s_axil_bready [bus s_axil_bresp] s_axil_arvalid s_axil_arready [bus s_axil_araddr] \
  s_axil_rvalid s_axil_rready [bus s_axil_rdata] [bus s_axil_rresp] \
  desc_valid desc_ready [bus desc_data] cpl_valid cpl_ready [bus cpl_data] rst_n scan_en]
place_row [lreverse $west] M4 west [expr {$core_ly + $core_height / 2}] [expr {8 * 0.048}]

# scan chains run in bands by height, each with both ends on the west edge
set scan_in [bus scan_in]
set scan_out [bus scan_out]
set chains [llength $scan_in]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$core_ly + ($chain + 0.5) * $core_height / $chains}]
  place_row [list [lindex $scan_in $chain] [lindex $scan_out $chain]] M6 west $y [expr {4 * 0.064}]
}
