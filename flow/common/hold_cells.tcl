# The repairs after the clock tree may take the kit's hold cells (HB1xp67 to
# HB4xp67), which the platform's *xp* pattern bars with the thin cells. The
# bar stays for the rest of the flow: lifted for the whole flow, the port
# buffers of the slice became HB1xp67 (the smallest buffer left).
if { [info commands plain_repair_timing_helper] eq "" } {
  rename repair_timing_helper plain_repair_timing_helper
}
proc repair_timing_helper { args } {
  set hold_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
  if { [llength $hold_cells] == 0 } {
    utl::error FLW 970 "no hold cells HB*xp67 in the libraries"
  }
  unset_dont_use $hold_cells
  set level_args {}
  if { [env_var_exists_and_non_empty HOLD_REPAIR_ARGS] } {
    set level_args $::env(HOLD_REPAIR_ARGS)
  }
  plain_repair_timing_helper {*}$args {*}$level_args
  set_dont_use $hold_cells
}

