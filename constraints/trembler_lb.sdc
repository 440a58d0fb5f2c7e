# times in ps, capacitances in fF

# mode periods: the flow and func use these, shift sets both to 10 ns
foreach {name value} {core_period 888.9 sens_period 20000} {
  if {[info exists ::env($name)]} {
    set $name $::env($name)
  } elseif {![info exists $name]} {
    set $name $value
  }
}

# crossing bounds stay at their functional values in every mode
set core_cycle 888.9
set sensor_output_late 2000


# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sens_clk -period $sens_period [get_ports sens_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set sensor [at_mean_arrival sens_clk]


# core_clk: engine ports, the engines abut
set engine_inputs [get_ports -filter "direction == input" eng*]
set engine_outputs [get_ports -filter "direction == output" eng*]
set_input_delay {*}$core -max 355 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max 355 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# core_clk: filter port, its pipeline sits beyond the engines
set filter_inputs [get_ports -filter "direction == input" flt_*]
set filter_outputs [get_ports -filter "direction == output" flt_*]
set_input_delay {*}$core -max 445 $filter_inputs
set_input_delay {*}$core -min 0 $filter_inputs
set_output_delay {*}$core -max 445 $filter_outputs
set_output_delay {*}$core -min 0 $filter_outputs

# core_clk: alarm pin, registered after its synchroniser
set_output_delay {*}$core -max [expr {0.5 * $core_period}] [get_ports sens_alarm]
set_output_delay {*}$core -min 0 [get_ports sens_alarm]


# scan chains: every chain but the last runs on core_clk
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set last [expr {$chains - 1}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$sensor -max [expr {0.3 * $sens_period}] [get_ports "scan_in\[$last\]"]
set_input_delay {*}$sensor -min 0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$sensor -max [expr {0.3 * $sens_period}] [get_ports "scan_out\[$last\]"]
set_output_delay {*}$sensor -min 0 [get_ports "scan_out\[$last\]"]

# nothing reads scan_out in functional operation, and the tester reads it only
# while shifting, no sooner than four core cycles after a capture (the scan
# testbench fails the run otherwise), so in func the core chains' outputs get
# four cycles, with hold kept at the launch edge. The flow and make budget
# keep one cycle, so the layouts and the partitions' budgets stay as built
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  set_multicycle_path 4 -setup -to $core_scan_out
  set_multicycle_path 3 -hold -to $core_scan_out
}

# test_mode and scan_en get no case analysis here: holding the clock gates'
# test enable at 1 would leave the gated registers untimed, and shift paths
# would get no hold repair. Both are constant in the sign-off modes, so only
# the flow times them; an input delay keeps the test enables constrained, and
# four core cycles (3.56 ns) stay inside the 10 ns shift period, so the
# enable trees are not built for 888.9 ps
set test_ports [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 0 $test_ports
set_input_delay {*}$core -min 0 $test_ports
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_multicycle_path 4 -setup -from $test_ports -to [get_clocks core_clk]
  set_multicycle_path 3 -hold -from $test_ports -to [get_clocks core_clk]
  # the sens_clk scan flops see scan_en only in shift, where both clocks run
  # at 10 ns; against the 20 ns clock the flow paired unrelated edges, with
  # false hold misses of about 57 ns and setup misses of 66 ps
  set_false_path -from $test_ports -to [get_clocks sens_clk]
}


# asynchronous inputs
set reset_ports [get_ports {core_rst_n sens_rst_n}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]

# both resets assert asynchronously and release through reset_sync, so the
# raw pins have no hold check; one core period bounds the assertion from the
# pins to the reset synchronisers and to the ready gating at the ports
set_max_delay $core_cycle -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# reg_req is synchronised, and the host holds write, address and data from
# before reg_req rises until it sees reg_ack, so one core period bounds them
# and no hold check applies
set_input_delay {*}$core 0 $register_inputs
set_max_delay $core_cycle -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# reg_ack and reg_rdata are read by a host on its own clock after reg_ack
# rises, and reg_rdata is loaded a cycle before reg_ack; one core period
# bounds both, without hold
set_max_delay $core_cycle -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs


# core_clk to sens_clk and back: the four-phase sensor handshake
set interface u_sensor_interface
set request_sync [get_cells $interface.u_request_sync.stage1_q*]
set result_sync [get_cells "$interface.u_result_sync.stage1_q* $interface.u_echo_sync.stage1_q*"]
set alarm_sync [get_cells $interface.u_alarm_sync.stage1_q*]
set result_codes [get_cells "$interface.temp_q* $interface.volt_q*"]

# the request level enters a two-flop synchroniser; one core period from
# the launching register bounds it, and a synchroniser has no hold check
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks core_clk] -to $request_sync
set_false_path -hold -from [get_clocks core_clk] -to $request_sync

# the result level, and the request level echoed back once the sensor side
# has seen it, enter two-flop synchronisers; bounded as the request
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks sens_clk] -to $result_sync
set_false_path -hold -from [get_clocks sens_clk] -to $result_sync

# the codes are held on the sensor side from an edge before the result
# level rises until the acknowledge returns, so they are sampled only once
# stable; bounded as the levels that qualify them
set_max_delay $core_cycle -ignore_clock_latency -from [get_clocks sens_clk] -to $result_codes
set_false_path -hold -from [get_clocks sens_clk] -to $result_codes

# the alarm leaves the sensor up to 2.0 ns after its clock pin, so its
# bound is that delay plus one core period
set_max_delay [expr {$sensor_output_late + $core_cycle}] -ignore_clock_latency -through [get_pins u_sensor/alarm] -to $alarm_sync
set_false_path -hold -through [get_pins u_sensor/alarm] -to $alarm_sync
