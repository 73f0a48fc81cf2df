# Routing: global route, repair on its parasitics, antennas, detailed route and fill
set ::clock_tree_built 1
set stage_input 4_cts.odb
# At the top, the route stage's first session (flow/route_clock.tcl) has
# placed the lanes' antenna diodes and balanced the clock branches.
if {[info exists ::env(FLOW_ROUTE_INPUT)]} {
  set stage_input $::env(FLOW_ROUTE_INPUT)
}
source flow/scripts/load.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/block_antennas.tcl
source flow/scripts/routing.tcl

# Antenna diodes at the lanes' edges, on the top
if {"hcu_lane" in $macros && $stage_input eq "4_cts.odb"} {
  block_antennas hcu_lane
  detailed_placement
  global_connect
}

# Global route
# Overflow stops the stage here, before hours of detailed routing. A level's
# configuration can give the router other adjustments than the placer's.
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
# Scan shift paths get hold repair too, as in the clock tree stage. Slew and
# capacitance keep a margin for nets that detailed routing lengthens.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
if {[remove_rebuffer_chains]} {
  # The removed chains can leave their driver with the whole fanout, so the
  # slew and capacitance repair runs again before the second setup round.
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05 -skip_buffering
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/5_congestion_repair.rpt

antennas_on_global_routes 5_route
detailed_routing 5_route

# No repair runs after detailed routing. Run lane_closure tried it three
# ways: the router read afresh took every net as new, a full second route
# moved the long nets elsewhere, and in the same session the router stopped
# on signal 11 on the lane and left the new nets of the repair unrouted on
# the top. Repair happens at global route, with slew and capacitance margins.
place_fill

# Reports
report_design_area
check_antennas -report_file $out/reports/5_antennas.txt

write_db $out/5_route.odb
