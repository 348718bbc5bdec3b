# Once the tree is built, each chain is stitched again with the flops of one
# leaf of the tree next to each other, in the order in which the leaves first
# come along the chain. A link between two leaves can see the whole skew of
# the tree and needs hold delay in the shift path; within a leaf it needs
# none. The chains keep their flops, so each still inverts its data as often.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/scan_chains.txt

set file [open $report]
set chains {}
set chain {}
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index clock count scan_in scan_out]} {
    if {[llength $chain] > 0} {
      lappend chains $chain
    }
    set chain [list $index $clock $scan_in $scan_out {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    lset chain 4 [linsert [lindex $chain 4] end $name]
  }
}
if {[llength $chain] > 0} {
  lappend chains $chain
}
close $file

# a net that nothing reads loses its buffer, and so on backwards
proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    drop_unread $input
  }
}

set file [open $report w]
puts $file "# chain clock flops scan_in scan_out; each flop inverts its scan data (QN only)"
set links 0
foreach chain $chains {
  lassign $chain index clock scan_in scan_out members
  set flops [lmap name $members {$block findInst $name}]

  # flops by leaf, leaves in the order of their first flop
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set ordered [concat {*}[dict values $leaves]]
  incr links [expr {[dict size $leaves] - 1}]

  set previous [[$block findBTerm $scan_in] getNet]
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL"} {
      drop_unread $old
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  # the port's own buffer moves to the new last flop
  set input [[$block findInst scan_out_buffer_$index] findITerm A]
  set old [$input getNet]
  if {$old ne $previous} {
    $input disconnect
    if {$old ne "NULL"} {
      drop_unread $old
    }
    $input connect $previous
  }

  puts $file "chain $index $clock [llength $ordered] $scan_in $scan_out"
  foreach flop $ordered {
    puts $file "  [$flop getName]"
  }
}
close $file
puts "scan: [llength $chains] chains stitched again by leaf, $links links between leaves"
