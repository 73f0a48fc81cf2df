# Routing stage, first session at the top: the clock branches balanced on
# global-route parasitics
#
# The clock-tree stage delays each branch of the top to the lane flops on
# placement estimates. Global routing takes the long clock wires in and
# around the bank channel well past their length, and on the build of the
# release candidate f877df2 (run clean_build, build 3) the channel and bank
# branches came 0.4 to 0.5 ns late at global route. The route stage's hold
# repair then met 1,205 failing endpoints and took three hours. Here the
# tree database is routed globally, its parasitics are written as SPEF and
# read back, so that they stay fixed while cells are swapped (a swap after
# estimate_parasitics -global_routing made the next repair_design stop on
# EST-0104), and the ECO's clock procedure balances the lane pins and the
# branches on them. The route stage then starts from the database written
# here and routes it globally afresh.
set ::clock_tree_built 1
set stage_input 4_cts.odb
source flow/scripts/load.tcl
source flow/scripts/block_antennas.tcl

set block [ord::get_db_block]

# Antenna diodes at the lanes' edges, as the route stage would place them
block_antennas hcu_lane
detailed_placement
global_connect

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/reports/5_route_clock_congestion.rpt
estimate_parasitics -global_routing -spef_file $out/5_route_clock.spef
foreach corner $corners {
  set spef $out/5_route_clock_$corner.spef
  if {![file exists $spef]} {
    error "route clock: no SPEF for corner $corner ($spef)"
  }
  read_spef -corner $corner $spef
}

proc route_clock_figures {title} {
  global out
  set endpoints [sta::endpoint_violation_count min]
  set line [format "%-28s setup %.3f ns (slow), hold %.3f ns (fast) at %d endpoints" $title \
    [worst_slack -max] [worst_slack -min] $endpoints]
  puts $line
  set report [open $out/reports/5_route_clock.txt a]
  puts $report $line
  close $report
}
file delete $out/reports/5_route_clock.txt
route_clock_figures "global route, tree as built"

set clock_report_name 5_route_clock_branches
source flow/$level/eco_clock.tcl
route_clock_figures "global route, balanced"

detailed_placement
check_placement -verbose
global_connect
write_db $out/5_route_clock.odb
