# Hand-off SDC read back

# Time the routed partition with its hand-off constraints alone
source flow/read_routed.tcl
read_sdc $::env(HANDOFF_SDC)

# Compare the worst setup slack with sign-off's at SS
set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set signoff_slack [expr {$::env(SIGNOFF_SLACK_NS) * 1000.0}]
set gap [expr {abs($slack - $signoff_slack)}]
puts [format "handoff_sdc: %s gives %.1f ps of setup slack at SS, sign-off %.1f ps" \
  [file tail $::env(HANDOFF_SDC)] $slack $signoff_slack]
if {$gap > $::env(WITHIN_PS)} {
  puts [format "handoff_sdc: FAIL, %.1f ps apart, more than %s ps" $gap $::env(WITHIN_PS)]
  exit 1
}
puts "handoff_sdc: PASS"
