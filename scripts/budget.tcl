set root [file normalize [file join [file dirname [info script]] ..]]
set top trembler_lb
set partitions {ctx_slice border_store}
set netlist $root/build/$top/synth/$top.v
set work $root/build/budget
set stub $work/partitions.lib
file mkdir $work

# band geometry from the floorplan: a station sits in the 28 um band under
# its partition, so its wire runs up the band and at most as far again along
# the edge; ports wired straight to top pins cross the die from the north
set band_um 28.0
set station_wire_um [expr {2 * $band_um}]
set feedthrough_wire_um 190.0

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

proc read_cells {} {
  global nldm root
  foreach vt {RVT LVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $root/views/thermal_droop_sensor_slow.lib
}

# signal wire per um, as the platform gives it to the router (kohm, fF)
set rc_text [read [open $rc_file]]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
  error "budget.tcl: no signal wire values in $rc_file"
}

read_cells
set input_pin_ff [get_property [get_lib_pins */BUFx2_ASAP7_75t_R/A] capacitance]

proc wire_cap {length} { global wire_c; expr {$length * $wire_c} }

# Elmore delay of an unbuffered wire into one buffer input, in ps
proc wire_delay {length} {
  global wire_r wire_c input_pin_ff
  set r [expr {$length * $wire_r}]
  expr {$r * (0.5 * $length * $wire_c + $input_pin_ff)}
}


# pass 1: the partitions as black boxes, their pins' directions and widths
# from what drives each net in the top
if {![info exists ::env(BUDGET_PASS)]} {
  read_verilog $netlist
  link_design $top

  set stub_text "library (partition_stubs) \{\n"
  append stub_text "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n"
  append stub_text "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  capacitive_load_unit (1,ff);\n"
  set widths {}
  set cells_text ""
  foreach partition $partitions {
    set instance [lindex [get_cells -filter "ref_name == $partition" *] 0]
    set ports {}
    foreach pin [get_pins -of_objects $instance] {
      regexp {^([^\[]+)(?:\[(\d+)\])?$} [get_name $pin] -> port bit
      set net [get_nets -quiet -of_objects $pin]
      set direction output
      if {$net ne ""} {
        if {[llength [get_ports -quiet -of_objects $net]]} {
          foreach port_object [get_ports -of_objects $net] {
            if {[get_property $port_object direction] eq "input"} { set direction input }
          }
        }
        foreach other [get_pins -of_objects $net] {
          if {[get_property $other direction] eq "output"} { set direction input }
        }
      } else {
        set direction input
      }
      set width [expr {$bit eq "" ? 0 : $bit + 1}]
      if {[dict exists $ports $port]} {
        set width [expr {max($width, [lindex [dict get $ports $port] 1])}]
      }
      dict set ports $port [list $direction $width]
    }
    append cells_text "  cell ($partition) \{\n"
    dict for {port entry} $ports {
      lassign $entry direction width
      set cap [expr {$direction eq "input" ? $input_pin_ff : 0}]
      set clock [expr {$port eq "core_clk" ? " clock : true;" : ""}]
      if {$width == 0} {
        append cells_text "    pin ($port) \{ direction : $direction; capacitance : $cap;$clock \}\n"
      } else {
        dict set widths $width 1
        append cells_text "    bus ($port) \{ bus_type : bus$width; direction : $direction; capacitance : $cap; \}\n"
      }
    }
    append cells_text "  \}\n"
  }
  foreach width [dict keys $widths] {
    append stub_text "  type (bus$width) \{ base_type : array; data_type : bit; bit_width : $width;"
    append stub_text " bit_from : [expr {$width - 1}]; bit_to : 0; downto : true; \}\n"
  }
  append stub_text $cells_text "\}\n"
  set channel [open $stub w]
  puts -nonewline $channel $stub_text
  close $channel

  set ::env(BUDGET_PASS) 2
  exec sta -no_init -exit [info script] >@ stdout 2>@ stderr
  exit
}


# pass 2: time the top against its own constraints with each partition pin
# as an endpoint (its inputs) or a startpoint (its outputs) at the clock edge
read_liberty $stub
read_verilog $netlist
link_design $top
source $root/constraints/$top.sdc
set period [get_property [get_clocks core_clk] period]
set uncertainty 25.0

set results {}
foreach partition $partitions {
  foreach instance [get_cells -filter "ref_name == $partition" *] {
    foreach pin [get_pins -of_objects $instance] {
      regexp {^([^\[]+)} [get_name $pin] -> port
      if {$port eq "core_clk"} continue
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      set length $station_wire_um
      if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
        set length $feedthrough_wire_um
      } elseif {$net ne ""} {
        set_load [wire_cap $length] $net
      }
      if {$direction eq "input"} {
        set_output_delay 0 -clock core_clk $pin
      } else {
        set_input_delay 0 -clock core_clk $pin
      }
      dict lappend results [list $partition $port $direction] [list $pin $length]
    }
  }
}

set budgets {}
dict for {key pins} $results {
  lassign $key partition port direction
  set worst ""
  foreach entry $pins {
    lassign $entry pin length
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} continue
    # time in the top between the clock edge and the pin, plus the wire
    set delay [expr {$period - $uncertainty - $slack + [wire_delay $length]}]
    if {$worst eq "" || $delay > $worst} { set worst $delay }
  }
  # a port whose paths have more than a cycle (the test controls' multicycle)
  # gets no budget: the partition's own constraints hold it
  if {$worst ne "" && $worst < 0} {
    puts "budget: $partition $port: $direction held over several cycles, no budget"
  } elseif {$worst ne ""} {
    dict set budgets $partition $port $direction [expr {5 * int(ceil($worst / 5.0))}]
  }
}


# minimum input delays from the earliest arrivals that the flat timing of a
# routed top measured at FF (make update-port-arrivals); every instance of a
# partition and both modes must be there. New layouts of the top moved single
# nets by up to 33.6 ps, as a register took an earlier clock branch (the
# border store's core_rst_n), hence layout_margin, and such a minimum stays
# at 0 or above. A port that only the data registers of the request and
# write-beat stations launch may go below 0: those registers capture the
# top's inputs and are clocked on a branch of their own, EARLY_CLOCK_OFFSET
# before the mean, so their data may reach the partition before its own
# registers' clock. Where such an arrival, less station_margin, falls below
# the general minimum, it sets the minimum. Between two layouts of the top
# the data buses moved by up to 8 ps, and the early branch is placed to
# 2.5 ps at SS, hence station_margin
set layout_margin 45.0
set station_margin 10.0
set arrivals_file $root/constraints/port_arrivals.tsv
set arrival_modes {func shift}
if {![file isfile $arrivals_file]} {
  puts "budget: constraints/port_arrivals.tsv is missing"
  exit 1
}
set measured {}
set number 0
set channel [open $arrivals_file]
foreach line [split [read $channel] \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  lassign $fields mode corner instance partition port earliest pin launchers
  if {[llength $fields] != 8 || $corner ne "fast" || ![string is double -strict $earliest]} {
    puts "budget: constraints/port_arrivals.tsv line $number is not a fast-corner row of 8 fields"
    exit 1
  }
  set time [expr {1000 * $earliest}]
  # a station port: every register that launches it is a data register of
  # a station that the top clocks early (EARLY_CLOCK_GATES in
  # flow/trembler_lb/config.mk: the request and write-beat stations)
  set station 1
  foreach launcher [split $launchers " "] {
    if {![regexp {^(g_engine\[\*\]\.u_(wbeat|rreq)_station|u_flt_req_station)\.data_q\[} $launcher]} { set station 0 }
  }
  if {[dict exists $measured $partition $port]} {
    lassign [dict get $measured $partition $port] first seen known
    set time [expr {min($time, $first)}]
    set station [expr {$station && $known}]
  } else {
    set seen {}
  }
  dict set measured $partition $port [list $time [lsort -unique [concat $seen [list $mode/$instance]]] $station]
}
close $channel

set minima {}
set missing {}
foreach partition $partitions {
  set instances [lmap instance [get_cells -filter "ref_name == $partition" *] { get_full_name $instance }]
  dict for {port entry} [dict get $budgets $partition] {
    if {![dict exists $entry input]} continue
    set wanted {}
    foreach mode $arrival_modes { foreach instance $instances { lappend wanted $mode/$instance } }
    if {![dict exists $measured $partition $port]} {
      lappend missing "$partition $port: no measured arrival"
      continue
    }
    lassign [dict get $measured $partition $port] time seen station
    set absent {}
    foreach key $wanted {
      if {$key ni $seen} { lappend absent $key }
    }
    if {[llength $absent]} {
      lappend missing "$partition $port: no measured arrival in [join $absent {, }]"
      continue
    }
    set minimum [expr {max(0, 5 * int(floor(($time - $layout_margin) / 5.0)))}]
    if {$station} {
      set minimum [expr {min($minimum, 5 * int(floor(($time - $station_margin) / 5.0)))}]
    }
    dict set minima $partition $port $minimum
  }
}
if {[llength $missing]} {
  foreach line $missing { puts "budget: $line in constraints/port_arrivals.tsv" }
  exit 1
}


# the generated constraints and the sign-off entries: ports of one channel
# and direction that need the same budget share one line
proc channel_of {port} {
  if {[regexp {^((?:eng|flt)_[a-z]+)_} $port -> name]} { return $name }
  if {[regexp {^(seq)_} $port -> name]} { return $name }
  return $port
}

set source_note "scripts/budget.tcl from build/$top/synth/$top.v"
set load [expr {[wire_cap $station_wire_um] + $input_pin_ff}]
foreach partition $partitions {
  set groups {}
  foreach port [lsort [dict keys [dict get $budgets $partition]]] {
    dict for {direction value} [dict get $budgets $partition $port] {
      set minimum [expr {$direction eq "input" ? [dict get $minima $partition $port] : 0}]
      dict lappend groups [list [channel_of $port] $direction $value $minimum] $port
    }
  }

  set sdc [open $work/${partition}_budget.sdc w]
  puts $sdc "# generated by $source_note; make budget checks the copy in constraints/"
  puts $sdc "# each input is its top driver's clock-to-output and logic at the slow corner,"
  puts $sdc "# each output the top's logic and setup up to its capturing register; both"
  puts $sdc [format "# add %.0f um of wire (%.1f ps) across the %.0f um station band, or %.0f um" $station_wire_um [wire_delay $station_wire_um] $band_um $feedthrough_wire_um]
  puts $sdc [format "# (%.1f ps) from a top pin, at %.4f kohm and %.4f fF per um, rounded up to" [wire_delay $feedthrough_wire_um] $wire_r $wire_c]
  puts $sdc "# 5 ps (the top netlist is timed before layout repair, so unsized drivers"
  puts $sdc "# count against the band wire)"
  puts $sdc "# input minima: the earliest arrival at FF in constraints/port_arrivals.tsv less"
  puts $sdc [format "# %.0f ps, rounded down to 5 ps and never below 0; where only the top's early-clocked" $layout_margin]
  puts $sdc [format "# station registers launch it, less %.0f ps if that is lower; output minima are 0" $station_margin]
  puts $sdc ""
  puts $sdc "# station band drivers and loads"
  puts $sdc "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]"
  puts $sdc [format "set_load %.2f \[all_outputs\]" $load]
  puts $sdc ""
  puts $sdc "source /opt/signoff/sdc.tcl"
  puts $sdc "set core \[at_mean_arrival core_clk\]"
  set previous ""
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key channel direction value minimum
    if {$channel ne $previous} {
      puts $sdc ""
      puts $sdc "# $channel"
      set previous $channel
    }
    set ports "\[get_ports {[dict get $groups $key]}\]"
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $sdc "$command {*}\$core -max $value $ports"
    puts $sdc "$command {*}\$core -min $minimum $ports"
  }
  close $sdc

  set toml [open $work/$partition.toml w]
  puts $toml "# generated by $source_note, with input minima from"
  puts $toml "# constraints/port_arrivals.tsv, as in constraints/${partition}_budget.sdc"
  puts $toml "\[\[timing.port\]\]"
  puts $toml "name = \[\"*\"\]"
  puts $toml "driver = \"BUFx2_ASAP7_75t_R\""
  puts $toml [format "load_ff = %.2f" $load]
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key channel direction value minimum
    set names [lmap port [dict get $groups $key] { format {"%s"} $port }]
    puts $toml ""
    puts $toml "\[\[timing.port\]\]"
    puts $toml "name = \[[join $names {, }]\]"
    puts $toml [format "%s_ns = \[%.3f, %.3f\]" $direction [expr {$minimum / 1000.0}] [expr {$value / 1000.0}]]
  }
  close $toml
  puts "budget: build/budget/${partition}_budget.sdc and build/budget/$partition.toml"
}


# the committed budgets must cover the ones just derived
set short {}
foreach partition $partitions {
  set committed_file $root/constraints/${partition}_budget.sdc
  if {![file exists $committed_file]} {
    lappend short "$partition: constraints/${partition}_budget.sdc is missing"
    continue
  }
  set committed {}
  set committed_minima {}
  foreach line [split [read [open $committed_file]] \n] {
    if {[regexp {^set_(input|output)_delay \S+ -max (\S+) \[get_ports \{([^\}]*)\}\]} $line -> direction value names]} {
      foreach port $names { dict set committed $port $direction $value }
    }
    if {[regexp {^set_input_delay \S+ -min (\S+) \[get_ports \{([^\}]*)\}\]} $line -> value names]} {
      foreach port $names { dict set committed_minima $port $value }
    }
  }
  dict for {port value} [dict get $minima $partition] {
    if {![dict exists $committed_minima $port]} {
      lappend short "$partition $port: no committed input minimum, $value ps derived"
    } elseif {[dict get $committed_minima $port] > $value} {
      lappend short "$partition $port: input minimum [dict get $committed_minima $port] ps, $value ps derived"
    }
  }
  dict for {port entry} [dict get $budgets $partition] {
    dict for {direction value} $entry {
      if {![dict exists $committed $port $direction]} {
        lappend short "$partition $port: no committed $direction budget, $value ps derived"
      } elseif {$value > [dict get $committed $port $direction]} {
        lappend short "$partition $port: $direction budget [dict get $committed $port $direction] ps, $value ps derived"
      }
    }
  }
}
foreach line $short { puts "budget: $line" }
if {[llength $short]} {
  puts "budget: copy build/budget/*_budget.sdc to constraints/, and build/budget/*.toml into signoff/"
  exit 1
}
puts "budget: the committed budgets cover the derived ones"
