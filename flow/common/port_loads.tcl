# Sign-off wants a buffer or inverter between every input port and its
# logic. The repair after placement can rebuild a cone so that a port drives
# logic directly (eng_rreq_edge[1] and [3] of the slice drove an FAx1 and a
# MAJIxp5 beside their inverter), so such a port gets a buffer of its own at
# its pin. Every input port's net is then left untouched, so that later
# repairs keep its buffer: in the slice laid out with the station minima,
# the repair on global routes removed the buffer behind eng_rreq_edge[1],
# which the placement's repair had left, and sign-off failed the port.
set block [ord::get_db_block]
set added 0
set kept 0
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getName] ni $data_inputs || $net eq "NULL"
       || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    if { [llength [$net getITerms]] } {
      set_dont_touch [$net getName]
      incr kept
    }
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -location [list $x $y] \
    -buffer_name port_load -net_name port_load
  set_dont_touch [$net getName]
  incr added
}

if { $added } {
  detailed_placement
}
utl::info FLW 968 "port loads: $added input ports drove logic and got a buffer, $kept others keep theirs"
