# Revision code 0x32. Each bit's net moves to whichever of its two tie
# cells gives the new value, and the tie left without a load stays in place.
source [file join [file dirname [info script]] eco_route.tcl]
set revision 0x32

eco_open

for { set bit 0 } { $bit < 8 } { incr bit } {
  set net [eco_net revision_code$bit]
  set tie [eco_inst revision_bit$bit]
  set other [eco_inst revision_bit${bit}_other]

  # the tie that drives the bit now, and the value it gives
  set driver NULL
  foreach inst [list $tie $other] {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] eq $net } {
        set driver $inst
      }
    }
  }
  if { $driver eq "NULL" } {
    utl::error ECO 10 "revision code: neither tie of bit $bit drives revision_code$bit"
  }
  set value [string match TIEHI* [[$driver getMaster] getName]]
  if { $value == (($revision >> $bit) & 1) } {
    continue
  }

  set spare [expr { $driver eq $tie ? $other : $tie }]
  eco_disconnect $driver [expr { $value ? "H" : "L" }]
  eco_connect $spare [expr { $value ? "L" : "H" }] $net
}

eco_close
