# A routed partition's abstract covers each occupied layer with one
# obstruction over the whole outline, which also buries its edge pins, so the
# top's router finds no access point. The partition's abstract step passes its
# LEF through this script, which opens a window through the obstruction under
# every pin on that pin's layer, as wide on each side and as deep past the pin
# as a wire must keep from the obstruction (on M5 the wide-metal spacing,
# since the obstruction is wide); the top and sign-off read the same LEF.
#   tclsh pin_windows.tcl IN.lef OUT.lef
lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set margins { M3 0.018 M5 0.072 }
regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height

# pins on the south edge, by layer
set windows [dict create]
foreach {- name} [regexp -all -inline {\n  PIN (\S+)\n} $text] {
  set start [string first "\n  PIN $name\n" $text]
  set body [string range $text $start [string first "\n  END $name\n" $text $start]]
  if { [regexp {USE (POWER|GROUND)} $body] } {
    continue
  }
  foreach {- layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body] {
    if { 1 } {
      if { $y0 > 0.001 } {
        error "pin $name is not on the south edge"
      }
      if { ![dict exists $margins $layer] } {
        error "pin $name is on $layer, which has no margin"
      }
      set margin [dict get $margins $layer]
      dict lappend windows $layer [list [expr { $x0 - $margin }] [expr { $x1 + $margin }] \
        [expr { $y1 + $margin }]]
    }
  }
}

# the obstruction of each pin layer: the outline above the windows, and
# the gaps between them
foreach layer [dict keys $windows] {
  set pattern "LAYER $layer ;\n     RECT  0 (\[-0-9.\]+) $width (\[0-9.\]+) ;\n"
  if { ![regexp $pattern $text whole bottom top] } {
    error "no full obstruction on $layer"
  }
  set spans [lsort -real -index 0 [dict get $windows $layer]]
  set ceiling [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 2 }]]
  set rects [list [format "     RECT  0 %.3f %s %s ;" $ceiling $width $top]]
  set x 0.0
  foreach span $spans {
    lassign $span left right
    if { $left > $x } {
      lappend rects [format "     RECT  %.3f %s %.3f %.3f ;" $x $bottom $left $ceiling]
    }
    set x [expr { max($x, $right) }]
  }
  if { $x < $width } {
    lappend rects [format "     RECT  %.3f %s %s %.3f ;" $x $bottom $width $ceiling]
  }
  set text [string map [list $whole "LAYER $layer ;\n[join $rects \n]\n"] $text]
}

set out [open $target w]
puts -nonewline $out $text
close $out
