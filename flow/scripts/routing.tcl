# Routing steps shared by the routing stage and the repair stage

# Antennas on the global routes
# The diode is kept out of mapping and repair, and is freed here alone.
proc antennas_on_global_routes {stage} {
  global out
  unset_dont_use sg13g2_antennanp
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion_antennas.rpt
  check_placement -verbose
  global_connect
}

# Detailed route, then rounds of diodes on the detailed routes, each of which
# needs the router again. The router's thread count is fixed so that its runs
# repeat.
proc detailed_routing {stage} {
  global out
  set_thread_count 8
  set route_arguments [list -output_drc $out/reports/${stage}_drc.rpt -output_maze $out/reports/${stage}_maze.log \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_arguments
  set round 0
  while {[check_antennas -report_file $out/reports/${stage}_antennas.txt] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    global_connect
    detailed_route {*}$route_arguments
    incr round
  }
  set_thread_count $::env(FLOW_THREADS)
}

# Fill
# Plain fill cells only, since the kit's decap cells break M1.b beside some cells.
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
