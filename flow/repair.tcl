# Repair on extracted parasitics, and routing again
#
# Detailed routing lengthens some nets beyond the global router's estimate,
# and no repair runs inside it, so the routed database is extracted and
# repaired for slew, capacitance, setup and hold against those parasitics.
# Only new and resized cells move. The router then starts again from global
# routing: from a database read afresh, an incremental detailed route of the
# changed nets alone reported 360,000 violations in its first pass and was
# stopped (run lane_closure). The setup margin covers the new routes.
set ::clock_tree_built 1
set stage_input 5_route.odb
source flow/scripts/load.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/extract.tcl
source flow/scripts/routing.tcl

extract_and_read $out/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_repair_electrical_before.txt

# The cells as placed, locked around legalization
set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers

# Repair
repair_design
repair_timing -setup -setup_margin 0.1
if {[remove_rebuffer_chains]} {
  repair_design
  repair_timing -setup -setup_margin 0.1 -skip_buffering
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq
      [list [$inst getLocation] [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Routing again
# Every signal wire goes, and the router starts from global routing.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new or moved, every net routed again"
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_repair_congestion.rpt -verbose
antennas_on_global_routes 5_repair
detailed_routing 5_repair
place_fill

# Slack on the repaired database, extracted again
extract_and_read $out/5_repair.spef
report_worst_slack -max > $out/reports/5_repair_slack.txt
report_tns -max >> $out/reports/5_repair_slack.txt
report_worst_slack -min >> $out/reports/5_repair_slack.txt
report_tns -min >> $out/reports/5_repair_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_repair_electrical.txt
puts [exec cat $out/reports/5_repair_slack.txt]

write_db $out/5_repair.odb
