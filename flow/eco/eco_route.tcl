# Metal-only edits on a routed level. The edits go between the start and the
# end of an incremental global route; every net that they touch loses its
# wires and is routed again in detail, and all other wires stay as they are
# unless the router has to make way.
set eco_nets {}
set eco_edits {}
set eco_notes {}

proc eco_open {} {
  global eco_block
  read_db $::env(ECO_BASE)
  set eco_block [ord::get_db_block]

  set layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
  set_global_routing_layer_adjustment $layers 0.25
  set_routing_layers -signal $layers -clock $layers
  global_route -start_incremental
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if { $net eq "NULL" } {
    utl::error ECO 2 "no net $name"
  }
  return $net
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error ECO 3 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# the net on a pin, or an error where it has none
proc eco_pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if { $net eq "NULL" } {
    utl::error ECO 4 "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc eco_note {text} {
  lappend ::eco_notes $text
  utl::info ECO 8 $text
}

proc eco_touch {net} {
  if { $net ni $::eco_nets } {
    lappend ::eco_nets $net
  }
}

proc eco_new_net {name} {
  if { [$::eco_block findNet $name] ne "NULL" } {
    utl::error ECO 5 "net $name exists already"
  }
  set net [odb::dbNet_create $::eco_block $name]
  eco_touch $net
  return $net
}

# moves a pin onto a net; dont_touch on the cell and on both nets is taken
# off for the edit and put back after it
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $net $old] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend ::eco_edits [format "%-40s %-6s %s -> %s" [$inst getName] $pin \
    [expr { $old eq "NULL" ? "-" : [$old getName] }] [$net getName]]
}

proc eco_disconnect {inst pin} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if { $old eq "NULL" } {
    return
  }
  set held {}
  foreach object [list $inst $old] {
    if { [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  eco_touch $old
  foreach object $held {
    $object setDoNotTouch 1
  }
  lappend ::eco_edits [format "%-40s %-6s %s -> -" [$inst getName] $pin [$old getName]]
}

# routes what the edits touched and writes the result and a short report
proc eco_close {} {
  global eco_nets eco_block

  # a net left with one pin needs no wire
  set routed {}
  foreach net $eco_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend routed $net
    }
  }
  global_route -end_incremental

  set drc_file [file rootname $::env(ECO_REPORT)]_drc.rpt
  detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -or_seed $::env(ECO_SEED) -output_drc $drc_file -verbose 1

  set unrouted {}
  foreach net $routed {
    if { [$net getWire] eq "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  set violations 0
  if { [file exists $drc_file] } {
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }

  set report [open $::env(ECO_REPORT) w]
  foreach note $::eco_notes {
    puts $report "eco: $note"
  }
  puts $report "eco: [llength $::eco_edits] pin edits"
  foreach edit $::eco_edits {
    puts $report "  $edit"
  }
  puts $report "eco: [llength $eco_nets] nets touched, [llength $routed] routed again"
  foreach net $eco_nets {
    puts $report "  [$net getName]"
  }
  puts $report "eco: [llength $unrouted] touched nets without wires, $violations routing violations"
  close $report

  if { [llength $unrouted] } {
    utl::error ECO 6 "nets left without wires: [join $unrouted]"
  }
  if { $violations } {
    utl::error ECO 7 "$violations routing violations, see $drc_file"
  }
  write_db $::env(ECO_RESULT)
}
