# cells and macros of one corner, and the routed layout
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set views $::env(VIEWS_DIR)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)

# constraints of one mode, read as sign-off reads them after the tree
proc read_mode {sdc spef} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # the constraints' loads reach the timer only when the wires are read again
  read_spef $spef
}
