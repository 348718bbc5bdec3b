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

# synthesis ties the test enable of the clock gates that it infers low;
# those gates must open in shift, so their SE joins scan_en too
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
        if {![string match TIELO* [$driver getName]]} {
          error "scan swap: the test enable of [$inst getName] is driven by [$driver getName], not by a tie"
        }
        lappend ties [$iterm getInst]
      }
    }
    $se disconnect
  }
  $se connect $scan_enable
  incr opened
}
foreach tie [lsort -unique $ties] {
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $opened clock gates now take scan_en on SE"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}
puts "scan swap: $swapped flops now scan flops"
