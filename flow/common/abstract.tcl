# a routed partition's timing view for one corner, and its LEF; each corner
# runs in a session of its own, because with several loaded the fast view
# takes the slow clock-to-output and hides hold at the top
set stem $::env(ABSTRACT_STEM)
set corner $::env(ABSTRACT_CORNER)
set design $::env(ABSTRACT_DESIGN)
set out $::env(ABSTRACT_DIR)

set libs [open $stem.$corner.libs]
foreach lib [split [string trim [read $libs]] "\n"] {
  read_liberty $lib
}
close $libs
read_db $stem.odb

# the wires first, so that the port budgets count from the tree's mean
# arrival with them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ABSTRACT_RCX)
set spef [file join $out ${design}_$corner.spef]
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# The budget's minimum input delays go into the view, so that the top
# repairs and signs off against them: each input's hold check is raised to
# at least the mean clock arrival of the level's registers plus the
# input's minimum. Padded for minima below 0, a partition's own hold checks
# ask less of the top than the budget promises, and in two layouts of the
# top the early stations' payloads then came 12 to 18 ps earlier than in
# the one the minima were taken from, which the flat timing's arrival check
# failed.
set budget [file join [file dirname $::env(ABSTRACT_SDC)] ${design}_budget.sdc]
if { [file exists $budget] } {
  set minima {}
  set channel [open $budget]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^set_input_delay \S+ -min (\S+) \[get_ports \{([^\}]*)\}\]} $line -> value names] } {
      foreach port $names {
        dict set minima $port $value
      }
    }
  }
  close $channel
  set mean [mean_clock_arrival core_clk]
  if { $mean <= 0 } {
    utl::error FLW 960 "views: no mean clock arrival of core_clk at $corner"
  }
  set file $out/${design}_$corner.lib
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set port ""
  set hold 0
  set values_open 0
  set raised 0
  set checked {}
  set result {}
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"\[]+)(\[\d+\])?"\)} $line -> name bit] } {
      set port $name
      set pin $name$bit
      set hold 0
    } elseif { [regexp {timing_type : (\S+);} $line -> type] } {
      set hold [expr { $type eq "hold_rising" && [dict exists $minima $port] }]
      if { $hold } {
        dict set checked $pin 1
        set floor [expr { $mean + [dict get $minima $port] }]
      }
    } elseif { $hold && ([string match *values(* $line] || $values_open)
               && [regexp {"([-0-9.e,]+)"} $line -> numbers] } {
      set values_open [expr { ![string match *)* $line] }]
      set values {}
      foreach value [split $numbers ,] {
        if { $value < $floor } {
          set value [format %.2f $floor]
          incr raised
        }
        lappend values $value
      }
      set line [string map [list "\"$numbers\"" "\"[join $values ,]\""] $line]
    }
    lappend result $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  utl::info FLW 961 [format "views: %s at %s, mean clock arrival %.1f ps, %d hold values of %d inputs raised to the budget's minima" \
    $design $corner $mean $raised [dict size $checked]]
}
