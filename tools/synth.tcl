set settings [dict create params {} boxes {} kept {} macro_libs {} threads 4]
foreach word $argv {
  set split [string first = $word]
  dict set settings [string range $word 0 [expr {$split - 1}]] [string range $word [expr {$split + 1}] end]
}
foreach key {top out sdc files} {
  if {![dict exists $settings $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

# standard cells: slow corner, RVT and LVT
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# macros last, since the first library sets the units
foreach lib [dict get $settings macro_libs] {
  read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have no scan twin; the scan flops themselves are
# swapped in after the floorplan; the platform bars the thin cells too
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef

set_thread_count [dict get $settings threads]

# registers stay as written, for the sign-off check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# kept modules are built alone, and no constant passes their borders: the
# revision code's bits stay one tie cell each
foreach module [dict get $settings kept] {
  set_keep_hierarchy -ports $module
}
if {[llength [dict get $settings kept]]} {
  set_tie_cells -per_port
}

set read_options [list -top $top -ignore_assertions]
foreach param [dict get $settings params] {
  lappend read_options -parameter $param
}
foreach box [dict get $settings boxes] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $settings files]

# the constraints source the sign-off helper for port budgets
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
report_results
report_results > $out/$top.results.rpt
report_cell_usage -flat > $out/$top.usage.rpt
report_checks -path_count 4 > $out/$top.timing.rpt
report_estimate > $out/$top.estimate.rpt
write_netlist $out/$top.v

# cell counts by kind and threshold voltage
set kinds {flops 0 clock_gates 0 buffers 0 logic 0 macros 0}
set flavours {RVT 0 LVT 0 SLVT 0}
set macros {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    dict incr kinds macros
    dict incr macros $master
    continue
  }
  dict incr flavours [dict get {R RVT L LVT SL SLVT} $suffix]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr kinds flops
  } elseif {[regexp {^ICG} $master]} {
    dict incr kinds clock_gates
  } elseif {[regexp {^(BUF|HB)} $master]} {
    dict incr kinds buffers
  } else {
    dict incr kinds logic
  }
}
set cells 0
dict for {flavour count} $flavours { incr cells $count }
set report [open $out/$top.cells.rpt w]
puts $report "level $top"
puts $report "standard_cells $cells"
dict for {kind count} $kinds { puts $report "$kind $count" }
dict for {flavour count} $flavours {
  puts $report [format "%s %d %.1f%%" $flavour $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
dict for {master count} $macros { puts $report "macro $master $count" }
puts $report "worst_setup_slack [worst_slack -max]"
close $report
