# A partition's port buffers stand at their pins.
#
# Global placement pulls the buffer of each port towards the logic behind
# it, which left the slice's rbeat outputs driven by a BUFx3 about 145 um
# from its pin: the partition's timing view then gives the pin 33 fF of its
# own wire and a slew of 0.33 ns at no load, and the top's sign-off read up
# to 0.39 ns against the 0.32 ns limit. Before the repair after global
# placement, each port's own buffer (a buffer that drives an output port
# alone, or the only load of an input port) moves next to its pin; the
# repair then buffers the long internal wire, and the pin sees a short one.
# Runs as the flow's hook before that repair.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

proc is_buffer {inst} {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" } {
    return 0
  }
  return [string match {BUFx*} [$master getName]]
}

set moved 0
set skipped 0
set longest 0.0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    incr skipped
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set io [[$iterm getMTerm] getIoType]
  set port_io [$bterm getIoType]
  if { ![is_buffer $inst]
       || ($port_io eq "OUTPUT" && $io ne "OUTPUT")
       || ($port_io eq "INPUT" && $io ne "INPUT") } {
    incr skipped
    continue
  }
  # the pin's centre, held inside the core, on the nearest row
  set box [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 - $width / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 - $row_height / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - $width)) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - $row_height)) }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  lassign [$inst getLocation] x0 y0
  set distance [expr { (abs($x - $x0) + abs($y - $y0)) / 1000.0 }]
  set longest [expr { max($longest, $distance) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 969 [format "port buffers: %d moved to their pins (farthest %.1f um away), %d ports without a buffer of their own" \
  $moved $longest $skipped]
