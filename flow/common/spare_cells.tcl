# Spare pools for metal-only changes, placed after global placement and
# legalized with the rest. Every input of a spare cell sits on a tie net and
# its outputs stay open; the gates and ties are dont_touch. Flip-flops and
# clock gates are left free, since a dont_touch flop stops the tree builder;
# with CLK tied low they are outside the clock tree, and the chains are
# stitched before they exist.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# one pool: kind, master, count
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx1_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  sdff SDFHx1_ASAP7_75t_R 2
  icg ICGx1_ASAP7_75t_R 1
  hold HB4xp67_ASAP7_75t_R 1
}
if { [info exists ::env(SPARE_EXTRA_MIX)] } {
  lappend spare_mix {*}$::env(SPARE_EXTRA_MIX)
}
set tie_loads 10

# set and reset pins tie high, so that a spare flop with them is a plain
# one; every other input ties low
set tie_high_pins {SETN RESETN}

# settings of the level
set reach [expr { round($::env(SPARE_REACH) * $dbu) }]
set halo [expr { round($::env(SPARE_MACRO_HALO) * $dbu) }]
set step [expr { round($::env(SPARE_CANDIDATE_STEP) * $dbu) }]
set bucket [expr { 2 * $dbu }]

# keep-outs: blocks and memories with a halo, and placement blockages
set keepouts {}
set block_areas {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend block_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows by their lower edge, with their spans
array unset ::spare_row_spans
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
  set ::spare_row_height [expr { [$box yMax] - [$box yMin] }]
}
set ::spare_row_bottoms [lsort -integer [array names ::spare_row_spans]]

# the nearest point on a row to x, y
proc nearest_row_point { x y } {
  upvar #0 spare_row_spans spans spare_row_bottoms bottoms spare_row_height height
  set first [lindex $bottoms 0]
  set bottom [expr { $y - ($y - $first) % $height }]
  if { [info exists spans($bottom)] } {
    foreach span $spans($bottom) {
      lassign $span x0 x1
      if { $x >= $x0 && $x <= $x1 } {
        return [list $x $y]
      }
    }
  }
  set best {}
  set best_distance -1
  foreach bottom $bottoms {
    set row_y [expr { $bottom + $height / 2 }]
    set dy [expr { abs($row_y - $y) }]
    if { $best_distance >= 0 && $dy >= $best_distance } {
      continue
    }
    foreach span $spans($bottom) {
      lassign $span x0 x1
      set row_x [expr { min(max($x, $x0), $x1) }]
      set distance [expr { abs($row_x - $x) + $dy }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best [list $row_x $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# registers, counted in buckets of 2 um; the few that global placement
# left over a block are legalized beside it, so they count at the row
# nearest to its nearest edge, and so do those left where no row is, as
# in the channel beside the sensor's keep-out
array unset registers
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach area $block_areas {
    lassign $area x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      set edges [lsort -integer -index 0 [list [list [expr { $x - $x0 }] x [expr { $x0 - $dbu }]] \
        [list [expr { $x1 - $x }] x [expr { $x1 + $dbu }]] [list [expr { $y - $y0 }] y [expr { $y0 - $dbu }]] \
        [list [expr { $y1 - $y }] y [expr { $y1 + $dbu }]]]]
      lassign [lindex $edges 0] gap axis edge
      set $axis $edge
      break
    }
  }
  lassign [nearest_row_point $x $y] x y
  set key [expr { $x / $bucket }],[expr { $y / $bucket }]
  if { [info exists registers($key)] } {
    incr registers($key)
  } else {
    set registers($key) 1
  }
}
set uncovered [array size registers]
if { $uncovered == 0 } {
  utl::error FLW 990 "spare pools: no register is placed"
}

set core [$block getCoreArea]

# a pool takes about half its cells' width in each of two rows, from a
# quarter of that width left of its site
set pool_width 0
foreach {kind master_name count} $spare_mix {
  incr pool_width [expr { $count * [[$db findMaster $master_name] getWidth] }]
}
set pool_left [expr { $pool_width / 4 + $dbu }]
set pool_right [expr { $pool_width / 4 + $dbu }]
set pool_height [expr { round(0.54 * $dbu) + $dbu }]

# candidate sites on a grid, each with the register buckets in reach
set candidates {}
set free_sites {}
for { set x [expr { [$core xMin] + $pool_left }] } { $x <= [$core xMax] - $pool_right } { incr x $step } {
  for { set y [expr { [$core yMin] + $dbu }] } { $y <= [$core yMax] - $pool_height } { incr y $step } {
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if { $x + $pool_right > $x0 && $x - $pool_left < $x1 && $y + $pool_height > $y0 && $y - $dbu < $y1 } {
        set free 0
        break
      }
    }
    if { !$free } {
      continue
    }
    lappend free_sites [list $x $y]
    set covered {}
    set span [expr { $reach / $bucket + 1 }]
    set bx [expr { $x / $bucket }]
    set by [expr { $y / $bucket }]
    for { set i [expr { $bx - $span }] } { $i <= $bx + $span } { incr i } {
      set rest [expr { $span - abs($i - $bx) }]
      for { set j [expr { $by - $rest }] } { $j <= $by + $rest } { incr j } {
        if { [info exists registers($i,$j)]
             && abs($i - $bx) * $bucket + abs($j - $by) * $bucket <= $reach } {
          lappend covered $i,$j
        }
      }
    }
    if { [llength $covered] } {
      lappend candidates [list $x $y $covered]
    }
  }
}

# pools where they cover the most registers not yet in reach of one, until
# every register is
array unset done
set sites {}
while { $uncovered > 0 } {
  set best -1
  set best_gain 0
  set index 0
  foreach candidate $candidates {
    set gain 0
    foreach key [lindex $candidate 2] {
      if { ![info exists done($key)] } {
        incr gain $registers($key)
      }
    }
    if { $gain > $best_gain } {
      set best $index
      set best_gain $gain
    }
    incr index
  }
  if { $best < 0 } {
    break
  }
  set candidate [lindex $candidates $best]
  foreach key [lindex $candidate 2] {
    if { ![info exists done($key)] } {
      set done($key) 1
      incr uncovered -1
    }
  }
  lappend sites [lrange $candidate 0 1]
  set candidates [lreplace $candidates $best $best]
}
# a register out of reach of every free site gets a pool at the nearest one
set far {}
foreach key [lsort [array names registers]] {
  if { [info exists done($key)] } {
    continue
  }
  lassign [split $key ,] bx by
  set rx [expr { $bx * $bucket + $bucket / 2 }]
  set ry [expr { $by * $bucket + $bucket / 2 }]
  set nearest {}
  set nearest_distance -1
  foreach site $free_sites {
    lassign $site x y
    set distance [expr { abs($x - $rx) + abs($y - $ry) }]
    if { $nearest_distance < 0 || $distance < $nearest_distance } {
      set nearest $site
      set nearest_distance $distance
    }
  }
  if { $nearest eq {} } {
    utl::error FLW 991 "spare pools: no free site for a pool"
  }
  set done($key) 1
  incr uncovered -1
  if { [lsearch -exact $sites $nearest] < 0 } {
    lappend sites $nearest
  }
  lappend far "[expr { $rx / $dbu }],[expr { $ry / $dbu }] um at [expr { $nearest_distance / $dbu }] um"
}
if { [llength $far] } {
  utl::info FLW 994 "spare pools: register buckets out of reach of every site, each given a pool at the nearest free site: [join $far {; }]"
}
set sites [lsort -integer -index 0 [lsort -integer -index 1 $sites]]

# a spare input pin on the pool's current tie net of its level, a new tie
# every ten pins
proc tie_input { pool level iterm x y } {
  upvar #0 spare_tie_$level tie
  if { $tie(loads) == $tie(limit) } {
    set name [format "spare_%s_%s_%d" $pool $tie(kind) $tie(count)]
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $tie(master) $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set tie(net) [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $tie(pin)] connect $tie(net)
    set tie(loads) 0
    incr tie(count)
  }
  $iterm connect $tie(net)
  incr tie(loads)
}

# each pool in two rows around its site
set row_height [expr { round(0.27 * $dbu) }]
set pool_index 0
foreach site $sites {
  lassign $site x y
  set pool [format "p%02d" $pool_index]
  incr pool_index
  array set ::spare_tie_low [list loads $tie_loads limit $tie_loads count 0 net NULL kind tie pin L \
    master [$db findMaster TIELOx1_ASAP7_75t_L]]
  array set ::spare_tie_high [list loads $tie_loads limit $tie_loads count 0 net NULL kind tiehi pin H \
    master [$db findMaster TIEHIx1_ASAP7_75t_L]]
  set cells {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 992 "spare pools: no cell $master_name"
    }
    for { set k 0 } { $k < $count } { incr k } {
      lappend cells [list "spare_${pool}_${kind}_$k" $master]
    }
  }
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }
  set left [expr { $x - $width / 4 }]
  set cursor $left
  set row 0
  foreach cell $cells {
    lassign $cell name master
    if { $row == 0 && $cursor - $left > $width / 2 } {
      set cursor $left
      set row 1
    }
    set inst [odb::dbInst_create $block $master $name]
    set cell_y [expr { $y + $row * $row_height }]
    $inst setLocation $cursor $cell_y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" } {
        continue
      }
      set level [expr { [$mterm getName] in $tie_high_pins ? "high" : "low" }]
      tie_input $pool $level [$inst findITerm [$mterm getName]] $cursor [expr { $cell_y - $row_height }]
    }
    incr cursor [$master getWidth]
  }
}
# dont_touch once wired: gates, ties and tie nets
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 993 "spare pools: [llength $sites] pools of [llength $cells] cells; every register but those in $uncovered buckets within $::env(SPARE_REACH) um of a site"

# the revision code: beside each bit's tie, one of the other polarity, so
# that moving the bit's load from one to the other flips it
if { [info exists ::env(REVISION_INSTANCE)] } {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set tie [$block findInst "revision_bit$bit"]
    if { $tie eq "NULL" } {
      utl::error FLW 998 "revision code: no tie cell revision_bit$bit"
    }
    set master_name [[$tie getMaster] getName]
    if { [string match TIEHI* $master_name] } {
      set other_name [string map {TIEHI TIELO} $master_name]
    } else {
      set other_name [string map {TIELO TIEHI} $master_name]
    }
    set other [odb::dbInst_create $block [$db findMaster $other_name] "revision_bit${bit}_other"]
    set box [$tie getBBox]
    $other setLocation [$box xMax] [$box yMin]
    $other setPlacementStatus PLACED
    $other setDoNotTouch 1
  }
}
