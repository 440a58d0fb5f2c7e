# a latency on the memory clock pins, which the tree builder turns into
# skew (the flow tool's settings name the option)
set memory_clocks {}
foreach pin [get_pins -quiet */*clk] {
  if { [string match *u_macro/*clk [get_full_name $pin]] } {
    lappend memory_clocks $pin
  }
}
if { [llength $memory_clocks] == 0 } {
  utl::error FLW 980 "no memory clock pins */u_macro/*clk"
}
set_clock_latency $::env(MEMORY_CLOCK_LATENCY) $memory_clocks
utl::info FLW 981 "memory clocks: [llength $memory_clocks] pins at $::env(MEMORY_CLOCK_LATENCY) ps"
