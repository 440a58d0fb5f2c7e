# spare pools on the placed picture: the cells in highlight group 2 (cyan)
# and each pool's name just above them, since a lone cell is a pixel or two
# wide at the picture's resolution
select -type Inst -name "spare_*" -highlight 2

set pool_boxes [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([^_]+)_} [$inst getName] -> pool] } {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [dict exists $pool_boxes $pool] } {
    lassign [dict get $pool_boxes $pool] x_min y_min x_max y_max
    set bounds [list [expr { min($x_min, [$box xMin]) }] [expr { min($y_min, [$box yMin]) }] \
      [expr { max($x_max, [$box xMax]) }] [expr { max($y_max, [$box yMax]) }]]
  }
  dict set pool_boxes $pool $bounds
}

dict for {pool bounds} $pool_boxes {
  lassign $bounds x_min y_min x_max y_max
  add_label -position [list [ord::dbu_to_microns [expr { ($x_min + $x_max) / 2 }]] \
    [expr { [ord::dbu_to_microns $y_max] + $label_size * $resolution }]] \
    -anchor center -color cyan -size $label_size $pool
}
