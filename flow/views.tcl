source [file join [file dirname [info script]] views_load.tcl]

# wires; ASAP7 has one set of extraction rules, so both corners get the same
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/dtpack_$tag.spef
write_spef $spef
read_spef $spef

# timing model
read_mode $::env(VIEWS_SDC) $spef
write_timing_model -scene $corner -library_name dtpack_$tag $views/dtpack_$tag.lib
