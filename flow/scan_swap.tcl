# every flop becomes the kit's mux-D scan flop of the same edge, size and
# threshold; both keep only QN, so the function stays as it was
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${size}_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan swap: $master has no scan twin SDF${edge}${size}_$flavor"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block scan_open_$swapped]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # until the chains are stitched, each scan input reads the flop's own output
  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}
puts "scan swap: $swapped flops now scan flops"
