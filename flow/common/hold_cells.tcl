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

# Where the level asks for it (PORT_HOLD_SLACK), each input port's own
# buffer becomes the smallest hold cell that brings the paths behind it to
# that hold slack, before the repair pads them with cells of their own: one
# cell a port in place of two or three. A size that would leave the port's
# paths under PORT_HOLD_SETUP of setup slack is not taken.
proc size_port_buffers { } {
  set sizes [lmap size {1 2 3 4} { lindex [get_lib_cells */HB${size}xp67_ASAP7_75t_R] 0 }]
  set resized [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"
         || [llength [$net getITerms]] != 1 } {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if { [$inst isDoNotTouch] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    set cell [get_cells [$inst getName]]
    set pin [get_pins [$inst getName]/Y]
    set hold [get_property $pin slack_min]
    if { $hold >= $::env(PORT_HOLD_SLACK) || $hold > 1e6 } {
      continue
    }
    set master [get_name [get_lib_cells -of_objects $cell]]
    foreach size $sizes {
      replace_cell $cell $size
      if { [get_property $pin slack_max] < $::env(PORT_HOLD_SETUP) } {
        replace_cell $cell [get_lib_cells */$master]
        break
      }
      set master [get_name $size]
      if { [get_property $pin slack_min] >= $::env(PORT_HOLD_SLACK) } {
        break
      }
    }
    dict incr resized $master
  }
  utl::info FLW 983 "input port buffers sized for hold: [join [lmap {master count} $resized { format "%d %s" $count $master }] {, }]"
}
