source [file join [file dirname [info script]] port_loads.tcl]

# the placed design as DEF, for the picture, the floorplan check and the
# sign-off's early run, with the LEFs that read it back
set stem $::env(RESULTS_DIR)/3_6_place_repair_timing
write_def $stem.def
set lefs [open $::env(RESULTS_DIR)/layout.lefs w]
puts $lefs [join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] "\n"]
close $lefs

# placed timing and density
set report $::env(REPORTS_DIR)/3_place_summary.rpt
report_design_area > $report
report_worst_slack -max -digits 1 >> $report
report_tns >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $report
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# each corner's libraries, for the partition views
foreach corner $::env(CORNERS) {
  set libs [open $stem.$corner.libs w]
  puts $libs [join $::env([string toupper $corner]_LIB_FILES) "\n"]
  close $libs
}
