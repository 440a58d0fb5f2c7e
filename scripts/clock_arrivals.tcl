# run by scripts/clock_arrivals.py, which sets the ARRIVAL_ variables and
# reads the rows
set out [open $::env(ARRIVAL_OUT) w]
proc row {args} { puts $::out [join $args \t] }
proc stop {text} {
  row error $text
  close $::out
  puts "clock arrivals: $text"
  exit 1
}

# libraries, netlist and parasitics
suppress_msg 1212
foreach library $::env(ARRIVAL_LIBS) { read_liberty $library }
read_verilog $::env(ARRIVAL_NETLIST)
if {[catch { link_design -no_black_boxes $::env(ARRIVAL_LEVEL) }] || [catch { get_cells -quiet * }]} {
  stop "link of $::env(ARRIVAL_LEVEL): a module or library cell is missing"
}
if {[catch { read_spef $::env(ARRIVAL_SPEF) } message]} { stop "parasitics: $message" }

# constraints as the sign-off run reads them, from the project root
dict for {name value} $::env(ARRIVAL_VARS) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $::env(ARRIVAL_ROOT)
foreach file $::env(ARRIVAL_SDC) {
  if {[catch { uplevel #0 [list source $file] } message]} { stop "$file: $message" }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation

# one row per clock that reaches a pin on its rising edge, early and late
# in ps; a clock that arrives inverted is read from the falling column
set channel [open $::env(ARRIVAL_PINS)]
set names [split [string trim [read $channel]] \n]
close $channel
set number {(-?[0-9.]+|---)}
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    row missing $name
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![llength [get_property $pin clocks]]} {
    row data $name $master
    continue
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found 0
  foreach {match clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline "\\((\\S+) \\^\\) r $number:$number f $number:$number" $text] {
    if {$rise_early ne "---"} {
      row arrival $name $master $clock $rise_early $rise_late
      incr found
    } elseif {$fall_early ne "---"} {
      row arrival $name $master $clock $fall_early $fall_late
      incr found
    }
  }
  if {!$found} { row unclocked $name $master }
}
row done [llength $names]
close $out
