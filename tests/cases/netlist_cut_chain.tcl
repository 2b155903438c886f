# The scan input of the first flop of the slice's chain 3 is left floating,
# so the flush must fail on chains 3, 11, 19 and 27.
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt]
while {[gets $report line] >= 0} {
  if {[lindex $line 0] eq "3"} {
    set first [lindex $line 2]
  }
}
close $report
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $first} {
    set data [$inst findITerm SI]
  }
}
$data disconnect
$data connect [odb::dbNet_create $block case_floating_scan]
puts "case: $first SI left floating"
