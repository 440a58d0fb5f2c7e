# The revision code's tie cells, one a bit, keep their single load through
# the tie repair and every later one: each is renamed by its bit and set
# dont_touch with its net. Synthesis names them only inside the kept
# module, so the bits are read from its netlist.
set block [ord::get_db_block]
set prefix $::env(REVISION_INSTANCE)
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
if { ![regexp {module revision_code\(.*?endmodule} $text module] } {
  utl::error FLW 994 "revision code: no module revision_code in the netlist"
}

set bits 0
foreach {match master name bit} [regexp -all -inline \
    {(TIE(?:HI|LO)x1_ASAP7_75t_[LRS]+)\s+(\S+)\s*\(\s*\.[HL]\(code\[(\d+)\]\)} $module] {
  set inst [$block findInst "$prefix/$name"]
  if { $inst eq "NULL" } {
    utl::error FLW 995 "revision code: no cell $prefix/$name for bit $bit"
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { $net eq "NULL" || [[$inst getMaster] getName] ne $master } {
    utl::error FLW 997 "revision code: $prefix/$name is no tie cell with a load"
  }
  $inst rename "revision_bit$bit"
  $inst setDoNotTouch 1
  $net rename "revision_code$bit"
  $net setDoNotTouch 1
  incr bits
}
if { $bits != 8 } {
  utl::error FLW 996 "revision code: $bits tie cells found, not 8"
}
