# Final database: supplies, netlist, DEF, extracted parasitics and the level's figures
set ::clock_tree_built 1
set stage_input 5_eco.odb
source flow/scripts/load.tcl
source flow/scripts/port_registers.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/extract.tcl

# Database, DEF and netlist
# Both are written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $out/6_final.v

# Parasitics
# Sign-off extracts each corner with its own RC.
extract_and_read $out/6_final.spef

# Timing
set slack_file $out/reports/6_final_slack.txt
file delete $slack_file
foreach corner $corners {
  foreach check {setup hold} {
    set heading [open $slack_file a]
    puts $heading "$corner $check"
    close $heading
    report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $corner -format slack_only >> $slack_file
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full > $out/reports/6_final_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full > $out/reports/6_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_electrical.txt

# Clock, hold buffers and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $out/reports/6_final_figures.txt w]
puts $report [clock_report slow [port_registers]]
puts $report [clock_report fast [port_registers]]
# The mean arrival here counts the SDC's driving cell on the clock pin; the
# published latency, without it, is written with the lane's views
# (flow/views.tcl, views/hcu_lane_latency.txt).
if {$level eq "hcu_lane"} {
  puts $report [format "clk_core  slow  mean arrival %.3f ns with the SDC's driver on the pin" [mean_clock_arrival clk_core slow]]
}
puts $report [hold_buffer_share]
puts $report [format "cells %.0f um2 in a core of %.0f um2, utilization %.1f%%" $cells $core_area [expr {100.0 * $cells / $core_area}]]
close $report
puts [exec cat $out/reports/6_final_slack.txt $out/reports/6_final_figures.txt]
