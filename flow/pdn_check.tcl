# each supply net must reach its pins as one piece
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "pdn: parts of $net do not reach its pins"
  }
}
