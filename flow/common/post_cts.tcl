# registers behind the gates that the level names, clocked early
if { [env_var_exists_and_non_empty EARLY_CLOCK_TCL] } {
  source $::env(EARLY_CLOCK_TCL)
}

# the chains in the order of the tree where the level asks for it; the
# chain order of the routed layout is 4_cts.chains either way
if { [env_var_exists_and_non_empty SCAN_ORDER_TCL] } {
  source $::env(SCAN_ORDER_TCL)
} else {
  file copy -force $::env(RESULTS_DIR)/$::env(DESIGN_NAME).chains $::env(RESULTS_DIR)/4_cts.chains
}

# the constraints again, so that the port budgets count from the mean
# arrival of the built tree, then setup and hold repair
set ::clock_tree_built 1
source [file join [file dirname [info script]] hold_cells.tcl]
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
# Where the level asks for it (PORT_HOLD_EXTRA, ps), the repairs from here
# on take the engine and filter inputs' minimum delay that much below the
# constraints' 0. Those delays count from the mean arrival of the tree,
# which the routed layout moves: by up to 11 ps earlier at FF in the
# release 1.1 candidate, where a port path that the flow had at +12.5 ps
# missed hold by 0.16 ps. Paths between registers do not move with it, so
# the margin of every other end stays HOLD_SLACK_MARGIN. The stages after
# the tree keep the earlier minimum, since they read the constraints that
# this stage writes; sign-off reads the constraints in constraints/.
if { [env_var_exists_and_non_empty PORT_HOLD_EXTRA] } {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr { -$::env(PORT_HOLD_EXTRA) }] \
    [get_ports -filter "direction == input" {eng* flt_*}]
}
estimate_parasitics -placement
if { [env_var_exists_and_non_empty PORT_HOLD_SLACK] } {
  size_port_buffers
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
