# timing on extracted wires: repair, route the changed nets and extract
# again; the fillers come after, where they cannot crowd the repair.
# Where the level asks hold repair to pad only the ends under its margin
# (HOLD_REPAIR_ARGS, the partitions), this repair does so too, with the
# kit's hold cells: padding every end up to its own aim took 226 to 286
# buffers in a slice whose worst end missed the margin by 3.5 ps. Its
# margin is then ROUTED_HOLD_MARGIN (7 ps unless the level sets it), over
# the goal of sign-off's hold slack, since ends padded only up to the
# margin land just above it
set hold_args {}
set hold_margin 5
if { [env_var_exists_and_non_empty HOLD_REPAIR_ARGS] } {
  set hold_args $::env(HOLD_REPAIR_ARGS)
  set hold_margin 7
  if { [env_var_exists_and_non_empty ROUTED_HOLD_MARGIN] } {
    set hold_margin $::env(ROUTED_HOLD_MARGIN)
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
repair_routed_timing -setup_margin 5 -hold_margin $hold_margin -hold_args $hold_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
if { [env_var_exists_and_non_empty HOLD_REPAIR_ARGS] } {
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
