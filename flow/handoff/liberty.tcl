# Timing model of one level at one corner, from its final database
# Each model is written in a session that has only its own corner, with the
# clocks propagated and the delivered parasitics of that corner, as the lane's
# views for the top are.
set model $::env(HANDOFF_FILE)
set view_corner $::env(HANDOFF_CORNER)
set stage_input 6_final.odb
set ::clock_tree_built 1

# Lane model for the top
# The top's lanes are hard macros, timed by the delivered lane model of the
# same corner. The flow reads a lane's views from FLOW_LANE/views, so the
# session reads copies of the delivered views from a folder of its own.
if {[info exists ::env(HANDOFF_LANE_MODEL)]} {
  set lane_folder $model.lane
  file delete -force $lane_folder
  file mkdir $lane_folder/views
  file copy $::env(HANDOFF_LANE_MODEL) $lane_folder/views/hcu_lane_$view_corner.lib
  file copy $::env(HANDOFF_LANE_ABSTRACT) $lane_folder/views/hcu_lane.lef
  set ::env(FLOW_LANE) $lane_folder
}
source flow/scripts/load.tcl
if {[info exists lane_folder]} {
  file delete -force $lane_folder
}

read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${level}_$view_corner -cell_name $level $model
if {$level eq "hcu_lane"} {
  source flow/scripts/output_loads.tcl
  add_output_load_limits $model constraints/hcu_lane.sdc
}

# The lane's clock latencies at its registers, as the lane publishes it, so that
# the hand-off can hold the published figure to the delivered model
if {$level eq "hcu_lane" && $view_corner eq "slow"} {
  foreach clock {clk_core clk_ring} {
    puts [format "%-9s slow  published latency %.3f ns  from %s" \
      $clock [mean_clock_arrival $clock slow] $stage_input]
  }
}
