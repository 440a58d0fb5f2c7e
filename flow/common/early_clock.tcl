# Registers that capture straight from input pins, clocked before the mean.
#
# The engine and filter inputs have a minimum delay of 0 at the mean arrival
# of the tree, and their registers sit behind clock gates of their own, so
# at the tree's own arrival each of them missed hold by about 45 ps at FF
# while it kept over 250 ps of setup at SS. Each gate named in
# EARLY_CLOCK_GATES is clocked instead by a buffer of its own, placed at the
# driver of a net higher in the tree, so that the earliest register behind
# it comes EARLY_CLOCK_OFFSET before the mean of all registers at the slow
# corner. Sign-off holds registers on port paths within 5% of the period
# (44.4 ps) of that mean at every corner, and the mean itself moves with
# them. Among the taps and buffers that come within 2.5 ps of the target,
# the one that clocks the registers earliest at the fast corner is taken,
# since hold is missed there.
#
# Neighbouring taps can lie 30 ps apart, more than the buffers' sizes span:
# in release 1.1's second candidate the filter request station found
# nothing between a tap 20 ps early and its own branch, and its registers
# came 50.2 ps before the mean in the routed layout. Where no tap and buffer
# come within the tolerance, a delay cell from EARLY_CLOCK_DELAYS goes in
# series, beside the gate, behind the buffer at the earliest tap that came
# too early; the tree still sees the one input pin of the buffer, and the
# delay cell drives only the gate.
#
# A buffer at a tap's driver drives the whole way to its gate. In release
# 1.2's top the taps early enough for engine 0's write station lay 142 um
# from its gate: the wire took the gate's clock slew to 75 ps and more,
# over the limit, so the station took a late tap, 39 ps after its target,
# and the top's hold repair padded its 422 input registers with about 500
# buffers. Moving the buffer towards the gate put the long wire on the tap
# net instead, whose other loads then came later, the mean by 28 ps. Where
# a tap's driver lies farther than EARLY_CLOCK_REACH um from the gate
# (along x and y), it is also tried with the buffer at the driver and a
# repeater from EARLY_CLOCK_REPEATERS half way to the gate, in the delay
# cell's place, and where it lies farther than twice the reach, with two
# repeaters of one size a third and two thirds of the way. In the top laid
# out on the budgets of the sensor fix, the filter request station's gate
# lay 245 um from the one tap that came within its target with a single
# repeater, whose clock slew then reached 63.7 ps, and the station took
# the next tap, 22 ps late (runs/2026-12-26-sensor-handshake.rst). The
# gate's, the buffer's and every repeater's clock slew stay within the
# limit, and only a choice that does so counts as early enough. Where the
# latest choice that comes too early has repeaters, the delay cells go in
# behind them, beside the gate.
set block [ord::get_db_block]
set offset $::env(EARLY_CLOCK_OFFSET)
set masters $::env(EARLY_CLOCK_BUFFERS)
set delays {}
if { [info exists ::env(EARLY_CLOCK_DELAYS)] } {
  set delays $::env(EARLY_CLOCK_DELAYS)
}
set tolerance 2.5
set max_slew 60
set ::reach $::env(EARLY_CLOCK_REACH)
set repeaters $::env(EARLY_CLOCK_REPEATERS)
# gates whose every candidate goes into the log
set trace -
if { [info exists ::env(EARLY_CLOCK_TRACE)] } {
  set trace $::env(EARLY_CLOCK_TRACE)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { ![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    utl::error FLW 978 "[get_full_name $pin] has no arrival of core_clk"
  }
  return [expr { ($early + $late) / 2 }]
}

proc mean_arrival { pins corner } {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc loads_of { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  return $loads
}

# the clock pins of the flops under a net, through clock buffers
proc flops_under { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] || [string match ICG* $master] } {
      continue
    }
    if { [string match BUF* $master] } {
      lappend pins {*}[flops_under [[$inst findITerm Y] getNet]]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

proc tap { buffer net driver master } {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$driver getLocation]
  replace_cell [get_cells [$buffer getName]] [get_lib_cells */$master]
  estimate_parasitics -placement
}

# the distance from a tap's driver to the gate, um along x and y
proc far { driver gate } {
  lassign [$driver getLocation] x y
  lassign [$gate getLocation] gx gy
  expr { (abs($x - $gx) + abs($y - $gy)) / double([[ord::get_db_tech] getDbUnitsPerMicron]) }
}

# the cells between a gate's buffer and its clock pin, as a list of masters
# and places, each place the fraction of the way from the buffer to the
# gate (1 beside the gate); an empty list takes them out again
proc chain { gate cells } {
  lassign $gate name buffer size spread sample taps count
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set branch [[$buffer findITerm Y] getNet]
  set old 0
  while { [set cell [$block findInst early_clkdly_${count}_$old]] ne "NULL" } {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    incr old
  }
  lassign [$buffer getLocation] bx by
  lassign [$inst getLocation] gx gy
  set from $branch
  set k 0
  foreach { master place } $cells {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] early_clkdly_${count}_$k]
    set net [odb::dbNet_create $block early_clkdlynet_${count}_$k]
    $net setSigType CLOCK
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $net
    $cell setLocation [expr { round($bx + ($gx - $bx) * $place) }] [expr { round($by + ($gy - $by) * $place) }]
    $cell setPlacementStatus PLACED
    set from $net
    incr k
  }
  if { $old > 0 || $k > 0 } {
    $clock_pin disconnect
    $clock_pin connect $from
    estimate_parasitics -placement
  }
}

# the worst clock slew at the gate, its buffer and the cells between them
proc chain_slew { gate } {
  lassign $gate name buffer size spread sample taps count
  set block [ord::get_db_block]
  set pins [list [get_pins $name/CLK] [get_pins [$buffer getName]/A]]
  set k 0
  while { [$block findInst early_clkdly_${count}_$k] ne "NULL" } {
    lappend pins [get_pins early_clkdly_${count}_$k/A]
    incr k
  }
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
}

proc describe { cells } {
  set text {}
  foreach { master place } $cells {
    lappend text [expr { $place < 1 ? "repeater $master" : $master }]
  }
  return [expr { $text eq {} ? "" : " and [join $text { and }]" }]
}

# every flop of the tree
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if { ![get_property [get_cells -of_objects $pin] is_macro] } {
    lappend registers $pin
  }
}
set mean [mean_arrival $registers slow]

# each gate with its flops' mean and spread, a sample of a dozen of them,
# the nets above it and a buffer of its own
set gates {}
set moved 0
set moved_sum 0.0
foreach pattern $::env(EARLY_CLOCK_GATES) {
  foreach gate [get_cells -quiet $pattern] {
    set name [get_full_name $gate]
    set inst [$block findInst $name]
    set flops [flops_under [[$inst findITerm GCLK] getNet]]
    set times [lmap pin $flops { clock_arrival $pin slow }]
    set group [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set spread [expr { $group - [tcl::mathfunc::min {*}$times] }]
    set step [expr { max(1, [llength $flops] / 12) }]
    set sample {}
    for { set i 0 } { $i < [llength $flops] } { incr i $step } {
      lappend sample [lindex $flops $i]
    }

    set clock_pin [$inst findITerm CLK]
    set home [$clock_pin getNet]
    set taps {}
    set net $home
    while { [set driver [driver_of $net]] ne "NULL" } {
      lappend taps [list $net [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }

    set count [llength $gates]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] early_clkbuf_$count]
    set branch [odb::dbNet_create $block early_clknet_$count]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $buffer setPlacementStatus PLACED
    tap $buffer $home [lindex $taps 0 1] [lindex $masters 0]
    $clock_pin disconnect
    $clock_pin connect $branch

    lappend gates [list $name $buffer [llength $flops] $spread $sample $taps $count $inst]
    incr moved [llength $flops]
    set moved_sum [expr { $moved_sum + [llength $flops] * ($group + $offset - $spread) }]
  }
}
if { [llength $gates] == 0 } {
  utl::error FLW 979 "EARLY_CLOCK_GATES names no clock gate of [$block getName]"
}
set total [llength $registers]
set target_mean [expr { ($mean * $total - $moved_sum) / ($total - $moved) }]
utl::info FLW 980 [format "early clock: mean %.1f ps over %d registers, %d behind %d gates, %.1f ps expected" \
  $mean $total $moved [llength $gates] $target_mean]

# the second round corrects for the load that the taps put on the tree
for { set round 1 } { $round <= 2 } { incr round } {
  foreach gate $gates {
    lassign $gate name buffer size spread sample taps count inst
    set target [expr { $target_mean - $offset + $spread }]
    if { $round > 1 && abs([mean_arrival $sample slow] - $target) <= $tolerance } {
      continue
    }
    chain $gate {}
    set best {}
    set nearest {}
    # the latest choice that still comes too early, for a delay behind it
    set too_early {}
    set early_taps 0
    foreach candidate $taps {
      lassign $candidate net driver
      set early 0
      set options [list {}]
      set distance [far $driver $inst]
      if { $distance > $::reach } {
        foreach repeater $repeaters {
          lappend options [list $repeater 0.5]
        }
      }
      if { $distance > 2 * $::reach } {
        foreach repeater $repeaters {
          lappend options [list $repeater 0.333 $repeater 0.667]
        }
      }
      foreach master $masters {
        tap $buffer $net $driver $master
        foreach cells $options {
          chain $gate $cells
          set slow [mean_arrival $sample slow]
          set slew [chain_slew $gate]
          if { [string match $trace $name] } {
            utl::info FLW 976 [format "early clock trace: %s round %d, %s %s%s, %.1f ps, slew %.1f" $name $round \
              [$net getName] $master [describe $cells] $slow $slew]
          }
          if { $slew > $max_slew } {
            continue
          }
          if { $slow < $target - $tolerance } {
            set early 1
          }
          set fast [mean_arrival $sample fast]
          set choice [list $net $driver $master $slow $fast $cells]
          if { $slow < $target - $tolerance
               && ($too_early eq {} || $slow > [lindex $too_early 3]) } {
            set too_early $choice
          }
          if { $nearest eq {} || abs($slow - $target) < abs([lindex $nearest 3] - $target) } {
            set nearest $choice
          }
          if { abs($slow - $target) <= $tolerance && ($best eq {} || $fast < [lindex $best 4]) } {
            set best $choice
          }
        }
      }
      chain $gate {}
      # one tap past the first that can come early enough
      if { $early && [incr early_taps] == 2 } {
        break
      }
    }
    if { $best eq {} && $too_early ne {} && [llength $delays] > 0 } {
      lassign $too_early net driver master slow fast repeated
      tap $buffer $net $driver $master
      foreach delay $delays {
        set cells [list {*}$repeated $delay 1]
        chain $gate $cells
        set slow [mean_arrival $sample slow]
        if { [chain_slew $gate] > $max_slew } {
          continue
        }
        set fast [mean_arrival $sample fast]
        set choice [list $net $driver $master $slow $fast $cells]
        if { abs($slow - $target) < abs([lindex $nearest 3] - $target) } {
          set nearest $choice
        }
        if { abs($slow - $target) <= $tolerance && ($best eq {} || $fast < [lindex $best 4]) } {
          set best $choice
        }
      }
      chain $gate {}
    }
    if { $best eq {} } {
      set best $nearest
    }
    if { $best eq {} } {
      utl::error FLW 977 "early clock: no tap of $name keeps the clock slew within $max_slew ps"
    }
    lassign $best net driver master slow fast cells
    tap $buffer $net $driver $master
    chain $gate $cells
    utl::info FLW 981 [format "early clock: %s, %d registers, from %s by %s%s, %.1f ps (fast %.1f), target %.1f" \
      $name $size [$net getName] $master [describe $cells] $slow $fast $target]
  }
  set target_mean [mean_arrival $registers slow]
}

# tree buffers left without a load
foreach name [lsort -unique [lmap gate $gates { [lindex $gate 5 0 0] getName }]] {
  set net [$block findNet $name]
  while { $net ne "NULL" && [loads_of $net] == 0 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$block findNet $name]
    set name [$net getName]
  }
}
estimate_parasitics -placement
utl::info FLW 982 [format "early clock: mean %.1f ps at the slow corner" [mean_arrival $registers slow]]
