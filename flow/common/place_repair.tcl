# The repair after placement times the clock as ideal, and hold means
# little there. The payloads of the top's early stations have minima below
# 0 (constraints/*_budget.sdc), so against an ideal clock every short input
# path misses hold, and the repair padded 397 of them in the slice before
# the tree was built and the port buffers were sized. Hold is repaired
# after the tree; this repair takes setup alone.
if { [info commands placement_repair_timing] eq "" } {
  rename repair_timing placement_repair_timing
}
proc repair_timing { args } {
  placement_repair_timing -setup {*}$args
}
