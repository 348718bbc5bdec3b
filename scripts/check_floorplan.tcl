# openroad -exit scripts/check_floorplan.tcl, with DEF, STAGE (floorplan or
# placed), CONFIG and CHAINS in the environment; prints one line per target
# and FLOORPLAN PASS or FLOORPLAN FAIL last

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE)
set failures 0

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {$aspect >= 4.0 && $aspect <= 5.0}] [format "aspect ratio %.2f, target about 4.5" $aspect]

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  verdict [expr {abs($utilization - 56.0) <= 1.5}] [format "utilization %.1f%% at the floorplan, target 56%%" $utilization]
} else {
  verdict [expr {$utilization <= 75.0}] [format "utilization %.1f%% after placement, at most 75%%" $utilization]
}

# an engine column stacks landing, cache and output SRAMs from six engines on,
# and puts the cache beside the landing pair below that
set caches 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "*engine*" [$inst getName]]} {
    incr caches
  }
}
set needed [expr {$caches >= 6 ? 150.0 : 2 * 46.8 + 2 * 1.0 + 26.0}]
verdict [expr {$core_height >= $needed}] [format "core height %.2f um, at least %.1f um for %d engine columns" $core_height $needed $caches]

# macros: fixed, inside the core, on the grid, pairs facing their channel
set grid [[ord::get_db_tech] getManufacturingGrid]
set core_ly [$core yMin]
set core_uy [$core yMax]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  verdict [expr {[$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED"}] "macro $name fixed"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "macro $name inside the core"
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "macro $name on the manufacturing grid"
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set orient [$inst getOrient]
    if {[string match "*land*" $name]} {
      set edge_gap [expr {[$box yMin] - $core_ly}]
      set edge south
    } else {
      set edge_gap [expr {$core_uy - [$box yMax]}]
      set edge north
    }
    verdict [expr {[um $edge_gap] <= 0.5}] [format "macro %s on the %s edge (%.2f um off)" $name $edge [um $edge_gap]]
    verdict [expr {$orient in {R180 MX}}] "macro $name mirrored towards its channel ($orient)"
  }
}

# each pair: one R180 and one MX, the west one R180, so both pin edges face
# the channel between them
foreach role {land out} {
  set pairs [dict create]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match "*${role}*" [$inst getName]]} {
      regexp {g_column\\?\[([0-9]+)\\?\]} [$inst getName] -> engine
      dict lappend pairs $engine $inst
    }
  }
  dict for {engine members} $pairs {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set orients [lmap inst $sorted {$inst getOrient}]
    verdict [expr {[llength $sorted] == 2 && $orients eq {R180 MX}}] "engine $engine $role pair faces its channel ($orients)"
  }
}

# keep-outs: no standard cell within 1 um of a macro after placement
if {$stage eq "placed"} {
  set halo [expr {round(1.0 * $dbu) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
          [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
        incr intruders
        break
      }
    }
  }
  verdict [expr {$intruders == 0}] "keep-outs: $intruders cells within 1 um of a macro"
}

# threshold mix: SLVT on at most 28% of the standard cells, taps, fill and
# decap aside
if {$stage eq "placed"} {
  set logic_cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [string match "TAPCELL*" $name] || [string match "DECAP*" $name] || [string match "FILLER*" $name]} {
      continue
    }
    incr logic_cells
    if {[string match "*_ASAP7_75t_SL" $name]} {
      incr slvt_cells
    }
  }
  set share [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
  verdict [expr {$share <= 28.0}] [format "SLVT on %d of %d cells (%.1f%%), at most 28%%" $slvt_cells $logic_cells $share]
}

# pins: south for the host DMA unit and clk, north for flits, none east,
# the rest west; no pin above M7
set die [$block getDieArea]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {[string match "host_*" $name] || $name eq "clk"} {
    set wanted south
  } elseif {[string match "m_axis_*" $name]} {
    set wanted north
  } else {
    set wanted west
  }
  verdict [expr {$side eq $wanted}] "pin $name on the $side edge, wanted $wanted"
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      verdict [expr {$level >= 1 && $level <= 7}] "pin $name on [[$shape getTechLayer] getName], M1 to M7"
    }
  }
}

# flow settings: signals on M1 to M7
set config [read [open $::env(CONFIG)]]
verdict [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $config] "flow routes signals up to M7"

# scan: 32 chains after stitching, each of one clock domain
if {$stage eq "placed"} {
  set chains 0
  set clocks_ok 1
  set flops_in_chains 0
  foreach line [split [read [open $::env(CHAINS)]] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain clock flops scan_in scan_out]} {
      incr chains
      incr flops_in_chains $flops
      if {$clock ni {clk axil_clk}} {
        set clocks_ok 0
      }
    }
  }
  verdict [expr {$chains == 32}] "$chains scan chains, target 32"
  verdict $clocks_ok "every chain in one clock domain"
  set scan_flops 0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDF*" $master]} {
      incr scan_flops
    } elseif {[string match "DFF*" $master]} {
      incr plain_flops
    }
  }
  verdict [expr {$plain_flops == 0 && $scan_flops == $flops_in_chains}] "$scan_flops scan flops, $flops_in_chains in chains, $plain_flops not swapped"
}

if {$failures == 0} {
  puts "FLOORPLAN PASS"
} else {
  puts "FLOORPLAN FAIL: $failures targets missed"
  exit 1
}
