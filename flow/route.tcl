# Routing: global route, repair on its parasitics, antennas, detailed route and fill
set ::clock_tree_built 1
set stage_input 4_cts.odb
source flow/scripts/load.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/block_antennas.tcl
source flow/scripts/routing.tcl
source flow/scripts/extract.tcl

# Antenna diodes at the lanes' edges, on the top
if {"hcu_lane" in $macros} {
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

# Repair on extracted parasitics
# Detailed routing lengthens some nets well beyond the global router's
# estimate, and no repair runs inside it: on the lane, worst setup went from
# +0.02 ns at global route to -0.73 ns extracted, with slew up to 4.2 ns on
# record-buffer nets (run lane_closure). The routed design is extracted and
# repaired in this session, where the router's guides still match its wires,
# so that its next pass routes only what changed. Read afresh from the
# database, the router took every net as new (360,000 violations in its
# first pass), and a full second route moved the long nets elsewhere.
# Rebuffer chains stay here: removing them after detailed routing took the
# lane from -0.31 to -0.52 ns; the router then stopped on signal 11 in its
# incremental pass, as it did again without the removal (run lane_closure).
# A level whose configuration sets repair_after_routing to 0 skips it.
if {$repair_after_routing} {
  extract_for_repair $out/5_route_detailed.spef
  report_worst_slack -max
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/5_route_electrical_detailed.txt
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.05
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/5_congestion_detailed_repair.rpt
  global_connect
  detailed_routing 5_route_repair
}

place_fill

# Reports
report_design_area
check_antennas -report_file $out/reports/5_antennas.txt

write_db $out/5_route.odb
