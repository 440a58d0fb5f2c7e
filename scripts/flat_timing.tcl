set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top [setting FLAT_TOP trembler_lb]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set runs [file join $root [setting FLAT_RUNS build/signoff]]
set toml [file join $root [setting FLAT_CONFIG signoff/$top.toml]]
set arrivals_file [setting FLAT_ARRIVALS ""]
if {$arrivals_file ne ""} {
  set arrivals_file [file join $root $arrivals_file]
  file delete -force $arrivals_file
}

# hardened partitions by level; every instance of one gets its own SPEF
dict set hierarchy trembler_lb {ctx_slice border_store}
set partitions [expr {[dict exists $hierarchy $top] ? [dict get $hierarchy $top] : {}}]
set partitions [setting FLAT_PARTITIONS $partitions]

puts "flat: $top $mode $corner"

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "flat: FAIL $text"
}

proc finish {{setup -} {hold -}} {
  global top mode corner failures
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  puts [format "flat: %s %s %s setup %s hold %s failures %d %s in %d s" \
    $top $mode $corner $setup $hold [llength $failures] $verdict [expr {[clock seconds] - $::started}]]
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc require {path} {
  if {![file isfile $path]} { fail "missing input [relative $path]" }
  return $path
}

proc relative {path} { string map [list $::root/ {}] $path }

switch -- $corner {
  slow { set kit_corner SS }
  fast { set kit_corner FF }
  default { fail "corner $corner is neither slow nor fast"; finish }
}


# mode constraints and variables from the level's sign-off configuration
proc read_modes {file} {
  set modes {}
  set section ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> section]} {
      set current [dict create name "" sdc {} vars {}]
      continue
    }
    if {$section ne "mode"} continue
    if {[regexp {^\s*name\s*=\s*"([^"]*)"} $line -> value]} {
      dict set current name $value
    } elseif {[regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> value]} {
      dict set current sdc [regexp -all -inline {[^",\s]+} $value]
    } elseif {[regexp {^\s*vars\s*=\s*\{(.*)\}} $line -> value]} {
      dict set current vars [regsub -all {\s*=\s*"([^"]*)"\s*,?} $value { {\1} }]
    }
    if {[dict get $current name] ne ""} { dict set modes [dict get $current name] $current }
  }
  close $channel
  return $modes
}

set modes [read_modes [require $toml]]
if {![dict exists $modes $mode]} {
  fail "mode $mode is not in [relative $toml]"
  finish
}
# FLAT_SDC and FLAT_SENSOR_VIEWS point a run at other copies, such as the
# hand-off's resolved constraints and its sensor views
set sdc_files [lmap file [setting FLAT_SDC [dict get $modes $mode sdc]] { require [file join $root $file] }]


# every level's netlist and parasitics
set levels [concat $partitions [list $top]]
foreach level $levels {
  dict set netlists $level [require $runs/$level/layout/final.v]
  dict set spefs $level [require $runs/$level/parasitics/$kit_corner.spef]
}

# kit libraries of the threshold flavours that the netlists use
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set used_vts {}
dict for {level netlist} $netlists {
  if {![file isfile $netlist]} continue
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  foreach {vt suffix} {RVT R LVT L SLVT SL} {
    if {[regexp "_ASAP7_75t_${suffix}\\M" $text]} { dict set used_vts $vt 1 }
  }
}
set libraries {}
foreach vt [dict keys $used_vts] {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set name $kit/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
    lappend libraries [require [expr {[file exists $name.gz] ? "$name.gz" : $name}]]
  }
}

# the memories have a typical view only, at every corner
set memories {fakeregfile_64x64 fakeram_256x128 fakeram7_256x32}
foreach memory $memories {
  lappend libraries [require $kit/$memory.lib]
}
lappend libraries [require [file join $root [setting FLAT_SENSOR_VIEWS views] thermal_droop_sensor_$corner.lib]]

foreach file [concat [list $toml] $sdc_files [dict values $netlists] [dict values $spefs] $libraries] {
  if {[file isfile $file]} {
    puts "  [relative $file]  [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]"
  }
}
if {[llength $failures]} { finish }


# the clock gates' falling GCLK arc carries a when condition that the timer
# can't resolve under case analysis, so in shift it stops the clock at every
# gate (15,056 unconstrained endpoints in ctx_slice); read run-time copies
# without it, as the sign-off run does
set work [file join $root [setting FLAT_WORK build/flat_timing]]
proc without_gate_condition {library} {
  global work
  set copy $work/liberty/[file tail $library]
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $library]} { return $copy }
  file mkdir [file dirname $copy]
  set channel [open $library]
  set text [read $channel]
  close $channel
  set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
  if {![regsub -all $pattern $text {\1} text]} {
    fail "no clock gate condition in [relative $library]"
    return $library
  }
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
set libraries [lmap library $libraries {
  expr {[string match *_SEQ_* $library] ? [without_gate_condition $library] : $library}
}]
if {[llength $failures]} { finish }


# libraries and netlists
suppress_msg 1212
foreach library $libraries { read_liberty $library }
foreach level $levels { read_verilog [dict get $netlists $level] }
# a module or cell that nothing defines leaves no design, and no error
if {[catch { link_design -no_black_boxes $top }] || [catch { get_cells -quiet * }]} {
  fail "link of $top: a module or library cell is missing"
  finish
}

set partition_instances {}
foreach partition $partitions {
  set instances [get_cells -quiet -filter "ref_name == $partition" *]
  if {![llength $instances]} { fail "$top holds no instance of $partition" }
  dict set partition_instances $partition [lmap instance $instances { get_full_name $instance }]
}
if {[llength $failures]} { finish }

# the top's first: OpenSTA takes a net that crosses into a partition from the
# last file that names it, so a top read after the partitions leaves their
# part of every such net unannotated (5,177 drivers at trembler_lb)
proc read_parasitics {levels} {
  global partitions partition_instances spefs
  foreach level [lsort -command {apply {{a b} { expr {($a in $::partitions) - ($b in $::partitions)} }}} $levels] {
    if {$level in $partitions} {
      foreach instance [dict get $partition_instances $level] {
        read_spef -path $instance [dict get $spefs $level]
      }
    } else {
      read_spef [dict get $spefs $level]
    }
  }
}
if {[catch { read_parasitics $levels } message]} {
  fail "parasitics: $message"
  finish
}


# constraints, as the sign-off run reads them, from the project root

# the sign-off helper leaves the memories out of the mean clock arrival only
# where it finds them in a layout database, which this session lacks; name
# them each time an SDC sources it, so port delays keep the same reference
trace add execution source leave [list apply {{memories command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} [list return $memories]
  }
}} $memories]

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $kit_corner
set ::env(SIGNOFF_ROLE) $corner
dict for {name value} [dict get $modes $mode vars] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $root
foreach file $sdc_files {
  if {[catch { uplevel #0 [list source $file] } message]} {
    fail "[relative $file]: $message"
    finish
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the top's constraints never see the memories inside its partitions, so
# their 10% derate is set here; a partition's own SDC carries it
if {[llength $partitions]} {
  set memory_cells [get_lib_cells -quiet [lmap memory $memories { format */%s $memory }]]
  set_timing_derate -early -cell_delay 0.90 $memory_cells
  set_timing_derate -late -cell_delay 1.10 $memory_cells
}

# a timer that reduces a net's parasitics as it reads them takes the SDC's
# port loads only from a second reading of the top's SPEF (FLAT_SPEF_AGAIN).
# OpenSTA reduces them when it computes delays, and a second reading there
# adds to a partition's parasitics or drops its part of the boundary nets
if {[setting FLAT_SPEF_AGAIN 0] && [catch { read_parasitics [list $top] } message]} {
  fail "parasitics: $message"
  finish
}


# parasitics: every driver with a load must be annotated

# a load on another instance or a port; a full adder's CON drives its own SN
proc loaded {pin} {
  set name [get_full_name $pin]
  set owner [string range $name 0 [string last / $name]]
  foreach load [get_fanout -from $pin -flat -levels 1 -pin_levels 1] {
    set load_name [get_full_name $load]
    set load_owner [string range $load_name 0 [string last / $load_name]]
    if {$load_name ne $name && ($load_owner eq "" || $load_owner ne $owner)} { return 1 }
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp -all {Found \d+} $annotation] != 2} {
  fail "report_parasitic_annotation gave no counts"
}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq "" || [loaded $pin]} { lappend unannotated $name }
}
puts "\nparasitics"
puts "  [llength $unannotated] drivers with loads and without parasitics"
foreach name [lrange $unannotated 0 19] { puts "    $name" }
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers have no or partial parasitics"
}


# constraint checks
puts "\ncheck_setup"
with_output_to_variable checks { check_setup -verbose }
puts $checks

# the router's timer lists an input that drives nothing among the endpoints
# when a max delay starts from it (reg_addr[1:0] at the top), although no
# path ends there; only the other names count
set listed 0
set unread {}
set unconstrained {}
set listing 0
foreach line [split $checks \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    incr listed $count
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lappend unread $name
    } else {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
if {[llength $unread]} {
  puts "  [llength $unread] of them are inputs that drive nothing, and do not count"
}
if {$listed != [llength $unread] + [llength $unconstrained]} {
  fail "check_setup counts $listed unconstrained endpoints, and lists [expr {[llength $unread] + [llength $unconstrained]}]"
} elseif {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints"
}


# insertion delay and port skew of the core clock

# a register's arrival is taken midway between early and late, as the port
# budgets count it; memories and other macros are no sinks of the tree
set skew_clock core_clk
puts "\nclock arrival of $skew_clock (ns)"
set arrivals {}
set stopped 0
foreach pin [all_registers -rise_clock $skew_clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $memories || [get_property $cell is_macro]} continue
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set number {(-?[0-9.]+)}
  if {[regexp "\\($skew_clock \\^\\) r $number:$number" $text -> early late]
      || [regexp "\\($skew_clock \\^\\) r \\S+ f $number:$number" $text -> early late]} {
    dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
  } else {
    incr stopped
  }
}
if {$stopped} { fail "$stopped $skew_clock registers have no propagated arrival" }

# the instance that holds a cell, empty for the top's own
set instances [concat {*}[dict values $partition_instances]]
proc owner {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} { return $instance }
  }
  return ""
}

# registers of one owner on a data path from the sources or to the sinks
proc port_registers {sources sinks instance} {
  global arrivals
  set names {}
  if {[llength $sources]} {
    foreach pin [get_fanout -from $sources -flat -endpoints_only] {
      if {![get_property $pin is_register_clock]} { lappend names [get_full_name [get_cells -of_objects $pin]] }
    }
  }
  if {[llength $sinks]} {
    foreach pin [get_fanin -to $sinks -flat -startpoints_only] {
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  lsort -unique [lmap name $names {
    if {![dict exists $arrivals $name] || [owner $name] ne $instance} continue
    set name
  }]
}

# mean, minimum and maximum arrival of a group, or a failure if it is empty
proc arrival_group {label names} {
  global arrivals skew_clock mode corner
  if {![llength $names]} {
    fail "$label: no $skew_clock register found"
    return {}
  }
  set times [lmap name $names { dict get $arrivals $name }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "flat: arrival %s %s %s %s mean %.4f min %.4f max %.4f count %d" \
    $skew_clock $mode $corner $label [expr {$mean / 1000}] [expr {$low / 1000}] [expr {$high / 1000}] [llength $times]]
  return [list $mean $low $high]
}

# the bar for registers on port paths on ASAP7 is 5% of the period or 30 ps,
# whichever is larger; the tree is the same in every mode, so the shortest
# period that the specification gives the clock holds in shift too
proc specified_periods {file clock} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set periods {}
  if {[regexp -line {^\s*include\s*=\s*(.*)$} $text -> value]} {
    foreach included [regexp -all -inline {[^",\[\]\s]+} $value] {
      lappend periods {*}[specified_periods [file join $::root $included] $clock]
    }
  }
  set section ""
  foreach line [concat [split $text \n] {[end]}] {
    if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*$} $line -> next]} {
      if {$section eq "timing.clock" && $period ne ""} {
        foreach name $names {
          if {[string match $name $clock]} { lappend periods [expr {$period * 1000}] }
        }
      }
      set section $next
      set names {}
      set period ""
    } elseif {[regexp {^\s*name\s*=\s*(.*)$} $line -> value]} {
      set names [regexp -all -inline {[^",\[\]\s]+} $value]
    } elseif {[regexp {^\s*period_ns\s*=\s*([0-9.]+)} $line -> value]} {
      set period $value
    }
  }
  return $periods
}
set period [get_property [get_clocks $skew_clock] period]
set period [tcl::mathfunc::min $period {*}[specified_periods $toml $skew_clock]]
set skew_bar [expr {max(0.05 * $period, 30.0)}]
set bar_source [format "%s of the %.4f ns period" \
  [expr {0.05 * $period >= 30.0 ? "5%" : "the 30 ps floor, over 5%"}] [expr {$period / 1000}]]

# a tighter bar may be given to see the check fail; a looser one is refused
set tighter [setting FLAT_SKEW_BAR_NS ""]
if {$tighter ne ""} {
  if {![string is double -strict $tighter] || $tighter * 1000 > $skew_bar} {
    fail "FLAT_SKEW_BAR_NS $tighter is not below the sign-off bar [format %.4f [expr {$skew_bar / 1000}]] ns"
  } else {
    set bar_source [format "FLAT_SKEW_BAR_NS, below the sign-off bar %.4f ns" [expr {$skew_bar / 1000}]]
    set skew_bar [expr {$tighter * 1000}]
  }
}

arrival_group "all registers" [dict keys $arrivals]

if {![llength $instances]} {
  puts "flat: port skew $mode $corner none, $top has no partitions"
} else {
  set partition_inputs [get_pins -quiet -filter "direction == input" [lmap instance $instances { format %s/* $instance }]]
  set partition_outputs [get_pins -quiet -filter "direction == output" [lmap instance $instances { format %s/* $instance }]]
  set stations [port_registers $partition_outputs $partition_inputs ""]
  set station_arrival [arrival_group "top port registers" $stations]
  set port_group $stations
  set port_arrivals {}
  foreach instance $instances {
    set inputs [get_pins -quiet -filter "direction == input" $instance/*]
    set outputs [get_pins -quiet -filter "direction == output" $instance/*]
    set names [port_registers $inputs $outputs $instance]
    dict set port_arrivals $instance [arrival_group "$instance port registers" $names]
    lappend port_group {*}$names
  }

  puts [format "flat: port skew bar %s %s %.4f ns, %s" $mode $corner [expr {$skew_bar / 1000}] $bar_source]
  dict for {instance arrival} $port_arrivals {
    if {![llength $arrival] || ![llength $station_arrival]} {
      puts "flat: port skew $mode $corner $instance unmeasured"
      continue
    }
    set offset [expr {[lindex $arrival 0] - [lindex $station_arrival 0]}]
    puts [format "flat: port skew %s %s %s %+.4f ns" $mode $corner $instance [expr {$offset / 1000}]]
    if {abs($offset) > $skew_bar} {
      fail [format "port registers of %s are %+.4f ns from the mean arrival of the top's port registers, over the bar %.4f ns" \
        $instance [expr {$offset / 1000}] [expr {$skew_bar / 1000}]]
    }
  }
  if {[llength $port_group]} {
    set times [lmap name $port_group { dict get $arrivals $name }]
    puts [format "flat: port spread %s %s %.4f ns over %d registers" $mode $corner \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) / 1000}] [llength $times]]
  }
}


# earliest data arrival at the partitions' inputs

# counted from the mean clock arrival at the registers of each instance, as
# the budgets count their minimum input delays, which every arrival must meet
set minima {}
foreach partition $partitions {
  set budget_file $root/constraints/${partition}_budget.sdc
  if {![file isfile $budget_file]} continue
  set channel [open $budget_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_input_delay \S+ -min (\S+) \[get_ports \{([^\}]*)\}\]} $line -> value names]} {
      foreach port $names { dict set minima $partition $port $value }
    }
  }
  close $channel
}

set instance_times {}
dict for {name time} $arrivals {
  set instance [owner $name]
  if {$instance ne ""} { dict lappend instance_times $instance $time }
}

set arrival_rows {}
dict for {partition names} $partition_instances {
  foreach instance $names {
    if {![dict exists $instance_times $instance]} {
      fail "$instance: no $skew_clock register to count input arrivals from"
      continue
    }
    set times [dict get $instance_times $instance]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set earliest {}
    foreach pin [get_pins -quiet -filter "direction == input" $instance/*] {
      if {[llength [get_property $pin clocks]]} continue
      regexp {^([^\[]+)} [get_name $pin] -> port

      # the arrival at the top's driver of the pin's net, which equals the
      # pin's own; the timer refuses some partition pins (STA-0130)
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_ports -quiet -filter "direction == input" -of_objects $net]
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} { set driver $other }
      }
      if {$driver eq ""} {
        fail "[get_full_name $pin] has no driver in $top"
        continue
      }
      with_output_to_variable text [list report_arrival -digits 4 $driver]
      set early {}
      foreach {match rise fall} [regexp -all -inline "\\($skew_clock \\^\\) r (\\S+?):\\S+ f (\\S+?):" $text] {
        lappend early {*}[lsearch -all -inline -not [list $rise $fall] ---]
      }
      if {![llength $early]} {
        if {[dict exists $minima $partition $port]} { fail "[get_full_name $pin] has no arrival from $skew_clock" }
        continue
      }
      set time [expr {[tcl::mathfunc::min {*}$early] - $mean}]
      set launchers {}
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        set name [get_full_name $start]
        if {![get_property $start is_port]} { set name [get_full_name [get_cells -of_objects $start]] }
        lappend launchers [regsub -all {\[[0-9]+\]} $name {[*]}]
      }
      if {[dict exists $earliest $port]} {
        lassign [dict get $earliest $port] first first_pin known
        set launchers [concat $known $launchers]
        if {$first <= $time} { set time $first; set pin $first_pin }
      }
      dict set earliest $port [list $time $pin [lsort -unique $launchers]]
    }

    dict for {port entry} $earliest {
      lassign $entry time pin launchers
      set limit [expr {[dict exists $minima $partition $port] ? [dict get $minima $partition $port] : ""}]
      puts [format "flat: input %s %s %s %s %+.4f ns, budget -min %s" $mode $corner $instance $port \
        [expr {$time / 1000}] [expr {$limit eq "" ? "none" : [format "%.4f ns" [expr {$limit / 1000.0}]]}]]
      if {$limit ne "" && $time < $limit} {
        fail [format "%s arrives %+.4f ns from the mean clock arrival of %s, before the budget's -min %.4f ns" \
          [get_full_name $pin] [expr {$time / 1000}] $instance [expr {$limit / 1000.0}]]
      }
      lappend arrival_rows [join [list $mode $corner $instance $partition $port \
        [format %.4f [expr {$time / 1000}]] [get_full_name $pin] [join $launchers " "]] \t]
    }
  }
}

# FLAT_ARRIVALS keeps the figures for the budgets; written only once all are in
if {$arrivals_file ne ""} {
  set channel [open $arrivals_file.new w]
  puts $channel [join $arrival_rows \n]
  close $channel
  file rename -force $arrivals_file.new $arrivals_file
}


# slack
proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 2]
  if {![regexp {worst slack \S+ (\S+)} $text -> value] || ![string is double -strict $value]
      || abs($value) > 1e20} {
    fail "no $side path is timed"
    return -
  }
  return $value
}
set setup [worst max]
set hold [worst min]
if {$setup ne "-" && $setup < 0} { fail "setup slack $setup" }
if {$hold ne "-" && $hold < 0} { fail "hold slack $hold" }

puts "\nworst slack (ps)"
puts "  setup $setup"
puts "  hold $hold"
report_tns -max -digits 2
report_tns -min -digits 2

puts "\nviolations"
report_check_types -violators -max_delay -min_delay -recovery -removal \
  -clock_gating_setup -clock_gating_hold -max_count 50 -digits 2 -no_line_splits

puts "\nsetup paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2
puts "\nhold paths"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 2

finish $setup $hold
