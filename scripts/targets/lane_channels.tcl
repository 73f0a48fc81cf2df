# Channels between the four lanes of the top, from their placed outlines

set limit_um 50.0
set lane_count 4
set lane_master hcu_lane

if {[catch {
  set design_path $::env(CHECK_DB)
  if {![file isfile $design_path]} {
    error "$design_path does not exist"
  }
  read_db $design_path
  if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}

  # Lanes from west to east
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$inst getName] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "%s at %.2f %.2f to %.2f %.2f um, %s" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
  }
  if {[llength $lanes] != $lane_count} {
    lappend faults "[llength $lanes] placed $lane_master instances, $lane_count expected"
  }
  set lanes [lsort -integer -index 0 $lanes]

  # A channel lies between two neighbours that share rows, so that a lane
  # above or below another has no channel to it and fails.
  set channels {}
  foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
    lassign $west west_x west_name west_bottom west_right west_top
    lassign $east east_x east_name east_bottom east_right east_top
    set width [expr {double($east_x - $west_right) / $dbu}]
    set overlap [expr {min($west_top, $east_top) - max($west_bottom, $east_bottom)}]
    lappend channels [format "%s-%s %.2f" $west_name $east_name $width]
    puts [format "channel %s to %s: %.2f um wide, %.2f um long" $west_name $east_name $width [expr {double($overlap) / $dbu}]]
    if {$width < 0} {
      lappend faults [format "%s overlaps %s by %.2f um" $west_name $east_name [expr {-$width}]]
    } elseif {$width > $limit_um} {
      lappend faults [format "%s to %s is %.2f um wide" $west_name $east_name $width]
    }
    if {$overlap <= 0} {
      lappend faults "$west_name and $east_name share no rows"
    }
  }
  if {[llength $faults]} {
    puts "LANE CHANNELS FAIL: [join $faults {, }], limit $limit_um um"
    exit 1
  }
  puts "LANE CHANNELS PASS: [join $channels {, }] um, limit $limit_um um"
} message]} {
  puts "LANE CHANNELS FAIL: $message"
  exit 1
}
exit 0
