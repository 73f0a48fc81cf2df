# Global route of a trial clock tree (FLOW_OUT/4_cts.odb), to judge it before
# a full build: overflow, wire length and slack on global-route parasitics
# before any repair, and the clock report on them.
set ::clock_tree_built 1
set stage_input 4_cts.odb
source flow/scripts/load.tcl
source flow/scripts/port_registers.tcl
source flow/scripts/clock_report.tcl
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/trial_congestion.rpt
estimate_parasitics -global_routing
set report [open $out/reports/trial_global_route.txt w]
puts $report [format "worst slack max %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "worst slack min %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $report [clock_report slow [port_registers]]
puts $report [clock_report fast [port_registers]]
close $report
puts [exec cat $out/reports/trial_global_route.txt]
