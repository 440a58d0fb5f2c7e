# read after the level's constraints, whose clocks take the 10 ns shift
# periods from the mode's variables

# shift opens every clock gate through its test enable
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]


# scan ports at the tester's pace: a quarter of the shift period each way.
# The scan inputs keep the minimum of the level's own constraints, which is 0
# at the top and the budget's at a partition, where the top launches them
set shift_budget 2500
set core [at_mean_arrival core_clk]
set chains [llength [get_ports scan_in*]]
set core_chains $chains

# the last chain of a level with a sensor clock runs on that clock
if {[llength [get_clocks -quiet sens_clk]]} {
  set core_chains [expr {$chains - 1}]
  set sensor [at_mean_arrival sens_clk]
  set_input_delay {*}$sensor -max $shift_budget [get_ports "scan_in\[$core_chains\]"]
  set_output_delay {*}$sensor -max $shift_budget [get_ports "scan_out\[$core_chains\]"]
  set_output_delay {*}$sensor -min 0 [get_ports "scan_out\[$core_chains\]"]
}

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $shift_budget $core_scan_in
set_output_delay {*}$core -max $shift_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
