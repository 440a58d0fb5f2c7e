# A frame start that cuts a superblock row short ends that row too. The new
# register row_empty is a spare flip-flop of the pool nearest to row_done,
# on row_done's clock leaf, with five spare gates of that pool:
#
#   row_open        = QN of the spare flop (row_empty inverted)
#   row_running     = NOR2(!run, run & row_end)            = run & !row_end
#   wbeat_late      = INV(!wbeat_valid)
#   row_empty_next  = OAI21(row_open, wbeat_late, row_running)
#   cut_row         = NAND2(!run, row_open)
#   row_done_next   = OAI22(!rst_n, cut_row, !run, !row_end)
#
# where run = rst_n & !frame_start, so rst_n & !run & row_open is the cut
# row's term. The inputs are taken a gate or more behind the ports:
# straight from the port buffers, paths of one or two gates missed hold at
# FF by up to 10 ps, as the registers' leaf is clocked later than the mean
# that the port budgets count from. The spare flop's SE and SI stay on their
# tie, so it captures D in every mode and stays out of the scan chains.
source [file join [file dirname [info script]] eco_route.tcl]

eco_open

# the cell that drives a net, and the net on a cell's output
proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  utl::error ECO 20 "[$net getName] has no driver"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  utl::error ECO 21 "[$inst getName] drives no net"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# the net in front of any buffers that repair put on a net
proc before_buffers {net} {
  while { [$net getBTerms] eq "" && [is_buffer [driver $net]] } {
    set net [eco_pin_net [driver $net] A]
  }
  return $net
}

# whether a net comes from a port, through buffers
proc from_port {net port} {
  set net [before_buffers $net]
  return [expr { [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port }]
}

# the output of an inverter that a net drives
proc inverted {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match INV* [master_of [$iterm getInst]]] } {
      return [output_net [$iterm getInst]]
    }
  }
  utl::error ECO 26 "no inverter on [$net getName]"
}

# the existing logic of row_done: D = AND2(run, row_end), with
# run = INV(OR2(!rst_n, frame_start)), as synthesis and repair left it. A
# hold buffer in front of D stays there, now behind the new gate.
set row_done [eco_inst {u_sequencer.row_done$_SDFF_PP0_}]
set done_sink [eco_pin $row_done D]
while { [is_buffer [driver [$done_sink getNet]]] } {
  set done_sink [eco_pin [driver [$done_sink getNet]] A]
}
set done_old [$done_sink getNet]
set done_and [driver $done_old]
if { ![string match AND2* [master_of $done_and]] } {
  utl::error ECO 22 "row_done's D comes from [master_of $done_and], not an AND2"
}
set run NULL
set row_end NULL
foreach pin {A B} {
  set net [eco_pin_net $done_and $pin]
  if { [string match INV* [master_of [driver [before_buffers $net]]]] } {
    set run [before_buffers $net]
  } else {
    set row_end $net
  }
}
if { $run eq "NULL" || $row_end eq "NULL" } {
  utl::error ECO 23 "row_done's AND2 has no inverted run input"
}
set not_run [before_buffers [eco_pin_net [driver $run] A]]
set run_or [driver $not_run]
if { ![string match OR2* [master_of $run_or]] } {
  utl::error ECO 24 "run comes from [master_of $run_or], not an OR2"
}

# !rst_n: the OR2's input that does not come from seq_frame_start, or a
# later copy of it behind a buffer of the reset tree where there is one
set not_reset NULL
foreach pin {A B} {
  set net [eco_pin_net $run_or $pin]
  if { ![from_port $net seq_frame_start] } {
    set not_reset $net
  }
}
if { $not_reset eq "NULL" } {
  utl::error ECO 25 "the run OR2 has no input besides seq_frame_start"
}
set not_reset_late $not_reset
foreach iterm [$not_reset getITerms] {
  if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
    set not_reset_late [output_net [$iterm getInst]]
  }
}

# !row_end, the inverter on row_end that row_parity uses
set not_row_end [inverted $row_end]

# !wbeat_valid, an inverter on the port buffer of eng_wbeat_valid
set wbeat_valid NULL
foreach iterm [[[$::eco_block findBTerm eng_wbeat_valid] getNet] getITerms] {
  if { [is_buffer [$iterm getInst]] } {
    set wbeat_valid [output_net [$iterm getInst]]
  }
}
if { $wbeat_valid eq "NULL" } {
  utl::error ECO 27 "eng_wbeat_valid has no port buffer"
}
set not_wbeat [inverted $wbeat_valid]

foreach name {run row_end not_run not_reset not_reset_late not_row_end not_wbeat} {
  utl::info ECO 28 "[format %-12s $name] [[set $name] getName]"
}

# the nearest pool to row_done, by the centre of its cells, that has a free
# cell (no net on its output) of every kind the change takes
proc free_spare {pool kind} {
  for { set k 0 } { [set inst [$::eco_block findInst spare_${pool}_${kind}_$k]] ne "NULL" } { incr k } {
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      return $inst
    }
  }
  return NULL
}

set kinds {sdff nor2 inv oai21 nand2 oai22}
foreach inst [$::eco_block getInsts] {
  if { [regexp {^spare_(p\d+)_} [$inst getName] -> pool] } {
    set box [$inst getBBox]
    dict lappend pool_x $pool [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    dict lappend pool_y $pool [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  }
}
set box [$row_done getBBox]
set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
set dbu [$::eco_block getDbUnitsPerMicron]
set pool NULL
foreach candidate [dict keys $pool_x] {
  set xs [dict get $pool_x $candidate]
  set ys [dict get $pool_y $candidate]
  set distance [expr { (abs([tcl::mathop::+ {*}$xs] / [llength $xs] - $x)
    + abs([tcl::mathop::+ {*}$ys] / [llength $ys] - $y)) / $dbu }]
  if { [lsearch [lmap kind $kinds { free_spare $candidate $kind }] NULL] >= 0 } {
    continue
  }
  if { $pool eq "NULL" || $distance < $pool_distance } {
    set pool $candidate
    set pool_distance $distance
  }
}
if { $pool eq "NULL" } {
  utl::error ECO 31 "no pool has a free cell of each of $kinds"
}
eco_note [format "pool %s, %.1f um from %s" $pool $pool_distance [$row_done getName]]

set flop [free_spare $pool sdff]
set running_gate [free_spare $pool nor2]
set wbeat_gate [free_spare $pool inv]
set empty_gate [free_spare $pool oai21]
set cut_gate [free_spare $pool nand2]
set done_gate [free_spare $pool oai22]

set row_open [eco_new_net eco_row_open]
set row_running [eco_new_net eco_row_running]
set wbeat_late [eco_new_net eco_wbeat_late]
set row_empty_next [eco_new_net eco_row_empty_next]
set cut_row [eco_new_net eco_cut_row]
set row_done_next [eco_new_net eco_row_done_next]

# row_empty
eco_connect $flop CLK [eco_pin_net $row_done CLK]
eco_connect $flop QN $row_open
eco_connect $flop D $row_empty_next

eco_connect $running_gate A $not_run
eco_connect $running_gate B $done_old
eco_connect $running_gate Y $row_running

eco_connect $wbeat_gate A $not_wbeat
eco_connect $wbeat_gate Y $wbeat_late

eco_connect $empty_gate A1 $row_open
eco_connect $empty_gate A2 $wbeat_late
eco_connect $empty_gate B $row_running
eco_connect $empty_gate Y $row_empty_next

# row_done
eco_connect $cut_gate A $not_run
eco_connect $cut_gate B $row_open
eco_connect $cut_gate Y $cut_row

eco_connect $done_gate A1 $not_reset_late
eco_connect $done_gate A2 $cut_row
eco_connect $done_gate B1 $not_run
eco_connect $done_gate B2 $not_row_end
eco_connect $done_gate Y $row_done_next
eco_connect [$done_sink getInst] [[$done_sink getMTerm] getName] $row_done_next

eco_close
